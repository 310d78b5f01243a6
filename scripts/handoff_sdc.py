#!/usr/bin/env python3
"""Hand-off constraints: finish a written SDC, and compare stand-alone timing with the sign-off's."""

import argparse
import json
import os
import re
import sys
import textwrap

TOP = "swa"
MODES = ("func", "shift")
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95", "typical": "tt_025C_1v80"}
LIMIT_NS = 0.010

# Speed grades by the period of clk in func (ns), and the period of clk in shift
GRADES = {"79mhz": 12.58, "100mhz": 10.0}
SHIFT_PERIOD = 40.0

# What each mode's file must hold, whatever else write_sdc puts in it
CLOCKS = {"func": {"clk", "reg_clk"}, "shift": {"clk"}}
CASE_VALUE = {"func": "0", "shift": "1"}
SRAM = "sky130_sram_"
REQUIRED = ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_case_analysis",
            "set_timing_derate", "set_max_transition", "set_load", "set_driving_cell",
            "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path")

# Commands that read or run another file
OUTSIDE = re.compile(r"^\s*(source|read_sdc|include|load|package\s+require)\b")


class Miss(Exception):
    pass


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"{path} is missing or empty")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def commands(text):
    """One string per command, continuation lines joined and comments dropped."""
    found = []
    pending = ""
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        whole = " ".join((pending + line).split())
        pending = ""
        if whole:
            found.append(whole)
    if pending:
        raise Miss("the SDC ends inside a continued line")
    return found


def clock_period(lines, clock):
    periods = re.findall(r"^create_clock -name " + clock + r" -period (\S+)", "\n".join(lines), re.M)
    return float(periods[0]) if len(periods) == 1 else None


def required(lines, mode, where, grade):
    names = {line.split()[0] for line in lines}
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        raise Miss(f"{where} has no {', '.join(missing)}")
    clocks = set(re.findall(r"^create_clock -name (\S+)", "\n".join(lines), re.M))
    if clocks != CLOCKS[mode]:
        raise Miss(f"{where} creates clocks {sorted(clocks)}, the {mode} mode has {sorted(CLOCKS[mode])}")
    period = GRADES[grade] if mode == "func" else SHIFT_PERIOD
    found = clock_period(lines, "clk")
    if found is None or abs(found - period) > 1e-6:
        raise Miss(f"{where} has clk at {found} ns, the {grade} grade's {mode} mode at {period} ns")
    for port in ("scan_en", "test_mode"):
        wanted = f"set_case_analysis {CASE_VALUE[mode]} [get_ports {{{port}}}]"
        if wanted not in lines:
            raise Miss(f"{where} lacks '{wanted}'")
    derates = [line for line in lines if line.startswith("set_timing_derate") and SRAM in line]
    if len(derates) != 4:
        raise Miss(f"{where} has {len(derates)} SRAM derates, not 4")
    if any(line.startswith("set_driving_cell") and " -library " in line for line in lines):
        raise Miss(f"{where} binds a driving cell to one library")


# Hand-off file

def finish(options):
    text = read(options.written)
    lines = text.splitlines()
    outside = [line for line in lines if OUTSIDE.match(line)]
    if outside:
        raise Miss(f"{options.written} reads another file: {outside[0]}")

    finished = []
    for line in lines:
        # The written file names the library of its own session; every corner's session must read it
        if line.startswith("set_driving_cell"):
            line = re.sub(r" -library \S+", "", line)
        line = re.sub(r"get_lib_cells \{[^{}/]+/([^{}/]+)\}", r"get_lib_cells {*/\1}", line)
        finished.append(line)
    required(commands("\n".join(finished)), options.mode, options.written, options.grade)

    period = GRADES[options.grade] if options.mode == "func" else SHIFT_PERIOD
    grades = " and ".join(f"{name} ({value:.2f} ns)" for name, value in GRADES.items())
    corners = " and ".join((", ".join(list(CORNERS)[:-1]), list(CORNERS)[-1]))
    naming = (f"The hand-off has one file per grade, mode and corner, named {TOP}_GRADE_MODE_CORNER.sdc: the "
              f"grades {grades} by the period of clk in func, the modes func and shift (clk at "
              f"{SHIFT_PERIOD:.0f} ns, the same in both grades), and the corners {corners}. The port delays "
              "count from register clock pins chosen from the extracted layout at this corner, so the file "
              "fits this corner only. Units are those of the kit's Liberty (ns, pF).")
    header = [f"# {TOP} constraints of the {options.grade} grade, {options.mode} mode at {options.corner}, "
              f"clk at {period:.2f} ns"]
    header += ["# " + line for line in textwrap.wrap(naming, 96)]
    with open(options.out + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(header + finished) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"{options.out}: {len(commands(chr(10).join(finished)))} commands")


# Comparison with the sign-off

def canonical(line):
    line = re.sub(r" -library \S+", "", line)
    line = re.sub(r"get_lib_cells \{[^{}/]+/([^{}/]+)\}", r"get_lib_cells {*/\1}", line)
    return line


def scaled_loads(lines, factor):
    result = []
    for line in lines:
        match = re.match(r"^(set_load -pin_load )([0-9.eE+-]+)( .*)$", line)
        if match:
            line = f"{match.group(1)}{float(match.group(2)) * factor:.6f}{match.group(3)}"
        result.append(line)
    return result


def references(lines):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", "\n".join(lines))))


def compare_constraints(ours_path, signoff_path, mode):
    ours = [canonical(line) for line in commands(read(ours_path)) if not line.startswith("current_design")]
    theirs = [canonical(line) for line in commands(read(signoff_path)) if not line.startswith("current_design")]
    # The sign-off writes capacitance in fF and the hand-off in the Liberty's pF
    theirs = scaled_loads(theirs, 0.001)
    extra = sorted(set(ours) - set(theirs))
    lost = sorted(set(theirs) - set(ours))
    return ours, theirs, extra, lost


def figures_of(path):
    text = read(path)
    rows = [line.split("\t") for line in text.splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise Miss(f"{path} does not end: the session stopped early")
    worst = {}
    groups = {}
    counts = {}
    unannotated = None
    for row in rows[:-1]:
        kind = row[0]
        if kind == "worst" and len(row) == 3:
            worst[row[1]] = float(row[2])
        elif kind == "path" and len(row) == 5:
            side, slack, endpoint, startpoint = row[1], float(row[2]), row[3], row[4]
            group(groups, side, slack, endpoint, startpoint)
        elif kind == "endpoints" and len(row) == 3:
            counts[row[1]] = int(row[2])
        elif kind == "unannotated" and len(row) == 2:
            unannotated = int(row[1])
        else:
            raise Miss(f"{path}: cannot read the line {chr(9).join(row)!r}")
    if set(worst) != {"max", "min"} or unannotated is None:
        raise Miss(f"{path} lacks a worst slack or the annotation count")
    return worst, groups, counts, unannotated


def group(groups, side, slack, endpoint, startpoint):
    # Ports have no instance part in their names
    for name, pin in (("inputs", startpoint), ("outputs", endpoint)):
        if "/" in pin:
            continue
        key = (side, name)
        if key not in groups or slack < groups[key][0]:
            groups[key] = (slack, f"{startpoint} to {endpoint}")


def signoff_groups(path):
    groups = {}
    counts = {}
    text = read(path)
    for line in text.splitlines():
        row = line.split("\t")
        if row[0] != "slack":
            continue
        if len(row) != 7:
            raise Miss(f"{path}: cannot read the slack line {line!r}")
        side, slack, endpoint, startpoint = row[1], float(row[4]), row[5], row[6]
        group(groups, side, slack, endpoint, startpoint)
        counts[side] = counts.get(side, 0) + 1
    if set(counts) != {"max", "min"}:
        raise Miss(f"{path} has no setup or no hold slack")
    return groups, counts


def unmatched_parasitics(log_path, def_path):
    """Names of the SPEF that the netlist lacks, and the masters that the layout gives them."""
    names = set()
    for line in read(log_path).splitlines():
        if "Warning" not in line:
            continue
        match = re.search(r"\.spef line \d+, (?:instance|net) (\S+?)(?::\S+)? not found", line)
        if not match:
            raise Miss(f"{log_path}: unexpected warning: {line.strip()}")
        names.add(match.group(1))
    masters = {}
    if names:
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
        with open(def_path, encoding="utf-8") as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = component.match(line)
                    if match and match.group(1) in names:
                        masters[match.group(1)] = match.group(2)
    return names, masters


def check_grade(folder, work, grade, signoff, rows, notes, failures):
    report_path = os.path.join(signoff, "report.json")
    try:
        figures = json.loads(read(report_path))["figures"]
    except (ValueError, KeyError) as error:
        raise Miss(f"{report_path} has no figures ({error})")

    for mode in MODES:
        for corner, side, kind in (("slow", "max", "setup"), ("fast", "min", "hold")):
            pvt = CORNERS[corner]
            run = os.path.join(work, f"check_{grade}_{mode}_{corner}")
            worst, groups, counts, unannotated = figures_of(run + ".tsv")
            if unannotated:
                failures.append(f"{grade} {mode} {corner}: {unannotated} loaded nets have no parasitics")

            # Names that the netlist lacks but the SPEF holds
            names, masters = unmatched_parasitics(run + ".log", os.path.join(folder, f"{TOP}.def"))
            strangers = sorted(name for name in names if not masters.get(name, "").startswith("sky130_fd_sc_hd__diode"))
            if strangers:
                failures.append(f"{grade} {mode} {corner}: the SPEF names {len(strangers)} objects that are in "
                                f"neither netlist nor layout as antenna diodes: {' '.join(strangers[:4])}")
            elif names:
                notes.append(f"{grade} {mode} {corner}: the SPEF names {len(names)} antenna diodes that "
                             f"{TOP}.v leaves out")

            name = f"{kind}_slack_{mode}_{pvt}_ns"
            if name not in figures or figures[name] is None:
                failures.append(f"{report_path} has no figure {name}")
                continue
            reference = float(figures[name])
            rows.append((grade, mode, pvt, kind, "design", worst[side], reference, ""))

            # Port groups, each from the worst path at every endpoint
            timing = os.path.join(signoff, "timing", mode, pvt)
            theirs, their_counts = signoff_groups(os.path.join(timing, "sta.tsv"))
            if their_counts[side] != counts.get(side):
                notes.append(f"{grade} {mode} {pvt} {kind}: {counts.get(side)} endpoints here, "
                             f"{their_counts[side]} in the sign-off")
            for port_group in ("inputs", "outputs"):
                key = (side, port_group)
                if key not in groups or key not in theirs:
                    failures.append(f"{grade} {mode} {pvt}: no {kind} path of the {port_group}")
                    continue
                rows.append((grade, mode, pvt, kind, port_group, groups[key][0], theirs[key][0], groups[key][1]))

    # Constraints against the sign-off's as read, at every corner of the hand-off
    for mode in MODES:
        for corner, pvt in CORNERS.items():
            ours_path = os.path.join(folder, f"{TOP}_{grade}_{mode}_{corner}.sdc")
            signoff_path = os.path.join(signoff, "timing", mode, pvt, "effective.sdc")
            lines, their_lines, extra, lost = compare_constraints(ours_path, signoff_path, mode)
            try:
                required(lines, mode, ours_path, grade)
            except Miss as miss:
                failures.append(str(miss))
            ours_period = clock_period(lines, "clk")
            their_period = clock_period(their_lines, "clk")
            if ours_period is None or their_period is None or abs(ours_period - their_period) > 1e-6:
                failures.append(f"{ours_path}: clk at {ours_period} ns, the sign-off's at {their_period} ns "
                                f"in {signoff_path}")
            outside = [line for line in read(ours_path).splitlines() if OUTSIDE.match(line)]
            if outside:
                failures.append(f"{ours_path} reads another file: {outside[0]}")
            if extra or lost:
                sample = (["+ " + line[:160] for line in extra[:3]] + ["- " + line[:160] for line in lost[:3]])
                failures.append(f"{ours_path} has {len(extra)} commands that {signoff_path} lacks, and lacks "
                                f"{len(lost)} of its commands:\n    " + "\n    ".join(sample))
            notes.append(f"{os.path.basename(ours_path)}: {len(lines)} commands as the sign-off read them, "
                         f"clk at {ours_period} ns, reference pins {' '.join(references(lines))}")


def check(options):
    failures = []
    rows = []
    notes = []
    for grade, signoff in options.grade:
        if grade not in GRADES:
            raise Miss(f"unknown grade {grade}, not one of {' '.join(GRADES)}")
        try:
            check_grade(options.folder, options.work, grade, signoff, rows, notes, failures)
        except Miss as miss:
            failures.append(f"{grade}: {miss}")

    for grade, mode, pvt, kind, what, ours, theirs, path in rows:
        if abs(ours - theirs) > LIMIT_NS:
            failures.append(f"{grade} {mode} {pvt} {kind} of the {what}: {ours:+.6f} ns stand-alone, "
                            f"{theirs:+.6f} ns signed off")

    print(f"{'grade':6s} {'mode':6s} {'corner':13s} {'check':6s} {'paths':8s} {'stand-alone':>12s} {'sign-off':>10s} "
          f"{'diff ps':>8s}  worst path here")
    for grade, mode, pvt, kind, what, ours, theirs, path in rows:
        print(f"{grade:6s} {mode:6s} {pvt:13s} {kind:6s} {what:8s} {ours:+12.6f} {theirs:+10.6f} "
              f"{(ours - theirs) * 1000:+8.1f}  {path}")
    for note in notes:
        print(f"note: {note}")
    if failures:
        for failure in failures:
            print(f"handoff_sdc: {failure}", file=sys.stderr)
        return 1
    grades = " and ".join(f"{grade} against {signoff}" for grade, signoff in options.grade)
    print(f"handoff_sdc: stand-alone timing within {LIMIT_NS * 1000:.0f} ps of the sign-off in {len(rows)} "
          f"comparisons, {grades}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)
    finishing = commands_parser.add_parser("finish", help="make the hand-off file from the one write_sdc wrote")
    finishing.add_argument("written")
    finishing.add_argument("--grade", choices=GRADES, required=True)
    finishing.add_argument("--mode", choices=MODES, required=True)
    finishing.add_argument("--corner", required=True)
    finishing.add_argument("--out", required=True)
    checking = commands_parser.add_parser("check", help="compare stand-alone figures with the sign-off's")
    checking.add_argument("--folder", default="build/handoff")
    checking.add_argument("--work", help="folder of the stand-alone sessions' figures and logs")
    checking.add_argument("--grade", nargs=2, action="append", required=True, metavar=("GRADE", "SIGNOFF"),
                          help="a grade and the folder of its sign-off's reports")
    options = parser.parse_args()
    if options.command == "finish":
        finish(options)
        return 0
    options.work = options.work or os.path.join(options.folder, "work")
    return check(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"handoff_sdc: {miss}", file=sys.stderr)
        sys.exit(1)
