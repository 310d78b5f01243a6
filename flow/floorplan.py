#!/usr/bin/env python3
"""Floorplan of swa on sky130hd, worked out from the synthesized netlist's cell area."""

import argparse
import json
import math
import os
import re
import sys

# Plan values
UTILIZATION = 0.45          # cells and macros over the L-shaped core
ASPECT = 1.5                # width over height of the rectangle
NOTCH_WIDTH = 0.40          # share of the width taken by the northeast notch
NOTCH_HEIGHT = 0.45         # share of the height taken by the notch
MACRO_MARGIN = 40.0         # macro to outline
BANK_CHANNEL = 90.0         # between the rows of a bank
COLUMN_CHANNEL = 60.0       # between the columns of a bank
HALO = 10.0                 # macro to rows
DENSITY_BAND = 100.0        # band along the notch edges
BAND_DENSITY = 30           # percent, about half the placement density
CORE_MARGIN_ROWS = 2        # die edge to rows, room for pins and strap ends
TOP_EDGE_WINDOW = (0.8, 1.5)
PIN_KEEPOUT = 20.0          # first pin from a corner or a bank
PORT_DEPTH = 200.0          # port registers to their pins

# Supply straps: width and pitch in tracks of their layer
STRAPS = {"met4": (1.6, 30), "met5": (1.6, 8)}

# Compact outline: the same L on 75% of the standard area, with the macros turned so that read
# data leaves one long edge and write data the other
AREA_SHARE = 0.75
CAPTURE_DEPTH = 40.0        # capture band beside a read edge, past the halo
CHANNELS = {"read": 2 * (HALO + CAPTURE_DEPTH), "write": 90.0, "mixed": 2 * HALO + CAPTURE_DEPTH + 50.0}
COMPACT_DENSITY_BAND = 60.0
COMPACT_LOGIC_DENSITY = 60   # percent, over the logic band between the rows west of the notch
MOUTH_OUT = 40.0             # channel mouth: reach into the logic band
MOUTH_IN = 60.0              # and into the channel
MOUTH_DENSITY = 15           # percent
# Line and orientation of each macro, west to east: the bottom row along the south edge and the
# top row in the north part of the west arm
COMPACT_BOTTOM = [(3, "R270"), (4, "R90"), (5, "R270"), (6, "R90"), (7, "R90")]
COMPACT_TOP = [(0, "R270"), (1, "R90"), (2, "R270")]
READ_SIDE = {"R90": "west", "R270": "east"}

PORT_SIDES = [
    ("corner_west", re.compile(r"^(clk|rst_n)$")),
    ("corner_south", re.compile(r"^(reg_clk|reg_rst_n)$")),
    ("west", re.compile(r"^in_")),
    ("south", re.compile(r"^out_")),
    ("notch_west", re.compile(r"^(te_.*|sym_tick|scan_en|test_mode|scan_in|scan_out)$")),
    ("notch_south", re.compile(r"^reg_")),
]
PORT_ORDER = ["clk", "rst_n", "reg_clk", "reg_rst_n", "in_valid", "in_line", "in_data", "out_valid",
              "out_line", "out_data", "out_sym_start", "te_valid", "te_line", "te_error", "te_ready",
              "sym_tick", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
              "scan_en", "test_mode", "scan_in", "scan_out"]


def fail(message):
    sys.stderr.write(f"floorplan: {message}\n")
    sys.exit(1)


class Lef:
    """Sizes, classes and pins of LEF macros, and the routing layers and sites of a technology LEF."""

    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.sites = {}
        self.grid = 0.005

    def read(self, path):
        text = open(path, encoding="utf-8", errors="replace").read()
        match = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if match:
            self.grid = float(match.group(1))
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            fields = {}
            for key in ("PITCH", "OFFSET", "WIDTH", "AREA"):
                found = re.search(rf"^\s*{key}\s+([\d.]+)", body, re.M)
                if found:
                    fields[key.lower()] = float(found.group(1))
            table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
            if table:
                fields["spacing"] = max(float(value) for value in re.findall(r"WIDTH\s+[\d.]+\s+([\d.]+)", table.group(1)))
            else:
                spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
                if spacing:
                    fields["spacing"] = float(spacing.group(1))
            fields["direction"] = re.search(r"DIRECTION\s+(\w+)", body).group(1)
            self.layers[name] = fields
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            shapes = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body)
                pins[pin] = [tuple(float(value) for value in rect) for rect in rects]
                layer = None
                shapes[pin] = []
                for found in re.finditer(r"LAYER\s+(\S+)|RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body):
                    if found.group(1):
                        layer = found.group(1)
                    else:
                        shapes[pin].append((layer, tuple(float(value) for value in found.groups()[1:])))
            self.macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "shapes": shapes,
            }


class Netlist:
    """Modules of a structural Verilog netlist: ports with their widths and instances with their masters."""

    def __init__(self, path):
        text = open(path, encoding="utf-8", errors="replace").read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.modules = {}
        for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\b(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for direction, msb, lsb, names in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
                for port in names.split(","):
                    port = port.strip()
                    if port:
                        ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            instances = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M)
            keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
            instances = [(master, instance.lstrip("\\")) for master, instance in instances if master not in keywords]
            self.modules[name.lstrip("\\")] = {"ports": ports, "instances": instances}

    def leaves(self, top, prefix=""):
        """(path, master) of every leaf instance under top, with hierarchy names joined by dots."""
        for master, instance in self.modules[top]["instances"]:
            path = prefix + instance
            if master in self.modules:
                yield from self.leaves(master, path + ".")
            else:
                yield path, master

    def port_bits(self, top):
        bits = []
        for name, (direction, msb, lsb) in self.modules[top]["ports"].items():
            if msb is None:
                bits.append((name, None, direction))
            else:
                step = 1 if lsb <= msb else -1
                bits.extend((name, index, direction) for index in range(lsb, msb + step, step))
        return bits


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def round_grid(value, grid):
    return round(round(value / grid) * grid, 6)


def top_edge_ok(y, height, gcell):
    residue = (y + height) % gcell
    return TOP_EDGE_WINDOW[0] - 1e-6 <= residue <= TOP_EDGE_WINDOW[1] + 1e-6


def macro_rows(low, high, height, row, row_origin, gcell):
    """Positions on the rows grid between low and high whose top edge lies in the window above a gcell line."""
    y = snap_up(low, row, row_origin)
    found = []
    while y <= high + 1e-6:
        if top_edge_ok(y, height, gcell):
            found.append(y)
        y += row
    return found


def bank_rows(outer_start, inward, height, row, row_origin, gcell):
    """Outer and inner row of a bank. The outer one lies no nearer the outline than the margin and at
    most eight gcells further, and the channel is as near the plan's as the grid and the window allow.
    Returns the sum of the channel's and the margin's distances from the plan's, and the two rows."""
    sign = -1 if inward else 1
    reach = 8 * gcell
    if inward:
        outers = macro_rows(outer_start - reach, outer_start, height, row, row_origin, gcell)[::-1]
    else:
        outers = macro_rows(outer_start, outer_start + reach, height, row, row_origin, gcell)
    best = None
    for outer in outers:
        nominal = outer + sign * (height + BANK_CHANNEL)
        low, high = sorted((nominal - sign * gcell, nominal + sign * 3 * gcell))
        for inner in macro_rows(low, high, height, row, row_origin, gcell):
            channel = abs(inner - outer) - height
            cost = abs(channel - BANK_CHANNEL) + abs(outer - outer_start)
            if best is None or cost < best[0] - 1e-6:
                best = (cost, outer, inner)
    if best is None:
        fail(f"no rows for a bank near {outer_start:.2f}")
    return best


def tracks_avoiding(positions, track_pitch, track_offset, forbidden, used):
    """Each position moved to the nearest free track outside the forbidden intervals."""
    placed = []
    for position in positions:
        index = round((position - track_offset) / track_pitch)
        for step in range(0, 400):
            for candidate in ((index + step), (index - step)):
                x = track_offset + candidate * track_pitch
                key = round(x, 4)
                if key in used or any(low <= x <= high for low, high in forbidden):
                    continue
                used.add(key)
                placed.append(round(x, 4))
                break
            else:
                continue
            break
        else:
            fail(f"no free track near {position:.2f}")
    return placed


def spread(count, low, high, track_pitch, track_offset, centre=True):
    """Positions for count pins on tracks between low and high, at a whole number of tracks apart."""
    span = high - low
    if span <= 0 or count == 0:
        fail(f"no room for {count} pins between {low:.2f} and {high:.2f}")
    tracks = max(2, int(span / (2 * count) / track_pitch))
    pitch = tracks * track_pitch
    if pitch * (count - 1) > span:
        tracks = max(1, int(span / max(count - 1, 1) / track_pitch))
        pitch = tracks * track_pitch
        if tracks < 2:
            fail(f"{count} pins do not fit between {low:.2f} and {high:.2f}")
    first = low + (span - pitch * (count - 1)) / 2 if centre else low
    first = snap_up(first, track_pitch, track_offset)
    return [round(first + index * pitch, 4) for index in range(count)]


def free_tracks(count, low, high, track_pitch, track_offset, forbidden):
    """Positions for count pins, evenly spread over the tracks between low and high outside the
    forbidden intervals."""
    free = []
    x = snap_up(low, track_pitch, track_offset)
    while x <= high + 1e-6:
        if not any(start <= x <= end for start, end in forbidden):
            free.append(round(x, 4))
        x += track_pitch
    if len(free) < 2 * count - 1:
        fail(f"{count} pins do not fit on the {len(free)} free tracks between {low:.2f} and {high:.2f}")
    return [free[round(index * (len(free) - 1) / (count - 1))] for index in range(count)]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def port_sort_key(bit):
    name, index, _ = bit
    order = PORT_ORDER.index(name) if name in PORT_ORDER else len(PORT_ORDER)
    return (order, name, index if index is not None else 0)


def turned(rect, orientation, size):
    """A LEF rectangle of a macro of the given size, as it lies after the macro is turned."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "R90":
        return (height - y1, x0, height - y0, x1)
    if orientation == "R270":
        return (y0, width - x1, y1, width - x0)
    return rect


def gap_kind(left, right):
    """Channel between two turned macros of a row, from the edges that face it."""
    facing = (READ_SIDE[left] == "east", READ_SIDE[right] == "west")
    return {(True, True): "read", (False, False): "write"}.get(facing, "mixed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="swa")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--outline", choices=("standard", "compact", "short", "short_banks"), default="standard",
                        help="short is the short-reach derivative in turned rows, short_banks the same in two banks")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and floorplan.json")
    options = parser.parse_args()

    lef = Lef()
    lef.read(options.tech_lef)
    for path in options.lef:
        lef.read(path)
    if options.site not in lef.sites:
        fail(f"site {options.site} is not in {options.tech_lef}")
    site_width, row_height = lef.sites[options.site]
    grid = lef.grid

    # Synthesized area
    netlist = Netlist(options.netlist)
    if options.top not in netlist.modules:
        fail(f"module {options.top} is not in {options.netlist}")
    cell_area = 0.0
    cells = 0
    macros = []
    unknown = set()
    for path, master in netlist.leaves(options.top):
        if master not in lef.macros:
            unknown.add(master)
            continue
        width, height = lef.macros[master]["size"]
        if lef.macros[master]["class"] == "BLOCK":
            macros.append((path, master, width, height))
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        fail(f"masters without a LEF view: {', '.join(sorted(unknown))}")
    if len(macros) != 8:
        fail(f"expected 8 macros, found {len(macros)}")
    masters = {master for _, master, _, _ in macros}
    if len(masters) != 1:
        fail(f"expected one macro master, found {sorted(masters)}")
    macro_master = masters.pop()
    macro_width, macro_height = macros[0][2], macros[0][3]
    macro_area = sum(width * height for _, _, width, height in macros)
    target = (cell_area + macro_area) / UTILIZATION

    # Outline: a 3:2 rectangle on the site grid whose L-shaped core reaches the target. The global
    # router's tiles are 15 met2 tracks, and a macro's top edge must sit a little above a tile edge.
    # The 256x32 macro's height meets the top edge window on no row within the margin's reach, so the
    # derivative's banks sit on the margin and its rows follow the met5 pitch, as the compact ones do
    if options.outline in ("short", "short_banks"):
        global TOP_EDGE_WINDOW
        TOP_EDGE_WINDOW = (0.0, 15 * lef.layers["met2"]["pitch"])

    margin_y = CORE_MARGIN_ROWS * row_height
    margin_x = snap_up(margin_y, site_width)
    gcell = 15 * lef.layers["met2"]["pitch"]

    def outline(height, row_origin, width=None):
        if width is None:
            width = round(ASPECT * height / site_width) * site_width
        notch_x = round((1 - NOTCH_WIDTH) * width / site_width) * site_width
        notch_cut = row_origin + round(((1 - NOTCH_HEIGHT) * height - margin_y - row_origin) / row_height) * row_height
        core_top = row_origin + math.floor((height - margin_y - row_origin) / row_height + 1e-9) * row_height
        core = [margin_x, row_origin, width - margin_x, core_top]
        area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x + margin_x) * (core[3] - notch_cut)
        return width, notch_x, notch_cut, core, area

    # Least height whose L-shaped core reaches the target
    low, high = 0.0, 10 * math.sqrt(target)
    while high - low > grid:
        middle = (low + high) / 2
        if outline(middle, margin_y)[4] >= target:
            high = middle
        else:
            low = middle
    least_height = high

    # Rows start on the row grid from the die's corner, and the south bank's rows follow from that.
    # The west bank sets the height. Of the heights that reach the core area, the one wins whose
    # added height and departures of the west bank's channel and margin from the plan's sum least.
    row_origin = snap_up(margin_y, row_height)
    south = bank_rows(MACRO_MARGIN, False, macro_height, row_height, row_origin, gcell)
    best = None
    tops = macro_rows(least_height - MACRO_MARGIN - macro_height,
                      least_height - MACRO_MARGIN - macro_height + 40 * gcell,
                      macro_height, row_height, row_origin, gcell)
    heights = [snap_up(least_height, 2 * grid)] + [snap_up(top + macro_height + MACRO_MARGIN, 2 * grid) for top in tops]
    for height in heights:
        west = bank_rows(height - MACRO_MARGIN - macro_height, True, macro_height, row_height, row_origin, gcell)
        if outline(height, row_origin)[4] < target:
            continue
        cost = height - least_height + west[0]
        if best is None or cost < best[0] - 1e-6:
            best = (cost, height, row_origin, west, south)
    if best is None:
        fail("no outline fits the macro rows")
    _, height, row_origin, west, south = best
    banks = {"west_outer": west[1], "west_inner": west[2], "south_outer": south[1], "south_inner": south[2]}
    width, notch_x, notch_cut, core, core_l = outline(height, row_origin)
    notch_y = notch_cut + margin_y
    width, height = round_grid(width, grid), round_grid(height, grid)
    notch_x, notch_y = round_grid(notch_x, grid), round_grid(notch_y, grid)
    outline_l = width * height - (width - notch_x) * (height - notch_y)

    # The short-reach derivative takes its outline from its own area. Its rows follow the
    # compact arrangement, and its banks (a trial) the standard one.
    banked = options.outline in ("standard", "short_banks")
    if banked:
        # Macro banks
        west_columns = [snap_up(MACRO_MARGIN, site_width)]
        west_columns.append(snap_up(west_columns[0] + macro_width + COLUMN_CHANNEL, site_width))
        south_columns = [snap_down(width - MACRO_MARGIN - macro_width, site_width)]
        south_columns.insert(0, snap_down(south_columns[0] - COLUMN_CHANNEL - macro_width, site_width))
        west_outer, west_inner = banks["west_outer"], banks["west_inner"]
        south_outer, south_inner = banks["south_outer"], banks["south_inner"]

        # Lines 0 to 3 in the west bank (inner row first), 4 to 7 in the south bank
        slots = [(west_columns[0], west_inner, "MX"), (west_columns[1], west_inner, "MX"),
                 (west_columns[0], west_outer, "MX"), (west_columns[1], west_outer, "MX"),
                 (south_columns[0], south_inner, "R0"), (south_columns[1], south_inner, "R0"),
                 (south_columns[0], south_outer, "R0"), (south_columns[1], south_outer, "R0")]
        placements = []
        for path, master, _, _ in macros:
            found = re.search(r"u_line_buffer(?:_|\[)(\d+)", path)
            if not found:
                fail(f"macro {path} is not inside a u_line_buffer instance")
            line = int(found.group(1))
            if not 0 <= line < 8:
                fail(f"macro {path} names line {line}")
            x, y, orientation = slots[line]
            placements.append({"line": line, "instance": path, "master": master, "x": round_grid(x, grid),
                               "y": round_grid(y, grid), "orientation": orientation})
        if sorted(entry["line"] for entry in placements) != list(range(8)):
            fail("the macros do not name lines 0 to 7 once each")
        placements.sort(key=lambda entry: entry["line"])

        # Fit checks
        west_right = west_columns[1] + macro_width
        south_top = south_inner + macro_height
        if west_right + MACRO_MARGIN > notch_x:
            fail("the west bank reaches the notch")
        if west_right + HALO > notch_x - margin_x - DENSITY_BAND:
            fail("the west bank reaches into the notch's density band")
        if south_top + MACRO_MARGIN > notch_y:
            fail("the south bank reaches the notch")
        density_band = DENSITY_BAND
        if south_top + HALO > notch_cut - DENSITY_BAND:
            if options.outline == "standard":
                fail(f"the south bank reaches into the notch's density band ({south_top:.2f}, {notch_y:.2f})")
            density_band = snap_down(notch_cut - south_top - HALO, row_height)
            print(f"the notch's density band narrows to {density_band:.2f} um above the south bank")
        for gap, name in ((west_outer - west_inner - macro_height, "west bank channel"),
                          (south_inner - south_outer - macro_height, "south bank channel")):
            if not -gcell <= gap - BANK_CHANNEL <= 3 * gcell:
                fail(f"{name} is {gap:.2f} um")
        for gap in (height - west_outer - macro_height, west_columns[0], south_outer,
                    width - south_columns[1] - macro_width):
            if gap < MACRO_MARGIN - 1e-6 or gap - HALO - max(margin_x, core[1], height - core[3]) < 14.0:
                fail(f"a macro lies {gap:.2f} um from the outline")

        # Capture registers: each line's registers stay in a band along its macro's read data edge,
        # in the bank's channel for the outer rows and on the logic side for the inner ones
        read_pins = [rect for pin, rects in lef.macros[macro_master]["pins"].items()
                     if pin.startswith("dout1") for rect in rects]
        if not read_pins:
            fail(f"{macro_master} has no dout1 pins")
        read_left = min(rect[0] for rect in read_pins) - COLUMN_CHANNEL / 2
        read_right = max(rect[2] for rect in read_pins) + COLUMN_CHANNEL / 2
        depth = BANK_CHANNEL - 2 * HALO
        captures = []
        for entry in placements:
            x, y = entry["x"], entry["y"]
            read_edge = y if entry["orientation"] == "MX" else y + macro_height
            facing_down = entry["orientation"] == "MX"
            outer = abs(y - west_outer) < grid or abs(y - south_outer) < grid
            if outer and facing_down:
                box = [x + read_left, west_inner + macro_height + HALO, x + read_right, read_edge - HALO]
            elif outer:
                box = [x + read_left, read_edge + HALO, x + read_right, south_inner - HALO]
            elif facing_down:
                box = [x + read_left, read_edge - HALO - depth, x + read_right, read_edge - HALO]
            else:
                box = [x + read_left, read_edge + HALO, x + read_right, read_edge + HALO + depth]
            captures.append({"line": entry["line"], "box": [round_grid(value, grid) for value in box],
                             "read_edge": round_grid(read_edge, grid)})
        west_pins = (core[1] + PIN_KEEPOUT, west_inner - MACRO_MARGIN)
        south_pins = (core[0] + PIN_KEEPOUT, south_columns[0] - MACRO_MARGIN)
        layout_extras = {"bank_channel": BANK_CHANNEL, "column_channel": COLUMN_CHANNEL, "gcell": gcell,
                         "top_edge_window": list(TOP_EDGE_WINDOW)}
    else:
        # Outline: the compact one is the standard one scaled in both directions, down to the site and
        # manufacturing grids. The derivative's is the least 3:2 outline that reaches its own target.
        if options.outline == "compact":
            scale = math.sqrt(AREA_SHARE)
            height = snap_down(height * scale, 2 * grid)
            width, notch_x, notch_cut, core, core_l = outline(height, row_origin, snap_down(width * scale, site_width))
        else:
            height = snap_up(least_height, 2 * grid)
            while outline(height, row_origin)[4] < target:
                height += 2 * grid
            width, notch_x, notch_cut, core, core_l = outline(height, row_origin)
        notch_y = notch_cut + margin_y
        width, height = round_grid(width, grid), round_grid(height, grid)
        notch_x, notch_y = round_grid(notch_x, grid), round_grid(notch_y, grid)
        outline_l = width * height - (width - notch_x) * (height - notch_y)

        # Turned macros: across and tall are the sizes as placed
        across, tall = macro_height, macro_width
        orientations = sorted({orientation for _, orientation in COMPACT_BOTTOM + COMPACT_TOP})
        shapes = lef.macros[macro_master]["shapes"]

        # Each macro's supply bars run east to west on met4 once it is turned, along the met5 straps.
        # The straps are laid so that one strap of each supply lies on that supply's lowest bar, and
        # the rows of macros keep to the straps' pitch.
        met5_pitch = STRAPS["met5"][1] * lef.layers["met5"]["pitch"]
        met5_width = STRAPS["met5"][0]
        bars = {}
        upper_bars = {}
        for orientation in orientations:
            for net, pin in (("VDD", "vccd1"), ("VSS", "vssd1")):
                flat = [turned(rect, orientation, (macro_width, macro_height)) for layer, rect in shapes.get(pin, [])
                        if layer == "met4"]
                flat = [rect for rect in flat if rect[2] - rect[0] > rect[3] - rect[1]]
                if len(flat) != 2:
                    fail(f"{macro_master} has {len(flat)} met4 {pin} bars across it when turned {orientation}, not 2")
                lowest, highest = sorted(flat, key=lambda rect: rect[1])
                for bar in (lowest, highest):
                    if bar[3] - bar[1] < met5_width:
                        fail(f"a {pin} bar of {macro_master} is narrower than a met5 strap")
                bars.setdefault(net, set()).add(round((lowest[1] + lowest[3]) / 2, 4))
                upper_bars.setdefault(net, set()).add(round((highest[1] + highest[3]) / 2, 4))
        if any(len(centres) != 1 for centres in list(bars.values()) + list(upper_bars.values())):
            fail(f"the macro's supply bars move with its orientation: {bars}, {upper_bars}")
        vdd_bar, vss_bar = bars["VDD"].pop(), bars["VSS"].pop()
        vdd_upper, vss_upper = upper_bars["VDD"].pop(), upper_bars["VSS"].pop()

        # The grid lays a pair of straps in each pitch, the first of them at the offset, so the pair
        # starts with the supply whose bar lies lower within half a pitch
        if (vdd_bar - vss_bar) % met5_pitch <= met5_pitch / 2:
            met5_first, first_bar, second_bar = "GROUND", vss_bar, vdd_bar
        else:
            met5_first, first_bar, second_bar = "POWER", vdd_bar, vss_bar
        met5_spacing = round((second_bar - first_bar) % met5_pitch - met5_width, 4)
        if met5_spacing < lef.layers["met5"]["spacing"]:
            fail(f"met5 straps on the macro's bars would stand {met5_spacing} um apart")

        # Rows: the bottom one on the south margin, the top one as high as the straps' pitch allows
        bottom_y = snap_up(MACRO_MARGIN, row_height, row_origin)
        top_y = bottom_y + math.floor((height - MACRO_MARGIN - tall - bottom_y) / met5_pitch + 1e-9) * met5_pitch
        if round(met5_pitch / row_height, 6) % 1:
            fail("the met5 pitch is not a whole number of rows")
        met5_offset = round((bottom_y + first_bar - core[1]) % met5_pitch, 4)

        # The upper bars lie off that pattern, and in the other order. A strap pair of its own lies on
        # them, repeated at the rows' distance, and the grid lays it before the regular straps, so
        # that a regular strap within twice the met5 spacing of it gives way.
        if vdd_upper < vss_upper:
            upper_first, upper_low, upper_high = "POWER", vdd_upper, vss_upper
        else:
            upper_first, upper_low, upper_high = "GROUND", vss_upper, vdd_upper
        upper_spacing = round(upper_high - upper_low - met5_width, 4)
        if upper_spacing < lef.layers["met5"]["spacing"]:
            fail(f"met5 straps on the macro's upper bars would stand {upper_spacing} um apart")
        upper_pitch = round(top_y - bottom_y, 4)
        upper_offset = round(bottom_y + upper_low - core[1], 4)
        if top_y + upper_high + met5_width / 2 > core[3]:
            fail("the top row's upper bars lie above the core")
        given_way = []
        clearance = 2 * lef.layers["met5"]["spacing"]
        regular = core[1] + met5_offset
        while regular < core[3]:
            for position in (regular, regular + met5_width + met5_spacing):
                if any(row_y + upper_low - met5_width - clearance < position < row_y + upper_high + met5_width + clearance
                       for row_y in (bottom_y, top_y)):
                    given_way.append(round(position, 4))
            regular += met5_pitch

        # Columns: the bottom row from the east margin westwards, the top row from the west margin
        # eastwards, each channel as wide as the edges that face it need
        bottom_x = [snap_down(width - MACRO_MARGIN - across, site_width)]
        gaps = []
        for (_, right), (_, left) in zip(COMPACT_BOTTOM[::-1], COMPACT_BOTTOM[-2::-1]):
            gaps.insert(0, gap_kind(left, right))
            bottom_x.insert(0, snap_down(bottom_x[0] - CHANNELS[gaps[0]] - across, site_width))
        top_x = [snap_up(MACRO_MARGIN, site_width)]
        for (_, left), (_, right) in zip(COMPACT_TOP, COMPACT_TOP[1:]):
            gaps.append(gap_kind(left, right))
            top_x.append(snap_up(top_x[-1] + across + CHANNELS[gaps[-1]], site_width))
        slots = {}
        for (line, orientation), x in zip(COMPACT_BOTTOM, bottom_x):
            slots[line] = (x, bottom_y, orientation, "bottom")
        for (line, orientation), x in zip(COMPACT_TOP, top_x):
            slots[line] = (x, top_y, orientation, "top")
        if sorted(slots) != list(range(8)):
            fail("the compact rows do not name lines 0 to 7 once each")
        placements = []
        for path, master, _, _ in macros:
            found = re.search(r"u_line_buffer(?:_|\[)(\d+)", path)
            if not found:
                fail(f"macro {path} is not inside a u_line_buffer instance")
            line = int(found.group(1))
            if line not in slots:
                fail(f"macro {path} names line {line}")
            x, y, orientation, row = slots[line]
            placements.append({"line": line, "instance": path, "master": master, "x": round_grid(x, grid),
                               "y": round_grid(y, grid), "orientation": orientation, "row": row,
                               "box": [round_grid(x, grid), round_grid(y, grid), round_grid(x + across, grid),
                                       round_grid(y + tall, grid)]})
        placements.sort(key=lambda entry: entry["line"])

        # Fit checks
        density_band = COMPACT_DENSITY_BAND
        top_right = top_x[-1] + across
        strip = notch_x - margin_x - top_right
        if READ_SIDE[COMPACT_TOP[-1][1]] == "east" and strip < HALO + CAPTURE_DEPTH + density_band:
            fail(f"the strip between the top row and the notch is {strip:.2f} um")
        if bottom_y + tall + HALO > notch_cut - density_band:
            fail("the bottom row reaches into the notch's density band")
        if top_y + tall > height - MACRO_MARGIN + 1e-6 or top_y - bottom_y - tall < 2 * MACRO_MARGIN:
            fail(f"no room for the top row: bottom row at {bottom_y:.2f}, top row at {top_y:.2f}")
        if bottom_x[0] - core[0] < 2 * MACRO_MARGIN:
            fail(f"the bottom row leaves {bottom_x[0]:.2f} um at the southwest corner")
        if top_right + MACRO_MARGIN > notch_x:
            fail("the top row reaches the notch")

        # Capture bands beside each read edge, over the read pins and a keep-out beyond them
        read_pins = [rect for pin, rects in shapes.items() if pin.startswith("dout1") for layer, rect in rects]
        if not read_pins:
            fail(f"{macro_master} has no dout1 pins")
        captures = []
        for entry in placements:
            x, y, orientation = entry["x"], entry["y"], entry["orientation"]
            flat = [turned(rect, orientation, (macro_width, macro_height)) for rect in read_pins]
            low = y + min(rect[1] for rect in flat) - PIN_KEEPOUT
            high = y + max(rect[3] for rect in flat) + PIN_KEEPOUT
            if READ_SIDE[orientation] == "east":
                read_edge = x + across
                box = [read_edge + HALO, low, read_edge + HALO + CAPTURE_DEPTH, high]
            else:
                read_edge = x
                box = [read_edge - HALO - CAPTURE_DEPTH, low, read_edge - HALO, high]
            captures.append({"line": entry["line"], "box": [round_grid(value, grid) for value in box],
                             "read_edge": round_grid(read_edge, grid), "read_side": READ_SIDE[orientation]})

        # Density caps: the logic band between the rows, and the mouths where each channel (and the
        # strips beside the outer macros) opens onto it, at the notch band's density
        logic_band = [core[0], bottom_y + tall + MOUTH_OUT, notch_x - margin_x - density_band, top_y - MOUTH_OUT]
        mouths = []
        for row_x, edge, inward in ((bottom_x, bottom_y + tall, -1), (top_x, top_y, 1)):
            lefts = [core[0]] + [x + across for x in row_x]
            rights = row_x + [notch_x - margin_x - density_band if inward > 0 else core[2]]
            for left, right in zip(lefts, rights):
                if right - left <= 2 * HALO:
                    continue
                low, high = sorted((edge - inward * MOUTH_OUT, edge + inward * MOUTH_IN))
                mouths.append([left, low, right, high])
        west_pins = (bottom_y + tall, top_y - MACRO_MARGIN)
        south_pins = (core[0] + PIN_KEEPOUT, bottom_x[0] - MACRO_MARGIN)
        layout_extras = {"channels": CHANNELS, "channel_kinds": gaps, "capture_depth": CAPTURE_DEPTH,
                         "rows": {"bottom": round_grid(bottom_y, grid), "top": round_grid(top_y, grid)},
                         "supply_bars": {"VDD": vdd_bar, "VSS": vss_bar},
                         "upper_supply_bars": {"VDD": vdd_upper, "VSS": vss_upper},
                         "regular_straps_given_way": given_way}

    # Supply straps, as offsets from the core's lower left corner
    straps = {}
    for layer, (strap_width, tracks) in STRAPS.items():
        pitch = tracks * lef.layers[layer]["pitch"]
        straps[layer] = {"width": strap_width, "pitch": round(pitch, 4), "offset": round(pitch / 2, 4)}
    if not banked:
        straps["met5"].update(offset=met5_offset, spacing=met5_spacing, starts_with=met5_first)
        straps["met5_upper"] = {"width": met5_width, "pitch": upper_pitch, "offset": upper_offset,
                                "spacing": upper_spacing, "starts_with": upper_first}
    met4 = lef.layers["met4"]
    met3 = lef.layers["met3"]
    strap_clearance = straps["met4"]["width"] / 2 + 2 * met4["pitch"]
    forbidden = []
    x = core[0] + straps["met4"]["offset"]
    while x < width:
        forbidden.append((x - strap_clearance, x + strap_clearance))
        x += straps["met4"]["pitch"]

    # Pins
    bits = sorted(netlist.port_bits(options.top), key=port_sort_key)
    sides = {side: [] for side, _ in PORT_SIDES}
    for bit in bits:
        for side, pattern in PORT_SIDES:
            if pattern.match(bit[0]):
                sides[side].append(bit)
                break
        else:
            fail(f"port {bit[0]} has no planned edge")

    def length(layer):
        return max(4 * layer["width"], round(layer["area"] / layer["width"] + 0.005, 2))

    pins = []

    def add(bit, edge, layer_name, position):
        layer = lef.layers[layer_name]
        half = layer["width"] / 2
        size = length(layer)
        # Pins on the notch edges keep the layer's spacing to wide metal from the notch's routing
        # blockage, which the router takes for a wide shape
        gap = snap_up(layer["spacing"], grid)
        if edge == "west":
            box = [0.0, position - half, size, position + half]
        elif edge == "south":
            box = [position - half, 0.0, position + half, size]
        elif edge == "notch_west":
            box = [notch_x - gap - size, position - half, notch_x - gap, position + half]
        else:
            box = [position - half, notch_y - gap - size, position + half, notch_y - gap]
        pins.append({"name": bit_name(bit[0], bit[1]), "direction": bit[2], "edge": edge, "layer": layer_name,
                     "box": [round_grid(value, grid) for value in box]})

    met3_offset, met3_pitch = met3["offset"], met3["pitch"]
    met4_offset, met4_pitch = met4["offset"], met4["pitch"]

    low, high = west_pins
    for bit, y in zip(sides["west"], spread(len(sides["west"]), low, high, met3_pitch, met3_offset)):
        add(bit, "west", "met3", y)

    used = set()
    low, high = south_pins
    if banked:
        positions = spread(len(sides["south"]), low, high, met4_pitch, met4_offset)
        positions = tracks_avoiding(positions, met4_pitch, met4_offset, forbidden, used)
    else:
        # The southwest corner is short for 69 outputs, so they take evenly spaced tracks among
        # those clear of the straps
        positions = free_tracks(len(sides["south"]), low, high, met4_pitch, met4_offset, forbidden)
    for bit, x in zip(sides["south"], positions):
        add(bit, "south", "met4", x)

    # Clocks and resets sit at the inner corner, the rest in the middle of each notch edge
    corner = sides["corner_west"]
    positions = spread(len(corner), notch_y + PIN_KEEPOUT, notch_y + 2 * PIN_KEEPOUT, met3_pitch, met3_offset, False)
    for bit, y in zip(corner, positions):
        add(bit, "notch_west", "met3", y)
    low = notch_y + 3 * PIN_KEEPOUT
    high = core[3] - PIN_KEEPOUT
    for bit, y in zip(sides["notch_west"], spread(len(sides["notch_west"]), low, high, met3_pitch, met3_offset)):
        add(bit, "notch_west", "met3", y)

    used = set()
    corner = sides["corner_south"]
    positions = spread(len(corner), notch_x + PIN_KEEPOUT, notch_x + 2 * PIN_KEEPOUT, met4_pitch, met4_offset, False)
    for bit, x in zip(corner, tracks_avoiding(positions, met4_pitch, met4_offset, forbidden, used)):
        add(bit, "notch_south", "met4", x)
    low = notch_x + 3 * PIN_KEEPOUT
    high = core[2] - PIN_KEEPOUT
    positions = spread(len(sides["notch_south"]), low, high, met4_pitch, met4_offset)
    for bit, x in zip(sides["notch_south"], tracks_avoiding(positions, met4_pitch, met4_offset, forbidden, used)):
        add(bit, "notch_south", "met4", x)

    # Port registers: the deframer's stay behind the sample inputs, the framer's behind the outputs
    west_pins = [pin["box"] for pin in pins if pin["edge"] == "west"]
    south_pins = [pin["box"] for pin in pins if pin["edge"] == "south"]
    guides = [
        {"module": "u_deframer",
         "box": [core[0], min(box[1] for box in west_pins) - PIN_KEEPOUT,
                 core[0] + PORT_DEPTH, max(box[3] for box in west_pins) + PIN_KEEPOUT]},
        {"module": "u_framer",
         "box": [min(box[0] for box in south_pins) - PIN_KEEPOUT, core[1],
                 max(box[2] for box in south_pins) + PIN_KEEPOUT, core[1] + PORT_DEPTH]},
    ]

    # Notch and the density band along its edges
    notch = [notch_x, notch_y, width, height]
    row_cut = [notch_x - margin_x, notch_cut, width, height]
    bands = [
        {"box": [notch_x - margin_x - density_band, notch_cut - density_band,
                 notch_x - margin_x, core[3]], "max_density": BAND_DENSITY},
        {"box": [notch_x - margin_x, notch_cut - density_band, core[2], notch_cut],
         "max_density": BAND_DENSITY},
    ]
    if not banked:
        bands.append({"box": logic_band, "max_density": COMPACT_LOGIC_DENSITY})
        bands += [{"box": mouth, "max_density": MOUTH_DENSITY} for mouth in mouths]

    plan = {
        "outline": options.outline,
        "netlist": os.path.abspath(options.netlist),
        "cells": cells,
        "cell_area_um2": round(cell_area, 2),
        "macro_master": macro_master,
        "macro_count": len(macros),
        "macro_area_um2": round(macro_area, 2),
        "utilization_target": UTILIZATION,
        "core_l_target_um2": round(target, 2),
        "die": [0.0, 0.0, width, height],
        "core": [round_grid(value, grid) for value in core],
        "notch": [round_grid(value, grid) for value in notch],
        "row_cut": [round_grid(value, grid) for value in row_cut],
        "core_l_area_um2": round(core_l, 2),
        "outline_l_area_um2": round(outline_l, 2),
        "die_area_um2": round(width * height, 2),
        "starting_utilization": round((cell_area + macro_area) / core_l, 4),
        "halo": HALO,
        "macro_margin": MACRO_MARGIN,
        **layout_extras,
        "macros": placements,
        "macro_size": [macro_width, macro_height],
        "captures": captures,
        "guides": [{"module": guide["module"], "box": [round_grid(value, grid) for value in guide["box"]]}
                   for guide in guides],
        "pins": pins,
        "density_bands": [{"box": [round_grid(value, grid) for value in band["box"]],
                           "max_density": band["max_density"]} for band in bands],
        "straps": straps,
    }

    os.makedirs(options.out, exist_ok=True)
    source = os.path.relpath(options.netlist)
    with open(os.path.join(options.out, "floorplan.json"), "w", encoding="utf-8") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(options.out, "floorplan.mk"), "w", encoding="utf-8") as handle:
        handle.write(f"# Made by flow/floorplan.py from {source}\n")
        handle.write(f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in plan['die'])}\n")
        handle.write(f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in plan['core'])}\n")
    with open(os.path.join(options.out, "floorplan.tcl"), "w", encoding="utf-8") as handle:
        handle.write(f"# Made by flow/floorplan.py from {source}\n")
        for key in ("die", "core", "notch", "row_cut"):
            handle.write(f"set ::floorplan_{key} {{{' '.join(f'{value:.3f}' for value in plan[key])}}}\n")
        handle.write(f"set ::floorplan_halo {HALO}\n")
        handle.write(f"set ::floorplan_macro_master {macro_master}\n")
        handle.write("set ::floorplan_macros {\n")
        for entry in placements:
            handle.write(f"  {{{entry['line']} {entry['x']:.3f} {entry['y']:.3f} {entry['orientation']}}}\n")
        handle.write("}\n")
        handle.write("set ::floorplan_captures {\n")
        for capture in captures:
            box = " ".join(f"{value:.3f}" for value in capture["box"])
            handle.write(f"  {{{capture['line']} {{{box}}}}}\n")
        handle.write("}\n")
        handle.write("set ::floorplan_guides {\n")
        for guide in plan["guides"]:
            box = " ".join(f"{value:.3f}" for value in guide["box"])
            handle.write(f"  {{{guide['module']} {{{box}}}}}\n")
        handle.write("}\n")
        handle.write("set ::floorplan_pins {\n")
        for pin in pins:
            box = " ".join(f"{value:.3f}" for value in pin["box"])
            handle.write(f"  {{{{{pin['name']}}} {pin['layer']} {{{box}}}}}\n")
        handle.write("}\n")
        handle.write("set ::floorplan_density_bands {\n")
        for band in plan["density_bands"]:
            box = " ".join(f"{value:.3f}" for value in band["box"])
            handle.write(f"  {{{{{box}}} {band['max_density']}}}\n")
        handle.write("}\n")
        for layer, strap in straps.items():
            values = [strap[key] for key in ("width", "pitch", "offset", "spacing", "starts_with") if key in strap]
            handle.write(f"set ::floorplan_{layer}_strap {{{' '.join(str(value) for value in values)}}}\n")

    print(f"standard cells  {cells} cells, {cell_area / 1e6:.4f} mm2")
    print(f"macros          {len(macros)} x {macro_master}, {macro_area / 1e6:.4f} mm2")
    print(f"outline         {width:.2f} x {height:.2f} um, notch {width - notch_x:.2f} x {height - notch_y:.2f} um"
          f" at ({notch_x:.2f}, {notch_y:.2f})")
    print(f"die area        {width * height / 1e6:.4f} mm2, L outline {outline_l / 1e6:.4f} mm2")
    print(f"L core          {core_l / 1e6:.4f} mm2 (target {target / 1e6:.4f}), utilization "
          f"{100 * plan['starting_utilization']:.1f}%")
    for entry in placements:
        print(f"line {entry['line']}          {entry['instance']} at ({entry['x']:.2f}, {entry['y']:.2f}) "
              f"{entry['orientation']}")
    print(f"pins            {len(pins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
