#!/usr/bin/env python3
"""Hold the placed layout of swa to the floorplan and scan targets of the plan."""

import argparse
import re
import sys

UTILIZATION = 0.45
ASPECT = 1.5
NOTCH = (0.40, 0.45)
MACRO_MARGIN = 40.0
BANK_CHANNEL = 90.0
COLUMN_CHANNEL = 60.0
GCELL = 6.9
TOP_EDGE_WINDOW = (0.8, 1.5)
CORNER_REACH = 100.0
CAPTURE_REACH = 100.0
ROUTING_TOP = "met4"
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90",
                "FE": "MYR90"}
CHAINS = 8
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
VIA4_PITCH = 1.6

# Compact derivative: the same L on at most 75% of the standard box, turned macros in two rows
COMPACT_UTILIZATION = 0.60
COMPACT_DIE_AREA = 5.12e6
SHORT_DIE_AREA = 4.71e6
COMPACT_ORIENTATION = {0: "R270", 1: "R90", 2: "R270", 3: "R270", 4: "R90", 5: "R270", 6: "R90", 7: "R90"}
COMPACT_ROWS = {"top": [0, 1, 2], "bottom": [3, 4, 5, 6, 7]}
COMPACT_CHANNELS = {"read": 100.0, "write": 90.0, "mixed": 110.0}
READ_SIDE = {"R90": "west", "R270": "east"}
SPARE_REACH = 200.0
SPARE_GROUP = {"sdfrtp_1": 1, "inv_2": 2, "nand2_2": 1, "nor2_2": 1, "a21oi_2": 1, "mux2_2": 1, "buf_4": 1,
               "dlygate4sd3_1": 1, "conb_1": 1}
SPARE_CELL = re.compile(r"^g_spare\[(\d+)\]\.u_spare\.(\w+)$")
REVISION_CELL = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d)\]\.u_cell$")
FIRST_STAGE = re.compile(r"\.stage1\b")
SCAN_FLOP = re.compile(r"__s(e?df\w+)$")
PLAIN_FLOP = re.compile(r"__(e?df\w+)$")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, message):
        if not ok:
            self.misses.append(message)
        return ok


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    rows = []
    for name, site, x, y, orient, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units))

    components = []
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        location = None
        if place:
            location = (place.group(1), float(place.group(2)) / units, float(place.group(3)) / units,
                        place.group(4))
        components.append((name.replace("\\", ""), master, location))

    pins = []
    for entry in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        special = "+ SPECIAL" in rest
        for port in re.split(r"\+\s*PORT", rest)[1:] or [rest]:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layer or not place:
                pins.append((name.replace("\\", ""), special, None, None))
                continue
            x0, y0, x1, y1 = (float(value) / units for value in layer.groups()[1:])
            px, py = float(place.group(2)) / units, float(place.group(3)) / units
            if place.group(4) not in ("N", "S"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            box = (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))
            pins.append((name.replace("\\", ""), special, layer.group(1), box))

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        match = re.match(r"\s*-\s+(LAYER|PLACEMENT)\s*(.*)", entry, re.S)
        if not match:
            continue
        kind, rest = match.groups()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        box = tuple(float(value) / units for value in rect.groups())
        layer = rest.split()[0] if kind == "LAYER" else None
        hard = kind == "PLACEMENT" and "SOFT" not in rest and "PARTIAL" not in rest
        partial = re.search(r"PARTIAL\s+([\d.]+)", rest)
        blockages.append({"kind": kind, "layer": layer, "box": box, "hard": hard,
                          "partial": float(partial.group(1)) if partial else None})
    regions = {}
    for name, boxes in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2,})\s*;",
                                  section("REGIONS"), re.M):
        values = [float(value) / units for value in re.findall(r"-?\d+", boxes)]
        regions[name] = tuple(values[:4])
    return die, rows, components, pins, blockages, regions


def read_supply_bars(paths, master):
    """The met4 shapes of a macro's supply pins, by the plan's net for the pin's use."""
    bars = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        found = re.search(rf"^MACRO\s+{re.escape(master)}\b(.*?)^END\s+{re.escape(master)}", text, re.S | re.M)
        if not found:
            continue
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", found.group(1), re.S | re.M):
            use = re.search(r"USE\s+(POWER|GROUND)", body)
            if not use:
                continue
            net = SUPPLY_NETS[use.group(1)]
            layer = None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "met4":
                    bars.setdefault(net, []).append(tuple(float(value) for value in words[1:5]))
    return bars


def place_rect(rect, orientation, size, origin):
    """A macro's rectangle as it lies in the layout, for a DEF orientation and placed corner."""
    x0, y0, x1, y1 = rect
    width, height = size
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orientation]
    points = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
    return (origin[0] + min(p[0] for p in points), origin[1] + min(p[1] for p in points),
            origin[0] + max(p[0] for p in points), origin[1] + max(p[1] for p in points))


def read_supply_wiring(path):
    """The via4 cut arrays of the supply wiring with their met4 extent, and the met5 wires, by net,
    or an error message. A via that the check cannot read exactly is an error, not a skip."""
    text = open(path, encoding="utf-8", errors="replace").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    vias_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    nets_section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not vias_section or not nets_section:
        return None, None, f"{path} has no VIAS or SPECIALNETS section"
    shapes = {}
    for entry in vias_section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if layers:
            if layers.groups() != ("met4", "via4", "met5"):
                continue
            if re.search(r"\+\s*PATTERN", rest):
                return None, None, f"via {name} in {path} has a cut pattern, which the check does not read"
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                field = re.search(rf"\+\s*{key}((?:\s+-?\d+){{{count}}})", rest)
                numbers[key] = [int(value) for value in field.group(1).split()] if field else None
            if not numbers["CUTSIZE"] or not numbers["CUTSPACING"] or not numbers["ENCLOSURE"]:
                return None, None, f"via {name} in {path} could not be read"
            rows, columns = numbers["ROWCOL"] or (1, 1)
            cut_x = (columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]) / 2
            cut_y = (rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]) / 2
            origin_x, origin_y = numbers["ORIGIN"] or (0, 0)
            offset = numbers["OFFSET"] or (0, 0, 0, 0)
            low_x, low_y = origin_x + offset[0], origin_y + offset[1]
            cuts = (origin_x - cut_x, origin_y - cut_y, origin_x + cut_x, origin_y + cut_y)
            metal = (low_x - cut_x - numbers["ENCLOSURE"][0], low_y - cut_y - numbers["ENCLOSURE"][1],
                     low_x + cut_x + numbers["ENCLOSURE"][0], low_y + cut_y + numbers["ENCLOSURE"][1])
            shapes[name] = (tuple(value / units for value in cuts), tuple(value / units for value in metal))
        elif rects and {layer for layer, *_ in rects} >= {"met4", "via4"}:
            def extent(wanted):
                boxes = [[int(value) / units for value in box] for layer, *box in rects if layer == wanted]
                return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes))
            shapes[name] = (extent("via4"), extent("met4"))
        elif not layers and not rects:
            return None, None, f"via {name} in {path} could not be read"
    vias = {}
    straps = {}
    for entry in nets_section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net, rest = match.groups()
        for x, y, name, after in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(\w+)([^\n]*)", rest):
            if name not in shapes:
                continue
            if after.split()[:1] and after.split()[0] not in ("N", "NEW", "+"):
                return None, None, f"via {name} at ({x}, {y}) in {path} is turned or repeated, which the check does not read"
            px, py = int(x) / units, int(y) / units
            cuts, metal = shapes[name]
            vias.setdefault(net, []).append(((px + cuts[0], py + cuts[1], px + cuts[2], py + cuts[3]),
                                             (px + metal[0], py + metal[1], px + metal[2], py + metal[3])))
        for width, x0, y0, x1, y1 in re.findall(r"met5\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", rest):
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            half = int(width) / 2
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                return None, None, f"a met5 wire of {net} in {path} is neither across nor upright"
            straps.setdefault(net, []).append(tuple(value / units for value in box))
    return vias, straps, None


def check_supply_bars(report, path, lef_paths, macros, sizes):
    """Each turned macro's met4 supply bars, two of each supply, joined to a met5 strap of their
    own net by via4 cuts under that strap along the bar's length, with no gap over one via pitch
    at either end or between arrays."""
    vias, straps, error = read_supply_wiring(path)
    if not report.check(vias is not None, error):
        return
    joined_bars = 0
    shortest = None
    for line, (name, master, location) in sorted(macros.items()):
        bars = read_supply_bars(lef_paths, master)
        if not report.check(set(bars) == {"VDD", "VSS"}, f"no supply bars of {master} in the LEF files"):
            return
        size = sizes[master][:2]
        for net in ("VDD", "VSS"):
            placed = [place_rect(rect, location[3], size, location[1:3]) for rect in bars[net]]
            across = sorted((bar for bar in placed if bar[2] - bar[0] > bar[3] - bar[1]), key=lambda bar: bar[1])
            if not report.check(len(across) == 2, f"macro {name} has {len(across)} {net} bars east to west, not 2"):
                continue
            for bar, where in zip(across, ("lower", "upper")):
                spans = []
                for cuts, metal in vias.get(net, []):
                    if metal[1] < bar[1] - 0.005 or metal[3] > bar[3] + 0.005 or cuts[0] >= bar[2] or cuts[2] <= bar[0]:
                        continue
                    for strap in straps.get(net, []):
                        if strap[1] <= cuts[1] + 0.005 and strap[3] >= cuts[3] - 0.005:
                            low, high = max(cuts[0], strap[0], bar[0]), min(cuts[2], strap[2], bar[2])
                            if high > low:
                                spans.append((low, high))
                spans.sort()
                joined, gap, reach = 0.0, 0.0, bar[0]
                for low, high in spans:
                    if low > reach:
                        gap = max(gap, low - reach)
                    if high > reach:
                        joined += high - max(low, reach)
                        reach = high
                gap = max(gap, bar[2] - reach)
                length = bar[2] - bar[0]
                share = joined / length
                shortest = share if shortest is None else min(shortest, share)
                if report.check(gap <= VIA4_PITCH + 0.005,
                                f"line {line}'s {where} {net} bar at y {bar[1]:.2f} is joined to met5 along "
                                f"{joined:.2f} of {length:.2f} um, with a gap of {gap:.2f} um"):
                    joined_bars += 1
    print(f"supply bars joined to met5 along their length: {joined_bars} of {4 * len(macros)}"
          f" (least share of cuts under a strap {100 * (shortest or 0):.2f}%)")


def read_settings(path):
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_chains(report, path, scan, spares, spread):
    """Eight chains of lengths within the given spread, every scan flop once, no chain ending on a first
    synchronizer stage, and a lockup latch between segments of different clock sources."""
    chains = {}
    for line in open(path, encoding="utf-8"):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if not report.check(len(fields) == 4, f"{path}: cannot read '{line.strip()}'"):
            return
        chain, _, name, kind = fields
        chains.setdefault(int(chain), []).append((name.replace("\\", ""), kind))
    report.check(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, the plan has {CHAINS}")
    lengths = {chain: sum(1 for _, kind in cells if kind != "lockup") for chain, cells in chains.items()}
    print(f"scan chains {len(chains)}, lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")
    report.check(lengths and max(lengths.values()) - min(lengths.values()) <= spread, f"chain lengths {lengths}")
    stitched = [name for cells in chains.values() for name, kind in cells if kind != "lockup"]
    scan_names = {name.replace("\\", "") for name in scan}
    report.check(len(stitched) == len(set(stitched)), "a scan flop stands in two places of the chains")
    missing = scan_names - set(stitched)
    report.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    chained = {name.replace("\\", "") for name in spares} & set(stitched)
    report.check(not chained, f"{len(chained)} spare flops on a chain, such as {sorted(chained)[:3]}")
    for chain, cells in sorted(chains.items()):
        flops = [(name, kind) for name, kind in cells if kind != "lockup"]
        report.check(flops and not FIRST_STAGE.search(flops[-1][0]),
                     f"chain {chain} ends on {flops[-1][0] if flops else 'nothing'}")
        for before, after in zip(cells, cells[1:]):
            if "lockup" in (before[1], after[1]):
                continue
            report.check(before[1] == after[1],
                         f"chain {chain} goes from {before[0]} ({before[1]}) to {after[0]} ({after[1]}) "
                         f"without a lockup latch")
        for index, (name, kind) in enumerate(cells):
            if kind == "lockup":
                report.check(0 < index < len(cells) - 1 and not FIRST_STAGE.search(cells[index - 1][0]),
                             f"lockup latch {name} of chain {chain} follows a first synchronizer stage or ends it")


def macro_channels(macro_boxes):
    """Gaps between neighbouring macros of a row or a column, and the squares where two gaps meet."""
    gaps = []
    for first in macro_boxes:
        for second in macro_boxes:
            if near(first[0], second[0], 0.01) and first[3] < second[1]:
                gaps.append((first[0], first[3], first[2], second[1]))
            if near(first[1], second[1], 0.01) and first[2] < second[0]:
                gaps.append((first[2], first[1], second[0], first[3]))
    gaps = [gap for gap in gaps if not any(overlaps(box, gap) for box in macro_boxes)]
    crossings = []
    for first in gaps:
        for second in gaps:
            upright = first[2] - first[0] < first[3] - first[1] and second[2] - second[0] > second[3] - second[1]
            beside = near(first[0], second[2], 0.01) or near(first[2], second[0], 0.01)
            above = near(first[3], second[1], 0.01) or near(first[1], second[3], 0.01)
            if upright and beside and above:
                crossings.append((first[0], second[1], first[2], second[3]))
    return gaps + crossings


def read_spare_use(path):
    """Spare cells that a metal-only change put to use: a gate with an input off its group's tie, a
    flop whose data input is no longer its own output. Ties count as used when their high output
    has a load."""
    nets = {}
    text = open(path, encoding="utf-8").read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return None
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            if SPARE_CELL.match(inst.replace("\\", "")):
                nets[(inst.replace("\\", ""), pin)] = match.group(1)
    used = set()
    for (inst, pin), net in nets.items():
        group, kind = SPARE_CELL.match(inst).groups()
        tie = f"g_spare[{group}].u_spare.u_tie"
        if kind == "u_tie":
            continue
        if kind == "u_flop":
            if nets.get((inst, "D")) != nets.get((inst, "Q")):
                used.add(inst)
        elif pin not in ("X", "Y") and net != nets.get((tie, "LO")):
            used.add(inst)
    return used


def check_spares(report, components, boxes, macro_boxes, regions, notch, used=None):
    """Every register within reach of a spare flop, each group whole, and groups out of the bands, the
    channels and the notch, but where a group there is the nearest of some registers."""
    groups = {}
    revisions = {}
    registers = []
    for name, master, _ in components:
        cell = master.split("__")[-1]
        spare = SPARE_CELL.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), []).append((spare.group(2), cell, name))
        elif REVISION_CELL.match(name):
            revisions[int(REVISION_CELL.match(name).group(1))] = (name, cell)
        elif PLAIN_FLOP.search(master) or SCAN_FLOP.search(master):
            registers.append(name)
    if not report.check(groups, "no spare groups"):
        return

    def center(name):
        box = boxes[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    bands = {name: box for name, box in regions.items() if name.startswith("capture_")}
    channels = macro_channels(macro_boxes)
    flops = {}
    for index, cells in sorted(groups.items()):
        contents = {}
        for _, cell, _ in cells:
            contents[cell] = contents.get(cell, 0) + 1
        report.check(contents == SPARE_GROUP, f"spare group {index} holds {contents}, the plan has {SPARE_GROUP}")
        flop = [name for kind, _, name in cells if kind == "u_flop"]
        if report.check(len(flop) == 1 and flop[0] in boxes, f"spare group {index} has no placed flop"):
            flops[index] = center(flop[0])

    # After a metal-only change: the spare flops put to use are registers now, and the reach of the
    # flops still free is reported as a figure
    if used is not None:
        free_cells = {}
        for index, cells in groups.items():
            for kind, cell, name in cells:
                if kind != "u_tie" and name not in used:
                    free_cells[cell] = free_cells.get(cell, 0) + 1
        whole = sum(1 for cells in groups.values() if not any(name in used for _, _, name in cells))
        print(f"spare cells in use {len(used)}: {', '.join(sorted(used))}")
        print(f"spare cells free {sum(free_cells.values())}: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(free_cells.items()))
              + f"; {whole} of {len(groups)} groups whole")
        used_flops = [name for name in used if name.endswith(".u_flop")]
        free_flops = {index: place for index, place in flops.items()
                      if f"g_spare[{index}].u_spare.u_flop" not in used}
        far_free = max((min(abs(center(name)[0] - fx) + abs(center(name)[1] - fy)
                            for fx, fy in free_flops.values()), name)
                       for name in registers + used_flops if name in boxes)
        print(f"farthest register from a free spare flop: {far_free[1]} {far_free[0]:.1f} um")

    # Distance from each register to its nearest spare flop
    nearest = {}
    sole = {index: 0 for index in flops}
    for name in registers:
        if name not in boxes:
            continue
        x, y = center(name)
        distances = sorted((abs(x - fx) + abs(y - fy), index) for index, (fx, fy) in flops.items())
        nearest[name] = distances[0]
        if distances[0][0] <= SPARE_REACH and (len(distances) == 1 or distances[1][0] > SPARE_REACH):
            sole[distances[0][1]] += 1
    far = sorted(((distance, name) for name, (distance, _) in nearest.items() if distance > SPARE_REACH),
                 reverse=True)
    worst = max(nearest.items(), key=lambda item: item[1][0])
    print(f"spare groups {len(groups)}, {sum(len(cells) for cells in groups.values())} cells; "
          f"farthest register {worst[0]} {worst[1][0]:.1f} um from group {worst[1][1]}")
    report.check(not far, f"{len(far)} registers lie over {SPARE_REACH:.0f} um from every spare flop, such as "
                          f"{[name for _, name in far[:3]]} at {far[0][0]:.1f} um" if far else "")

    # Places and contents of each group
    for index, cells in sorted(groups.items()):
        places = [boxes[name] for _, _, name in cells if name in boxes]
        zone = "open"
        for box in places:
            if notch and overlaps(box, notch):
                report.check(False, f"spare group {index} lies in the notch")
            if any(overlaps(box, macro) for macro in macro_boxes):
                report.check(False, f"spare group {index} overlaps a macro")
            band = [band for band, band_box in bands.items() if overlaps(box, band_box)]
            channel = any(overlaps(box, gap) for gap in channels)
            if band:
                zone = band[0]
                report.check(channel, f"spare group {index} lies in {band[0]}, which is not in a channel")
            elif channel:
                zone = "channel"
        reach = sum(1 for distance, group in nearest.values() if group == index)
        if zone != "open":
            report.check(reach > 0, f"spare group {index} lies in {zone} but is the nearest group of no register")
        x, y = flops.get(index, (0.0, 0.0))
        print(f"spare group {index} at ({x:.1f}, {y:.1f}) {zone}: nearest for {reach} registers, "
              f"alone for {sole.get(index, 0)}")

    # The revision ties
    report.check(sorted(revisions) == list(range(8)), f"revision ties for bits {sorted(revisions)}, not 0 to 7")
    for bit, (name, cell) in sorted(revisions.items()):
        report.check(cell == "conb_1", f"revision bit {bit} is a {cell}")
        if name in boxes:
            x, y = center(name)
            print(f"revision bit {bit} {name} at ({x:.1f}, {y:.1f})")
        else:
            report.check(False, f"revision tie {name} is not placed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--chains", help="the flow's record of the stitched scan chains")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference of chain lengths (an ECO adds its flops to one chain)")
    parser.add_argument("--outline", choices=("standard", "compact", "short", "short_banks"), default="standard")
    parser.add_argument("--final", action="store_true", help="the routed DEF, which keeps no routing obstruction")
    parser.add_argument("--spare-use", action="store_true",
                        help="report the spare cells that a metal-only change used and the reach of those left")
    options = parser.parse_args()

    report = Report()
    sizes = read_lef_sizes(options.lef)
    die, rows, components, pins, blockages, regions = read_def(options.def_file)
    settings = read_settings(options.config)
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0

    # Outline and notch
    report.check(near(width / height, ASPECT, 0.01), f"die is {width:.2f} x {height:.2f} um, not 3:2")
    utilization = UTILIZATION
    rows_of_turned = options.outline in ("compact", "short")
    if options.outline == "compact":
        utilization = COMPACT_UTILIZATION
        report.check(width * height <= COMPACT_DIE_AREA, f"die area {width * height:.0f} um2 is over {COMPACT_DIE_AREA:.3g}")
    if options.outline in ("short", "short_banks"):
        report.check(width * height <= SHORT_DIE_AREA, f"die area {width * height:.0f} um2 is over {SHORT_DIE_AREA:.3g}")
    notches = [blockage["box"] for blockage in blockages
               if blockage["hard"] and near(blockage["box"][2], x1, 0.01) and near(blockage["box"][3], y1, 0.01)]
    notch = None
    if report.check(len(notches) == 1, "no hard placement blockage holds the northeast notch"):
        notch = notches[0]
        report.check(near((notch[2] - notch[0]) / width, NOTCH[0], 0.01)
                     and near((notch[3] - notch[1]) / height, NOTCH[1], 0.01),
                     f"notch is {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um, not 0.4 W x 0.45 H")
        # The final DEF keeps no routing obstruction, so these are checked on the placed one
        for layer in ROUTING_LAYERS if not options.final else []:
            report.check(any(blockage["layer"] == layer and blockage["box"] == notch for blockage in blockages),
                         f"no routing blockage on {layer} over the notch")

    # Keep-outs
    unplaced = [name for name, _, location in components if location is None]
    report.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    boxes = {}
    for name, master, location in components:
        if location is None:
            continue
        if master not in sizes:
            report.check(False, f"master {master} of {name} has no LEF size")
            continue
        cell_width, cell_height, _ = sizes[master]
        if location[3] in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        boxes[name] = (location[1], location[2], location[1] + cell_width, location[2] + cell_height)
    if notch:
        inside = [name for name, box in boxes.items() if overlaps(box, notch)]
        report.check(not inside, f"{len(inside)} instances in the notch, such as {inside[:3]}")
        pins_inside = [name for name, _, _, box in pins if box and overlaps(box, notch)]
        report.check(not pins_inside, f"pins in the notch: {pins_inside[:5]}")

    # Macros
    macros = {}
    for name, master, location in components:
        if master in sizes and sizes[master][2] == "BLOCK" and location:
            line = re.search(r"u_line_buffer(?:_|\[)(\d+)", name)
            if report.check(line is not None, f"macro {name} belongs to no line buffer"):
                macros[int(line.group(1))] = (name, master, location)
    report.check(sorted(macros) == list(range(8)), f"macros of lines {sorted(macros)}, not 0 to 7")
    if not rows_of_turned:
        banks = {"west": [0, 1, 2, 3], "south": [4, 5, 6, 7]}
        rows_origin = min(row[1] for row in rows) if rows else 0.0
        row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                          if b[1] > a[1]), default=0.0)
        for bank, lines in banks.items():
            placed = [macros[line] for line in lines if line in macros]
            if len(placed) != 4:
                continue
            wanted = "MX" if bank == "west" else "R0"
            for name, master, location in placed:
                orientation = ORIENTATIONS.get(location[3], location[3])
                report.check(orientation == wanted, f"macro {name} is {orientation}, the {bank} bank is {wanted}")
                report.check(location[0] in ("FIXED", "COVER"), f"macro {name} is not fixed")
                box = boxes[name]
                report.check(min(box[0] - x0, box[1] - y0, x1 - box[2], y1 - box[3]) >= MACRO_MARGIN - 0.01,
                             f"macro {name} lies within {MACRO_MARGIN:.0f} um of the outline")
                residue = box[3] % GCELL
                report.check(options.outline != "standard" or TOP_EDGE_WINDOW[0] - 0.01 <= residue <= TOP_EDGE_WINDOW[1] + 0.01,
                             f"macro {name} has its top edge {residue:.2f} um above a gcell line")
                if row_height:
                    report.check(near(((box[1] - rows_origin) / row_height) % 1, 0, 1e-4)
                                 or near(((box[1] - rows_origin) / row_height) % 1, 1, 1e-4),
                                 f"macro {name} is off the rows grid")
            bank_boxes = [boxes[name] for name, _, _ in placed]
            columns = sorted({box[0] for box in bank_boxes})
            levels = sorted({box[1] for box in bank_boxes})
            if report.check(len(columns) == 2 and len(levels) == 2, f"the {bank} bank is not a 2x2 block"):
                left = [box for box in bank_boxes if box[0] == columns[0]]
                right = [box for box in bank_boxes if box[0] == columns[1]]
                column_gap = min(box[0] for box in right) - max(box[2] for box in left)
                report.check(column_gap >= COLUMN_CHANNEL - 0.01,
                             f"the {bank} bank's columns are {column_gap:.2f} um apart")
                lower = [box for box in bank_boxes if box[1] == levels[0]]
                upper = [box for box in bank_boxes if box[1] == levels[1]]
                channel = (min(box[1] for box in upper) - max(box[3] for box in lower),
                           max(box[0] for box in bank_boxes), min(box[3] for box in lower),
                           min(box[1] for box in upper))
                report.check(-GCELL <= channel[0] - BANK_CHANNEL <= 3 * GCELL,
                             f"the {bank} bank's channel is {channel[0]:.2f} um")
                report.check(any(channel[2] < row[1] < channel[3] for row in rows),
                             f"the {bank} bank's channel holds no rows")
            if notch:
                if bank == "west":
                    report.check(all(box[2] <= notch[0] and box[3] > height / 2 for box in bank_boxes),
                                 "the west bank is not in the north part of the west arm")
                else:
                    report.check(all(box[3] <= notch[1] and box[0] > width / 2 for box in bank_boxes),
                                 "the south bank is not in the east part of the south arm")

    else:
        rows_origin = min(row[1] for row in rows) if rows else 0.0
        row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                          if b[1] > a[1]), default=0.0)
        for line, (name, master, location) in sorted(macros.items()):
            orientation = ORIENTATIONS.get(location[3], location[3])
            report.check(orientation == COMPACT_ORIENTATION[line],
                         f"macro {name} is {orientation}, the plan turns line {line} {COMPACT_ORIENTATION[line]}")
            report.check(location[0] in ("FIXED", "COVER"), f"macro {name} is not fixed")
            box = boxes[name]
            report.check(min(box[0] - x0, box[1] - y0, x1 - box[2], y1 - box[3]) >= MACRO_MARGIN - 0.01,
                         f"macro {name} lies within {MACRO_MARGIN:.0f} um of the outline")
            if row_height:
                report.check(near(((box[1] - rows_origin) / row_height) % 1, 0, 1e-4)
                             or near(((box[1] - rows_origin) / row_height) % 1, 1, 1e-4),
                             f"macro {name} is off the rows grid")
        for row, row_lines in COMPACT_ROWS.items():
            placed = [(line, boxes[macros[line][0]]) for line in row_lines if line in macros]
            if len(placed) != len(row_lines):
                continue
            report.check(len({round(box[1], 2) for _, box in placed}) == 1, f"the {row} row's macros stand at different heights")
            placed.sort(key=lambda item: item[1][0])
            report.check([line for line, _ in placed] == row_lines,
                         f"the {row} row holds lines {[line for line, _ in placed]} west to east, the plan {row_lines}")
            if row == "bottom":
                report.check(all(box[1] - y0 <= MACRO_MARGIN + 14.0 for _, box in placed),
                             "the bottom row does not stand on the south margin")
            elif notch:
                report.check(all(box[2] <= notch[0] and box[1] >= notch[1] - MACRO_MARGIN for _, box in placed),
                             "the top row is not in the north part of the west arm")
            for (left_line, left), (right_line, right) in zip(placed, placed[1:]):
                facing = (READ_SIDE.get(COMPACT_ORIENTATION[left_line]) == "east",
                          READ_SIDE.get(COMPACT_ORIENTATION[right_line]) == "west")
                kind = {(True, True): "read", (False, False): "write"}.get(facing, "mixed")
                gap = right[0] - left[2]
                report.check(gap >= COMPACT_CHANNELS[kind] - 0.5,
                             f"the {kind} channel between lines {left_line} and {right_line} is {gap:.2f} um, "
                             f"the plan's is {COMPACT_CHANNELS[kind]:.0f} um")
                report.check(any(left[1] < row[1] < left[3] and row[0] < right[0] and row[2] > left[2] for row in rows),
                             f"the channel between lines {left_line} and {right_line} holds no rows")
        if "top" in COMPACT_ROWS and all(line in macros for line in COMPACT_ROWS["top"] + COMPACT_ROWS["bottom"]):
            band = min(boxes[macros[line][0]][1] for line in COMPACT_ROWS["top"]) - \
                max(boxes[macros[line][0]][3] for line in COMPACT_ROWS["bottom"])
            print(f"logic band between the rows {band:.2f} um")

    if rows_of_turned and sorted(macros) == list(range(8)):
        check_supply_bars(report, options.def_file, options.lef, macros, sizes)

    if not rows_of_turned:
        # Capture registers near their macro's read data edge, which faces south when mirrored about X
        for line, (name, master, location) in sorted(macros.items()):
            box = boxes[name]
            orientation = ORIENTATIONS.get(location[3], location[3])
            read_edge = box[1] if orientation in ("MX", "R180") else box[3]
            prefix = f"u_line_buffer_{line}.read_word"
            far = []
            count = 0
            for other, other_box in boxes.items():
                if not other.startswith(prefix):
                    continue
                count += 1
                vertical = min(abs(other_box[1] - read_edge), abs(other_box[3] - read_edge))
                across = max(0.0, box[0] - other_box[2], other_box[0] - box[2])
                if vertical + across > CAPTURE_REACH:
                    far.append(other)
            if report.check(count > 0, f"line {line} has no capture registers named {prefix}*"):
                report.check(not far, f"{len(far)} capture registers of line {line} lie over {CAPTURE_REACH:.0f} um "
                                      f"from its macro's read data edge, such as {far[:2]}")

    else:
        # Capture registers beside the read edge of their turned macro, west for R90 and east for R270
        for line, (name, master, location) in sorted(macros.items()):
            box = boxes[name]
            orientation = ORIENTATIONS.get(location[3], location[3])
            read_edge = box[0] if READ_SIDE.get(orientation) == "west" else box[2]
            prefix = f"u_line_buffer_{line}.read_word"
            far = []
            count = 0
            for other, other_box in boxes.items():
                if not other.startswith(prefix):
                    continue
                count += 1
                across = min(abs(other_box[0] - read_edge), abs(other_box[2] - read_edge))
                along = max(0.0, box[1] - other_box[3], other_box[1] - box[3])
                if across + along > CAPTURE_REACH:
                    far.append(other)
            if report.check(count > 0, f"line {line} has no capture registers named {prefix}*"):
                report.check(not far, f"{len(far)} capture registers of line {line} lie over {CAPTURE_REACH:.0f} um "
                                      f"from its macro's read data edge, such as {far[:2]}")

    # Spare cells and revision ties
    used = None
    if options.spare_use:
        used = read_spare_use(options.def_file)
        report.check(used is not None, f"no NETS section in {options.def_file}")
    check_spares(report, components, boxes, [boxes[name] for name, _, _ in macros.values()], regions, notch, used)

    # Utilization on the L-shaped core: the rows' extent less the notch grown by the row margins
    if rows and notch:
        core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
                max(row[1] for row in rows) + row_height)
        cut = (notch[0] - (core[0] - x0), notch[1] - (core[1] - y0))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - cut[0]) * (core[3] - cut[1])
        macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in macros.values())
        cell_area = 0.0
        tap_area = 0.0
        for name, master, _ in components:
            if master in sizes and sizes[master][2] != "BLOCK":
                area = sizes[master][0] * sizes[master][1]
                if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
                    tap_area += area
                else:
                    cell_area += area
        placed = (cell_area + macro_area) / core_area
        print(f"L core {core_area / 1e6:.4f} mm2, cells {cell_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2, "
              f"taps {tap_area / 1e6:.4f} mm2")
        print(f"placed utilization {100 * placed:.1f}% ({100 * (cell_area + macro_area + tap_area) / core_area:.1f}% "
              f"with taps)")
        report.check(placed >= utilization - 0.01, f"placed utilization {100 * placed:.1f}% is below the start")
        if options.netlist:
            start = starting_area(options.netlist, sizes)
            if start is not None:
                starting = start / core_area
                print(f"starting utilization {100 * starting:.1f}%")
                report.check(near(starting, utilization, 0.01),
                             f"starting utilization {100 * starting:.1f}%, the plan's is {100 * utilization:.0f}%")
            else:
                report.check(False, f"no area could be read from {options.netlist}")

    # Pin sides
    north_lines, south_lines = ([0, 1, 2, 3], [4, 5, 6, 7]) if not rows_of_turned else \
        (COMPACT_ROWS["top"], COMPACT_ROWS["bottom"])
    west_bank_bottom = min((boxes[macros[line][0]][1] for line in north_lines if line in macros), default=y1)
    south_bank_left = min((boxes[macros[line][0]][0] for line in south_lines if line in macros), default=x1)
    signal_pins = [(name, layer, box) for name, special, layer, box in pins if not special]
    for name, layer, box in signal_pins:
        if box is None:
            report.check(False, f"pin {name} is not placed")
            continue
        base = bit_base(name)
        on_west = near(box[0], x0, 0.01)
        on_south = near(box[1], y0, 0.01)
        on_notch_west = notch is not None and near(box[2], notch[0], 0.5) and box[1] >= notch[1] - 0.5
        on_notch_south = notch is not None and near(box[3], notch[1], 0.5) and box[0] >= notch[0] - 0.5
        if base.startswith("in_"):
            report.check(on_west and box[3] <= west_bank_bottom, f"pin {name} is not on the west edge south of the west bank")
        elif base.startswith("out_"):
            report.check(on_south and box[2] <= south_bank_left,
                         f"pin {name} is not on the south edge west of the south bank")
        elif base in ("clk", "rst_n", "reg_clk", "reg_rst_n"):
            corner = notch is not None and (on_notch_west or on_notch_south) and \
                max(box[0] - notch[0], box[1] - notch[1]) <= CORNER_REACH
            report.check(corner, f"pin {name} is not at the inner corner")
        elif base.startswith("reg_"):
            report.check(on_notch_south, f"pin {name} is not on the notch's south edge")
        elif base.startswith("te_") or base in ("sym_tick", "scan_en", "test_mode", "scan_in", "scan_out"):
            report.check(on_notch_west, f"pin {name} is not on the notch's west edge")
        else:
            report.check(False, f"pin {name} has no planned edge")
        if notch is not None and (on_notch_west or on_notch_south):
            report.check(layer in ("met3", "met4"), f"notch pin {name} is on {layer}")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    report.check(top == ROUTING_TOP, f"MAX_ROUTING_LAYER is {top}, the plan's is {ROUTING_TOP}")
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(ROUTING_TOP) + 1]
    high = [name for name, layer, box in signal_pins if layer and layer not in allowed]
    report.check(not high, f"signal pins above {ROUTING_TOP}: {high[:5]}")

    # Scan
    plain = [name for name, master, _ in components if PLAIN_FLOP.search(master) and not SCAN_FLOP.search(master)]
    spare_flops = [name for name, master, _ in components if SCAN_FLOP.search(master) and SPARE_CELL.match(name)]
    scan = [name for name, master, _ in components if SCAN_FLOP.search(master) and not SPARE_CELL.match(name)]
    print(f"scan flops {len(scan)}, other flops {len(plain)}")
    report.check(scan, "no scan flops")
    report.check(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    if options.chains:
        check_chains(report, options.chains, set(scan), set(spare_flops), options.chain_spread)

    print(f"die {width:.2f} x {height:.2f} um, {len(macros)} macros, {len(signal_pins)} signal pins, "
          f"{len(components)} instances")
    if report.misses:
        for miss in report.misses:
            print(f"FAIL {miss}")
        print(f"floorplan check: {len(report.misses)} misses")
        return 1
    print("floorplan check: pass")
    return 0


def starting_area(path, sizes):
    """Area of the synthesized cells, hierarchy flattened, before taps and scan."""
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\b(.*?)\bendmodule\b", text, re.S):
        modules[name.lstrip("\\")] = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(",
                                                body, re.M)
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        return None

    def area(module):
        total = 0.0
        for master in modules[module]:
            if master in modules:
                total += area(master)
            elif master in sizes:
                total += sizes[master][0] * sizes[master][1]
        return total

    return area(tops[0])


if __name__ == "__main__":
    sys.exit(main())
