#!/usr/bin/env python3
"""Write the change list of release 2.2 (FLAGS.tick_dropped and revision 0x02) from release 2.1's
routed DEF.

Every net that the change taps is found by query from a register whose name the RTL fixes, and
the query checks the gate it passes through, so a layout whose logic differs stops the list
instead of tapping the wrong net. The spare groups are chosen by distance to the logic they
join. Each line of the list says what it is for.

    python3 scripts/eco_changes.py build/pnr/sky130/final.def --out eco/changes.txt
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_trial_list import read_def  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
KIT = "sky130_fd_sc_hd__"


class Layout:
    def __init__(self, path):
        self.components, self.nets, self.pins = read_def(path)
        self.inst_pins = {}
        for (inst, pin), net in self.pins.items():
            self.inst_pins.setdefault(inst, {})[pin] = net

    def master(self, inst):
        return self.components[inst][0].replace(KIT, "")

    def place(self, inst):
        return self.components[inst][1:3]

    def pin(self, inst, pin):
        try:
            return self.inst_pins[inst][pin]
        except KeyError:
            sys.exit(f"eco_changes: {inst} has no net on pin {pin}")

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and pin in OUTPUTS]
        if len(drivers) != 1:
            sys.exit(f"eco_changes: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and pin not in OUTPUTS]

    def register(self, name):
        """The flop instance of an RTL register bit, whatever suffix synthesis gave it."""
        found = [inst for inst in self.components if inst.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"eco_changes: {len(found)} flops for register {name}")
        return found[0]

    def through_repeaters(self, net):
        """Walk back through buffers and inverters: the first other driver's net and the
        number of inversions on the way."""
        inversions = 0
        while True:
            if any(inst == "PIN" for inst, _ in self.nets[net]) and not any(
                    inst != "PIN" and pin in OUTPUTS for inst, pin in self.nets[net]):
                return net, inversions
            inst, _ = self.driver(net)
            master = self.master(inst)
            if re.match(r"(clk)?(buf|dlygate|dlymetal)", master):
                net = self.pin(inst, "A")
            elif re.match(r"(clk)?inv", master):
                net = self.pin(inst, "A")
                inversions += 1
            else:
                return net, inversions

    def distance(self, a, b):
        (ax, ay), (bx, by) = self.place(a), self.place(b)
        return abs(ax - bx) + abs(ay - by)

    def nearest_pin(self, inst, net):
        """Distance from a cell to the nearest cell or port already on a net."""
        members = [member for member, _ in self.nets[net] if member != "PIN"]
        return min(self.distance(inst, member) for member in members)


def expect(condition, message):
    if not condition:
        sys.exit(f"eco_changes: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", help="also write the constraints that the routed release's SDC needs for the "
                                      "held bit made from a spare flop")
    args = parser.parse_args()
    layout = Layout(args.def_file)
    lines = []
    notes = []

    def comment(text):
        lines.append(f"# {text}")

    def move(pin_text, net, purpose):
        lines.append(f"disconnect {pin_text}")
        lines.append(f"connect {pin_text} {net}  # {purpose}")

    # Nets tapped, each found from a register of the RTL

    # Tick acceptance: the NAND3 whose output is the inverted tick_accept takes sym_tick,
    # locked_next and te_ready, all in true polarity. It sits in the fan-in of the accept flop.
    te_ready_flop = layout.register(r"u_timing_loop.te_ready")
    te_ready = layout.pin(te_ready_flop, "Q")
    accept_flop = layout.register(r"u_timing_loop.accept")
    tick_net, inversions = layout.through_repeaters(layout.pin(accept_flop, "D"))
    tick_gate, _ = layout.driver(tick_net)
    expect(layout.master(tick_gate).startswith("nand3") and inversions % 2 == 1,
           f"the accept flop's D comes from {layout.master(tick_gate)} {tick_gate} with {inversions} inversions, "
           "not the inverted output of a NAND3")
    tick_inputs = {pin: layout.pin(tick_gate, pin) for pin in ("A", "B", "C")}
    expect(te_ready in tick_inputs.values(), f"te_ready does not enter {tick_gate}")
    sym_tick = locked_next = None
    for pin, net in tick_inputs.items():
        if net == te_ready:
            continue
        source, inversions = layout.through_repeaters(net)
        if source == "sym_tick":
            expect(inversions % 2 == 0, f"sym_tick reaches {tick_gate}/{pin} inverted")
            sym_tick = net
        else:
            locked_next = net
    expect(sym_tick and locked_next, f"{tick_gate} does not take sym_tick and one more net")

    # The tick gate's sym_tick comes through a small hold buffer, and te_ready straight from its
    # flop: the change takes sym_tick ahead of the hold buffers and te_ready from the inverting
    # repeater on the flop's output, so that neither weak driver gets a long branch
    while re.match(r"(clk)?buf_[12]$|dlygate|clkdlybuf", layout.master(layout.driver(sym_tick)[0])):
        sym_tick = layout.pin(layout.driver(sym_tick)[0], "A")
    expect(layout.through_repeaters(sym_tick) == ("sym_tick", 2), f"{sym_tick} is not sym_tick after two inversions")
    te_ready_inverters = [inst for inst, pin in layout.loads(te_ready)
                          if re.match(r"inv_([4-9]|1[0-9])$", layout.master(inst))]
    expect(te_ready_inverters, "te_ready drives no inverter of drive 4 or more")
    te_ready_inverted = layout.pin(te_ready_inverters[0], "Y")

    # FLAGS write of 1: flags[16]'s next state is (flags[16] & ~(write_flags & data[16])) | set,
    # where the NAND2 takes the write decode and the held write data bit 16.
    flag16 = layout.register(r"u_regs.flags\[16\]")
    next16, _ = layout.driver(layout.pin(flag16, "D"))
    expect(layout.master(next16).startswith("a21o_"), f"flags[16] is set by {layout.master(next16)}, not an a21o")
    expect(layout.pin(next16, "A2") == layout.pin(flag16, "Q"), "flags[16] does not hold itself through A2")
    clear16, _ = layout.driver(layout.pin(next16, "A1"))
    expect(layout.master(clear16).startswith("nand2"), f"flags[16]'s clear is {layout.master(clear16)}, not a NAND2")
    data16 = layout.pin(layout.register(r"u_reg_cdc.access_write_data\[16\]"), "Q")
    write_flags = None
    for pin in ("A", "B"):
        source, inversions = layout.through_repeaters(layout.pin(clear16, pin))
        if source == data16:
            expect(inversions % 2 == 0, "write data bit 16 reaches the clear inverted")
        else:
            write_flags = layout.pin(clear16, pin)
    expect(write_flags, f"{clear16} does not take write data bit 16")
    # FLAGS read select: flags[16]'s read term is an AND-OR whose partner pin carries the decode
    # of address 0x0004 (without the access strobe, which the read data register adds)
    read_gate = None
    for inst, pin in layout.loads(layout.pin(flag16, "Q")):
        if inst != next16 and layout.master(inst).startswith(("a221o", "a22o", "a21o", "a222oi", "a22oi")):
            read_gate, read_pin = inst, pin
    expect(read_gate, "flags[16] feeds no AND-OR read term")
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1", "C1": "C2", "C2": "C1"}[read_pin]
    read_flags = layout.pin(read_gate, partner)
    expect(len(layout.loads(read_flags)) >= 4, f"{read_flags} is no shared FLAGS read select")

    # read_value[17] ahead of the high-address check: the read data register's enable AND-OR
    # takes it on A1 through repeaters; the change goes in at the repeaters' source
    read17 = layout.register(r"u_regs.read_data\[17\]")
    capture17, _ = layout.driver(layout.pin(read17, "D"))
    expect(layout.master(capture17).startswith("a32o"), f"read_data[17] is loaded by {layout.master(capture17)}")
    read_value17, inversions = layout.through_repeaters(layout.pin(capture17, "A1"))
    expect(inversions % 2 == 0, "read_value[17] reaches the read data register inverted")
    # The change goes in ahead of the last repeater, an inverter next to the read data register,
    # whose input carries ~read_value[17] on a net driven by the repeater before it
    last_repeater, _ = layout.driver(layout.pin(capture17, "A1"))
    expect(re.match(r"(clk)?inv_", layout.master(last_repeater)),
           f"read_value[17] reaches read_data[17] through {layout.master(last_repeater)}, not an inverter")
    read_value17_inverted = layout.pin(last_repeater, "A")
    expect(layout.through_repeaters(read_value17_inverted) == (read_value17, 1),
           f"{read_value17_inverted} is not ~read_value[17]")

    # Crossing: the core takes held data bit 16 through an AND-OR with the take enable, and the
    # register side loads it from the port through one with the load enable
    def enable_of(register, data_source):
        flop = layout.register(register)
        gate, _ = layout.driver(layout.pin(flop, "D"))
        expect(layout.master(gate).startswith("a22o"), f"{register} is loaded by {layout.master(gate)}")
        q = layout.pin(flop, "Q")
        for data_pin, enable_pin in (("A2", "A1"), ("B2", "B1"), ("A1", "A2"), ("B1", "B2")):
            if layout.pin(gate, data_pin) != q and layout.through_repeaters(layout.pin(gate, data_pin))[0] == data_source:
                return layout.pin(gate, enable_pin), flop
        sys.exit(f"eco_changes: no enable found for {register}")

    hold16 = layout.pin(layout.register(r"u_reg_cdc.hold_data\[16\]"), "Q")
    take_enable, take16 = enable_of(r"u_reg_cdc.access_write_data\[16\]", hold16)
    load_enable, hold16_flop = enable_of(r"u_reg_cdc.hold_data\[16\]", "reg_wdata[16]")
    register_clock = layout.pin(hold16_flop, "CLK")
    expect(layout.pin(take16, "CLK") != register_clock, "held data and taken data share a clock net")
    port17 = "reg_wdata[17]"
    expect(port17 in layout.nets and len(layout.nets[port17]) == 1, f"{port17} is not an unread port")

    # Spare groups, nearest first to the logic each one joins
    groups = sorted({int(m.group(1)) for name in layout.components
                     for m in [re.match(r"g_spare\\\[(\d+)\\\]\.u_spare\.u_flop$", name)] if m})
    expect(len(groups) == 44, f"{len(groups)} spare groups, not 44")

    def cell(group, name):
        return f"g_spare\\[{group}\\].u_spare.{name}"

    used = []
    taken = set()

    def pick(role, anchors, cells):
        free = [g for g in groups if not any((g, name) in taken for name in cells)]
        best = min(free, key=lambda g: sum(layout.distance(cell(g, "u_flop"), a) for a in anchors))
        taken.update((best, name) for name in cells)
        if best not in used:
            used.append(best)
        distances = ", ".join(f"{layout.distance(cell(best, 'u_flop'), a):.0f} um from {a}" for a in anchors)
        notes.append(f"group {best} at ({layout.place(cell(best, 'u_flop'))[0]:.0f}, "
                     f"{layout.place(cell(best, 'u_flop'))[1]:.0f}): {role}; {distances}")
        return best

    hold_group = pick("held write data bit 17, on the register clock", [hold16_flop], ["u_flop", "u_mux", "u_delay"])
    take_group = pick("taken write data bit 17, on clk", [take16, cell(hold_group, "u_flop")],
                      ["u_flop", "u_mux", "u_buffer"])
    flag_group = pick("flag register tick_dropped", [flag16],
                      ["u_flop", "u_nand", "u_and_or", "u_inverter_0", "u_buffer"])
    set_group = pick("set term sym_tick & locked_next & ~te_ready", [tick_gate],
                     ["u_nand", "u_nor", "u_inverter_0", "u_buffer"])
    read_group = pick("read term of FLAGS[17]", [last_repeater], ["u_and_or", "u_inverter_0"])
    repeater_group = pick("repeater midway on taken bit 17",
                          [cell(take_group, "u_flop"), cell(flag_group, "u_flop")], ["u_buffer"])

    def tie_low(group):
        return layout.pin(cell(group, "u_tie"), "LO")

    def tie_high(group):
        return layout.pin(cell(group, "u_tie"), "HI")

    for group in used:
        expect(all(layout.pin(cell(group, name), pin) == tie_low(group)
                   for name, pins in (("u_mux", "A0 A1 S"), ("u_nand", "A B"), ("u_nor", "A B"),
                                      ("u_and_or", "A1 A2 B1"), ("u_inverter_0", "A"), ("u_buffer", "A"),
                                      ("u_delay", "A"))
                   for pin in pins.split()), f"spare group {group} is not all tied low")
        flop = cell(group, "u_flop")
        expect(layout.pin(flop, "D") == layout.pin(flop, "Q") == layout.pin(flop, "SCD"),
               f"spare flop of group {group} does not hold its own output")

    def output(group, name):
        return layout.pin(cell(group, name), "Y" if name not in ("u_mux", "u_buffer", "u_delay") else "X")

    def use_flop(group, register, clock_note):
        """The flop's output net takes the register's name, the flop holds it in shift through SCD
        as before, and its old loop net is deleted once empty."""
        flop = cell(group, "u_flop")
        old = layout.pin(flop, "Q")
        lines.append(f"create {register}")
        move(f"{flop}/Q", register, f"the spare flop is now {register}")
        move(f"{flop}/SCD", register, "scan data is the flop's own output, so it holds in shift, off the chains")
        lines.append(f"disconnect {flop}/D")
        lines.append(f"delete {old}  # the flop's old loop net, empty now")
        if clock_note:
            comment(clock_note)
        return flop

    # Revision 0x01 to 0x02: the loads of each changed bit move to its tie cell's other output
    comment("Revision 0x01 to 0x02 (ID[7:0]): bit 0 from HI to LO, bit 1 from LO to HI")
    for bit, (old_pin, new_pin) in ((0, ("HI", "LO")), (1, ("LO", "HI"))):
        tie = f"u_regs.u_revision.g_bit\\[{bit}\\].u_cell"
        old_net, new_net = layout.pin(tie, old_pin), layout.pin(tie, new_pin)
        loads = layout.loads(old_net)
        expect(loads and not layout.loads(new_net), f"revision bit {bit} is not on {old_pin} alone")
        for inst, pin in loads:
            move(f"{inst}/{pin}", new_net, f"ID[{bit}] = {1 if new_pin == 'HI' else 0}")

    # Held write data bit 17, on the register clock, no reset, loaded with the other held bits
    comment(f"Group {hold_group}: u_reg_cdc.hold_data[17] <= load ? reg_wdata[17] : hold_data[17] on the register clock")
    hold17 = r"u_reg_cdc.hold_data\[17\]"
    flop = use_flop(hold_group, hold17, "")
    mux = cell(hold_group, "u_mux")
    move(f"{mux}/S", load_enable, "load enable of the held access (register side idle and reg_req)")
    delay = cell(hold_group, "u_delay")
    move(f"{delay}/A", port17, "write data bit 17 from its port, through the hold delay cell as the flow "
         "gave bits 0 to 16 hold buffers")
    move(f"{mux}/A1", output(hold_group, "u_delay"), "delayed write data bit 17")
    move(f"{mux}/A0", hold17, "keeps the held bit otherwise")
    lines.append(f"connect {flop}/D {output(hold_group, 'u_mux')}  # next state")
    move(f"{flop}/CLK", register_clock, "register clock leaf of the other held bits")
    move(f"{flop}/RESET_B", tie_high(hold_group), "no reset, as for the other held bits")

    # Taken write data bit 17, on clk, no reset, taken with the other bits
    comment(f"Group {take_group}: u_reg_cdc.access_write_data[17] <= take ? hold_data[17] : itself on clk")
    take17 = r"u_reg_cdc.access_write_data\[17\]"
    flop = use_flop(take_group, take17, "")
    mux = cell(take_group, "u_mux")
    move(f"{mux}/S", take_enable, "take enable of the core side (idle and synchronized request)")
    move(f"{mux}/A1", hold17, "held bit 17")
    move(f"{mux}/A0", take17, "keeps the taken bit otherwise")
    lines.append(f"connect {flop}/D {output(take_group, 'u_mux')}  # next state")
    move(f"{flop}/RESET_B", tie_high(take_group), "no reset, as for the other taken bits")
    buffer = cell(take_group, "u_buffer")
    move(f"{buffer}/A", take17, "buf_4 drives bit 17 toward the flag group")
    comment(f"Group {repeater_group}: buf_4 midway on taken bit 17")
    buffer = cell(repeater_group, "u_buffer")
    move(f"{buffer}/A", output(take_group, "u_buffer"), "repeats bit 17 on its way to the flag group")

    # Set term near the tick acceptance gate
    comment(f"Group {set_group}: set = ~(~(sym_tick & locked_next) | te_ready), buffered to the flag group")
    nand = cell(set_group, "u_nand")
    move(f"{nand}/A", sym_tick, "sym_tick, as the tick acceptance takes it")
    move(f"{nand}/B", locked_next, "locked_next, as the tick acceptance takes it")
    inverter = cell(set_group, "u_inverter_0")
    move(f"{inverter}/A", te_ready_inverted, "~te_ready from its repeater")
    nor = cell(set_group, "u_nor")
    move(f"{nor}/A", output(set_group, "u_nand"), "~(sym_tick & locked_next)")
    move(f"{nor}/B", output(set_group, "u_inverter_0"),
         "te_ready: 0 only in reset, the first cycles after it, and the update window")
    buffer = cell(set_group, "u_buffer")
    move(f"{buffer}/A", output(set_group, "u_nor"), "buf_4 drives the set term to the flag group")
    set_net = output(set_group, "u_buffer")

    # Flag register: next = set | (flags[17] & ~(write_flags & data[17])), core reset
    comment(f"Group {flag_group}: u_regs.flags[17] <= set | (flags[17] & ~(write FLAGS & data[17])), core reset")
    flags17 = r"u_regs.flags\[17\]"
    flop = use_flop(flag_group, flags17, "")
    nand = cell(flag_group, "u_nand")
    move(f"{nand}/A", write_flags, "write to FLAGS, as bits 0 to 16 take it")
    move(f"{nand}/B", output(repeater_group, "u_buffer"), "taken write data bit 17")
    and_or = cell(flag_group, "u_and_or")
    move(f"{and_or}/A1", flags17, "the flag holds")
    move(f"{and_or}/A2", output(flag_group, "u_nand"), "unless a write of 1 clears it")
    move(f"{and_or}/B1", set_net, "a dropped tick sets it")
    inverter = cell(flag_group, "u_inverter_0")
    move(f"{inverter}/A", output(flag_group, "u_and_or"), "inverts the AND-OR-invert")
    lines.append(f"connect {flop}/D {output(flag_group, 'u_inverter_0')}  # next state; RESET_B stays on the core reset")
    buffer = cell(flag_group, "u_buffer")
    move(f"{buffer}/A", flags17, "buf_4 drives the flag to the read term")

    # Read term: read_value[17] | (FLAGS selected & flags[17]), ahead of its repeaters
    comment(f"Group {read_group}: ~(read_value[17] | (address 0x0004 & flags[17])) into the last repeater, "
            "where FLAGS[17] read 0 before")
    inverter = cell(read_group, "u_inverter_0")
    move(f"{inverter}/A", read_value17_inverted, "read_value[17] of every other address, from ~read_value[17]")
    and_or = cell(read_group, "u_and_or")
    move(f"{and_or}/A1", read_flags, "FLAGS read select")
    move(f"{and_or}/A2", output(flag_group, "u_buffer"), "the flag")
    move(f"{and_or}/B1", output(read_group, "u_inverter_0"), "read_value[17]")
    move(f"{last_repeater}/A", output(read_group, "u_and_or"),
         "the last repeater inverts the new ~read_value[17] for the read data register")

    # Nets that the change touches: every net named, the old loop nets included
    touched = set()
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "connect":
            touched.add(words[2])
        elif words[0] in ("create", "delete"):
            touched.add(words[1])
        elif words[0] == "disconnect":
            inst, pin = words[1].rsplit("/", 1)
            touched.add(layout.pin(inst, pin))
    created = sum(1 for line in lines if line.startswith("create "))
    deleted = sum(1 for line in lines if line.startswith("delete "))

    header = [f"# Release 2.2 change list: FLAGS.tick_dropped and revision 0x02, in metal alone",
              f"# Generated by scripts/eco_changes.py from release 2.1's routed DEF; do not edit by hand.",
              f"# Each line is create NET, delete NET, disconnect INST/PIN or connect INST/PIN NET.",
              f"# Nets found by query: sym_tick {sym_tick} (ahead of the hold buffers), locked_next {locked_next}, "
              f"te_ready {te_ready} and ~te_ready {te_ready_inverted} (inputs of {tick_gate}), FLAGS write {write_flags}, FLAGS read select {read_flags}, "
              f"read_value[17] {read_value17} and ~read_value[17] {read_value17_inverted}, take enable {take_enable}, load enable {load_enable}, "
              f"register clock leaf {register_clock}"]
    header += [f"# Spare {note}" for note in notes]
    header.append(f"# Nets touched: {len(touched)} ({created} created, {deleted} deleted); with the metal fill, "
                  f"which the frozen comparison counts as one more net, {len(touched) + 1} nets may differ")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    if args.sdc:
        # The routed release's SDC names the held registers by instance, as its flow wrote it
        held = cell(hold_group, "u_flop").replace("\\", "")
        with open(args.sdc, "w") as handle:
            handle.write("# Generated by scripts/eco_changes.py with the change list; do not edit by hand.\n"
                         "# Held write data bit 17 is a spare flop: bounded to one clk period with no hold check,\n"
                         "# as the other held bits are in the constraint source.\n"
                         f"set_max_delay -ignore_clock_latency -from [get_cells {{{held}}}] -to [get_clocks {{clk}}] 12.5800\n"
                         f"set_false_path -hold -from [get_cells {{{held}}}] -to [get_clocks {{clk}}]\n")
    print("\n".join(header))


if __name__ == "__main__":
    main()
