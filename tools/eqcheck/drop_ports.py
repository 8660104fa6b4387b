#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"no module {args.top} in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in args.port]
if len(kept) + len(args.port) != len(names):
    raise SystemExit(f"{args.netlist}: not every port of {args.port} is on {args.top}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s[^;]*\b" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise SystemExit(f"{args.netlist}: no output declaration of {port}")

with open(args.output, "w") as target:
    target.write(text)
