#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "fourstate"))
from run_fourstate import cell_models  # noqa: E402

SCAN_CELL = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
SPARE_PREFIX = "spare_"
# A partition's spare as a flat netlist names it: the instance, a divider,
# then the name that the partition's list gives.
FLAT_SPARE = re.compile(r"^(.+)[/.](spare_[^/.]+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}

# A diagnosis needs this many bits behind the chain to name a length.
MIN_OVERLAP = 32
# Every flop is read after each of the last cycles, so that a flop holding a
# neighbour's bit cannot match by chance.
SNAPSHOTS = 16


class CheckError(Exception):
    pass


# CHAIN LISTS
def read_chains(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        entries.setdefault(int(words[0]), []).append((int(words[1]), words[2], int(words[3])))
    if not entries:
        raise CheckError(f"{path} lists no chain")
    if sorted(entries) != list(range(len(entries))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(entries) - 1}")

    chains = []
    seen = set()
    for chain in range(len(entries)):
        flops = sorted(entries[chain])
        if [order for order, _, _ in flops] != list(range(len(flops))):
            raise CheckError(f"{path}: chain {chain} is not numbered 0 to {len(flops) - 1}")
        for _, name, _ in flops:
            if name in seen:
                raise CheckError(f"{path}: {name} is listed twice")
            seen.add(name)
        # The last flop's column is the parity from scan_in to scan_out.
        chains.append({"flops": [name for _, name, _ in flops], "columns": [column for _, _, column in flops],
                       "inversion": flops[-1][2]})
    return chains


# NETLISTS
def read_module(netlist, name):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module {name} in {netlist}")
    body = match.group(1)

    ports = []
    declaration = re.compile(r"^\s*(input|output)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)
    for direction, width, names in declaration.findall(body):
        for port in names.split(","):
            ports.append((direction, width.replace(" ", ""), port.strip()))

    instances = {}
    for cell, instance in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        instances[instance.lstrip("\\")] = cell
    return ports, instances


# Pin to net of every instance; an open pin maps to None.
def read_connections(netlist, name):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module {name} in {netlist}")
    connections = {}
    for cell, instance, pins in STATEMENT.findall(match.group(1)):
        if cell in KEYWORDS:
            continue
        connections[instance.lstrip("\\")] = {pin: net.strip().lstrip("\\") or None
                                               for pin, net in CONNECTION.findall(pins)}
    return connections


# Output pins of each cell, from the cell models' port declarations.
def cell_outputs(models):
    outputs = {}
    for model in models:
        for cell, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", Path(model).read_text(), re.S):
            outputs[cell] = {name.strip() for names in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                             for name in names.split(",")}
    if not outputs:
        raise CheckError("no cell models read")
    return outputs


def port_width(ports, name):
    for _, width, port in ports:
        if port == name:
            if not width:
                return 1
            high, low = (int(value) for value in width.strip("[]").split(":"))
            return abs(high - low) + 1
    raise CheckError(f"no port {name}")


def first_module(netlist):
    match = re.search(r"^\s*module\s+([A-Za-z_]\w*)", Path(netlist).read_text(), re.M)
    if not match:
        raise CheckError(f"no module in {netlist}")
    return match.group(1)


# SPARE LISTS
def read_spares(path):
    if not Path(path).is_file():
        raise CheckError(f"no spare list {path}")
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or not words[0].startswith(SPARE_PREFIX) or not words[4].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        for value in words[2:4]:
            try:
                float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        spares[words[0].replace("\\", "")] = words[1]
    if not spares:
        raise CheckError(f"{path} lists no spare cell")
    return spares


# A tie net has a tie cell on it and no other driver: no port of the module
# and no output of another cell, nor of a cell whose model is unknown.
def tied(net, drivers, ties):
    return net is not None and net in ties and drivers.get(net, set()) <= ties[net]


def net_drivers(ports, instances, connections, outputs):
    drivers = {}
    ties = {}
    for direction, width, name in ports:
        if direction == "output":
            continue
        bits = [name]
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            drivers.setdefault(bit, set()).add(("port", name))
    for instance, pins in connections.items():
        cell = instances.get(instance)
        known = outputs.get(cell)
        for pin, net in pins.items():
            if net is None or known is not None and pin not in known:
                continue
            drivers.setdefault(net, set()).add((instance, pin))
            if known is not None and TIE_CELL.match(cell):
                ties.setdefault(net, set()).add((instance, pin))
    return drivers, ties


# Listed spare flops stay off the chains, with SE, SI and D on a tie net and
# QN open.
def check_spares(label, spares, partition_spares, chains, ports, instances, connections, outputs):
    problems = []
    listed = {name for chain in chains for name in chain["flops"]}
    flops = {}
    for name, cell in instances.items():
        if not SCAN_CELL.match(cell):
            continue
        flat = FLAT_SPARE.match(name)
        if name in spares or (flat and flat.group(2) in partition_spares):
            flops[name] = cell
    for name, cell in spares.items():
        if name not in instances:
            problems.append(f"{label}: listed spare {name} is not in the netlist")
        elif instances[name] != cell:
            problems.append(f"{label}: listed spare {name} is a {instances[name]}, listed as {cell}")
    drivers, ties = net_drivers(ports, instances, connections, outputs)
    tied_flops = 0
    for name in sorted(flops):
        if name in listed:
            problems.append(f"{label}: spare flop {name} is on a chain")
            continue
        pins = connections.get(name, {})
        faults = []
        for pin in ("SE", "SI", "D"):
            net = pins.get(pin)
            if not tied(net, drivers, ties):
                faults.append(f"{label}: spare flop {name} {pin} is on {net or 'no net'}, not on a tie net")
        if pins.get("QN"):
            faults.append(f"{label}: spare flop {name} QN drives {pins['QN']}")
        problems += faults
        tied_flops += not faults
    gates = sum(1 for name, cell in instances.items()
                if (name.startswith(SPARE_PREFIX) or FLAT_SPARE.match(name)) and not SCAN_CELL.match(cell))
    off = len([name for name in flops if name not in listed])
    if tied_flops == off:
        seen = f"{off} spare flops off the chains, SE/SI/D tied, outputs open; {gates} spare gates"
    else:
        seen = (f"{off} spare flops off the chains, {tied_flops} with SE/SI/D tied and outputs open; "
                f"{gates} spare gates")
    return problems, set(flops), seen


# Every listed flop must be a scan flop of the netlist, and every scan flop
# of the netlist must be listed, or a flop shifts from a floating input.
# Spare flops are left to check_spares.
def check_list_against_netlist(label, chains, instances, spare_flops=frozenset()):
    problems = []
    listed = set()
    for number, chain in enumerate(chains):
        for name in chain["flops"]:
            listed.add(name)
            cell = instances.get(name)
            if cell is None:
                problems.append(f"{label} chain {number}: {name} is not in the netlist")
            elif not SCAN_CELL.match(cell):
                problems.append(f"{label} chain {number}: {name} is a {cell}, not a scan flop")
    unlisted = sorted(name for name, cell in instances.items()
                      if SCAN_CELL.match(cell) and name not in listed and name not in spare_flops)
    for name in unlisted[:5]:
        problems.append(f"{label}: scan flop {name} is on no chain")
    if len(unlisted) > 5:
        problems.append(f"{label}: {len(unlisted)} scan flops are on no chain")
    return problems


# PORT MAP
# The level's own chains take the first scan ports. Partition instance
# <name>_g then takes ports own + g * partition_chains + c for its chain c.
def port_map(top, own_chains, instances, partition, partition_chains):
    chains = [{"source": None, "scope": "", **chain} for chain in own_chains]
    if partition is None:
        return chains, []

    placed = {}
    for name, cell in instances.items():
        if cell != partition:
            continue
        match = re.search(r"_(\d+)$", name)
        if not match:
            raise CheckError(f"partition instance {name} has no index")
        placed[int(match.group(1))] = name
    if not placed:
        raise CheckError(f"{top} holds no instance of {partition}")
    if sorted(placed) != list(range(len(placed))):
        raise CheckError(f"{partition} instances {sorted(placed.values())} are not numbered from 0")

    names = [placed[g] for g in range(len(placed))]
    for name in names:
        chains += [{"source": f"{name} chain {c}", "scope": f"\\{name} .", **chain}
                   for c, chain in enumerate(partition_chains)]
    return chains, names


# PATTERN
# Each chain gets its own seeded random stream, so that a chain swapped onto
# another port cannot pass by carrying the same bits.
def make_patterns(count, cycles, seed):
    patterns = []
    for chain in range(count):
        stream = random.Random(seed * 1000003 + chain)
        patterns.append([stream.getrandbits(1) for _ in range(cycles)])
    return patterns


def write_pattern_file(path, patterns, cycles):
    count = len(patterns)
    with open(path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[c][cycle]) for c in reversed(range(count))) + "\n")


# TESTBENCH
# scan_in changes while the clock is low and scan_out is sampled 1 ns before
# the rising edge, so a bit driven in cycle n leaves a chain of L flops in
# cycle n + L. Functional data inputs change at random every cycle, so that a
# flop which takes its functional input in place of the chain shows up.
def testbench(top, ports, chains, clock, cycles, pattern_file, seed):
    names = {name for _, _, name in ports}
    for required in (clock, "scan_en", "test_mode", "scan_in", "scan_out"):
        if required not in names:
            raise CheckError(f"{top} has no port {required}")

    held = []
    toggled = []
    for direction, width, name in ports:
        if direction != "input" or name in (clock, "scan_in"):
            continue
        if name in ("scan_en", "test_mode") or name.endswith("_rst_n"):
            held.append(f"    {name} = '1;")
        elif name.endswith("clk") or name.endswith("reset"):
            held.append(f"    {name} = '0;")
        else:
            words = (port_width(ports, name) + 31) // 32
            held.append(f"    {name} = '0;")
            toggled.append(f"      {name} = {{{', '.join(['$urandom'] * words)}}};")

    lines = ["`timescale 1ns/1ps", "module tb_scan_shift;", ""]
    lines += [f"  logic {width + ' ' if width else ''}{name};" for _, width, name in ports]
    lines += [
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        f"  logic [{SNAPSHOTS - 1}:0] history [{sum(len(chain['flops']) for chain in chains)}];",
        "",
        f"  {top} dut (.*);",
        "",
        "  // MODE, CLOCKS AND RESETS",
        "  initial begin",
        *held,
        f"    {clock} = 1'b0;",
        "    scan_in = '0;",
        "  end",
        "",
        "  // SHIFT",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f"    void'($urandom({seed}));",
        "    #20;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        *toggled,
        '      #4 $display("SCAN_OUT %0d %b", cycle, scan_out);',
        f"      #1 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        f"      if (cycle >= CYCLES - {SNAPSHOTS})",
        f"        snapshot(cycle - (CYCLES - {SNAPSHOTS}));",
        "    end",
        "    foreach (history[flop])",
        '      $display("FLOP %0d %b", flop, history[flop]);',
        '    $display("SCAN_END %0d", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "  // FLOP CONTENTS",
        "  task automatic snapshot(int index);",
        *flop_reads(chains),
        "  endtask",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# After the edge of cycle n flop k of a chain holds the bit driven in cycle
# n - k, inverted where its list entry says so.
def flop_reads(chains):
    lines = []
    flop = 0
    for chain in chains:
        for name in chain["flops"]:
            lines.append(f"    history[{flop}][index] = dut.{chain['scope']}\\{name} .QN;")
            flop += 1
    return lines


# SIMULATION
def simulate(command, folder, timeout):
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               cwd=folder, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        timed_out = False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        timed_out = True
    return process.returncode, output, timed_out, time.monotonic() - started


def read_trace(output, chains, cycles):
    trace = []
    contents = {}
    ended = False
    for line in output.splitlines():
        line = line.strip()
        if line.startswith("SCAN_OUT"):
            match = re.fullmatch(r"SCAN_OUT (\d+) ([01xzXZ]+)", line)
            if not match or int(match.group(1)) != len(trace) or len(match.group(2)) != len(chains):
                raise CheckError(f"cannot read simulator line '{line}'")
            trace.append(match.group(2).lower()[::-1])
        elif line.startswith("FLOP"):
            match = re.fullmatch(rf"FLOP (\d+) ([01xzXZ]{{{SNAPSHOTS}}})", line)
            if not match:
                raise CheckError(f"cannot read simulator line '{line}'")
            contents[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.startswith("SCAN_END"):
            ended = line == f"SCAN_END {cycles}"
    if len(trace) != cycles or not ended:
        raise CheckError(f"the simulator gave {len(trace)} of {cycles} cycles")
    flops = sum(len(chain["flops"]) for chain in chains)
    if sorted(contents) != list(range(flops)):
        raise CheckError(f"the simulator read {len(contents)} of {flops} flops")
    return trace, contents


# CHECK
def judge(driven, seen, length, inversion):
    cycles = len(seen)
    wrong = 0
    unknown = 0
    for cycle in range(length, cycles):
        if seen[cycle] not in "01":
            unknown += 1
        elif int(seen[cycle]) != driven[cycle - length] ^ inversion:
            wrong += 1
    return cycles - length, wrong, unknown


# The shortest length and parity under which scan_out repeats scan_in.
def diagnose(driven, seen):
    cycles = len(seen)
    for length in range(cycles - MIN_OVERLAP + 1):
        for inversion in (0, 1):
            _, wrong, unknown = judge(driven, seen, length, inversion)
            if wrong == 0 and unknown == 0:
                return f"the stream matches {length} flops, inversion {inversion}"
    last_unknown = max((cycle for cycle, bit in enumerate(seen) if bit not in "01"), default=None)
    if last_unknown is not None:
        return f"scan_out is unknown as late as cycle {last_unknown}"
    return f"no length up to {cycles - MIN_OVERLAP} flops matches"


# Flops whose contents differ from the list's order and inversion column.
def judge_contents(driven, chain, first_flop, contents):
    cycles = len(driven)
    wrong = []
    for order, column in enumerate(chain["columns"]):
        expected = "".join(str(driven[cycles - SNAPSHOTS + index - order] ^ column) for index in range(SNAPSHOTS))
        if contents[first_flop + order] != expected:
            wrong.append(order)
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist", help="netlist of the partition that the top instantiates")
    parser.add_argument("--partition-chains", help="chain list of that partition")
    parser.add_argument("--spares", help="spare list of the level, written at detailed placement")
    parser.add_argument("--partition-spares", help="spare list of the partition")
    parser.add_argument("--clock", help="shift clock port (scan_clk, or core_clk in the partition)")
    parser.add_argument("--library", action="append", default=[], help="more model files (the SRAM)")
    parser.add_argument("--cycles", type=int, help="shift cycles, by default twice the longest chain plus 32")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds before the simulator is stopped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    if summary.exists():
        summary.unlink()
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    def finish(passed):
        say(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {args.top}")
        summary.write_text("\n".join(report) + "\n")
        return 0 if passed else 1

    try:
        simulator = shlex.split(os.environ.get("SIM", ""))
        if not simulator:
            raise CheckError("SIM is not set; the build's tool settings give it")
        flags = shlex.split(os.environ.get("SIM_FLAGS", ""))
        sources = [args.netlist, args.chains] + args.library
        if bool(args.partition_netlist) != bool(args.partition_chains):
            raise CheckError("a partition needs both its netlist and its chain list")
        if args.partition_netlist:
            sources += [args.partition_netlist, args.partition_chains]
        sources += [path for path in (args.spares, args.partition_spares) if path]
        for source in sources:
            if not Path(source).is_file():
                raise CheckError(f"no file {source}")

        # LISTS AGAINST NETLISTS
        say(f"scan shift of {args.top}")
        say(f"netlist     {Path(args.netlist).resolve()}")
        say(f"chain list  {Path(args.chains).resolve()}")
        own_chains = read_chains(args.chains)
        ports, instances = read_module(args.netlist, args.top)
        models = cell_models(out)
        outputs = cell_outputs(models)
        spares = read_spares(args.spares) if args.spares else {}
        partition_spares = read_spares(args.partition_spares) if args.partition_spares else {}
        problems = []
        seen = []
        spare_flops = set()
        for path in (args.spares, None if args.partition_netlist else args.partition_spares):
            if path:
                say(f"spare list  {Path(path).resolve()}")
        if spares or partition_spares:
            found, spare_flops, line = check_spares(args.top, spares, partition_spares, own_chains, ports, instances,
                                                    read_connections(args.netlist, args.top), outputs)
            problems += found
            seen.append((args.top, line))
        problems += check_list_against_netlist(args.top, own_chains, instances, spare_flops)
        partition = None
        partition_chains = []
        if args.partition_netlist:
            partition = first_module(args.partition_netlist)
            partition_chains = read_chains(args.partition_chains)
            partition_ports, partition_instances = read_module(args.partition_netlist, partition)
            say(f"partition   {Path(args.partition_netlist).resolve()}")
            say(f"chain list  {Path(args.partition_chains).resolve()}")
            spare_flops = set()
            if partition_spares:
                say(f"spare list  {Path(args.partition_spares).resolve()}")
                found, spare_flops, line = check_spares(
                    partition, partition_spares, {}, partition_chains, partition_ports, partition_instances,
                    read_connections(args.partition_netlist, partition), outputs)
                problems += found
                seen.append((partition, line))
            problems += check_list_against_netlist(partition, partition_chains, partition_instances, spare_flops)
        if not seen:
            say("spares: no spare list given")
        elif len(seen) == 1 and seen[0][0] == args.top:
            say(f"spares: {seen[0][1]}")
        else:
            say(f"spares: {' / '.join(f'{label}: {line}' for label, line in seen)}")
        chains, partition_names = port_map(args.top, own_chains, instances, partition, partition_chains)
        if partition_names:
            first = len(own_chains)
            say(f"{partition} instances {', '.join(partition_names)} on scan ports {first} to {len(chains) - 1}")

        count = len(chains)
        for port in ("scan_in", "scan_out"):
            width = port_width(ports, port)
            if width != count:
                problems.append(f"{port} has {width} bits for {count} listed chains")
        for problem in problems:
            say(f"ERROR: {problem}")
        if problems:
            return finish(False)
        flops = sum(len(chain["flops"]) for chain in chains)
        longest = max(len(chain["flops"]) for chain in chains)
        say(f"{count} chains, {flops} flops on the scan ports, longest {longest}")

        # TESTBENCH AND RUN
        names = {name for _, _, name in ports}
        clock = args.clock or ("scan_clk" if "scan_clk" in names else "core_clk")
        cycles = args.cycles or 2 * longest + MIN_OVERLAP
        if cycles < longest + max(MIN_OVERLAP, SNAPSHOTS):
            raise CheckError(f"{cycles} cycles are too few for a chain of {longest}")
        patterns = make_patterns(count, cycles, args.seed)
        pattern_file = out / "pattern.mem"
        write_pattern_file(pattern_file, patterns, cycles)
        bench = out / "tb_scan_shift.sv"
        bench.write_text(testbench(args.top, ports, chains, clock, cycles, pattern_file, args.seed))

        lines = [str(bench), str(Path(args.netlist).resolve())]
        if args.partition_netlist:
            lines.append(str(Path(args.partition_netlist).resolve()))
        lines += [str(Path(path).resolve()) for path in args.library]
        lines += [f"-v {model}" for model in models]
        file_list = out / "files.f"
        file_list.write_text("\n".join(lines) + "\n")

        command = simulator + flags + ["-f", str(file_list)]
        say(f"shift       {cycles} cycles of {clock}, seed {args.seed}, scan_en and test_mode 1, resets inactive")
        print(" ".join(command), flush=True)
        code, output, timed_out, seconds = simulate(command, out, args.timeout)
        (out / "sim.log").write_text(output)
        if timed_out:
            say(f"ERROR: the simulator was stopped after {args.timeout} s (log {out / 'sim.log'})")
            return finish(False)
        say(f"simulator   exit {code} after {seconds:.1f} s, log {out / 'sim.log'}")
        if code != 0:
            print("\n".join(output.splitlines()[-20:]))
            say("ERROR: the simulator failed")
            return finish(False)
        trace, contents = read_trace(output, chains, cycles)

        # CHAINS
        say()
        failed = 0
        first_flop = 0
        for port, chain in enumerate(chains):
            length = len(chain["flops"])
            seen = [trace[cycle][port] for cycle in range(cycles)]
            checked, wrong, unknown = judge(patterns[port], seen, length, chain["inversion"])
            misplaced = judge_contents(patterns[port], chain, first_flop, contents)
            first_flop += length
            source = f" ({chain['source']})" if chain["source"] else ""
            head = f"chain {port}{source}: "
            facts = f"{length} flops, inversion {chain['inversion']}"
            if wrong == 0 and unknown == 0 and checked > 0 and not misplaced:
                say(f"{head}PASS, {facts}, {checked} bits, every flop as listed")
                continue
            failed += 1
            findings = []
            if wrong or unknown or checked == 0:
                findings.append(f"{wrong} of {checked} bits wrong, {unknown} unknown; {diagnose(patterns[port], seen)}")
            if misplaced:
                first = misplaced[0]
                findings.append(f"{len(misplaced)} flops hold other bits than listed, "
                                f"first {chain['flops'][first]} at {first}")
            say(f"{head}FAIL, {facts}: {'; '.join(findings)}")
        say()
        say(f"{count - failed} of {count} chains pass")
        return finish(failed == 0)

    except CheckError as error:
        say(f"ERROR: {error}")
        return finish(False)


if __name__ == "__main__":
    sys.exit(main())
