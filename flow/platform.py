#!/usr/bin/env python3
"""Write the run-time copy of the SRAM's LEF view that the layout is made with."""

import argparse
import os
import re
import sys

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")

# The kit's LEF gives no gate area, so the antenna check would pass any wire on these inputs.
# Each input pin gets the area of a small gate, which lets the router's repair see them.
GATE_AREA = 0.06


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--macro", choices=MACROS, default=MACROS[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    options = parser.parse_args()

    source = os.path.join(options.pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef", f"{options.macro}.lef")
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    inputs = 0

    def add_gate_area(match):
        nonlocal inputs
        if "ANTENNAGATEAREA" in match.group(0):
            return match.group(0)
        inputs += 1
        return f"{match.group(1)}\n      ANTENNAGATEAREA {GATE_AREA} ;"

    text = re.sub(r"(PIN \S+\s*\n\s*DIRECTION INPUT ;)", add_gate_area, text)
    if inputs == 0:
        sys.stderr.write(f"{source}: no input pins found\n")
        return 1

    os.makedirs(options.out, exist_ok=True)
    target = os.path.join(options.out, f"{options.macro}.lef")
    with open(target + ".new", "w", encoding="utf-8") as handle:
        handle.write(f"# Made by flow/platform.py from {source}: gate area on {inputs} input pins\n")
        handle.write(text)
    os.replace(target + ".new", target)
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
