#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def scan_input(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no instance {name}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        raise SystemExit(f"{name} has no SI pin")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


def main():
    parser = argparse.ArgumentParser(
        description="Swap the scan inputs of two neighbouring flops of a chain, to make a bad netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("order", type=int, help="the first of the two flops")
    parser.add_argument("out")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            raise SystemExit(f"no file {path}")

    names = {}
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == str(args.chain) and words[1].isdigit():
            names[int(words[1])] = words[2]
    if args.order not in names or args.order + 1 not in names:
        raise SystemExit(f"chain {args.chain} has no flops {args.order} and {args.order + 1}")

    text = Path(args.netlist).read_text()
    first = scan_input(text, names[args.order])
    second = scan_input(text, names[args.order + 1])
    # Replace the later span first, so that the earlier offsets stay valid.
    for (start, end, _), net in sorted([(first, second[2]), (second, first[2])], reverse=True):
        text = text[:start] + net + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{names[args.order]} SI {first[2]} -> {second[2]}")
    print(f"{names[args.order + 1]} SI {second[2]} -> {first[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
