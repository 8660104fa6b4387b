#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path


class ExcerptError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Short excerpt of the clock reports for the run records.")
    parser.add_argument("reports", nargs="+", type=Path, help="clock_report_<corner>.rpt files")
    parser.add_argument("--target", required=True, help="make target named on the first line")
    parser.add_argument("--out", required=True, type=Path, help="excerpt file, written only when complete")
    parser.add_argument("--layout", action="append", default=[], type=Path,
                        help="layout file whose checksum identifies the layouts")
    return parser.parse_args()


def worst(lines, pattern, source):
    found = []
    for line in lines:
        match = re.match(pattern, line)
        if match:
            found.append((float(match.group("value")), line))
    if not found:
        raise ExcerptError(f"{source}: no line matches {pattern!r}")
    return max(found)[1]


def exact(lines, pattern, source):
    found = [line for line in lines if re.match(pattern, line)]
    if not found:
        raise ExcerptError(f"{source}: no line matches {pattern!r}")
    return found


def excerpt(path):
    text = path.read_text()
    lines = text.splitlines()
    first = re.match(r"Gray-bus and clock-tree report, corner (\w+)$", lines[0] if lines else "")
    if not first:
        raise ExcerptError(f"{path}: not a clock report")
    value = r"\s+(?P<value>[\d.]+) ps"
    picked = [f"corner {first.group(1)} ({path.name})", "", "Gray buses, worst of every lane:"]
    for kind in ("spread", "delay"):
        for bus in ("write_gray", "read_gray"):
            picked.append(worst(lines, rf"(PASS|FAIL)  gray {kind} \S+\.{bus}{value}", path))

    picked += ["", "partition clock trees, from the partition pin:"]
    picked += exact(lines, r"\s+core_clk registers\s", path)
    picked.append(worst(lines, rf"(PASS|FAIL)  rx_clk_\d+ insertion{value}", path))
    picked.append(worst(lines, rf"(PASS|FAIL)  rx_clk_\d+ skew{value}", path))

    picked += ["", "top clock trees, from the die pin:"]
    for pattern in (r"\s+core_clk top registers\s", r"\s+core_clk fakeregfile_64x64 clock pins\s",
                    r"\s+core_clk partition pins\s", r"(PASS|FAIL)  core_clk insertion, top and partitions",
                    r"(PASS|FAIL)  core_clk skew, top and partitions", r"\s+reg_clk top registers\s",
                    r"\s+lane clocks, die pin to partition pin\s"):
        picked += exact(lines, pattern, path)

    closing = exact(lines, r"\d+ passed, \d+ failed$", path)
    picked += ["", closing[-1], ""]
    return picked


def main():
    args = parse_arguments()
    names = " and ".join(str(path) for path in args.reports)
    out = [f"Written by make {args.target} from {names}."]
    for layout in args.layout:
        if not layout.is_file():
            raise ExcerptError(f"{layout}: missing")
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        out.append(f"layout {layout}: sha256 {digest[:16]}")
    out.append("")
    for path in args.reports:
        if not path.is_file():
            raise ExcerptError(f"{path}: missing")
        out += excerpt(path)
    args.out.write_text("\n".join(out).rstrip() + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        print(f"EXCERPT FAIL: {error}", file=sys.stderr)
        sys.exit(1)
