#!/usr/bin/env python3
"""Print a design description whose RTL, testbench and constraint files lie in the patched copy.

    python3 eco/design_copy.py design.json build/eco/src > build/eco/src/design.json
"""

import json
import sys

PATCHED = ("rtl/", "tb/", "constraints/")


def moved(path, folder):
    return f"{folder}/{path}" if path.startswith(PATCHED) else path


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source, encoding="utf-8"))
    design["files"] = [moved(path, folder) for path in design["files"]]
    if design.get("bench"):
        design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    if design.get("flow"):
        design["flow"]["sdc"] = [moved(path, folder) for path in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
