#!/usr/bin/env python3
"""Four-state check: no control output of the block is unknown after both resets."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import simfiles

HARNESS = "tb/fourstate_tb.sv"
SUMMARY = re.compile(r"fourstate: scenario (\S+), (\d+) workload lines, (\d+) ticks, "
                     r"(\d+) clk and (\d+) reg_clk cycles checked")
TRAFFIC = re.compile(r"fourstate: (\d+) output beats, (\d+) register accesses done")


def run_harness(simulator, files, log, plusargs, timeout):
    """Runs the harness and returns (exit status, log text); a time-out is status None."""
    command = [simulator, str(files), "fourstate_tb", str(log)] + plusargs
    log.unlink(missing_ok=True)
    try:
        process = subprocess.Popen(command, cwd=simfiles.ROOT, start_new_session=True)
    except OSError as error:
        log.write_text(f"cannot start {simulator}: {error}\n")
        return 127, ""
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    text = log.read_text(errors="replace") if log.is_file() else ""
    return status, text


def judge(status, text, cycles):
    """Returns a list of reasons to fail; an empty list is a pass."""
    reasons = []
    if status is None:
        reasons.append("the simulation timed out")
    elif status != 0:
        reasons.append(f"the simulator exited with status {status}")
    if "FOURSTATE PASS" not in text.splitlines():
        failed = [line for line in text.splitlines() if line.startswith("FOURSTATE FAIL")]
        reasons.append(failed[0] if failed else "the harness printed no verdict")
    summary = SUMMARY.search(text)
    if not summary:
        reasons.append("the harness printed no summary")
    else:
        lines, ticks, clk_checked, reg_checked = (int(value) for value in summary.groups()[1:])
        if cycles and lines != cycles:
            reasons.append(f"{lines} workload lines were played, not {cycles}")
        if ticks == 0:
            reasons.append("no sym_tick was driven")
        if clk_checked < lines or reg_checked == 0:
            reasons.append(f"only {clk_checked} clk and {reg_checked} reg_clk cycles were checked")
    traffic = TRAFFIC.search(text)
    if not traffic:
        reasons.append("the harness printed no traffic count")
    elif int(traffic.group(1)) == 0 or int(traffic.group(2)) == 0:
        reasons.append(f"the run moved {traffic.group(1)} output beats and {traffic.group(2)} register accesses")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", choices=sorted(simfiles.KITS), required=True)
    parser.add_argument("--view", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--simulator", required=True, help="command that runs FILES.f TOP LOG [plusargs]")
    parser.add_argument("--cycles", type=int, default=5000, help="workload lines to play")
    parser.add_argument("--build", default="build/verify")
    parser.add_argument("--design", help="design description in place of the kit's own")
    parser.add_argument("--netlist", help="netlist in place of the kit's synthesized one")
    parser.add_argument("--harness", default=HARNESS, help="harness source (default: %(default)s)")
    parser.add_argument("--name", help="name of the run's files (default: KIT_VIEW)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="*", help="more harness options, such as +no_reg_reset")
    options = parser.parse_args()

    name = options.name or f"{options.kit}_{options.view}"
    build = simfiles.ROOT / options.build / "fourstate"
    build.mkdir(parents=True, exist_ok=True)
    log = build / f"{name}.log"
    try:
        files = simfiles.write_list(build / f"{name}.f", options.kit, options.view, [options.harness],
                                    options.design, options.netlist)
    except (simfiles.MissingInput, KeyError, ValueError) as error:
        print(f"fourstate {name}: FAIL, cannot build the file list: {error}")
        return 1

    start = time.monotonic()
    plusargs = [f"+cycles={options.cycles}"] + options.plusargs
    status, text = run_harness(options.simulator, files, log, plusargs, options.timeout)
    seconds = time.monotonic() - start

    for line in text.splitlines():
        if "unknown " in line or line.startswith(("fourstate:", "FOURSTATE")) or "no reg_ack" in line:
            print(f"  {line.strip()}")
    reasons = judge(status, text, options.cycles)
    if reasons:
        print(f"fourstate {name}: FAIL after {seconds:.0f} s ({log})")
        for reason in reasons:
            print(f"  {reason}")
        return 1
    print(f"fourstate {name}: PASS in {seconds:.0f} s ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
