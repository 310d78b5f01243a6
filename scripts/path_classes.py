#!/usr/bin/env python3
"""Sort the setup endpoints of scripts/path_classes.tcl into the design's path classes."""
import argparse
import csv
import re
import sys

# First match wins, so the narrow classes come before the units that hold them
CLASSES = [
    ("reset recovery", lambda s, e: re.search(r"/(RESET_B|SET_B)$", e)),
    ("clock gate enable", lambda s, e: re.search(r"(_gate|clock_mux)\b.*/GATE$|/GATE$", e)),
    ("input port", lambda s, e: "/" not in s),
    ("output port", lambda s, e: "/" not in e),
    ("read capture (half cycle)", lambda s, e: ".u_macro" in s and e.startswith("u_line_buffer_")),
    ("captured word wire", lambda s, e: s.startswith("u_line_buffer_") and e.startswith("u_fetch")),
    ("multiply stage 1 (cycle 7)", lambda s, e: e.startswith("u_interp.") and "g_stage8" not in e and "g_lane" not in e),
    ("multiply stage 2 (cycle 8)", lambda s, e: e.startswith("u_interp.") and "g_stage8" in e),
    ("sum stage (cycle 9)", lambda s, e: "g_stage8" in s and e.startswith("u_framer")),
    ("register crossing", lambda s, e: e.startswith(("u_reg_cdc", "u_regs")) or s.startswith(("u_reg_cdc", "u_regs"))),
    ("timing loop", lambda s, e: e.startswith("u_timing_loop") or s.startswith("u_timing_loop")),
    ("SRAM inputs", lambda s, e: ".u_macro" in e),
]


def unit(name):
    return name.split(".", 1)[0].split("/", 1)[0]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other: " + unit(end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="CSV from scripts/path_classes.tcl")
    parser.add_argument("--out", help="CSV of each endpoint with its class")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.endpoints)))
    if not rows:
        sys.exit(f"{args.endpoints}: no endpoints")
    classes = {}
    for row in rows:
        row["class"] = classify(row["startpoint"], row["endpoint"])
        slack = float(row["slack"])
        entry = classes.setdefault(row["class"], {"failing": 0, "listed": 0, "worst": slack, "path": row})
        entry["listed"] += 1
        entry["failing"] += slack < 0
        if slack <= entry["worst"]:
            entry["worst"] = slack
            entry["path"] = row

    print(f"{'class':34} {'failing':>8} {'listed':>7} {'worst ns':>9}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        path = entry["path"]
        print(f"{name:34} {entry['failing']:8d} {entry['listed']:7d} {entry['worst']:9.3f}  "
              f"{path['startpoint']} -> {path['endpoint']}")
    print(f"{'total':34} {sum(e['failing'] for e in classes.values()):8d} {len(rows):7d}")

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            writer.writerows(rows)


if __name__ == "__main__":
    main()
