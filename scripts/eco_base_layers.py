#!/usr/bin/env python3
"""Compares two GDS files on every base layer (li1 and below), or plants one shape in a copy. With
--masks it also counts the shapes that differ on each layer of the metal set, the masks that a metal
re-spin orders."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Layers from met1 up, by the kit's names: metal and via masks, their fill, the MiM capacitor
# and the pad stack. Every other layer of the kit's map counts as a base layer.
UPPER = {
    "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4",
    "cmm1", "cmm2", "cmm3", "cmm4", "cmm5", "cviam", "cviam2", "cviam3", "cviam4",
    "capm", "capm2", "cctm1", "pad", "padCenter", "pmm", "pmm2", "cpmm", "cpmm2",
    "rdl", "ubm", "bump", "cbump", "inductor",
}
# The contact from li1 up to met1 belongs to the metal set: the router draws it anew on every pin of
# a net that it routes again, and a spare's open output gets its first one only when a change uses
# it. It is shown on its own line, and li1 with everything below it is the base.
CONTACT = "mcon"


def kit_layers(kit):
    """Layer names by (layer, datatype) from the kit's KLayout layer properties."""
    found = sorted(glob.glob(os.path.join(kit, "libs.tech", "klayout", "tech", "*.lyp")))
    if len(found) != 1:
        sys.exit(f"expected one layer properties file under {kit}/libs.tech/klayout/tech, found {len(found)}")
    names = {}
    with open(found[0]) as handle:
        for match in re.finditer(r"<name>\s*([A-Za-z0-9_]+)(?:\.([A-Za-z0-9_]+))?\s+-\s+(\d+)/(\d+)\s*</name>",
                                 handle.read()):
            key = (int(match.group(3)), int(match.group(4)))
            names.setdefault(key, f"{match.group(1)}.{match.group(2) or 'drawing'}")
    if not names:
        sys.exit(f"no layer names read from {found[0]}")
    return found[0], names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def base_layers(layouts, names, upper=False):
    """The (layer, datatype) pairs below met1 found in any of the layouts, or those from met1 up."""
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    base = []
    for pair in sorted(pairs):
        name = names.get(pair, f"unnamed.{pair[0]}_{pair[1]}")
        if (name.split(".")[0] in UPPER) == upper:
            base.append((pair, name))
    return base


def shapes(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.RecursiveShapeIterator(layout, layout.top_cell(), [])
    return layout.top_cell().begin_shapes_rec(index)


def compare(arguments):
    lyp, names = kit_layers(arguments.kit)
    start = read(arguments.start)
    changed = read(arguments.changed)
    if start.dbu != changed.dbu:
        sys.exit(f"database units differ: {start.dbu} and {changed.dbu}")
    layers = base_layers([start, changed], names)
    metal = base_layers([start, changed], names, upper=True) if arguments.masks else []
    if not any(name.split(".")[0] == CONTACT for _, name in layers):
        sys.exit(f"no {CONTACT} layer in either file")

    # Tiled XOR of the flat shapes, all layers in one pass
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    results = []
    script = []
    for number, (pair, name) in enumerate(layers + metal):
        processor.input(f"a{number}", shapes(start, pair))
        processor.input(f"b{number}", shapes(changed, pair))
        result = db.Region()
        processor.output(f"o{number}", result)
        results.append(result)
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue(";".join(script))
    processor.execute("XOR below met1" if not metal else "XOR of every layer")

    print(f"layers from {lyp}")
    print(f"start   {arguments.start}")
    print(f"changed {arguments.changed}")
    print(f"{'layer':<22} {'gds':>7} {'shapes a':>10} {'shapes b':>10} {'xor':>6} {'xor um2':>10}")
    failures = []
    contact_lines = []
    for (pair, name), result in zip(layers, results[:len(layers)]):
        result.merge()
        counts = []
        for layout in (start, changed):
            index = layout.find_layer(*pair)
            counts.append(0 if index is None else sum(1 for _ in layout.top_cell().begin_shapes_rec(index)))
        area = result.area() * start.dbu * start.dbu
        lines = [f"{name:<22} {pair[0]:>3}/{pair[1]:<3} {counts[0]:>10} {counts[1]:>10} {result.count():>6} {area:>10.4f}"]
        if not result.is_empty() and name.split(".")[0] != CONTACT:
            failures.append(name)
            for polygon in list(result.each())[:arguments.show]:
                box = polygon.bbox()
                lines.append(f"  {name} differs at ({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f}) "
                             f"to ({box.right * start.dbu:.3f}, {box.top * start.dbu:.3f}) um")
        if name.split(".")[0] == CONTACT:
            contact_lines.extend(lines)
        else:
            print("\n".join(lines))
    print(f"{CONTACT} (li1 to met1, part of the metal set)")
    for line in contact_lines:
        print(line)
    if metal:
        print("metal set (shapes that differ are the masks to order)")
        changed_masks = []
        for (pair, name), result in zip(metal, results[len(layers):]):
            result.merge()
            if not result.is_empty():
                changed_masks.append(name)
            print(f"{name:<22} {pair[0]:>3}/{pair[1]:<3} xor regions {result.count():>6} "
                  f"area {result.area() * start.dbu * start.dbu:>10.4f} um2")
        contact = [line.split()[0] for line in contact_lines if line.split()[-2] != "0"]
        print(f"masks changed: {', '.join(contact + changed_masks) or 'none'}")
    print("texts are not compared; every other shape is")

    if failures:
        print(f"FAIL: {len(failures)} base layers differ: {', '.join(failures)}")
        return 1
    print(f"PASS: {len(layers) - 1} base layers are equal")
    return 0


def plant(arguments):
    _, names = kit_layers(arguments.kit)
    wanted = [pair for pair, name in names.items() if name == f"{arguments.layer}.drawing"]
    if len(wanted) != 1:
        sys.exit(f"{arguments.layer}.drawing is not one layer of the kit's map")
    layout = read(arguments.start)
    top = layout.top_cell()
    index = layout.layer(*wanted[0])

    # One small square near the die's corner, where the layer has nothing
    edge = top.bbox()
    size = int(round(arguments.size / layout.dbu))
    box = db.Box(edge.left + 10 * size, edge.bottom + 10 * size, edge.left + 11 * size, edge.bottom + 11 * size)
    for shape in top.begin_shapes_rec_touching(index, box):
        sys.exit(f"{arguments.layer} already has a shape at {box}")
    top.shapes(index).insert(box)
    layout.write(arguments.out)
    print(f"{arguments.out}: one {arguments.layer} square at {box.to_dtype(layout.dbu)} um added to {arguments.start}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="fail unless every base layer is equal")
    check.add_argument("start")
    check.add_argument("changed")
    check.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--show", type=int, default=5, help="differences listed per layer")
    check.add_argument("--masks", action="store_true", help="also count the differences on the metal set")
    check.set_defaults(run=compare)
    bad = commands.add_parser("plant", help="write a copy with one shape added")
    bad.add_argument("start")
    bad.add_argument("--layer", required=True)
    bad.add_argument("--size", type=float, default=0.5, help="square edge in um")
    bad.add_argument("--out", required=True)
    bad.set_defaults(run=plant)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
