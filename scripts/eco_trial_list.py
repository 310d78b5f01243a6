#!/usr/bin/env python3
"""Write the trial change list of a metal-only change from a routed DEF: a new revision, and the
spare mux2 nearest a net's driver put into that net with its select tied low."""

import argparse
import re
import sys


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section):
        components[name] = (master, float(x) / units, float(y) / units)
    nets = {}
    pins = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = members
        for inst, pin in members:
            pins[(inst, pin)] = name
    return components, nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--revision", nargs=2, type=lambda value: int(value, 0), metavar=("FROM", "TO"),
                        required=True)
    parser.add_argument("--net", required=True, help="net that takes the spare gate, as the DEF names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    components, nets, pins = read_def(args.def_file)
    lines = [f"# Made by scripts/eco_trial_list.py from {args.def_file}",
             f"# Revision 0x{args.revision[0]:02x} to 0x{args.revision[1]:02x}: each changed bit's loads move "
             f"to the tie cell's other output"]

    for bit in range(8):
        old = args.revision[0] >> bit & 1
        new = args.revision[1] >> bit & 1
        if old == new:
            continue
        cell = f"u_regs.u_revision.g_bit\\[{bit}\\].u_cell"
        if cell not in components:
            sys.exit(f"eco_trial_list: no revision tie {cell}")
        used = pins.get((cell, "HI" if old else "LO"))
        other = pins.get((cell, "LO" if old else "HI"))
        loads = [member for member in nets.get(used, []) if member != (cell, "HI" if old else "LO")]
        if not used or not loads:
            sys.exit(f"eco_trial_list: revision bit {bit} drives nothing from {'HI' if old else 'LO'}")
        if not other:
            sys.exit(f"eco_trial_list: revision bit {bit} has no net on its other output")
        for inst, pin in loads:
            lines += [f"disconnect {inst}/{pin}", f"connect {inst}/{pin} {other}"]

    # The spare mux2 nearest the net's driver passes A0 while its select stays tied low
    if args.net not in nets:
        sys.exit(f"eco_trial_list: no net {args.net}")
    members = nets[args.net]
    driver = [(inst, pin) for inst, pin in members if pin in ("Q", "X", "Y")]
    loads = [(inst, pin) for inst, pin in members if (inst, pin) not in driver and inst != "PIN"]
    if len(driver) != 1 or not loads:
        sys.exit(f"eco_trial_list: {args.net} has no single driver or no load")
    _, dx, dy = components[driver[0][0]]
    muxes = [name for name, (master, _, _) in components.items()
             if re.match(r"g_spare\\\[\d+\\\]\.u_spare\.u_mux$", name)]
    if not muxes:
        sys.exit("eco_trial_list: no spare mux2")
    mux = min(muxes, key=lambda name: abs(components[name][1] - dx) + abs(components[name][2] - dy))
    output = pins.get((mux, "X"))
    if not output or len(nets[output]) != 1:
        sys.exit(f"eco_trial_list: {mux}/X is not an open output on a net of its own")
    load = loads[0]
    lines += [f"# Spare {mux} put between {driver[0][0]}/{driver[0][1]} and {load[0]}/{load[1]}, "
              f"{abs(components[mux][1] - dx) + abs(components[mux][2] - dy):.0f} um from the driver",
              f"disconnect {mux}/A0", f"connect {mux}/A0 {args.net}",
              f"disconnect {load[0]}/{load[1]}", f"connect {load[0]}/{load[1]} {output}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
