#!/usr/bin/env python3
"""Copy of a compact layout's DEF with the met5 straps on one macro's upper supply bars cut away
over the macro, and their via4 arrays on those bars removed: the floorplan check must fail it."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--line", type=int, default=4, help="the line whose macro loses its upper straps")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    plan = json.load(open(options.floorplan))
    if "upper_supply_bars" not in plan:
        sys.exit(f"{options.floorplan} is not a compact floorplan")
    macro = next((entry for entry in plan["macros"] if entry["line"] == options.line), None)
    if macro is None:
        sys.exit(f"no macro of line {options.line} in {options.floorplan}")
    text = open(options.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, x1 = (round(value * units) for value in (macro["box"][0], macro["box"][2]))
    levels = {round((macro["y"] + centre) * units) for centre in plan["upper_supply_bars"].values()}

    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    lines = text[start:end].split("\n")
    kept = []
    vias = cuts = 0
    for line in lines:
        via = re.match(r"(\s*)(\+ ROUTED|NEW) (met\d) 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\w+)\s*$", line)
        if via and int(via.group(5)) in levels and x0 <= int(via.group(4)) <= x1:
            vias += 1
            if via.group(2) == "+ ROUTED":
                return sys.exit("a net's first shape is a via on the bar; the copy cannot be made")
            continue
        strap = re.match(r"(\s*)(\+ ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+|\*) \)(.*)$",
                         line)
        if strap and int(strap.group(5)) in levels:
            indent, keyword, width, a, y, b, _, rest = strap.groups()
            a, b = sorted((int(a), int(b)))
            if a < x1 and b > x0:
                cuts += 1
                pieces = [(a, x0), (x1, b)]
                pieces = [(low, high) for low, high in pieces if high > low]
                for index, (low, high) in enumerate(pieces):
                    word = keyword if index == 0 else "NEW"
                    kept.append(f"{indent}{word} met5 {width} + SHAPE STRIPE ( {low} {y} ) ( {high} {y} ){rest}")
                continue
        kept.append(line)
    if vias == 0 or cuts != len(levels):
        sys.exit(f"found {vias} vias and {cuts} straps on line {options.line}'s upper bars, not vias and "
                 f"{len(levels)} straps")
    open(options.out, "w").write(text[:start] + "\n".join(kept) + text[end:])
    print(f"line {options.line}: {cuts} straps cut over x {x0 / units:.2f} to {x1 / units:.2f} um, {vias} vias removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
