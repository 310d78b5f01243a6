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


def placeless(lines):
    """The pin lines with each shape reduced to its layer and size, supply pins to name, direction
    and use, and the signal pins' order along each edge: west and south edges from the die's
    corner, the notch's inner edges by the layer that they use (met3 upright, met4 across)."""
    reduced = []
    edges = {}
    for line in lines:
        fields = line.split()
        name, direction, use = fields[:3]
        shapes = [fields[index:index + 5] for index in range(3, len(fields), 5)]
        if use in ("POWER", "GROUND"):
            reduced.append(f"{name} {direction} {use}")
            continue
        sizes = sorted(f"{layer} {float(x1) - float(x0):.3f} {float(y1) - float(y0):.3f}"
                       for layer, x0, y0, x1, y1 in shapes)
        reduced.append(" ".join([name, direction, use] + sizes))
        layer, x0, y0, x1, y1 = shapes[0]
        if float(x0) == 0:
            edge, position = "west", float(y0)
        elif float(y0) == 0:
            edge, position = "south", float(x0)
        elif layer == "met3":
            edge, position = "notch west", float(y0)
        else:
            edge, position = "notch south", float(x0)
        edges.setdefault(edge, []).append((position, name))
    order = [f"order {edge}: {' '.join(name for _, name in sorted(pins))}" for edge, pins in sorted(edges.items())]
    return sorted(reduced) + order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--like", help="pin list to compare with; any difference fails")
    parser.add_argument("--order-only", action="store_true",
                        help="compare the pins' layers, sizes, edges and order, and not their places")
    parser.add_argument("--supply-like", help="supply pin list to compare with, shapes and places included")
    parser.add_argument("--supply-only", action="store_true", help="list the supply pins alone")
    options = parser.parse_args()
    found = pins(open(options.lef).read())
    if not found:
        sys.exit(f"{options.lef}: no pins")
    supply = [line for line in found if line.split()[2] in ("POWER", "GROUND")]
    if options.supply_only:
        print("# Made by scripts/lef_pins.py --supply-only from the hand-off LEF: supply pin, direction, use, "
              "port shapes")
        print("\n".join(supply))
        return
    if not options.like:
        print("# Made by scripts/lef_pins.py from the hand-off LEF: pin, direction, use, port shapes")
        print("\n".join(found))
        return
    if options.supply_like:
        wanted = [line for line in open(options.supply_like).read().splitlines() if line and not line.startswith("#")]
        if not wanted:
            sys.exit(f"{options.supply_like}: no supply pins")
        missing = sorted(set(wanted) - set(supply))
        extra = sorted(set(supply) - set(wanted))
        for line in missing + extra:
            source = options.supply_like if line in missing else options.lef
            shapes = line.split()[3:]
            print(f"only in {source}: {' '.join(line.split()[:3])}, {len(shapes) // 5} shapes")
        if missing or extra:
            sys.exit(f"lef pins: FAIL, supply pins differ from {options.supply_like}")
        print(f"lef pins: supply pins and their {sum(len(line.split()[3:]) // 5 for line in supply)} shapes "
              f"as in {options.supply_like}")
    wanted = [line for line in open(options.like).read().splitlines() if line and not line.startswith("#")]
    if options.order_only:
        wanted, found = placeless(wanted), placeless(found)
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    for line in missing:
        print(f"only in {options.like}: {line[:120]}")
    for line in extra:
        print(f"only in {options.lef}: {line[:120]}")
    if missing or extra:
        sys.exit(f"lef pins: FAIL, {len(missing) + len(extra)} pin lines differ")
    kept = "layers, sizes, edges and order" if options.order_only else "shapes"
    print(f"lef pins: PASS, {len(found)} lines with the same direction, use and {kept} as {options.like}")


if __name__ == "__main__":
    main()
