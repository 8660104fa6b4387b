#!/usr/bin/env python3
"""Signal nets of a placed top DEF that cross one vertical cut through the strip, by class."""
import argparse
import collections
import re
import sys

CLASSES = [
    ("partition lane words", lambda s: "u_group_" in s and "lane_data" in s),
    ("partition lane flags", lambda s: "u_group_" in s and "lane_" in s),
    ("staging to SRAM write data", lambda s: "staged_data" in s and "write_data" in s),
    ("SRAM read data", lambda s: "rdata_out" in s or "read_data" in s),
    ("egress", lambda s: "u_egress" in s),
    ("aligner", lambda s: "u_aligner" in s),
    ("staging, other", lambda s: "staged" in s),
    ("read pointers and addresses", lambda s: "read_pointer" in s or "read_address" in s),
    ("deskew flags", lambda s: "flags" in s or "head_is" in s or "behind" in s),
    ("scan", lambda s: "scan" in s or re.search(r"/SI\b", s)),
]


def section(text, name, path):
    start = text.find("\n" + name)
    end = text.find("END " + name)
    if start < 0 or end < 0:
        sys.exit(f"cut_classes: FAIL: no {name} section in {path}")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("x", type=float, help="cut position in um")
    parser.add_argument("--bottom", type=float, required=True, help="strip bottom in um")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"cut_classes: FAIL: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"cut_classes: FAIL: no units in {args.def_file}")
    dbu = int(units.group(1))
    cut, bottom = args.x * dbu, args.bottom * dbu

    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "COMPONENTS", args.def_file), re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    pins = {}
    for block in section(text, "PINS", args.def_file).split(";"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", block)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)), int(place.group(2)))

    counts = collections.Counter()
    for block in section(text, "NETS", args.def_file).split(";"):
        if not re.search(r"-\s+\S+", block):
            continue
        points, names = [], []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
            where = pins.get(pin) if inst == "PIN" else places.get(inst)
            if where is None:
                continue
            points.append(where)
            names.append(f"{inst}/{pin}")
        if len(points) < 2 or max(y for _, y in points) < bottom:
            continue
        if not (any(x < cut for x, _ in points) and any(x > cut for x, _ in points)):
            continue
        joined = " ".join(names)
        label = next((name for name, test in CLASSES if test(joined)), "other logic")
        counts[label] += 1
    if not counts:
        sys.exit("cut_classes: FAIL: no net crosses the cut")
    for label, count in counts.most_common():
        print(f"{count:6d}  {label}")
    print(f"{sum(counts.values()):6d}  all")


if __name__ == "__main__":
    main()
