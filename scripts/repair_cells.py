#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# STAGES
# Each DEF after synthesis, in flow order, with the stage that its new cells
# are counted in.
STAGE_DEFS = [
    ("1_floorplan", "floorplan"),
    ("2_gplace", "placement"),
    ("3_place", "placement"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_2_route", "routed"),
    ("final", "routed"),
]
STAGE_LOGS = {"2_gplace": "2_gplace.log", "3_place": "3_place.log", "4_cts": "4_cts.log",
              "5_1_grt": "5_1_grt.log", "5_2_route": "5_2_route.log", "final": "6_final.log"}
COLUMNS = ["placement, deliberate", "placement, design repair", "placement, timing repair",
           "clock tree", "global route", "routed"]

SPARE_PREFIX = "spare_"
REPEATER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# REASONS
# Instance-name prefixes of the repairs and of the flow's own insertions.
# Slew repair and edge sharpening both name their buffers load_slew. A
# stage's load_slew buffers count as edge sharpening when its log holds
# more nets to sharpen than slew violations (tools/README.rst).
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|core_trunk|core_tree_delay|register_tap|sram_clock)")
PREFIX_REASONS = {
    "load_slew": "slew",
    "max_cap": "capacitance",
    "fanout": "fanout",
    "max_fanout": "fanout",
    "max_length": "wire length",
    "wire": "wire length",
    "rebuffer": "setup",
    "split": "setup",
    "remap": "setup",
    "clone": "setup",
    "hold": "hold",
    "hold_pad": "hold",
    "input": "port buffer",
    "output": "port buffer",
    "serdes_buffer": "SerDes port buffer",
    "scan_enable_driver": "scan enable driver",
}
REASONS = ["slew", "capacitance", "fanout", "wire length", "noise/edge sharpening", "setup", "hold",
           "port buffer", "SerDes port buffer", "scan enable driver", "clock tree"]
DESIGN_REPAIR = {"slew", "capacitance", "fanout", "wire length", "noise/edge sharpening"}
DELIBERATE = {"port buffer", "SerDes port buffer", "scan enable driver", "clock tree"}

# NET CLASSES
# Registers by RTL name, matched on names without escapes.
REGISTER_TAGS = [
    ("staging", re.compile(r"\.u_lane_[ab]\.staged_|\.u_ram\.write_(data|address|enable)_q")),
    ("flags", re.compile(r"\.u_lane_[ab]\.(ctrl_flags|sync_flags|head_is_|behind_is_|ctrl_stage|ctrl_aligned)")),
    ("read side", re.compile(r"\.u_lane_[ab]\.(read_pointer|g_phase_delay\.read_delay|member|advanced_last)"
                             r"|\.u_ram\.read_(enable|address)_q")),
    ("write pointer", re.compile(r"\.u_lane_[ab]\.write_pointer")),
    ("aligner", re.compile(r"^u_aligner\.")),
    ("egress", re.compile(r"^u_egress\.")),
    ("reset", re.compile(r"^(core_reset|u_core_reset_sync\.|u_reg_reset_sync\.)")),
    ("registers", re.compile(r"^(u_register_port|u_top_registers)\.")),
    ("even cycle", re.compile(r"^even_cycle")),
    ("scan", re.compile(r"^scan_lockup")),
]
EGRESS_REGISTER = re.compile(r"^u_egress\.egress_")
CLASSES = [
    ("partition", "partition outputs to the first top flop"),
    ("staging", "staging flops to SRAM inputs"),
    ("sram read", "SRAM read data to the egress mux"),
    ("egress", "egress mux to the north pins"),
    ("decision", "alignment decision fan-out"),
    ("flags", "deskew flag writes and read selects"),
    ("reset", "resets, scan enable and test_mode"),
    ("constant", "tie-off constants"),
    ("scan", "scan shift data"),
    ("serdes", "SerDes ports to the partitions"),
    ("other", "other"),
]
CLASS_TITLES = dict(CLASSES)


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF {path}")
        master = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"size": None, "pins": {}, "block": False}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if master["size"] is None:
                    raise InputError(f"{path}:{number}: {name} has no SIZE")
                master = pin = None
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master["pins"][pin]["use"] = words[1]
    return masters


# DEF
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def def_statements(path, section):
    """Yields (line number, text) of each statement of a section."""
    inside = False
    text = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                if text:
                    raise InputError(f"{path}:{start}: statement without ';'")
                return
            stripped = line.strip()
            if not stripped:
                continue
            if not text:
                if not stripped.startswith("- "):
                    raise InputError(f"{path}:{number}: cannot parse {stripped[:60]!r}")
                start = number
            text.append(stripped)
            if stripped.endswith(";"):
                yield start, text
                text = []
    if not inside:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section has no end")


def read_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                return float(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")


def read_components(path):
    components = {}
    for number, text in def_statements(path, "COMPONENTS"):
        words = " ".join(text).split()
        if len(words) < 4 or words[-1] != ";":
            raise InputError(f"{path}:{number}: cannot parse component {text[0][:60]!r}")
        location = None
        if "PLACED" in words or "FIXED" in words:
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            try:
                location = (int(words[index + 2]), int(words[index + 3]))
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse placement of {words[1]}")
        components[plain(words[1])] = (words[2], location)
    if not components:
        raise InputError(f"{path}: no components")
    return components


def read_pins(path):
    pins = {}
    for number, text in def_statements(path, "PINS"):
        words = " ".join(text).split()
        if "DIRECTION" not in words:
            raise InputError(f"{path}:{number}: pin {words[1]} has no direction")
        pins[plain(words[1])] = words[words.index("DIRECTION") + 1]
    return pins


def route_lengths(path, number, lines):
    """Wire length by layer, in DEF units, of a routed net."""
    lengths = Counter()
    for line in lines:
        words = line.split()
        if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            body = words[2:]
        elif words[0] == "NEW":
            body = words[1:]
        else:
            continue
        if not body:
            raise InputError(f"{path}:{number}: routing line without a layer")
        layer = body[0]
        rest = " ".join(body[1:]).rstrip(";").strip()
        points = []
        position = 0
        while position < len(rest):
            if rest[position] == " ":
                position += 1
                continue
            match = POINT.match(rest, position)
            if match:
                x, y = match.group(1), match.group(2)
                if points:
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                elif "*" in (x, y):
                    raise InputError(f"{path}:{number}: routing point '*' without a start")
                else:
                    x, y = int(x), int(y)
                points.append((x, y))
                position = match.end()
                continue
            token = rest[position:].split(None, 1)[0]
            if token == "RECT":
                match = re.match(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", rest[position:])
                if not match:
                    raise InputError(f"{path}:{number}: cannot parse {rest[position:][:40]!r}")
                position += match.end()
            elif token in ("TAPER", "VIRTUAL"):
                position += len(token)
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += len(token)
                position += len(rest[position:]) - len(rest[position:].lstrip())
                position += len(rest[position:].split(None, 1)[0])
            elif re.match(r"^[A-Za-z_][\w\-]*$", token):
                position += len(token)
            else:
                raise InputError(f"{path}:{number}: cannot parse {rest[position:][:40]!r}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    return lengths


def read_nets(path, with_routes):
    nets = {}
    routes = {}
    uses = {}
    for number, text in def_statements(path, "NETS"):
        first = text[0]
        name = plain(first.split()[1])
        connections = []
        for line in text:
            if line.startswith("+ ROUTED") or line.startswith("NEW"):
                break
            header = line.split("+", 1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[0]):
                connections.append((None if inst == "PIN" else plain(inst), plain(pin)))
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                uses[name] = use.group(1)
        nets[name] = connections
        if with_routes and any(line.startswith("+ ROUTED") for line in text):
            routes[name] = route_lengths(path, number, text)
    return nets, routes, uses


# NETLIST
def read_synth(path):
    if not Path(path).is_file():
        raise InputError(f"no synthesized netlist {path}")
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")
    cells = {}
    for match in re.finditer(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[plain(name.lstrip("\\"))] = master
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


# LOGS
def read_log_patterns(path):
    if not Path(path).is_file():
        raise InputError(f"no log pattern file {path}")
    patterns = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, pattern = line.rstrip("\n").partition("\t")
        if not pattern:
            raise InputError(f"{path}:{number}: expected a key, a tab and a pattern")
        patterns[key] = re.compile(pattern)
    return patterns


def read_logs(folder, patterns):
    counts = {}
    for stage, log in STAGE_LOGS.items():
        path = Path(folder) / log
        if not path.is_file():
            raise InputError(f"no stage log {path}")
        stage_counts = Counter()
        for line in open(path, errors="replace"):
            for key, pattern in patterns.items():
                match = pattern.search(line)
                if match:
                    stage_counts[key] += int(match.group(1))
        counts[stage] = stage_counts
    return counts


# CONNECTIVITY
class Netlist:
    def __init__(self, components, pins, nets, masters):
        self.master = {name: master for name, (master, _) in components.items()}
        self.masters = masters
        self.nets = nets
        self.net_of = {}
        self.pins_of = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst is not None and inst not in self.master:
                    raise InputError(f"net {net} names unknown instance {inst}")
                self.net_of[(inst, pin)] = net
                if inst is not None:
                    self.pins_of[inst].append(pin)
        self.port_direction = pins
        self.driver = {}
        self.loads = {}
        for net, connections in nets.items():
            drivers = []
            unknown = []
            loads = []
            for inst, pin in connections:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                elif direction is None:
                    unknown.append((inst, pin))
                else:
                    loads.append((inst, pin))
            if not drivers and len(unknown) == 1:
                drivers = unknown
                unknown = []
            if len(drivers) != 1 or unknown:
                continue
            self.driver[net] = drivers[0]
            self.loads[net] = loads + unknown

    def direction(self, inst, pin):
        if inst is None:
            direction = self.port_direction.get(pin)
            # A top input drives its net.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction)
        lef = self.masters.get(self.master[inst])
        if lef is None:
            return None
        info = lef["pins"].get(pin)
        if info is None:
            raise InputError(f"{inst} ({self.master[inst]}) has no pin {pin} in the LEF")
        if info["use"] in ("POWER", "GROUND"):
            return "SUPPLY"
        return info["direction"]

    def is_block(self, inst):
        lef = self.masters.get(self.master[inst])
        return lef is not None and lef["block"]

    def inputs(self, inst):
        return [pin for pin in self.pins_of[inst] if self.direction(inst, pin) == "INPUT"]

    def outputs(self, inst):
        return [pin for pin in self.pins_of[inst] if self.direction(inst, pin) == "OUTPUT"]

    def is_endpoint(self, inst):
        if inst is None:
            return True
        master = self.master[inst]
        return self.is_block(inst) or bool(SEQUENTIAL.match(master)) or bool(TIE.match(master)) \
            or inst.startswith("scan_out_gate")


def source_tag(netlist, inst, pin):
    if inst is None:
        if re.match(r"^(core_rst_n|rx_rst_n|reg_rst_n)$", pin):
            return "reset"
        if pin in ("scan_en", "test_mode"):
            return pin
        if re.match(r"^(core_clk|reg_clk|scan_clk|rx_clk\[)", pin):
            return "clock"
        if pin.startswith("serdes_data["):
            return "serdes"
        if pin.startswith("scan_in["):
            return "scan"
        return "port"
    master = netlist.master[inst]
    if netlist.is_block(inst):
        if master.startswith("fakeregfile"):
            return "sram out"
        if re.match(r"^(serdes_lock|serdes_relock)\[", pin):
            return "serdes"
        if pin.startswith("scan_out"):
            return "scan"
        return "partition"
    if TIE.match(master):
        return "constant"
    if master.startswith("ICG"):
        return "clock"
    if inst.startswith("scan_out_gate"):
        return "scan"
    return register_tag(inst)


def register_tag(inst):
    for tag, pattern in REGISTER_TAGS:
        if pattern.search(inst):
            return tag
    return "other register"


def sink_tag(netlist, inst, pin):
    if inst is None:
        if pin.startswith("egress_"):
            return "egress port"
        if pin.startswith("scan_out["):
            return "scan"
        if re.match(r"^serdes_(lock|relock)\[", pin):
            return "serdes"
        return "port"
    master = netlist.master[inst]
    if netlist.is_block(inst):
        if master.startswith("fakeregfile"):
            if pin.startswith(("wdata_in", "waddr_in", "wen_in", "wmask_in")):
                return "sram write"
            if pin.startswith(("raddr_in", "ren_in")):
                return "read side"
            return "clock"
        if pin == "core_clk" or pin.startswith("rx_clk"):
            return "clock"
        if pin.startswith("serdes_data"):
            return "serdes"
        if pin.startswith("scan_in"):
            return "scan"
        return "partition in"
    if TIE.match(master):
        return "constant"
    if inst.startswith("scan_out_gate") or inst.startswith("scan_lockup"):
        return "scan"
    if pin in ("CLK",):
        return "clock"
    if pin == "SI":
        return "scan"
    if pin == "SE":
        return "scan enable"
    if pin in ("RESETN", "SETN"):
        return "reset pin"
    if master.startswith("ICG"):
        if pin == "ENA":
            return "staging" if ".u_write_gate." in inst else "read side"
        raise InputError(f"no tag for clock gate pin {inst}/{pin}")
    return register_tag(inst)


class Cones:
    """Register-bounded fan-in and fan-out tags of every net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}
        self.sinks = {}

    def _walk(self, start, memo, step):
        stack = [(start, False)]
        on_stack = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            children, own = step(net)
            if expanded:
                tags = set(own)
                for child in children:
                    tags |= memo.get(child, set())
                memo[net] = frozenset(tags)
                on_stack.discard(net)
                continue
            on_stack.add(net)
            stack.append((net, True))
            for child in children:
                if child not in memo and child not in on_stack:
                    stack.append((child, False))
        return memo[start]

    def source_step(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            raise InputError(f"net {net} has no single driver")
        inst, pin = netlist.driver[net]
        if netlist.is_endpoint(inst):
            return [], {source_tag(netlist, inst, pin)}
        children = [netlist.net_of[(inst, p)] for p in netlist.inputs(inst) if (inst, p) in netlist.net_of]
        return children, set()

    def sink_step(self, net):
        netlist = self.netlist
        children = []
        own = set()
        for inst, pin in netlist.loads.get(net, []):
            if netlist.is_endpoint(inst):
                own.add(sink_tag(netlist, inst, pin))
            else:
                children += [netlist.net_of[(inst, p)] for p in netlist.outputs(inst) if (inst, p) in netlist.net_of]
        return children, own

    def source_tags(self, net):
        return self._walk(net, self.sources, self.source_step)

    def sink_tags(self, net):
        return self._walk(net, self.sinks, self.sink_step)


# CLASSING
def single_input(netlist, inst):
    return inst is not None and bool(REPEATER.match(netlist.master[inst])) and len(netlist.inputs(inst)) == 1


def direct_source(netlist, net):
    """The driver behind any buffers and inverters, synthesized or added."""
    seen = set()
    while True:
        if net not in netlist.driver:
            raise InputError(f"net {net} has no single driver")
        inst, pin = netlist.driver[net]
        if not single_input(netlist, inst) or net in seen:
            return inst, pin
        seen.add(net)
        net = netlist.net_of[(inst, netlist.inputs(inst)[0])]


def classify(netlist, cones, reason, root_net, direct_loads, down):
    source_inst, source_pin = direct_source(netlist, root_net)
    direct_tag = source_tag(netlist, source_inst, source_pin) if netlist.is_endpoint(source_inst) else None
    load_tags = {sink_tag(netlist, inst, pin) if netlist.is_endpoint(inst) else "logic"
                 for inst, pin in direct_loads}
    sources = cones.source_tags(root_net)
    if reason == "clock tree" or (load_tags and load_tags <= {"clock"}):
        return "clock"
    if direct_tag in ("reset", "scan_en", "test_mode"):
        return "reset"
    if direct_tag == "constant":
        return "constant"
    if direct_tag == "serdes" or "serdes" in load_tags:
        return "serdes"
    if load_tags and load_tags <= {"scan"}:
        return "scan"
    if "egress port" in load_tags or (direct_tag == "egress" and EGRESS_REGISTER.match(source_inst or "")):
        return "egress"
    if "sram out" in sources:
        return "sram read"
    if "partition" in sources:
        return "partition"
    if direct_tag == "aligner":
        return "decision"
    if "egress" in down:
        return "sram read"
    if down & {"sram write", "staging"}:
        return "staging"
    if "flags" in down or direct_tag == "flags":
        return "flags"
    if "aligner" in sources or "read side" in down:
        return "decision"
    return "other"


def prefix_of(name):
    if CLOCK_NAMES.match(name):
        return CLOCK_NAMES.match(name).group(1).rstrip("_")
    return re.sub(r"\d+$", "", name)


# REPORT
def rst_table(headers, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) if rows else len(headers[i])
              for i in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{headers[i]:{align[i]}{widths[i]}}" for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{row[i]:{align[i]}{widths[i]}}" for i in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def median(values):
    return statistics.median(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description="Buffers, inverters and delay cells that the layout flow "
                                                 "adds to a level after synthesis.")
    parser.add_argument("layout", help="folder with the stage DEFs")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--logs", help="stage logs (default: LAYOUT/logs)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell or macro sizes, repeatable")
    parser.add_argument("--log-patterns", default=str(ROOT / "tools" / "repair_log_patterns.tsv"))
    parser.add_argument("--spef", help="extracted parasitics (default: LAYOUT/final.spef)")
    parser.add_argument("--no-spef", action="store_true", help="skip the wire RC comparison")
    parser.add_argument("--set-rc", help="platform RC script (default: $FLOW_HOME/platforms/asap7/setRC.tcl)")
    parser.add_argument("--long-nets", type=int, default=50)
    parser.add_argument("--contributors", type=int, default=5)
    parser.add_argument("--out", help="write the tables here instead of stdout")
    parser.add_argument("--csv", help="write one line per added cell here")
    args = parser.parse_args()

    try:
        report, cells = build_report(args)
    except InputError as error:
        print(f"repair_cells: FAIL: {error}", file=sys.stderr)
        return 1

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report + "\n")
    else:
        print(report)
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "master", "area_um2", "stage_def", "stage", "prefix", "reason",
                             "class", "root_driver", "root_net", "tree_wire_um"])
            for cell in cells:
                writer.writerow([cell["name"], cell["master"], f"{cell['area']:.5f}", cell["def"], cell["column"],
                                 cell["prefix"], cell["reason"], cell["class"], cell["root"], cell["root_net"],
                                 f"{cell['tree_um']:.2f}"])
    return 0


def build_report(args):
    layout = Path(args.layout)
    for stage, _ in STAGE_DEFS:
        if not (layout / f"{stage}.def").is_file():
            raise InputError(f"no DEF {layout / (stage + '.def')}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
                        f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
    masters = read_lefs(lefs)
    synth = read_synth(args.synth)
    patterns = read_log_patterns(args.log_patterns)
    log_counts = read_logs(args.logs or layout / "logs", patterns)

    # STAGE OF EACH CELL
    first_def = {}
    stage_cells = {}
    for stage, _ in STAGE_DEFS:
        components = read_components(layout / f"{stage}.def")
        stage_cells[stage] = components
        for name in components:
            first_def.setdefault(name, stage)
    final = stage_cells["final"]
    for name, (master, _) in final.items():
        if master not in masters:
            raise InputError(f"no LEF size for {master} ({name})")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    nets, routes, uses = read_nets(layout / "final.def", with_routes=True)
    netlist = Netlist(final, read_pins(layout / "final.def"), nets, masters)
    cones = Cones(netlist)
    dbu = read_units(layout / "final.def")
    wire_um = {net: sum(lengths.values()) / dbu for net, lengths in routes.items()}

    # A netlist from another run names few of the layout's cells.
    floorplan = stage_cells["1_floorplan"]
    matched = sum(1 for name in synth if name in floorplan)
    if matched < 0.9 * len(synth):
        raise InputError(f"only {matched} of {len(synth)} synthesized cells are in the floorplan DEF")
    added = sorted(name for name, (master, _) in final.items()
                   if REPEATER.match(master) and name not in synth and not name.startswith(SPARE_PREFIX))
    if not added:
        raise InputError("no added buffers, inverters or delay cells in final.def")
    added_set = set(added)

    # TREES
    def cell_output(name):
        outputs = netlist.outputs(name)
        if len(outputs) != 1 or (name, outputs[0]) not in netlist.net_of:
            raise InputError(f"{name} has no connected output")
        return netlist.net_of[(name, outputs[0])]

    def cell_input(name):
        inputs = netlist.inputs(name)
        if len(inputs) != 1 or (name, inputs[0]) not in netlist.net_of:
            raise InputError(f"{name} has no connected input")
        return netlist.net_of[(name, inputs[0])]

    def forward(net):
        """Nets and end loads below a net, through added repeaters."""
        tree_nets = []
        end_loads = []
        stack = [net]
        while stack:
            current = stack.pop()
            tree_nets.append(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst in added_set:
                    stack.append(cell_output(inst))
                else:
                    end_loads.append((inst, pin))
        return tree_nets, end_loads

    roots = {}
    for name in added:
        net = cell_input(name)
        seen = set()
        while True:
            if net not in netlist.driver:
                raise InputError(f"net {net} above {name} has no single driver")
            inst, pin = netlist.driver[net]
            if inst not in added_set or inst in seen:
                break
            seen.add(inst)
            net = cell_input(inst)
        roots[name] = (net, netlist.driver[net])

    tree_length = {}
    for root_net, _ in set(roots.values()):
        tree_nets, _ = forward(root_net)
        for net in tree_nets:
            if net not in wire_um:
                raise InputError(f"net {net} of the tree of {root_net} has no routed wire in final.def")
        tree_length[root_net] = sum(wire_um[net] for net in tree_nets)

    # REASONS
    edge_stages = {stage for stage, counts in log_counts.items()
                   if counts["edge_nets"] > counts["slew_violations"]}
    unmapped = Counter()
    cells = []
    for name in added:
        master = final[name][0]
        prefix = prefix_of(name)
        if CLOCK_NAMES.match(name):
            reason = "clock tree"
        elif prefix in PREFIX_REASONS:
            reason = PREFIX_REASONS[prefix]
        else:
            unmapped[prefix] += 1
            continue
        stage_def = first_def[name]
        if reason == "slew" and stage_def in edge_stages:
            reason = "noise/edge sharpening"
        stage = dict(STAGE_DEFS)[stage_def]
        if stage == "placement":
            if reason in DELIBERATE:
                column = "placement, deliberate"
            elif reason in DESIGN_REPAIR:
                column = "placement, design repair"
            else:
                column = "placement, timing repair"
        elif stage == "floorplan":
            raise InputError(f"{name} is an added repeater in the floorplan DEF")
        else:
            column = stage
        root_net, (root_inst, root_pin) = roots[name]
        tree_nets, direct_loads = forward(cell_output(name))
        down = set()
        for inst, pin in direct_loads:
            if netlist.is_endpoint(inst):
                down.add(sink_tag(netlist, inst, pin))
            else:
                for output in netlist.outputs(inst):
                    if (inst, output) in netlist.net_of:
                        down |= cones.sink_tags(netlist.net_of[(inst, output)])
        net_class = classify(netlist, cones, reason, root_net, direct_loads, down)
        cells.append({
            "name": name, "master": master, "area": area(master), "def": stage_def, "column": column,
            "prefix": prefix, "reason": reason, "class": net_class,
            "root": f"{root_inst or 'PIN'}/{root_pin}", "root_net": root_net,
            "tree_um": tree_length[root_net], "loads": direct_loads,
        })
    if unmapped:
        raise InputError("no reason for the prefixes " +
                         ", ".join(f"{prefix} ({count})" for prefix, count in unmapped.most_common()))

    return render(args, layout, synth, masters, area, stage_cells, first_def, log_counts, edge_stages,
                  netlist, cells, routes, uses, wire_um, dbu), cells


def render(args, layout, synth, masters, area, stage_cells, first_def, log_counts, edge_stages,
           netlist, cells, routes, uses, wire_um, dbu):
    out = []
    final = stage_cells["final"]

    # TOTALS
    def is_macro(master):
        return masters.get(master, {}).get("block", False)

    synth_std = [name for name, master in synth.items() if master not in masters or not masters[master]["block"]]
    for name in synth_std:
        if synth[name] not in masters:
            raise InputError(f"no LEF size for {synth[name]} ({name})")
    synth_area = sum(area(synth[name]) for name in synth_std)
    swapped = [master for master, _ in stage_cells["1_floorplan"].values()
               if not is_macro(master) and not PHYSICAL.match(master)]
    swapped_area = sum(area(master) for master in swapped)
    placed = [name for name, (master, _) in stage_cells["5_2_route"].items()
              if not is_macro(master) and not PHYSICAL.match(master)]
    taps = [name for name, (master, _) in stage_cells["5_2_route"].items() if master.startswith("TAPCELL")]
    placed_area = sum(area(stage_cells["5_2_route"][name][0]) for name in placed)
    tap_area = sum(area(stage_cells["5_2_route"][name][0]) for name in taps)
    kept = [name for name in placed if name in synth]
    spares = [name for name in placed if name.startswith(SPARE_PREFIX)]
    other_added = [name for name in placed if name not in synth and not name.startswith(SPARE_PREFIX)
                   and not REPEATER.match(final[name][0])]
    added_area = sum(cell["area"] for cell in cells)
    other_area = sum(area(final[name][0]) for name in other_added)
    kept_area = sum(area(final[name][0]) for name in kept)
    spare_area = sum(area(final[name][0]) for name in spares)
    if len(kept) + len(other_added) + len(cells) + len(spares) != len(placed):
        raise InputError("placed cells do not add up to kept, added repeaters, other added cells and spares")

    out.append("Totals")
    out.append("------")
    out.append("")
    rows = [
        ["synthesized standard cells", len(synth_std), f"{synth_area:.1f}"],
        ["  the same with scan flops, in the floorplan DEF", len(swapped), f"{swapped_area:.1f}"],
        ["  of these, placed at routing (resized or not)", len(kept), f"{kept_area:.1f}"],
        ["  taken out by repair or remapping", len(synth_std) - len(kept), ""],
        ["added buffers, inverters and delay cells", len(cells), f"{added_area:.1f}"],
        ["added logic (remapped cones, scan gates, lockup)", len(other_added), f"{other_area:.1f}"],
        ["spare cells, not counted as repair", len(spares), f"{spare_area:.1f}"],
        ["placed cells at routing, taps and fill apart", len(placed), f"{placed_area:.1f}"],
        ["taps", len(taps), f"{tap_area:.1f}"],
        ["placed cells and taps", len(placed) + len(taps), f"{placed_area + tap_area:.1f}"],
    ]
    out.append(rst_table(["cells", "count", "area (um2)"], rows))
    out.append("")

    # STAGE BY REASON
    out.append("Added cells by stage and reason")
    out.append("-------------------------------")
    out.append("")
    table = defaultdict(Counter)
    for cell in cells:
        table[cell["reason"]][cell["column"]] += 1
    headers = ["reason"] + COLUMNS + ["total", "area (um2)"]
    rows = []
    for reason in REASONS:
        if not table[reason]:
            continue
        reason_area = sum(cell["area"] for cell in cells if cell["reason"] == reason)
        rows.append([reason] + [table[reason][column] for column in COLUMNS] +
                    [sum(table[reason].values()), f"{reason_area:.1f}"])
    rows.append(["total"] + [sum(table[reason][column] for reason in REASONS) for column in COLUMNS] +
                [len(cells), f"{added_area:.1f}"])
    out.append(rst_table(headers, rows))
    out.append("")
    if sum(sum(counter.values()) for counter in table.values()) != len(cells):
        raise InputError("stage and reason counts do not add up")

    prefixes = defaultdict(Counter)
    for cell in cells:
        prefixes[cell["reason"]][cell["prefix"]] += 1
    rows = [[reason, ", ".join(f"{prefix} ({count})" for prefix, count in sorted(prefixes[reason].items()))]
            for reason in REASONS if prefixes[reason]]
    out.append(rst_table(["reason", "instance-name prefixes (cells)"], rows, ["<", "<"]))
    out.append("")
    out.append("Stages whose load_slew cells count as edge sharpening, by their logs: " +
               (", ".join(sorted(edge_stages)) or "none"))
    out.append("")

    # LOGS
    out.append("Stage logs against the layout")
    out.append("-----------------------------")
    out.append("")
    keys = ["inserted_design", "inserted_timing", "inserted_hold", "inserted_ports", "created_clock",
            "serdes_buffers", "removed", "slew_violations", "cap_violations", "long_wires", "edge_nets"]
    rows = []
    for stage, _ in STAGE_DEFS[1:]:
        new = [name for name, (master, _) in stage_cells[stage].items()
               if first_def[name] == stage and REPEATER.match(master) and name not in synth]
        survive = sum(1 for name in new if name in final)
        rows.append([stage] + [log_counts[stage][key] for key in keys] + [len(new), survive])
    out.append(rst_table(["stage", "design", "timing", "hold", "ports", "tree", "serdes", "removed", "slew",
                          "cap", "long", "edges", "new in DEF", "in final"], rows))
    out.append("")

    # NET CLASSES
    out.append("Added cells by net class")
    out.append("------------------------")
    out.append("")
    by_class = defaultdict(list)
    for cell in cells:
        by_class[cell["class"]].append(cell)
    rows = []
    for key, title in CLASSES + [("clock", "clock tree (separate)")]:
        members = by_class.get(key, [])
        if not members:
            continue
        lengths = list({cell["root_net"]: cell["tree_um"] for cell in members}.values())
        rows.append([title, len(lengths), len(members), f"{sum(c['area'] for c in members):.1f}",
                     f"{median(lengths):.1f}", f"{max(lengths):.1f}"])
    rows.append(["total", len({cell["root_net"] for cell in cells}), len(cells), f"{added_area:.1f}", "", ""])
    out.append(rst_table(["class", "nets", "cells", "area (um2)", "wire median (um)", "wire worst (um)"], rows))
    out.append("")
    if sum(len(members) for members in by_class.values()) != len(cells):
        raise InputError("class counts do not add up")

    class_reason = defaultdict(Counter)
    for cell in cells:
        class_reason[cell["class"]][cell["reason"]] += 1
    headers = ["class"] + [reason for reason in REASONS if any(class_reason[key][reason] for key in class_reason)]
    rows = [[CLASS_TITLES.get(key, "clock tree (separate)")] + [class_reason[key][reason] for reason in headers[1:]]
            for key, _ in CLASSES + [("clock", "")] if by_class.get(key)]
    out.append(rst_table(headers, rows))
    out.append("")

    # CONTRIBUTORS
    out.append("Biggest contributors of the largest classes")
    out.append("-------------------------------------------")
    out.append("")
    ranked = sorted((key for key, _ in CLASSES if by_class.get(key)), key=lambda key: -len(by_class[key]))
    rows = []
    for key in ranked[:args.contributors]:
        groups = defaultdict(list)
        for cell in by_class[key]:
            groups[contributor(netlist, cell)].append(cell)
        for label, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:3]:
            nets = {cell["root_net"] for cell in members}
            rows.append([CLASS_TITLES[key], label, len(nets), len(members), f"{sum(c['area'] for c in members):.1f}"])
    out.append(rst_table(["class", "signal (source > loads)", "nets", "cells", "area (um2)"], rows,
                         ["<", "<", ">", ">", ">"]))
    out.append("")

    # WIRE RC
    if not args.no_spef:
        net_class = {}
        for cell in cells:
            net_class.setdefault(cell["root_net"], cell["class"])
        for cell in cells:
            for output in netlist.outputs(cell["name"]):
                net_class[netlist.net_of[(cell["name"], output)]] = cell["class"]
        out.append(wire_rc(args, layout, routes, uses, wire_um, net_class, dbu))
    return "\n".join(out)


def endpoint_label(netlist, inst, pin):
    if inst is None:
        return bus(pin)
    if netlist.is_block(inst) or SEQUENTIAL.match(netlist.master[inst]):
        return bus(inst) + "/" + bus(pin)
    return bus(inst)


def first_endpoints(netlist, loads, limit=2000):
    """Endpoints met first below a set of load pins, through logic."""
    found = Counter()
    seen = set()
    frontier = list(loads)
    while frontier and len(seen) < limit:
        following = []
        for inst, pin in frontier:
            if netlist.is_endpoint(inst):
                found[endpoint_label(netlist, inst, pin)] += 1
                continue
            for output in netlist.outputs(inst):
                net = netlist.net_of.get((inst, output))
                if net is not None and net not in seen:
                    seen.add(net)
                    following += netlist.loads.get(net, [])
        frontier = following
    return found


def contributor(netlist, cell):
    source_inst, source_pin = direct_source(netlist, cell["root_net"])
    if source_inst is None or netlist.is_endpoint(source_inst):
        source = endpoint_label(netlist, source_inst, source_pin)
        source = re.sub(r"/(QN|Q)$", "", source)
    else:
        source = "logic"
    loads = list(cell["loads"])
    for _ in range(4):
        if not any(single_input(netlist, inst) for inst, _ in loads):
            break
        following = []
        for inst, pin in loads:
            if single_input(netlist, inst):
                net = netlist.net_of.get((inst, netlist.outputs(inst)[0]))
                following += netlist.loads.get(net, [])
            else:
                following.append((inst, pin))
        loads = following
    direct = Counter(endpoint_label(netlist, inst, pin) for inst, pin in loads if netlist.is_endpoint(inst))
    if direct:
        loads = direct.most_common(1)[0][0]
    else:
        below = first_endpoints(netlist, loads)
        loads = "logic to " + below.most_common(1)[0][0] if below else "logic"
    return f"{source} > {loads}"


def read_spef(path):
    if not Path(path).is_file():
        raise InputError(f"no SPEF {path}")
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                words = line.split()
                if words[2].upper() not in scale:
                    raise InputError(f"{path}:{number}: unit {words[2]} unknown")
                units[words[0][1]] = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                words = line.split()
                current = plain(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * units["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "res" and current is not None and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}:{number}: cannot parse resistor {line.strip()!r}")
                nets[current][1] += float(words[3]) * units["R"]
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_set_rc(path):
    if not Path(path).is_file():
        raise InputError(f"no RC script {path}")
    text = open(path).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise InputError(f"{path}: no set_wire_rc -signal line")
    layers = {layer: (float(r), float(c)) for layer, r, c in
              re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)}
    return float(match.group(1)), float(match.group(2)), layers


def wire_rc(args, layout, routes, uses, wire_um, net_class, dbu):
    spef = read_spef(args.spef or layout / "final.spef")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    resistance, capacitance, layer_rc = read_set_rc(args.set_rc or f"{flow_home}/platforms/asap7/setRC.tcl")
    signal = [net for net in wire_um if uses.get(net, "SIGNAL") == "SIGNAL"]
    longest = sorted(signal, key=lambda net: -wire_um[net])[:args.long_nets]
    rows = []
    ratios = defaultdict(list)
    for net in longest:
        if net not in spef:
            raise InputError(f"net {net} is not in the SPEF")
        length = wire_um[net]
        lengths = routes[net]
        for layer in lengths:
            if layer not in layer_rc:
                raise InputError(f"no layer RC for {layer} (net {net})")
        estimate_r = resistance * 1000.0 * length
        estimate_c = capacitance * length
        layer_r = sum(layer_rc[layer][0] * 1000.0 * value / dbu for layer, value in lengths.items())
        layer_c = sum(layer_rc[layer][1] * value / dbu for layer, value in lengths.items())
        extracted_c, extracted_r = spef[net]
        total = sum(lengths.values())
        layers = ", ".join(f"{layer} {100.0 * value / total:.0f}%"
                           for layer, value in sorted(lengths.items(), key=lambda item: -item[1])
                           if 100.0 * value / total >= 5)
        ratios["R"].append(extracted_r / estimate_r)
        ratios["C"].append(extracted_c / estimate_c)
        ratios["R layer"].append(extracted_r / layer_r)
        ratios["C layer"].append(extracted_c / layer_c)
        rows.append([net, net_class.get(net, "none added"), f"{length:.1f}", layers, f"{estimate_r:.0f}", f"{layer_r:.0f}", f"{extracted_r:.0f}",
                     f"{extracted_r / estimate_r:.2f}", f"{estimate_c:.1f}", f"{layer_c:.1f}", f"{extracted_c:.1f}",
                     f"{extracted_c / estimate_c:.2f}"])
    summary = ", ".join(f"{key} {median(values):.2f} ({min(values):.2f} to {max(values):.2f})"
                        for key, values in ratios.items())
    lines = ["Estimated against extracted wire RC, longest routed signal nets",
             "---------------------------------------------------------------", "",
             f"Estimate: {resistance * 1000.0:.2f} ohm/um and {capacitance:.4f} fF/um times the routed length; "
             f"by layer: each layer's set_layer_rc value times its length, vias apart. Extracted R is the sum "
             f"of the net's resistors, vias included, and C the net's total. Clock nets are left out.", "",
             rst_table(["net", "class", "wire (um)", "layers (5% or more)", "R est (ohm)", "R layer", "R ext", "ext/est",
                        "C est (fF)", "C layer", "C ext", "ext/est"], rows, ["<", "<", ">", "<"] + [">"] * 8), "",
             f"Extracted over estimated, median (range) over these {len(rows)} nets: {summary}."]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
