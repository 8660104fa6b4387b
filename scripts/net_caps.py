#!/usr/bin/env python3
"""Total capacitance of named nets, in fF, from SPEF files."""

import argparse
import re
import sys


def caps(path, names):
    index = {}
    found = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                number, name = line.split()[:2]
                if name in names:
                    index[number] = name
            elif line.startswith("*D_NET"):
                number, value = line.split()[1:3]
                if number in index:
                    found[index[number]] = float(value)
    if unit is None:
        raise SystemExit(f"net_caps: {path} has no *C_UNIT")
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"net_caps: {path} has no net {missing[0]}")
    return {name: found[name] * unit for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="comma-separated net names")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    names = args.nets.split(",")
    table = [caps(path, names) for path in args.spef]
    for name in names:
        print(f"{name:24s} " + " ".join(f"{row[name]:8.2f}" for row in table) + "  fF")


if __name__ == "__main__":
    sys.exit(main())
