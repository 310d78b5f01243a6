#!/usr/bin/env python3
"""Copy a gate-level netlist with the cell that drives one output port made its complement.

An inverter becomes a buffer of the same size and a buffer an inverter, with the output pin
renamed, so the copy differs from the design at that port in every cycle.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.netlist).read()
    cells = list(re.finditer(r"^\s*(sky130_fd_sc_hd__(?:clk)?(inv|buf)_(\d+))\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    drivers = [cell for cell in cells if re.search(r"\.[XY]\(" + re.escape(options.port) + r"\)", cell.group(5))]
    if len(drivers) != 1:
        sys.exit(f"invert_port: {len(drivers)} inverter or buffer cells drive {options.port}")
    cell = drivers[0]
    kind, size = cell.group(2), int(cell.group(3))
    if kind == "inv":
        master, old_pin, new_pin = f"sky130_fd_sc_hd__buf_{max(size, 1)}", ".Y(", ".X("
    else:
        master, old_pin, new_pin = f"sky130_fd_sc_hd__inv_{max(size, 1)}", ".X(", ".Y("
    replaced = cell.group(0).replace(cell.group(1), master, 1).replace(old_pin, new_pin)
    open(options.out, "w").write(text[:cell.start()] + replaced + text[cell.end():])
    print(f"invert_port: {cell.group(4)} driving {options.port} is now {master}, was {cell.group(1)}")


if __name__ == "__main__":
    main()
