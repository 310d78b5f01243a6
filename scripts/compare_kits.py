#!/usr/bin/env python3
"""Runs the same stimulus on the sky130 and IHP builds and compares every output port every cycle."""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import fourstate
import simfiles

KITS = ("sky130", "ihp")
UNKNOWN = re.compile(r"[xXzZ]")


class Trace:
    """Output ports per cycle, as the four-state harness writes them."""

    def __init__(self, path):
        self.path = Path(path)
        self.columns = {}
        self.rows = []
        for number, text in enumerate(self.path.read_text().splitlines(), 1):
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) > 2 and fields[1] in ("C", "R"):
                    self.columns[fields[1]] = fields[2:]
                continue
            kind = fields[0]
            if kind not in self.columns or len(fields) != len(self.columns[kind]) + 1:
                raise ValueError(f"{self.path}:{number}: cannot read '{text}'")
            self.rows.append((number, kind, fields[1:]))

    def describe(self, kind, values):
        names = self.columns[kind]
        cycle = f"{'clk' if kind == 'C' else 'reg_clk'} cycle {values[0]}"
        if kind == "C":
            cycle += f" (workload line {values[1]})"
        return names, cycle


def compare(first, second, ignored=(), changed=None):
    """Returns (message of the first difference or None, counts of what was compared).

    changed, if given, is (reference value, changed value) of one register word: a reg_rdata
    difference where the first trace reads the changed value and the second the reference value is
    counted, not failed, and a read of the reference value in both traces is a difference."""
    counts = {"clk cycles": 0, "reg_clk cycles": 0, "output beats": 0, "register reads": 0}
    if changed:
        counts["changed reads"] = 0
        old, new = (f"{value:08x}" for value in changed)
    if first.columns != second.columns:
        return f"the traces have different columns: {first.columns} and {second.columns}", counts
    for (number_a, kind_a, values_a), (number_b, kind_b, values_b) in zip(first.rows, second.rows):
        if kind_a != kind_b or values_a[0] != values_b[0]:
            return (f"the traces fall out of step at {first.path.name}:{number_a} and "
                    f"{second.path.name}:{number_b}"), counts
        names, cycle = first.describe(kind_a, values_a)
        for name, value_a, value_b in zip(names[1:], values_a[1:], values_b[1:]):
            if name in ignored:
                continue
            if changed and kind_a == "R" and name == "reg_rdata":
                acknowledged = dict(zip(names, values_a))["reg_ack"] == "1"
                if value_a.lower() == new and value_b.lower() == old:
                    counts["changed reads"] += acknowledged
                    continue
                if acknowledged and value_a.lower() == old:
                    return (f"{cycle}: reg_rdata reads the reference value {old} in {first.path.name}, "
                            f"where the change reads {new}"), counts
            if value_a != value_b:
                return (f"first difference in {cycle}: {name} is {value_a} in {first.path.name} "
                        f"and {value_b} in {second.path.name}"), counts
            if UNKNOWN.search(value_a):
                return f"unknown value in {cycle}: {name} is {value_a} in both traces", counts
        row = dict(zip(names, values_a))
        if kind_a == "C":
            counts["clk cycles"] += 1
            counts["output beats"] += row["out_valid"] == "1"
        else:
            counts["reg_clk cycles"] += 1
            counts["register reads"] += row["reg_ack"] == "1" and int(row["reg_rdata"], 16) != 0
    if len(first.rows) != len(second.rows):
        shorter = first if len(first.rows) < len(second.rows) else second
        return f"{shorter.path.name} ends after {len(shorter.rows)} rows, the other goes on", counts
    return None, counts


def simulate(kit, options, plusargs):
    name = f"{options.view}_{options.scenario}_{kit}"
    build = simfiles.ROOT / options.build / "compare"
    build.mkdir(parents=True, exist_ok=True)
    trace = build / f"{name}.trace"
    log = build / f"{name}.log"
    trace.unlink(missing_ok=True)
    try:
        design = getattr(options, f"{kit}_design")
        netlist = getattr(options, f"{kit}_netlist")
        files = simfiles.write_list(build / f"{name}.f", kit, options.view, [options.harness], design, netlist)
    except (simfiles.MissingInput, KeyError, ValueError) as error:
        return kit, trace, [f"cannot build the file list: {error}"], 0.0
    start = time.monotonic()
    arguments = [f"+scenario={options.scenario}", f"+trace={trace}"] + plusargs
    status, text = fourstate.run_harness(options.simulator, files, log, arguments, options.timeout)
    reasons = fourstate.judge(status, text, options.cycles)
    reasons = [f"{reason} ({log})" for reason in reasons]
    return kit, trace, reasons, time.monotonic() - start


def verdict(first, second, ignored=(), changed=None):
    """Returns (True if the traces agree, lines that say why)."""
    try:
        traces = Trace(first), Trace(second)
    except (OSError, ValueError) as error:
        return False, [str(error)]
    difference, counts = compare(*traces, ignored, changed)
    summary = ", ".join(f"{value} {name}" for name, value in counts.items())
    if difference:
        return False, [difference, f"identical before it: {summary}"]
    if counts["clk cycles"] == 0 or counts["output beats"] == 0 or counts["register reads"] == 0:
        return False, [f"too little was compared: {summary}"]
    if changed and counts["changed reads"] == 0:
        return False, [f"no acknowledged read gave the changed value {changed[1]:08x}: {summary}"]
    left_out = f", {' '.join(ignored)} left out" if ignored else ""
    expected = f", reads of {changed[0]:08x} changed to {changed[1]:08x}" if changed else ""
    return True, [f"{summary} identical{left_out}{expected}"]


def report(first, second, ignored=(), changed=None):
    agree, lines = verdict(first, second, ignored, changed)
    print(f"compare: {'PASS' if agree else 'FAIL'}, {lines[0]}")
    for line in lines[1:]:
        print(f"  {line}")
    return 0 if agree else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", choices=["rtl", "netlist"], default="netlist")
    parser.add_argument("--scenario", choices=["workload", "resets", "loop_hold", "dropped_ticks"], default="workload")
    parser.add_argument("--simulator", help="command that runs FILES.f TOP LOG [plusargs]")
    parser.add_argument("--cycles", type=int, default=0, help="workload lines to play (default: all)")
    parser.add_argument("--build", default="build/verify")
    parser.add_argument("--sky130-design", help="sky130 design description in place of design.json")
    parser.add_argument("--ihp-design", help="IHP design description in place of designs/swa_ihp.json")
    parser.add_argument("--sky130-netlist", help="sky130 netlist in place of the synthesized one")
    parser.add_argument("--ihp-netlist", help="IHP netlist in place of the synthesized one")
    parser.add_argument("--harness", default=fourstate.HARNESS, help="harness source (default: %(default)s)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--traces", nargs=2, metavar="TRACE", help="only compare two existing traces")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="an output port left out of the comparison")
    parser.add_argument("--changed-read", nargs=2, type=lambda value: int(value, 0), metavar=("REFERENCE", "CHANGED"),
                        help="a register word that reads CHANGED on the sky130 side where the IHP side reads "
                             "REFERENCE; at least one such read must be seen")
    parser.add_argument("plusargs", nargs="*", help="more harness options for both runs")
    options = parser.parse_args()

    if options.traces:
        return report(*options.traces, options.ignore, options.changed_read)
    if not options.simulator:
        parser.error("--simulator is needed unless --traces is given")

    plusargs = ([f"+cycles={options.cycles}"] if options.cycles else []) + options.plusargs
    with ThreadPoolExecutor(max_workers=len(KITS)) as pool:
        results = list(pool.map(lambda kit: simulate(kit, options, plusargs), KITS))
    failed = False
    for kit, trace, reasons, seconds in results:
        state = "FAIL" if reasons else "done"
        print(f"compare {options.view} {options.scenario} {kit}: run {state} in {seconds:.0f} s ({trace})")
        for reason in reasons:
            print(f"  {reason}")
        failed = failed or bool(reasons)
    if failed:
        # The traces of a failed run still show where the two kits first part.
        if all(trace.is_file() and trace.stat().st_size for _, trace, _, _ in results):
            lines = verdict(results[0][1], results[1][1], options.ignore, options.changed_read)[1]
            print(f"  traces: {lines[0]}")
            for line in lines[1:]:
                print(f"    {line}")
        print("compare: FAIL, a run did not finish cleanly")
        return 1
    return report(results[0][1], results[1][1], options.ignore, options.changed_read)


if __name__ == "__main__":
    sys.exit(main())
