#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEASURE_SCRIPT = ROOT / "scripts" / "clock_report.tcl"

# The specification's targets, in ps
LIMITS = {
    "gray_spread": 250.0,
    "gray_delay": 600.0,
    "core_insertion": 595.0,
    "core_skew": 100.0,
    "rx_insertion": 350.0,
    "rx_skew": 80.0,
}

# Liberty groups that the reader skips, clocks without a common period, and
# the site that every threshold's LEF defines again.
KNOWN_WARNINGS = ("STA-1212", "STA-1010", "ODB-0394")


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def say(self, text=""):
        self.lines.append(text)

    def verdict(self, ok, item, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {item:<58} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def fail(self, item, text):
        self.verdict(False, item, text)

    def check(self, item, value, limit):
        self.verdict(value <= limit, item, f"{value:7.1f} ps  (limit {limit:.0f} ps)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Gray-bus and clock-tree report at one corner.")
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None, help="folder for logs and measurements")
    parser.add_argument("--levels", default="group,top", help="comma-separated levels: group, top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=PS",
                        help="replace a limit, one of " + ", ".join(LIMITS))
    parser.add_argument("--group-def")
    parser.add_argument("--group-netlist", help="Verilog netlist, read instead of a DEF")
    parser.add_argument("--group-module", default="ilkn_lane_group")
    parser.add_argument("--group-sdc", default=str(ROOT / "constraints" / "ilkn_lane_group.func.sdc"))
    parser.add_argument("--group-spef")
    parser.add_argument("--no-group-spef", action="store_true", help="time the partition without parasitics")
    parser.add_argument("--top-def")
    parser.add_argument("--top-sdc", default=str(ROOT / "constraints" / "ilkn_rx.func.sdc"))
    parser.add_argument("--top-spef")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--lane-clock", default=r"rx_clk_\d+")
    return parser.parse_args()


# MEASUREMENT
def measure(args, report, level, environment, inputs, out):
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            report.fail(f"{level} input", f"missing {path}")
        return None

    output = out / f"{level}_{args.corner}.txt"
    log = out / f"{level}_{args.corner}.log"
    if output.exists():
        output.unlink()
    environment = dict(os.environ, CORNER=args.corner, REPORT_OUTPUT=str(output),
                       THREADS=str(args.threads), **environment)
    environment.setdefault("PLATFORM_DIR", str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                               / "platforms" / "asap7"))
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", str(MEASURE_SCRIPT)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.is_file():
        report.fail(f"{level} timing session", f"exit {result.returncode}, see {log}")
        return None

    # A netlist, SPEF or SDC that does not match would only warn, so every
    # warning but the known ones fails the report.
    warnings = [line for line in log.read_text().splitlines()
                if re.match(r"\[(WARNING|ERROR)", line) and not any(code in line for code in KNOWN_WARNINGS)]
    for line in warnings[:5]:
        report.fail(f"{level} timing session", line)
    if len(warnings) > 5:
        report.fail(f"{level} timing session", f"{len(warnings) - 5} more warnings in {log}")
    return read_measurements(report, level, output)


def read_measurements(report, level, path):
    found = {"sinks": {}, "gray": {}, "faults": [], "notes": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "sink":
                clock, sink_kind, pin, latency = fields[1:5]
                found["sinks"].setdefault((clock, sink_kind), []).append((pin, float(latency)))
            elif kind == "gray":
                bus, bit, source, capture, source_arrival, delay, points, end = fields[1:9]
                found["gray"].setdefault(bus, {})[int(bit)] = {
                    "source": source, "capture": capture, "clock": float(source_arrival),
                    "delay": float(delay), "end": end}
            elif kind == "gray_fault":
                found["faults"].append((fields[1], fields[2], fields[3]))
            elif kind == "unparsed":
                report.fail(f"{level} {fields[1]} arrival", f"no single clock arrival at {fields[3]}")
            elif kind == "note":
                found["notes"].append(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            report.fail(f"{level} measurements", f"unparsed line {number} of {path}")
    return found


# STATISTICS
def spread(values):
    latencies = [value for _, value in values]
    low = min(latencies)
    high = max(latencies)
    mean = sum(latencies) / len(latencies)
    return low, high, mean, high - low


def tree_line(label, values):
    low, high, mean, skew = spread(values)
    return (f"      {label:<52} {len(values):5d} sinks  min {low:6.1f}  max {high:6.1f}  "
            f"mean {mean:6.1f}  skew {skew:5.1f} ps")


# PARTITION
def judge_group(args, report, found):
    limits = args.limits
    report.say(f"Gray pointer buses ({args.group_module}), late arrivals, with the OCV derate of the SDC")
    report.say("  delay: source clock pin to first synchronizer stage D pin, without setup")
    report.say("  spread: max - min over the bits of source clock arrival + delay")
    for bus, bit, reason in found["faults"]:
        report.fail(f"gray {bus}[{bit}]", reason)

    lane_clocks = sorted({clock for clock, _ in found["sinks"] if re.fullmatch(args.lane_clock, clock)})
    if not found["gray"]:
        report.fail("gray buses", "no Gray pointer register found")
    for bus in sorted(found["gray"]):
        bits = found["gray"][bus]
        faulted = {int(bit) for name, bit, _ in found["faults"] if name == bus}
        expected = set(range(max(list(bits) + list(faulted)) + 1))
        for bit in sorted(expected - set(bits) - faulted):
            report.fail(f"gray {bus}[{bit}]", "bit not found")
        for bit in sorted(bits):
            figures = bits[bit]
            report.say(f"      bit {bit}  {figures['source']} -> {figures['capture']}  clock {figures['clock']:6.1f}"
                       f"  delay {figures['delay']:6.1f}  arrival {figures['clock'] + figures['delay']:6.1f} ps"
                       f"  at {figures['end']}")
        if len(bits) < 2 or faulted:
            report.fail(f"gray spread {bus}", "not measured, since a bit failed above")
            continue
        arrivals = [figures["clock"] + figures["delay"] for figures in bits.values()]
        report.check(f"gray spread {bus}", max(arrivals) - min(arrivals), limits["gray_spread"])
        report.check(f"gray delay {bus}", max(figures["delay"] for figures in bits.values()),
                     limits["gray_delay"])

    # Every lane clock has one bus in each direction.
    for clock in lane_clocks:
        for name, side in (("write_gray", "source"), ("read_gray", "capture")):
            buses = [bus for bus, bits in found["gray"].items()
                     if bus.endswith(name) and any(figures[side] == clock for figures in bits.values())]
            if len(buses) != 1:
                report.fail(f"gray {name} of {clock}", f"{len(buses)} buses found")
    report.say()

    report.say(f"Clock trees ({args.group_module}), from the partition pin, midpoint of early and late")
    core = found["sinks"].get((args.core_clock, "register"))
    if core:
        report.say(tree_line(f"{args.core_clock} registers", core))
    else:
        report.fail(f"{args.core_clock} partition registers", "no sinks found")
    if not lane_clocks:
        report.fail("lane clocks", "no lane clock sinks found")
    for clock in lane_clocks:
        sinks = found["sinks"][(clock, "register")]
        report.say(tree_line(f"{clock} registers", sinks))
        low, high, mean, skew = spread(sinks)
        report.check(f"{clock} insertion", high, limits["rx_insertion"])
        report.check(f"{clock} skew", skew, limits["rx_skew"])
    report.say()
    return core


# TOP
def judge_top(args, report, found, group_core):
    limits = args.limits
    core_clock = args.core_clock
    report.say(f"Clock trees (ilkn_rx), from the die pin, midpoint of early and late")
    registers = found["sinks"].get((core_clock, "register"), [])
    macro_pins = {kind: sinks for (clock, kind), sinks in found["sinks"].items()
                  if clock == core_clock and kind not in ("register", args.group_module)}
    partition_pins = [(pin, latency) for pin, latency in found["sinks"].get((core_clock, args.group_module), [])
                      if pin.endswith("/" + core_clock)]
    if registers:
        report.say(tree_line(f"{core_clock} top registers", registers))
    else:
        report.fail(f"{core_clock} top registers", "no sinks found")
    for kind in sorted(macro_pins):
        report.say(tree_line(f"{core_clock} {kind} clock pins", macro_pins[kind]))
    if partition_pins:
        report.say(tree_line(f"{core_clock} partition pins", partition_pins))
    else:
        report.fail(f"{core_clock} partition pins", "none found")

    # Top and partitions together: each partition pin plus the partition's
    # own measured spread of register latency at the same corner.
    if group_core and partition_pins:
        group_low, group_high, group_mean, _ = spread(group_core)
        report.say(f"      partition's own {core_clock} insertion at {args.corner}: min {group_low:.1f}  "
                   f"max {group_high:.1f}  mean {group_mean:.1f} ps (measured in the partition)")
        combined = list(registers)
        for values in macro_pins.values():
            combined += values
        for pin, latency in partition_pins:
            combined.append((f"{pin} + partition's earliest register", latency + group_low))
            combined.append((f"{pin} + partition's latest register", latency + group_high))
        low, high, mean, skew = spread(combined)
        earliest = min(combined, key=lambda item: item[1])[0]
        latest = max(combined, key=lambda item: item[1])[0]
        report.say(f"      earliest {earliest}, latest {latest}")
        report.check(f"{core_clock} insertion, top and partitions", high, limits["core_insertion"])
        report.check(f"{core_clock} skew, top and partitions", skew, limits["core_skew"])
    elif not group_core:
        report.fail(f"{core_clock} insertion, top and partitions", "partition not measured at this corner")

    # The other trees have no limit of their own at the top. The lane clocks
    # only reach partition pins here, and are summed into one line.
    lane_pins = []
    for (clock, kind), sinks in sorted(found["sinks"].items()):
        if clock == core_clock:
            continue
        if kind == args.group_module and re.fullmatch(args.lane_clock, clock):
            lane_pins += sinks
        elif kind == "register":
            report.say(tree_line(f"{clock} top registers", sinks))
        else:
            report.say(tree_line(f"{clock} {kind} pins", sinks))
    if lane_pins:
        report.say(tree_line(f"lane clocks, die pin to partition pin", lane_pins))
    instances = sorted({pin.split("/")[0] for pin, _ in partition_pins})
    report.say(f"      the partition figures above hold for {', '.join(instances)}")
    report.say()


def main():
    args = parse_arguments()
    args.limits = dict(LIMITS)
    report = Report()
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in LIMITS:
            sys.exit(f"unknown limit {name}")
        args.limits[name] = float(value)

    build = Path(args.build)
    out = Path(args.out) if args.out else build / "clock_report"
    out.mkdir(parents=True, exist_ok=True)
    levels = args.levels.split(",")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    group_layout = build / "ilkn_lane_group" / "layout"
    group_views = build / "ilkn_lane_group" / "views"
    top_layout = build / "ilkn_rx" / "layout"

    report.say(f"Gray-bus and clock-tree report, corner {args.corner}")
    report.say("limits: " + ", ".join(f"{name} {value:.0f} ps" for name, value in args.limits.items()))
    report.say()

    group_core = None
    if "group" in levels:
        environment = {"REPORT_SDC": args.group_sdc}
        inputs = [args.group_sdc]
        if args.group_netlist:
            environment.update(REPORT_NETLIST=args.group_netlist, REPORT_TOP=args.group_module)
            inputs.append(args.group_netlist)
        else:
            design = args.group_def or str(group_layout / "final.def")
            environment["REPORT_DEF"] = design
            inputs.append(design)
        if not args.no_group_spef:
            environment["REPORT_SPEF"] = args.group_spef or str(group_layout / "final.spef")
            inputs.append(environment["REPORT_SPEF"])
        report.say("partition inputs: " + ", ".join(inputs))
        found = measure(args, report, "group", environment, inputs, out)
        if found:
            for note in found["notes"]:
                report.say(f"note: {note}")
            group_core = judge_group(args, report, found)
    else:
        report.say("partition not requested")

    if "top" in levels:
        design = args.top_def or str(top_layout / "final.def")
        spef = args.top_spef or str(top_layout / "final.spef")
        lefs = [str(platform / "lef" / "fakeregfile_64x64.lef"), str(group_views / f"{args.group_module}.lef")]
        libs = [str(platform / "lib" / "NLDM" / "fakeregfile_64x64.lib"),
                str(group_views / f"{args.group_module}_{args.corner}.lib")]
        environment = {"REPORT_DEF": design, "REPORT_SDC": args.top_sdc, "REPORT_SPEF": spef,
                       "REPORT_LEFS": " ".join(lefs), "REPORT_LIBS": " ".join(libs)}
        inputs = [design, args.top_sdc, spef] + lefs + libs
        report.say("top inputs: " + ", ".join(inputs))
        found = measure(args, report, "top", environment, inputs, out)
        if found:
            judge_top(args, report, found, group_core)
    else:
        report.say("top not requested")

    report.say(f"{report.passed} passed, {report.failed} failed")
    text = "\n".join(report.lines) + "\n"
    (out / f"clock_report_{args.corner}.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
