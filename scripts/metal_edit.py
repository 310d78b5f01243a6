#!/usr/bin/env python3
"""Copy a flat gate-level netlist with connections moved, as a metal-only change would."""
import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the pin list of the instance NAME."""
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    match = re.search(r"^  \w+ " + re.escape(escaped) + r" \((.*?)\n  \);\n", text, re.S | re.M)
    if match is None:
        sys.exit(f"metal_edit: no instance {name}")
    return match.start(1), match.end(1)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = list(re.finditer(r"\." + re.escape(pin) + r"\(([^()]*)\)", text[start:end]))
    if len(found) != 1 or not found[0].group(1).strip():
        sys.exit(f"metal_edit: {name}/{pin} is not connected to one net")
    match = found[0]
    return start + match.start(1), start + match.end(1), match.group(1)


def split_pin(reference):
    name, _, pin = reference.rpartition("/")
    if not name or not pin:
        sys.exit(f"metal_edit: {reference} is not INSTANCE/PIN")
    return name, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--connect", nargs=2, action="append", default=[], metavar=("LOAD", "DRIVER"),
                        help="the load pin (INSTANCE/PIN) leaves its net for the net of the driver pin")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("FIRST", "SECOND"),
                        help="two pins (INSTANCE/PIN) trade their nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if not options.connect and not options.swap:
        sys.exit("metal_edit: nothing to change")
    text = open(options.netlist, encoding="utf-8").read()

    # Connections
    for load, driver in options.connect:
        new_net = pin_net(text, *split_pin(driver))[2]
        start, end, old_net = pin_net(text, *split_pin(load))
        if old_net == new_net:
            sys.exit(f"metal_edit: {load} is already on {new_net.strip()}")
        text = text[:start] + new_net + text[end:]
        print(f"metal_edit: {load} moved from {old_net.strip()} to {new_net.strip()}, the net of {driver}")

    # Swaps, the later pin first so that the earlier span stays in place
    for first, second in options.swap:
        spans = sorted([pin_net(text, *split_pin(first)), pin_net(text, *split_pin(second))])
        (start_a, end_a, net_a), (start_b, end_b, net_b) = spans
        text = text[:start_b] + net_a + text[end_b:]
        text = text[:start_a] + net_b + text[end_a:]
        print(f"metal_edit: {first} and {second} traded nets ({net_a.strip()}, {net_b.strip()})")

    open(options.out, "w", encoding="utf-8").write(text)


if __name__ == "__main__":
    main()
