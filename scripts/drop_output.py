#!/usr/bin/env python3
"""Turn one output port of a flat netlist into an internal wire."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"drop_output: no module header in {args.netlist}")

ports = [name.strip() for name in header.group(1).split(",")]
if args.port not in ports:
    sys.exit(f"drop_output: {args.port} is not a port of {args.netlist}")
kept = ",\n    ".join(name for name in ports if name != args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(args.port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", text)
if count != 1:
    sys.exit(f"drop_output: {count} output declarations of {args.port} in {args.netlist}")

open(args.out, "w").write(text)
