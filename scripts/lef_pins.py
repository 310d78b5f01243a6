#!/usr/bin/env python3
"""Pins of a block's LEF abstract: name, direction, use and port shapes, one line each.

The antenna figures are left out, since they follow the routing inside the block.
"""
import argparse
import re
import sys


def pins(text):
    lines = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append(f"{layer} {' '.join(found.groups())}")
        lines.append(" ".join([name, direction.group(1) if direction else "-", use.group(1) if use else "-"]
                              + sorted(shapes)))
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--like", help="pin list to compare with; any difference fails")
    options = parser.parse_args()
    found = pins(open(options.lef).read())
    if not found:
        sys.exit(f"{options.lef}: no pins")
    if not options.like:
        print("# Made by scripts/lef_pins.py from the hand-off LEF: pin, direction, use, port shapes")
        print("\n".join(found))
        return
    wanted = [line for line in open(options.like).read().splitlines() if line and not line.startswith("#")]
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    for line in missing:
        print(f"only in {options.like}: {line[:120]}")
    for line in extra:
        print(f"only in {options.lef}: {line[:120]}")
    if missing or extra:
        sys.exit(f"lef pins: FAIL, {len(missing) + len(extra)} pin lines differ")
    print(f"lef pins: PASS, {len(found)} pins with the same direction, use and shapes as {options.like}")


if __name__ == "__main__":
    main()
