#!/usr/bin/env python3
"""Write a run-time copy of the sky130 SRAM's Liberty view without its 0.04 ns input slew limit,
or with every input held to a given slew in its place."""

import argparse
import os
import re
import sys

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--macro", choices=MACROS, default=MACROS[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--pin-slew", type=float, help="slew limit in ns for every input pin")
    options = parser.parse_args()

    name = f"{options.macro}_TT_1p8V_25C.lib"
    source = os.path.join(options.pdk_root, "sky130A/libs.ref/sky130_sram_macros/lib", name)
    with open(source, encoding="utf-8") as handle:
        lines = handle.readlines()

    # The limit sits on the address and mask buses; the SDC's set_max_transition takes its place.
    limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")
    kept = [line for line in lines if not limit.match(line)]
    dropped = len(lines) - len(kept)
    if dropped != 3:
        sys.stderr.write(f"{source}: expected 3 pin slew limits of 0.04 ns, found {dropped}\n")
        return 1

    # The layout's copy holds every input, clocks included, to the slew of a buffer at the pin
    note = "pin slew limits of 0.04 ns removed"
    if options.pin_slew is not None:
        direction = re.compile(r"^\s*direction\s*:\s*input\s*;\s*$")
        held = []
        for line in kept:
            held.append(line)
            if direction.match(line):
                held.append(f"        max_transition : {options.pin_slew:g};\n")
        if len(held) - len(kept) != 9:
            sys.stderr.write(f"{source}: expected 9 input pins and buses, found {len(held) - len(kept)}\n")
            return 1
        kept = held
        note = f"every input held to {options.pin_slew:g} ns in place of the 0.04 ns limits"

    os.makedirs(options.out, exist_ok=True)
    target = os.path.join(options.out, name)
    with open(target + ".new", "w", encoding="utf-8") as handle:
        handle.write(f"/* Made by constraints/sram_liberty.py from {source}: {note} */\n")
        handle.writelines(kept)
    os.replace(target + ".new", target)
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
