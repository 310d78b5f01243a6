#!/usr/bin/env python3
"""Derive the sky130 SRAM derates from the kit's corner views, and hold the SDC to them."""

import argparse
import bisect
import math
import os
import re
import statistics
import sys

SIBLING = "sram_1rw1r_32_256_8_sky130"
MACRO = "sky130_sram_*_1rw1r_32x*_8"
FLOOR = 0.10

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def all(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


def parse(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"{path}: unexpected {token!r} {tokens[position + 1]!r}")
        close = tokens.index(")", position)
        args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            group = Group(token, args)
            stack[-1].children.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes.setdefault(token, args)
            position = close + 1 + (close + 1 < len(tokens) and tokens[close + 1] == ";")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.children[0]


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def tables(library, kinds):
    """{(cell, pin, related pin, timing type, table kind): (index_1, index_2, rows)} of every timing table."""
    templates = {group.args[0]: group for group in library.all("lu_table_template")}
    found = {}
    for cell in library.all("cell"):
        pins = [(pin, name) for bus in cell.all("bus") for pin in bus.all("pin") for name in pin.args]
        pins += [(pin, name) for pin in cell.all("pin") for name in pin.args]
        for pin, name in pins:
            for arc in pin.all("timing"):
                related = arc.attributes.get("related_pin", "")
                kind = arc.attributes.get("timing_type", "combinational").strip('"')
                sense = arc.attributes.get("timing_sense", "")
                when = arc.attributes.get("when", "")
                for table in arc.all(*kinds):
                    template = templates.get(table.args[0]) if table.args else None
                    index_1 = numbers(table.attributes.get("index_1") or (template.attributes.get("index_1") if template else []) or [])
                    index_2 = numbers(table.attributes.get("index_2") or (template.attributes.get("index_2") if template else []) or [])
                    values = numbers(table.attributes["values"])
                    width = max(len(index_2), 1)
                    rows = [values[start:start + width] for start in range(0, len(values), width)]
                    key = (cell.args[0], name, related, kind, sense, when, table.kind)
                    found[key] = (index_1, index_2, rows)
    return found


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def bracket(axis, value):
        if len(axis) < 2:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    low_1, high_1, share_1 = bracket(index_1, slew)
    low_2, high_2, share_2 = bracket(index_2, load)
    near = rows[low_1][low_2] * (1 - share_2) + rows[low_1][high_2] * share_2
    far = rows[high_1][low_2] * (1 - share_2) + rows[high_1][high_2] * share_2
    return near * (1 - share_1) + far * share_1


def ratios(slow, fast):
    """Delay of every arc of slow over that of fast, at fast's table points inside slow's range."""
    found = []
    for key, table in fast.items():
        if key not in slow:
            continue
        index_1, index_2, rows = table
        other = slow[key]
        for row, slew in enumerate(index_1 or [0.0]):
            if other[0] and not other[0][0] <= slew <= other[0][-1]:
                continue
            for column, load in enumerate(index_2 or [0.0]):
                if other[1] and not other[1][0] <= load <= other[1][-1]:
                    continue
                if rows[row][column] > 0.01:
                    found.append(lookup(other, slew, load) / rows[row][column])
    if not found:
        raise ValueError("no arcs in common")
    return found


def summary(values):
    ordered = sorted(values)
    return {"median": statistics.median(ordered), "p90": ordered[int(0.9 * (len(ordered) - 1))],
            "min": ordered[0], "max": ordered[-1], "points": len(ordered)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--sdc", help="constraint source whose macro derates must cover the derived ones")
    parser.add_argument("--out", help="where the derivation is written")
    options = parser.parse_args()

    macros = os.path.join(options.pdk_root, "sky130A/libs.ref/sky130_sram_macros/lib")
    cells = os.path.join(options.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    delays = ("cell_rise", "cell_fall")
    lines = []

    # Sibling macro: corner views at 1.8 V and 25 C
    typical = tables(parse(os.path.join(macros, f"{SIBLING}_TT_1p8V_25C.lib")), delays)
    slow = tables(parse(os.path.join(macros, f"{SIBLING}_SS_1p8V_25C.lib")), delays)
    fast = tables(parse(os.path.join(macros, f"{SIBLING}_FF_1p8V_25C.lib")), delays)
    sibling_slow = summary(ratios(slow, typical))
    sibling_fast = summary(ratios(fast, typical))
    lines.append(f"{SIBLING} SS/TT at 1.8 V 25 C: largest {sibling_slow['max']:.4f} over {sibling_slow['points']} delay points")
    lines.append(f"{SIBLING} FF/TT at 1.8 V 25 C: smallest {sibling_fast['min']:.4f} over {sibling_fast['points']} delay points")

    # Standard cells: voltage step at a fixed temperature
    views = {name: os.path.join(cells, f"sky130_fd_sc_hd__{name}.lib")
             for name in ("ss_n40C_1v40", "ss_n40C_1v60", "ss_n40C_1v76", "ss_100C_1v40", "ss_100C_1v60", "ff_n40C_1v76", "ff_n40C_1v95")}
    loaded = {name: tables(parse(path), delays) for name, path in views.items()}
    voltage_slow = summary(ratios(loaded["ss_n40C_1v60"], loaded["ss_n40C_1v76"]))
    voltage_cold = summary(ratios(loaded["ss_n40C_1v40"], loaded["ss_n40C_1v60"]))
    voltage_hot = summary(ratios(loaded["ss_100C_1v40"], loaded["ss_100C_1v60"]))
    voltage_fast = summary(ratios(loaded["ff_n40C_1v95"], loaded["ff_n40C_1v76"]))
    # The ss views at 1.60 V and above exist only at -40 C. The 1.40 V step at both temperatures
    # shows how temperature changes the cells' voltage sensitivity.
    for label, figures in (("ss -40 C, 1.60 V over 1.76 V", voltage_slow), ("ss -40 C, 1.40 V over 1.60 V", voltage_cold),
                           ("ss 100 C, 1.40 V over 1.60 V", voltage_hot),
                           ("ff -40 C, 1.95 V over 1.76 V", voltage_fast)):
        lines.append(f"sky130_fd_sc_hd {label}: median {figures['median']:.4f}, p90 {figures['p90']:.4f}, "
                     f"range {figures['min']:.4f} to {figures['max']:.4f} over {figures['points']} points")

    late = sibling_slow["max"] * voltage_slow["median"]
    early = sibling_fast["min"] * voltage_fast["median"]
    late_sdc = max(math.ceil(late * 100 - 1e-9) / 100, 1 + FLOOR)
    early_sdc = min(math.floor(early * 100 + 1e-9) / 100, 1 - FLOOR)
    lines.append(f"{MACRO} late derate {late:.4f}, in the SDC at least {late_sdc:.2f}")
    lines.append(f"{MACRO} early derate {early:.4f}, in the SDC at most {early_sdc:.2f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w", encoding="utf-8") as handle:
            handle.write(text)

    # SDC check
    if options.sdc:
        with open(options.sdc, encoding="utf-8") as handle:
            source = handle.read()
        found = {}
        for line in source.splitlines():
            match = re.match(r"\s*set_timing_derate\s+(.*)\[get_lib_cells\s+\S*" + re.escape(MACRO) + r"\]", line)
            if not match:
                continue
            words = match.group(1).split()
            value = next((float(word) for word in words if re.fullmatch(r"\d+(\.\d+)?", word)), None)
            for kind in ("cell_delay", "cell_check"):
                for side in ("early", "late"):
                    if f"-{kind}" in words and f"-{side}" in words and value is not None:
                        found[kind, side] = value
        # Delays spread both ways; setup and hold times only grow.
        wanted = {("cell_delay", "late"): (late_sdc, 1), ("cell_delay", "early"): (early_sdc, -1),
                  ("cell_check", "late"): (late_sdc, 1), ("cell_check", "early"): (late_sdc, 1)}
        problems = []
        for (kind, side), (bound, sign) in wanted.items():
            value = found.get((kind, side))
            if value is None or sign * (value - bound) < -1e-9:
                relation = "at least" if sign > 0 else "at most"
                problems.append(f"-{kind} -{side} is {value}, needs {relation} {bound:.2f}")
        if problems:
            sys.stderr.write(f"{options.sdc}: macro derates: " + "; ".join(problems) + "\n")
            return 1
        sys.stdout.write(f"{options.sdc}: macro derates " + ", ".join(f"-{kind} -{side} {value}" for (kind, side), value in sorted(found.items()))
                         + " cover the derivation\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
