#!/usr/bin/env python3
"""Splice the wiring of routed nets from one DEF into another."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
SECTION = re.compile(r"^\s*(SPECIALNETS|NETS|VIAS)\s+(\d+)\s*;")


def sections(lines):
    """Yield (kind, start, end) of the sections, end at their END line."""
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if match:
            kind = match.group(1)
            end = index + 1
            while not lines[end].strip().startswith(f"END {kind}"):
                end += 1
            yield kind, index, end
            index = end
        index += 1


def entries(lines, start, end):
    """Entries of a section as an ordered dict of name to its lines."""
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            if lines[index].strip():
                raise SystemExit(f"def_splice: unparsed line {index + 1}: {lines[index].rstrip()}")
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"def_splice: entry at line {first + 1} has no end")
        found[match.group(1)] = lines[first:index + 1]
        index += 1
    return found


def pins(entry):
    """The connections of a net entry, up to its first option."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0].rstrip(" ;")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read(path):
    with open(path) as stream:
        lines = stream.readlines()
    found = {kind: (start, end) for kind, start, end in sections(lines)}
    for kind in ("NETS", "VIAS"):
        if kind not in found:
            raise SystemExit(f"def_splice: {path} has no {kind} section")
    return lines, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF that keeps every other net as it is")
    parser.add_argument("routed", help="DEF whose regular nets carry the new wiring")
    parser.add_argument("out")
    parser.add_argument("--changed", help="file for the names of the nets whose wiring changed")
    args = parser.parse_args()

    base, base_sections = read(args.base)
    routed, routed_sections = read(args.routed)
    base_nets = entries(base, *base_sections["NETS"])
    # Held nets stand in the routed file's SPECIALNETS, with their
    # connections alone repeated under NETS: they keep the base's wiring.
    held = set()
    if "SPECIALNETS" in routed_sections:
        held = set(entries(routed, *routed_sections["SPECIALNETS"]))
    routed_nets = {name: entry for name, entry in entries(routed, *routed_sections["NETS"]).items()
                   if name not in held}
    base_vias = entries(base, *base_sections["VIAS"])
    routed_vias = entries(routed, *routed_sections["VIAS"])

    changed = []
    for name, entry in routed_nets.items():
        if name not in base_nets:
            raise SystemExit(f"def_splice: routed net {name} is not in {args.base}")
        if pins(entry) != pins(base_nets[name]):
            raise SystemExit(f"def_splice: net {name} has other connections in {args.routed}")
        if [line.strip() for line in entry] != [line.strip() for line in base_nets[name]]:
            changed.append(name)
        base_nets[name] = entry

    new_vias = {}
    for name, entry in routed_vias.items():
        if name in base_vias:
            if [line.strip() for line in entry] != [line.strip() for line in base_vias[name]]:
                raise SystemExit(f"def_splice: via {name} differs between the two files")
            continue
        new_vias[name] = entry

    via_start, via_end = base_sections["VIAS"]
    net_start, net_end = base_sections["NETS"]
    if via_start > net_start:
        raise SystemExit("def_splice: VIAS must come before NETS")
    out = base[:via_start]
    out.append(f"VIAS {len(base_vias) + len(new_vias)} ;\n")
    out.extend(base[via_start + 1:via_end])
    for entry in new_vias.values():
        out.extend(entry)
    out.extend(base[via_end:net_start])
    out.append(f"NETS {len(base_nets)} ;\n")
    for entry in base_nets.values():
        out.extend(entry)
    out.extend(base[net_end:])
    with open(args.out, "w") as stream:
        stream.writelines(out)
    if args.changed:
        with open(args.changed, "w") as stream:
            stream.write("".join(name + "\n" for name in changed))
    print(f"def_splice: {len(routed_nets)} nets taken from {args.routed} ({len(held)} held there), "
          f"{len(changed)} with new wiring, "
          f"{len(new_vias)} vias added -> {args.out}")


if __name__ == "__main__":
    sys.exit(main())
