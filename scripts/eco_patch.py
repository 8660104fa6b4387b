#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO as Tcl calls for the layout.

The fan-in cones of the named registers are taken from the netlist of the
patched RTL, cut at flops, macro and partition pins, ports and constants,
and written as calls to the eco_* procedures of the layout's patch stage.
Registers that the netlist of the frozen design lacks are added; existing
ones get the copied cone on their data pin. Cone cells and nets get new
names, registers keep theirs.
"""

import argparse
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")


def fail(message):
    print(f"eco_patch: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


# NETLIST
def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    widths = {}
    ports = {}
    instances = []
    assigns = []
    statements = [s.strip() for s in re.split(r";\s*\n", body)]
    for statement in statements[1:]:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot parse declaration: {statement[:80]}")
            kind, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = net_name(name.strip())
                if msb is not None:
                    widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    ports[name] = kind
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: cannot parse assignment: {statement[:80]}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin, expression = pin_match.groups()
            expression = expression.strip()
            if expression.startswith("{"):
                items = [net_name(item.strip()) for item in expression[1:-1].split(",")]
                for index, item in enumerate(reversed(items)):
                    pins[f"{pin}[{index}]"] = item
            elif expression == "":
                continue
            elif net_name(expression) in widths and net_name(expression) not in pins:
                msb, lsb = widths[net_name(expression)]
                for index, bit in enumerate(range(lsb, msb + 1) if msb >= lsb else range(lsb, msb - 1, -1)):
                    pins[f"{pin}[{index}]"] = f"{net_name(expression)}[{bit}]"
            else:
                pins[pin] = net_name(expression)
        instances.append((master, net_name(name), pins))
    return ports, instances, assigns


def read_record(path):
    record = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            fail(f"{path}: cannot parse line: {line}")
        source, fate, instance = fields[0], fields[1], fields[2]
        if fate == "kept":
            record[source] = instance
    return record


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, help="register record of the patched netlist")
    parser.add_argument("--frozen-record", required=True, help="register record of the frozen netlist")
    parser.add_argument("--registers", required=True, help="file of register source patterns")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances, assigns = read_netlist(args.netlist, args.top)
    record = read_record(args.record)
    frozen = read_record(args.frozen_record)

    patterns = []
    for line in open(args.registers).read().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        fail(f"{args.registers} names no register")

    # drivers
    by_name = {}
    driver = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                fail(f"{master} has no pin {pin} in its LEF ({name})")
            if direction == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
    alias = dict(assigns)

    # registers to patch
    chosen = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [source for source in record if expression.match(source)]
        if not matched:
            fail(f"pattern {pattern} matches no register of {args.record}")
        chosen.extend(source for source in sorted(matched) if source not in chosen)
    new_registers = [source for source in chosen if source not in frozen]
    instance_of = {source: record[source] for source in chosen}
    new_instances = {record[source] for source in new_registers}

    # cones
    standard = {macro for macro in directions if re.search(r"_ASAP7_75t_(R|L|SL)$", macro)}
    cells = {}
    nets = {}
    boundary = {}
    order = []

    def local_net(net):
        if net not in nets:
            nets[net] = f"eco_net_{len(nets) + 1}"
        return nets[net]

    def visit(net):
        while net in alias:
            net = alias[net]
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            boundary[net] = ("tie", net[-1])
            return
        if ports.get(net, ports.get(net.split("[")[0])) == "input":
            boundary[net] = ("port", net)
            return
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = by_name[name]
        if name in new_instances:
            boundary[net] = ("new", name, pin)
            return
        if master.startswith(SEQUENTIAL) or master not in standard:
            boundary[net] = ("pin", name, pin)
            return
        if name in cells:
            return
        cells[name] = f"eco_cell_{len(cells) + 1}"
        order.append(name)
        for input_pin, input_net in pins.items():
            base = input_pin.split("[")[0]
            if directions[master].get(input_pin, directions[master].get(base)) == "INPUT":
                visit(input_net)

    roots = {}
    for source in chosen:
        instance = instance_of[source]
        if instance not in by_name:
            fail(f"register {instance} is not in {args.netlist}")
        master, pins = by_name[instance]
        if "D" not in pins:
            fail(f"register {instance} has no D connection")
        roots[source] = pins["D"]
        visit(pins["D"])

    # TCL
    out = open(args.out, "w")
    out.write(f"# Generated by scripts/eco_patch.py from {args.netlist}; do not edit.\n")
    out.write(f"# {len(chosen)} registers ({len(new_registers)} new), {len(cells)} cone cells.\n")
    for source in new_registers:
        master, pins = by_name[instance_of[source]]
        out.write(f"eco_register {tcl_word(instance_of[source])} {master}\n")
    for name in order:
        out.write(f"eco_cell {cells[name]} {by_name[name][0]}\n")
    for net, kind in sorted(boundary.items()):
        out.write(f"eco_source {local_net(net)} {' '.join(tcl_word(part) for part in kind)}\n")
    for name in order:
        master, pins = by_name[name]
        for pin, net in sorted(pins.items()):
            while net in alias:
                net = alias[net]
            out.write(f"eco_connect {cells[name]} {pin} {local_net(net)}\n")
    for source in chosen:
        net = roots[source]
        while net in alias:
            net = alias[net]
        instance = instance_of[source]
        if source in new_registers:
            master, pins = by_name[instance]
            out.write(f"eco_connect {tcl_word(instance)} D {local_net(net)}\n")
            for pin, other in pins.items():
                if pin not in ("D", "CLK"):
                    out.write(f"eco_output {tcl_word(instance)} {pin} {local_net(other)}\n")
        else:
            out.write(f"eco_redirect {tcl_word(instance)} D {local_net(net)}\n")
    out.close()
    print(f"eco_patch: {len(chosen)} registers ({len(new_registers)} new), {len(cells)} cone cells, "
          f"{len(boundary)} cone inputs -> {args.out}")


if __name__ == "__main__":
    main()
