#!/usr/bin/env python3
"""Apply a metal-only change list to a flat Verilog netlist, so that the change's logic can be
proved before it is routed.

    python3 scripts/apply_changes.py build/pnr/sky130/final.v eco/changes.txt --out changed.v

Names follow the DEF, where brackets are escaped; the netlist writes them as escaped identifiers.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def verilog_name(name):
    """A DEF name as the netlist spells it: a port bit stays as it is, other names with dots or
    brackets become escaped identifiers."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", plain):
        return plain
    return "\\" + plain + " "


def def_name(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist, encoding="utf-8").read()
    statements = re.split(r"(?<=;)\n", text)

    # Instances: name -> (statement index, cell, {pin: net})
    instances = {}
    wires = set()
    for index, statement in enumerate(statements):
        stripped = statement.strip()
        if stripped.startswith("wire "):
            wires.add(def_name(stripped[5:].rstrip(";").strip()))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: def_name(net) for pin, net in PIN.findall(match.group(4))}
        instances[def_name(match.group(3))] = [index, match.group(2), pins, match.group(1)]

    nets = {}
    for name, (_, _, pins, _) in instances.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net, []).append((name, pin))

    created = []
    deleted = []
    changed = set()
    for number, line in enumerate(open(args.changes, encoding="utf-8"), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        verb = words[0]
        if verb == "create":
            created.append(def_name(words[1].replace("\\", "")))
            continue
        if verb == "delete":
            deleted.append(def_name(words[1].replace("\\", "")))
            continue
        inst, pin = words[1].rsplit("/", 1)
        inst = inst.replace("\\", "")
        if inst not in instances or pin not in instances[inst][2] and verb == "disconnect":
            sys.exit(f"apply_changes: line {number}: no pin {words[1]} on a net")
        changed.add(inst)
        if verb == "disconnect":
            instances[inst][2][pin] = ""
        elif verb == "connect":
            if instances[inst][2].get(pin):
                sys.exit(f"apply_changes: line {number}: {words[1]} is still connected")
            instances[inst][2][pin] = words[2].replace("\\", "")
        else:
            sys.exit(f"apply_changes: line {number}: unknown verb {verb}")

    used = {net for _, _, pins, _ in instances.values() for net in pins.values() if net}
    for net in deleted:
        if net in used:
            sys.exit(f"apply_changes: net {net} still has pins and cannot be deleted")

    # Only the changed instances are written again, so bus connections elsewhere stay as they are
    for name in sorted(changed):
        index, cell, pins, indent = instances[name]
        connections = ",\n    ".join(f".{pin}({verilog_name(net) if net else ''})" for pin, net in pins.items())
        statements[index] = f"{indent}{cell} {verilog_name(name)} ({connections});"
    out = "\n".join(statements)
    for net in deleted:
        out = out.replace(f"\n wire {verilog_name(net)};", "")
    declarations = "".join(f"\n wire {verilog_name(net)};" for net in created if net not in wires)
    first_wire = out.index("\n wire ")
    out = out[:first_wire] + declarations + out[first_wire:]
    open(args.out, "w", encoding="utf-8").write(out)
    print(f"{len(changed)} instances changed, {len(created)} nets created, {len(deleted)} deleted")


if __name__ == "__main__":
    main()
