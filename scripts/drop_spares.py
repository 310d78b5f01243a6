#!/usr/bin/env python3
"""Copy a flat gate-level netlist without its spare cells."""
import argparse
import re
import sys

SPARE = re.compile(r"g_spare\[\d+\]\.u_spare\.")
INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def output_pins(liberty_files):
    """Output pins of every cell, by brace depth, since pins hold nested groups."""
    outputs = {}
    opening = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for path in liberty_files:
        cell = pin = None
        cell_depth = pin_depth = None
        depth = 0
        for line in open(path, encoding="utf-8"):
            match = opening.match(line)
            if match and match.group(1) == "cell":
                cell, cell_depth = match.group(2), depth
            elif match and cell is not None:
                pin, pin_depth = match.group(2), depth
            elif pin is not None and re.match(r'^\s*direction\s*:\s*"?output"?\s*;', line):
                outputs.setdefault(cell, set()).add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return outputs


def nets_of(expression):
    return NET.findall(expression.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, for the output pins")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.netlist, encoding="utf-8").read()
    outputs = output_pins(options.lib)
    instances = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: nets_of(expression) for pin, expression in CONNECTION.findall(match.group(3))}
        instances.append((match, match.group(1), name, pins))
    if not instances:
        sys.exit(f"drop_spares: no cell instances in {options.netlist}")

    spares = [entry for entry in instances if SPARE.match(entry[2])]
    if not spares:
        sys.exit(f"drop_spares: no cell under g_spare[*].u_spare in {options.netlist}")
    unknown = sorted({cell for _, cell, _, _ in spares if cell not in outputs})
    if unknown:
        sys.exit(f"drop_spares: no output pins in the Liberty files for {', '.join(unknown)}")

    # Nets that live cells and ports read
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    live_reads = {name.strip() for name in header.group(1).split(",")}
    for _, _, name, pins in instances:
        if not SPARE.match(name):
            for nets in pins.values():
                live_reads.update(nets)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"drop_spares: assign statements in {options.netlist} are not read")

    # A spare cell that live logic reads stays, with the spare cells that drive it, so that a
    # change that wires a spare cell in is still seen by the comparison.
    driver = {}
    for entry in spares:
        _, cell, _, pins = entry
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                driver[net] = entry
    kept = {}
    pending = [entry for net, entry in driver.items() if net in live_reads]
    while pending:
        entry = pending.pop()
        if entry[2] in kept:
            continue
        kept[entry[2]] = entry
        _, cell, _, pins = entry
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                pending.extend(driver[net] for net in nets if net in driver)

    dropped = [entry for entry in spares if entry[2] not in kept]
    pieces = []
    position = 0
    for match, _, _, _ in dropped:
        pieces.append(text[position:match.start()])
        position = match.end()
    pieces.append(text[position:])
    open(options.out, "w", encoding="utf-8").write("".join(pieces))

    groups = {name.split(".")[0] for _, _, name, _ in spares}
    print(f"drop_spares: removed {len(dropped)} of {len(spares)} spare cells in {len(groups)} groups, "
          f"{len(instances) - len(dropped)} cells left")
    for name in sorted(kept):
        print(f"drop_spares: kept {name} ({kept[name][1]}), since live logic reads it")


if __name__ == "__main__":
    main()
