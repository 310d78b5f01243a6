#!/usr/bin/env python3
"""Check the hand-off views of swa against its final netlist and layout."""

import argparse
import os
import re
import sys

TOP = "swa"
CORNERS = ["fast", "typical", "slow"]
OPERATING_POINTS = {"slow": (1.60, 100.0), "typical": (1.80, 25.0), "fast": (1.95, -40.0)}
REGISTER_CLOCK = "reg_clk"
CORE_CLOCK = "clk"
RESETS = {"rst_n": CORE_CLOCK, "reg_rst_n": REGISTER_CLOCK}

MODES = ["func", "shift"]
# Speed grades by the period of clk in func (ns), and the period of clk in shift
GRADES = {"79mhz": 12.58, "100mhz": 10.0}
SHIFT_PERIOD = 40.0
SRAM_VIEWS = ("sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")

# Held by case analysis in func, the mode of the timing views, so they have no checks
CONSTANT_INPUTS = {"scan_en", "test_mode"}

# Clock-to-output and setup are compared at one clock and data transition and one load
REFERENCE = {"transition": 0.1, "capacitance": 0.010}


class Miss(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"{path} is missing or empty")
    return path


def bit_name(base, index):
    return base if index is None else f"{base}[{index}]"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Netlist

def netlist_ports(path):
    text = open(need(path)).read()
    match = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Miss(f"{path} has no module {TOP}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[bit_name(name, index)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Miss(f"{path}: module {TOP} has no ports")
    used = set()
    connections = re.findall(r"\.\w+\s*\(\s*([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*\])?\s*\)", body)
    assigned = re.findall(r"\bassign\s+[^=]+=\s*([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*\])?\s*;", body)
    for name, index in connections + assigned:
        used.add(bit_name(name, int(index) if index else None))
    return ports, used


# Layout

def def_die(path):
    units = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    break
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.lstrip().startswith("COMPONENTS"):
                break
    raise Miss(f"{path}: no UNITS and DIEAREA ahead of the components")


def def_notch(path):
    units = None
    in_blockages = False
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    return x0 / units, y0 / units, x1 / units, y1 / units
    raise Miss(f"{path}: no placement blockage for the notch")


def lef_obstructions(path):
    text = open(need(path)).read()
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path} has no obstructions")
    return [(layer, tuple(float(value) for value in box))
            for layer, boxes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", match.group(1), re.S)
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", boxes)]


def lef_macro(path):
    text = open(need(path)).read()
    match = re.search(r"^\s*MACRO\s+" + TOP + r"\s*$(.*?)^\s*END\s+" + TOP + r"\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path} has no macro {TOP}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Miss(f"{path}: macro {TOP} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1).upper() if use else "SIGNAL")
    return (float(size.group(1)), float(size.group(2))), pins


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t\r]*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token.startswith("\\"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position + 2)
            group.attributes[name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [token for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                position = parse_statements(tokens, position + 1, child)
            else:
                group.attributes[name] = arguments
        else:
            raise ValueError(f"unexpected {name!r} after {group.kind}")
    if group.kind != "file":
        raise ValueError(f"group {group.kind} is not closed")
    return position


def read_liberty(path):
    try:
        tokens = list(liberty_tokens(open(need(path)).read()))
        top = Group("file", [])
        parse_statements(tokens, 0, top)
    except (ValueError, IndexError) as error:
        raise Miss(f"{path} does not parse: {error}")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Miss(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    cells = [cell for cell in library.children("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise Miss(f"{path} has no cell named {TOP}, the netlist's top module")
    return library, cells[0]


def liberty_pins(library, cell):
    widths = {group.arguments[0]: group for group in library.children("type")}
    pins = {}
    for pin in cell.children("pin"):
        for name in pin.arguments:
            pins[name] = pin
    for bus in cell.children("bus"):
        base = bus.arguments[0]
        members = bus.children("pin")
        if not members:
            kind = widths.get(bus.value("bus_type"))
            if kind is None:
                raise Miss(f"bus {base} has no pins and no type")
            low, high = sorted((int(kind.value("bit_from")), int(kind.value("bit_to"))))
            for index in range(low, high + 1):
                pins[bit_name(base, index)] = bus
        for pin in members:
            for name in pin.arguments:
                pins[name if "[" in name else bit_name(base, int(name))] = pin
    return pins


def table_value(templates, table):
    template = templates.get(table.arguments[0]) if table.arguments else None
    axes = []
    for number in (1, 2, 3):
        variable = template.value(f"variable_{number}") if template else None
        index = table.value(f"index_{number}") or (template.value(f"index_{number}") if template else None)
        if variable is None and index is None:
            break
        point = REFERENCE["capacitance"] if variable and "capacitance" in variable else REFERENCE["transition"]
        axes.append(([float(value) for value in ",".join(index).split(",")], point))
    rows = [[float(value) for value in row.split(",")] for row in table.value("values")]
    values = rows[0] if len(axes) <= 1 and len(rows) == 1 else rows
    return interpolate(values, axes)


def interpolate(values, axes):
    if not axes:
        return values[0] if isinstance(values, list) else values
    index, point = axes[0]
    if len(index) == 1:
        return interpolate(values[0], axes[1:])
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    low = interpolate(values[lower], axes[1:])
    high = interpolate(values[upper], axes[1:])
    return low + (high - low) * (point - index[lower]) / (index[upper] - index[lower])


def arcs(pin):
    found = []
    for timing in pin.children("timing"):
        for related in timing.value("related_pin", "").split():
            found.append((related, timing.value("timing_type", "combinational"), timing))
    return found


def clock_of(port):
    if port in RESETS:
        return RESETS[port]
    return REGISTER_CLOCK if port.startswith("reg_") else CORE_CLOCK


def check_ports(where, ports, views):
    for port, direction in ports.items():
        if port not in views:
            raise Miss(f"{where} has no pin {port}")
        if views[port] != direction:
            raise Miss(f"{where}: pin {port} is {views[port]}, the netlist's port is {direction}")
    extra = sorted(set(views) - set(ports))
    if extra:
        raise Miss(f"{where} has pins that the netlist lacks: {' '.join(extra[:4])}")


def check_corner(corner, path, ports, used):
    library, cell = read_liberty(path)
    voltage, temperature = OPERATING_POINTS[corner]
    stated = (library.value("nom_voltage"), library.value("nom_temperature"))
    try:
        matches = abs(float(stated[0]) - voltage) < 1e-3 and abs(float(stated[1]) - temperature) < 1e-3
    except (TypeError, ValueError):
        matches = False
    if not matches:
        raise Miss(f"{path} is at {stated[0]} V {stated[1]} C, not the {corner} corner's {voltage} V {temperature} C")
    pins = liberty_pins(library, cell)
    buses = {bus.arguments[0]: bus for bus in cell.children("bus")}
    directions = {}
    for name, pin in pins.items():
        base, _ = split_bit(name)
        directions[name] = pin.value("direction", buses[base].value("direction") if base in buses else None)
    check_ports(path, ports, directions)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    try:
        return (library.arguments[0], *check_arcs(path, ports, used, pins, templates))
    except (TypeError, ValueError, IndexError, ZeroDivisionError) as error:
        raise Miss(f"{path}: a timing table does not parse ({error})")


def check_arcs(path, ports, used, pins, templates):
    clock_to_output = {}
    setup = {}
    for port, direction in ports.items():
        base, _ = split_bit(port)
        clock = clock_of(base)
        found = arcs(pins[port])
        if direction == "output":
            late = [timing for related, kind, timing in found
                    if related == clock and kind == "rising_edge" and "sdf_cond" not in timing.attributes]
            if not late:
                raise Miss(f"{path}: output {port} has no arc from {clock}")
            clock_to_output[port] = max(table_value(templates, table) for timing in late
                                        for table in timing.groups if table.kind in ("cell_rise", "cell_fall"))
            continue
        if base in (CORE_CLOCK, REGISTER_CLOCK) or base in CONSTANT_INPUTS or port not in used:
            continue
        kinds = {kind for related, kind, _ in found if related == clock}
        needed = {"setup_rising"} if base in RESETS else {"setup_rising", "hold_rising"}
        if base in RESETS and "recovery_rising" in kinds:
            kinds.add("setup_rising")
        if not needed <= kinds:
            raise Miss(f"{path}: input {port} lacks {' and '.join(sorted(needed - kinds))} against {clock}")
        setup[port] = max((table_value(templates, table) for related, kind, timing in found
                           if related == clock and kind == "setup_rising"
                           for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")),
                          default=None)
    return clock_to_output, setup


def check_constraints(path, period):
    # The chip reads the constraints without the sign-off's helper, so they source nothing
    text = open(need(path)).read()
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*(source|read_sdc|include)\b", line):
            raise Miss(f"{path} line {number} reads another file: {line.strip()}")
    periods = re.findall(r"^\s*create_clock\s+-name\s+clk\s+-period\s+(\S+)", text.replace("\\\n", " "), re.M)
    if len(periods) != 1 or abs(float(periods[0]) - period) > 1e-6:
        raise Miss(f"{path} sets clk to {' and '.join(periods) or 'no period'}, not {period} ns")


def check_spef(path):
    design = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                design = match.group(1)
            if line.startswith("*D_NET"):
                break
        else:
            raise Miss(f"{path} has no net")
    if design != TOP:
        raise Miss(f"{path} names the design {design}, not {TOP}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="build/handoff")
    parser.add_argument("--grade", action="append", choices=sorted(GRADES),
                        help="speed grades that the hand-off carries (default: all)")
    arguments = parser.parse_args()
    folder = arguments.folder

    ports, used = netlist_ports(os.path.join(folder, f"{TOP}.v"))
    need(os.path.join(folder, f"{TOP}.gds"))
    constraints = 0
    grades_carried = {grade: GRADES[grade] for grade in (arguments.grade or GRADES)}
    for grade, period in grades_carried.items():
        for mode in MODES:
            for corner in CORNERS:
                check_constraints(os.path.join(folder, f"{TOP}_{grade}_{mode}_{corner}.sdc"),
                                  period if mode == "func" else SHIFT_PERIOD)
                constraints += 1
    views = [name for name in SRAM_VIEWS if os.path.isfile(os.path.join(folder, name))]
    if len(views) != 1:
        raise Miss(f"{folder} holds {len(views)} SRAM timing views, not 1")

    width, height = def_die(os.path.join(folder, f"{TOP}.def"))
    (lef_width, lef_height), lef_pins = lef_macro(os.path.join(folder, f"{TOP}.lef"))
    if abs(lef_width - width) > 1e-3 or abs(lef_height - height) > 1e-3:
        raise Miss(f"LEF size {lef_width} x {lef_height} um is not the die area {width} x {height} um")
    # The chip routes through the notch to the pins on its edges
    nx0, ny0, nx1, ny1 = def_notch(os.path.join(folder, f"{TOP}.def"))
    for layer, (x0, y0, x1, y1) in lef_obstructions(os.path.join(folder, f"{TOP}.lef")):
        if x1 > nx0 and x0 < nx1 and y1 > ny0 and y0 < ny1:
            raise Miss(f"LEF obstruction on {layer} at {x0} {y0} {x1} {y1} lies in the notch")

    signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
    check_ports(f"{TOP}.lef", ports, signals)

    figures = {}
    for corner in CORNERS:
        figures[corner] = check_corner(corner, os.path.join(folder, f"{TOP}_{corner}.lib"), ports, used)
        check_spef(os.path.join(folder, f"{TOP}_{corner}.spef"))

    for port in figures["slow"][1]:
        fast, typical, slow = (figures[corner][1][port] for corner in CORNERS)
        if not fast < slow:
            raise Miss(f"clock to {port} is {fast:.3f} ns at fast, not less than {slow:.3f} ns at slow")
        if not fast < typical < slow:
            raise Miss(f"clock to {port} is {typical:.3f} ns at typical, outside {fast:.3f} to {slow:.3f} ns")

    unused = sorted(port for port, direction in ports.items() if direction == "input" and port not in used)
    print(f"views of {TOP}: {len(ports)} ports, LEF {lef_width} x {lef_height} um, "
          f"{len(unused)} unloaded inputs ({' '.join(unused[:2])}{' ...' if len(unused) > 2 else ''})")
    grades = ", ".join(f"clk at {period:.2f} ns in func for {grade}" for grade, period in grades_carried.items())
    print(f"constraints: {constraints} files, one a grade, mode and corner ({grades}, {SHIFT_PERIOD:.0f} ns in shift)")
    for corner in reversed(CORNERS):
        name, clock_to_output, setup = figures[corner]
        print(f"{corner:8s}{name:20s} clock to out_valid {clock_to_output['out_valid']:.3f} ns, "
              f"to outputs at most {max(clock_to_output.values()):.3f} ns, "
              f"setup of in_valid {setup['in_valid']:.3f} ns")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        print(f"check_views: {miss}", file=sys.stderr)
        sys.exit(1)
