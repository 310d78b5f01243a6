#!/usr/bin/env python3
"""Write release 2.2's repair list from the ECO's routed DEF.

The sign-off found the FLAGS read select over the slew limit once the change hung a 290 um branch
on it. The repair ANDs the select with the flag next to the flag register, in that group's mux2,
so the select gets a short branch and the long net carries the product to the read term. The
read term becomes the read group's mux2, which passes ~read_value[17] or 0, so the long net ends
on one select pin. The set term moves into the set group's mux2 in place of its inverter and
nor2. The cells left free go back to their tie and their output nets to their open state, so the
repaired change touches fewer nets than the first one.

    python3 scripts/eco_repair.py build/pnr/eco/final.def --out eco/repair.txt
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_changes import Layout, expect  # noqa: E402


def cell(group, name):
    return f"g_spare\\[{group}\\].u_spare.{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--start", required=True, help="release 2.1's routed DEF, for the spare flop's old net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = Layout(args.def_file)
    start = Layout(args.start)
    groups = sorted({int(name.split("[")[1].split("\\")[0]) for name in layout.components
                     if name.startswith("g_spare\\[") and name.endswith(".u_flop")})
    lines = []

    def move(pin_text, net, purpose):
        lines.extend([f"disconnect {pin_text}", f"connect {pin_text} {net}  # {purpose}"])

    def tie_low(group):
        return layout.pin(cell(group, "u_tie"), "LO")

    # The groups of the first change, by what their cells now drive
    flags17 = r"u_regs.flags\[17\]"
    expect(flags17 in layout.nets, f"no net {flags17}: this is not the ECO's layout")
    flag_group = [g for g in groups if layout.pin(cell(g, "u_flop"), "Q") == flags17]
    set_group = [g for g in groups if layout.pin(cell(g, "u_buffer"), "A") == layout.pin(cell(g, "u_nor"), "Y")]
    expect(len(flag_group) == 1 and len(set_group) == 1, "the flag and set groups are not found once each")
    flag_group, set_group = flag_group[0], set_group[0]
    old_loop_net = start.pin(cell(flag_group, "u_flop"), "Q")
    expect(old_loop_net not in layout.nets, f"{old_loop_net} is still in the changed layout")
    flag_buffer = layout.pin(cell(flag_group, "u_buffer"), "X")
    read_gates = [inst for inst, pin in layout.loads(flag_buffer) if pin == "A2" and inst.endswith(".u_and_or")]
    expect(len(read_gates) == 1, "the flag's buffer feeds no single read term")
    read_gate = read_gates[0]
    select = layout.pin(read_gate, "A1")
    read_group = int(read_gate.split("\\[")[1].split("\\]")[0])
    for name in ("u_mux",):
        for group in (flag_group, set_group, read_group):
            expect(all(layout.pin(cell(group, name), pin) == tie_low(group) for pin in ("A0", "A1", "S")),
                   f"the mux2 of group {group} is in use")

    # Set term: sym_tick & locked_next & ~te_ready = nand ? 0 : ~te_ready, in the mux2
    nand_output = layout.pin(cell(set_group, "u_nand"), "Y")
    te_ready_inverted = layout.pin(cell(set_group, "u_inverter_0"), "A")
    lines.append(f"# Group {set_group}: the set term in the mux2, nand ? 0 : ~te_ready; inverter and nor2 free again")
    mux = cell(set_group, "u_mux")
    move(f"{mux}/S", nand_output, "~(sym_tick & locked_next)")
    move(f"{mux}/A0", te_ready_inverted, "~te_ready from its repeater; A1 stays tied low")
    move(f"{cell(set_group, 'u_buffer')}/A", layout.pin(mux, "X"), "buf_4 drives the set term to the flag group")
    for pin_text in (f"{cell(set_group, 'u_inverter_0')}/A", f"{cell(set_group, 'u_nor')}/A",
                     f"{cell(set_group, 'u_nor')}/B"):
        move(pin_text, tie_low(set_group), "tied low again")

    # The flag's output net takes back the name that it had as a spare, which the first change
    # deleted and created anew: that gives back one of the two nets that the repeater below costs
    old_name = old_loop_net
    lines.append(f"# Group {flag_group}: the flag register's output net under its old name again")
    lines.append(f"create {old_name}")
    for inst, pin in [(cell(flag_group, "u_flop"), "Q"), (cell(flag_group, "u_flop"), "SCD"),
                      (cell(flag_group, "u_and_or"), "A1")]:
        expect(layout.pin(inst, pin) == flags17, f"{inst}/{pin} is not on {flags17}")
        move(f"{inst}/{pin}", old_name, "the flag, under the net's old name")

    # Read term: the select ANDed with the flag beside the flag register
    lines.append(f"# Group {flag_group}: select & flags[17] in the mux2, driven by the buf_4 to the read term")
    mux = cell(flag_group, "u_mux")
    move(f"{mux}/S", select, "FLAGS read select, now on a short branch")
    move(f"{mux}/A1", old_name, "the flag; A0 stays tied low")
    move(f"{cell(flag_group, 'u_buffer')}/A", layout.pin(mux, "X"), "buf_4 drives select & flag")
    expect(len(layout.loads(flags17)) == 3, f"{flags17} has loads that the repair does not move")
    lines.append(f"delete {flags17}  # empty now")

    # The product's net of about 440 um reached 0.507 ns at ss on a single select pin, so a free buf_4
    # midway repeats it
    far_end = cell(read_group, "u_mux")
    free = [g for g in groups if g not in (flag_group, set_group, read_group)
            and layout.pin(cell(g, "u_buffer"), "A") == tie_low(g)]
    midway = min(free, key=lambda g: layout.distance(cell(g, "u_buffer"), cell(flag_group, "u_buffer"))
                 + layout.distance(cell(g, "u_buffer"), far_end))
    repeater = cell(midway, "u_buffer")
    lines.append(f"# Group {midway}: buf_4 midway on select & flag")
    move(f"{repeater}/A", flag_buffer, f"select & flag from group {flag_group}'s buf_4")

    # Read term: ~read_value[17] passed when the product is 0, else 0, in the read group's mux2
    inverted = layout.pin(cell(read_group, "u_inverter_0"), "A")
    last_repeater = [inst for inst, pin in layout.loads(layout.pin(read_gate, "Y")) if pin == "A"]
    expect(len(last_repeater) == 1, "the read term drives no single repeater")
    lines.append(f"# Group {read_group}: the read term in the mux2, product ? 0 : ~read_value[17]; "
                 "inverter and a21oi free again")
    mux = cell(read_group, "u_mux")
    move(f"{mux}/S", layout.pin(repeater, "X"), "select & flag, repeated, on one pin")
    move(f"{mux}/A0", inverted, "~read_value[17]; A1 stays tied low")
    move(f"{last_repeater[0]}/A", layout.pin(mux, "X"), "the last repeater inverts the new ~read_value[17]")
    for pin_text in (f"{read_gate}/A1", f"{read_gate}/A2", f"{read_gate}/B1",
                     f"{cell(read_group, 'u_inverter_0')}/A"):
        move(pin_text, tie_low(read_group), "tied low again")

    with open(args.out, "w") as handle:
        handle.write("# Release 2.2 repair list, applied to the ECO's routed layout\n"
                     "# Generated by scripts/eco_repair.py from the ECO's routed DEF; do not edit by hand.\n"
                     + "\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
