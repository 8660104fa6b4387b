#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# LIMITS
# The specification's floorplan and scan targets, per level.
LEVELS = {
    "ilkn_lane_group": {
        "utilization_pct": 58.0,
        "top_signal_layer": "M5",
        "top_supply_layer": "M5",
        "south": r"^(serdes_data|serdes_lock|serdes_relock|rx_clk)\[",
        "north": r"^(lane_|csr_|core_clk$|core_reset$|rx_rst_n$|scan_|test_mode$)",
        "west": None,
        "spare_cells": (250, 350),
        "spare_area_um2": 50.0,
        "spare_flops_per_group": 1,
        "spare_distance_um": 15.0,
        "spare_clock_roots": {
            **{rf"^g_lane\[{lane}\]\.u_lane\.u_clock_mux\.u_mux$": 2 for lane in range(6)},
            r"^port core_clk$": 2,
        },
    },
    "ilkn_rx": {
        "utilization_pct": 52.0,
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
        "south": r"^(serdes_data|serdes_lock|serdes_relock|rx_clk)\[",
        "north": r"^(egress_|core_clk$)",
        "west": r"^(cfg_|reg_clk$|reg_rst_n$|core_rst_n$|rx_rst_n$|scan_|test_mode$)",
        "spare_cells": (500, 750),
        "spare_area_um2": 90.0,
        "spare_flops_per_group": 0,
        "spare_distance_um": 20.0,
        "spare_clock_roots": {r"^u_core_clock_mux\.u_mux$": 2, r"^u_reg_clock_mux\.u_mux$": 2},
    },
}
PARTITION = "ilkn_lane_group"
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 500
ITEMS = ["utilization", "keep-outs", "pin sides", "macro orientation", "channels", "scan chains", "spares",
         "spare distance", "spare clocks", "routing layers", "layers in the DEF"]
SCAN_FLOP = re.compile(r"^SDFH")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_PREFIX = "spare_"
SERDES_BUFFER = "serdes_buffer"


class ReadError(Exception):
    pass


# SETTINGS
# The flow's settings are sourced by tclsh, so that derived values come out as
# the flow sees them. Environment variables that the file reads are given
# placeholders when unset.
SETTINGS_DUMP = r"""
foreach name [regexp -all -inline -- {env\(([A-Za-z_0-9]+)\)} [read [open [lindex $argv 0]]]] {
  if {![string match env(* $name] && ![info exists ::env($name)]} {
    set ::env($name) /unset/$name
  }
}
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || $name in {argv argv0 argc env tcl_interactive}} {
    continue
  }
  puts "$name\t[string map {\n { }} [set ::$name]]"
}
"""


def read_settings(path):
    if not Path(path).is_file():
        raise ReadError(f"no settings file {path}")
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ReadError(f"{path}: {result.stderr.strip().splitlines()[-1:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ReadError(f"settings give no {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise ReadError(f"setting {name} = {settings[name]!r} is not a {kind.__name__}")


# LEF
def read_lef(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise ReadError(f"no LEF {path}")
        macro = None
        pin = None
        in_layer = None
        site = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                in_layer = words[1]
            elif words[0] == "TYPE" and in_layer and len(words) > 1 and words[1].rstrip(";") == "ROUTING":
                if in_layer not in layers:
                    layers.append(in_layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == in_layer:
                in_layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": []}
                masters[words[1]] = macro
                in_layer = None
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].rstrip(";")
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"].append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return masters, layers, sites


# DEF
# Sections that carry nothing for these checks are skipped whole. Any other
# statement that the reader does not know fails the run.
SKIPPED_SECTIONS = {"VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                    "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                      "HISTORY", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_statements(path):
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and len(words) == 2 and not statement:
                yield number, words
                continue
            for word in words:
                if word == ";":
                    yield number, statement
                    statement = []
                elif word.endswith(";") and not word.startswith('"'):
                    statement.append(word[:-1])
                    yield number, statement
                    statement = []
                else:
                    statement.append(word)
    if statement:
        raise ReadError(f"{path}: unterminated statement {' '.join(statement[:6])}")


def parse_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError("bad point")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def parse_component(words):
    component = {"name": words[1], "master": words[2], "status": "UNPLACED",
                 "origin": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = parse_point(words, index)
            component.update(status=keyword, origin=(x, y), orient=words[index])
            if words[index] not in ORIENTS:
                raise ValueError(f"orientation {words[index]}")
            index += 1
        elif keyword == "UNPLACED":
            pass
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            if words[index] == "SOFT":
                index += 1
            component["halo"] = tuple(int(value) for value in words[index:index + 4])
            index += 4
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"keyword {keyword}")
    return component


# Only a hard placement blockage keeps every cell out; routing, soft and
# partial blockages give nothing.
def hard_placement_blockage(words):
    if len(words) < 2 or words[1] not in ("PLACEMENT", "LAYER"):
        raise ValueError(f"blockage {' '.join(words[:3])}")
    hard = words[1] == "PLACEMENT"
    rects = []
    index = 2
    while index < len(words):
        if words[index] == "+":
            keyword = words[index + 1]
            if keyword in ("SOFT", "PARTIAL"):
                hard = False
            index += 2
            if keyword in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 1
        elif words[index] == "RECT":
            x0, y0, index = parse_point(words, index + 1)
            x1, y1, index = parse_point(words, index)
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[index] == "LAYER" or words[1] == "LAYER" and index == 2:
            index += 1
        else:
            raise ValueError(f"blockage word {words[index]}")
    return rects if hard else []


def parse_pin(words):
    pin = {"name": words[1], "net": None, "special": False, "use": "SIGNAL",
           "ports": [], "lines": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "origin": None, "orient": "N"}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(words) and words[index] == "(":
                x, y, index = parse_point(words, index)
                points.append((x, y))
            if len(points) < 2:
                raise ValueError(f"shape on {layer}")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            raise ValueError("pin vias are not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ValueError("placement before any shape")
            x, y, index = parse_point(words, index)
            port["origin"] = (x, y)
            port["orient"] = words[index]
            if words[index] not in ORIENTS:
                raise ValueError(f"orientation {words[index]}")
            index += 1
        elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXAREACAR"):
            index += 1
            if index < len(words) and words[index] == "LAYER":
                index += 2
        else:
            raise ValueError(f"keyword {keyword}")
    return pin


# Connections up to the first keyword; wiring is left to net_layers.
def parse_net(words):
    net = {"name": words[1], "use": "SIGNAL", "pins": []}
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise ValueError(f"connection word {words[index]}")
        end = index + 3
        if words[end:end + 3] == ["+", "SYNTHESIZED", ")"]:
            end += 2
        elif words[end:end + 1] != [")"]:
            raise ValueError(f"connection {' '.join(words[index:index + 5])}")
        net["pins"].append((words[index + 1], words[index + 2]))
        index = end + 1
    for position in range(index, len(words) - 2):
        if words[position] == "+" and words[position + 1] == "USE":
            net["use"] = words[position + 2]
    return net


def net_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON")
                             and words[index - 1] == "+"):
            layers.add(words[index + 1])
    return layers


def read_def(path):
    if not Path(path).is_file():
        raise ReadError(f"no DEF {path}")
    design = {"die": None, "dbu": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "connections": {}, "signal_layers": set(), "supply_layers": set(),
              "sections": set()}
    section = None
    for number, words in def_statements(path):
        if not words:
            continue
        try:
            head = words[0]
            if section:
                if head == "END" and words[1:] == [section]:
                    design["sections"].add(section)
                    section = None
                elif section in SKIPPED_SECTIONS:
                    pass
                elif head != "-":
                    raise ValueError(f"{head} inside {section}")
                elif section == "COMPONENTS":
                    component = parse_component(words)
                    design["components"][component["name"]] = component
                elif section == "PINS":
                    pin = parse_pin(words)
                    design["pins"][pin["name"]] = pin
                elif section == "NETS":
                    net = parse_net(words)
                    design["nets"][net["name"]] = net
                    for connection in net["pins"]:
                        design["connections"][connection] = net["name"]
                    design["signal_layers"] |= net_layers(words)
                elif section == "SPECIALNETS":
                    design["supply_layers"] |= net_layers(words)
                elif section == "BLOCKAGES":
                    design["blockages"] += hard_placement_blockage(words)
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") or head in SKIPPED_SECTIONS:
                section = head
            elif head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                x0, y0, index = parse_point(words, 1)
                x1, y1, index = parse_point(words, index)
                if index != len(words):
                    raise ValueError("polygon die areas are not read")
                design["die"] = (x0, y0, x1, y1)
            elif head == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                step_y = int(words[12]) if len(words) > 12 else 0
                design["rows"].append({"site": words[2], "x": x, "y": y, "nx": count_x,
                                       "ny": count_y, "step_x": step_x, "step_y": step_y})
            elif head in SKIPPED_STATEMENTS:
                pass
            elif words == ["END", "DESIGN"]:
                break
            else:
                raise ValueError(f"statement {head}")
        except (ValueError, IndexError) as error:
            raise ReadError(f"{path}:{number}: cannot read '{' '.join(words[:8])}': {error}")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in design["sections"]:
            raise ReadError(f"{path}: no {name} section")
    if design["die"] is None or design["dbu"] is None or not design["rows"]:
        raise ReadError(f"{path}: no DIEAREA, UNITS or ROW")
    return design


# GEOMETRY
def transform(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        corners.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def footprint(component, master, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


# Rows run along x, one site high, as the flow makes them.
def row_boxes(design, sites):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise ReadError(f"no LEF for site {row['site']}")
        if row["ny"] != 1:
            raise ReadError(f"row at y = {row['y']} is not one site high")
        width, height = (round(value * design["dbu"]) for value in sites[row["site"]])
        boxes.append((row["x"], row["y"], row["x"] + (row["nx"] - 1) * row["step_x"] + width, row["y"] + height))
    return boxes


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_box(pin):
    boxes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise ReadError(f"pin {pin['name']} is not placed")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            box = transform((x0, y0, x1, y1), (0, 0), port["orient"], (0, 0))
            boxes.append((layer, box[0] + port["origin"][0], box[1] + port["origin"][1],
                          box[2] + port["origin"][0], box[3] + port["origin"][1]))
    if not boxes:
        raise ReadError(f"pin {pin['name']} has no shape")
    return boxes


def um(value, dbu):
    return value / dbu


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, figure, details=()):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {figure}")
        for detail in list(details)[:10]:
            print(f"      {detail}")
        if len(details) > 10:
            print(f"      and {len(details) - 10} more")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def guard(self, name, function):
        try:
            function()
        except ReadError as error:
            self.item(name, False, f"not read: {error}")


def classify(design, masters):
    cells, macros, partitions, fill, missing = [], [], [], [], set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"].startswith("BLOCK"):
            (partitions if component["master"] == PARTITION else macros).append(component)
        elif master["class"].startswith("CORE SPACER") or "DECAP" in component["master"]:
            fill.append(component)
        else:
            cells.append(component)
    if missing:
        raise ReadError(f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    return cells, macros, partitions


# Cells, taps and macros over the core less the partitions' footprints.
def utilization(design, masters):
    dbu = design["dbu"]
    cells, macros, partitions = classify(design, masters)
    core = core_box(design, design["sites"])
    core_area = area(core)
    blocked = 0
    for component in partitions:
        if component["origin"] is None:
            raise ReadError(f"partition {component['name']} is not placed")
        box = footprint(component, masters[component["master"]], dbu)
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        blocked += area(clipped)
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells + macros)
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros)
    free = (core_area - blocked) / dbu / dbu
    if free <= macro_area:
        raise ReadError("the core less the partitions and macros is empty")
    return used, free, len(cells), len(macros), macro_area


def check_utilization(report, level, design, masters):
    used, free, cells, macros, _ = utilization(design, masters)
    percent = 100.0 * used / free
    limit = LEVELS[level]["utilization_pct"]
    report.item("utilization", percent <= limit,
                f"{percent:.1f}% ({used:.1f} of {free:.1f} um2; {cells} cells, {macros} macros; "
                f"limit {limit:.0f}%)")


def macro_boxes(design, masters, include_partitions=True):
    boxes = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["master"] == PARTITION and not include_partitions:
            continue
        if component["origin"] is None:
            raise ReadError(f"macro {component['name']} is not placed")
        boxes.append((component, footprint(component, master, design["dbu"])))
    return boxes


def check_keepouts(report, level, design, masters, settings):
    dbu = design["dbu"]
    boxes = macro_boxes(design, masters)
    if level == PARTITION:
        report.item("keep-outs", not boxes, f"{len(boxes)} macros (none expected in the partition)")
        return
    halo_x = round(setting(settings, "sram_halo", float) * dbu)
    halo_y = round(setting(settings, "macro_halo_y", float) * dbu)
    unplaced = [c["name"] for c in design["components"].values()
                if c["origin"] is None and not masters[c["master"]]["class"].startswith("BLOCK")]
    if unplaced:
        raise ReadError(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    keepouts = [(component, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                for component, box in boxes]
    faults = []
    for row in row_boxes(design, design["sites"]):
        for component, keepout in keepouts:
            if not overlap(row, keepout):
                continue
            inside = (max(row[0], keepout[0]), max(row[1], keepout[1]),
                      min(row[2], keepout[2]), min(row[3], keepout[3]))
            if any(b[0] <= inside[0] and b[1] <= inside[1] and b[2] >= inside[2] and b[3] >= inside[3]
                   for b in design["blockages"]):
                continue
            faults.append(f"a row at y = {um(row[1], dbu):.3f} enters the keep-out of {component['name']}")
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = footprint(component, master, dbu)
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                faults.append(f"{component['name']} lies in the keep-out of {macro['name']}")
    report.item("keep-outs", not faults,
                f"{len(faults)} intrusions into {len(keepouts)} keep-outs of {um(halo_x, dbu):.2f} x "
                f"{um(halo_y, dbu):.2f} um", faults)


def pin_edges(boxes, die):
    edges = set()
    for _, x0, y0, x1, y1 in boxes:
        if y0 <= die[1]:
            edges.add("south")
        if y1 >= die[3]:
            edges.add("north")
        if x0 <= die[0]:
            edges.add("west")
        if x1 >= die[2]:
            edges.add("east")
    return edges


def lane_of(name, lanes_per_group=None):
    match = re.match(r"^(serdes_data|serdes_lock|serdes_relock|rx_clk)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // 32 if match.group(1) == "serdes_data" else bit


def check_pins(report, level, design, masters, settings, partition_settings):
    dbu = design["dbu"]
    rules = LEVELS[level]
    faults = []
    counted = 0
    columns = []
    if level == PARTITION:
        lanes = setting(settings, "lanes", int)
        core = core_box(design, design["sites"])
        width = (core[2] - core[0]) / lanes
        columns = [(core[0] + lane * width, core[0] + (lane + 1) * width) for lane in range(lanes)]
    else:
        lanes = setting(partition_settings, "lanes", int)
        margin = round(setting(partition_settings, "core_margin", float) * dbu)
        groups = {}
        for component, box in macro_boxes(design, masters):
            match = re.search(r"u_group_(\d+)$", component["name"])
            if component["master"] == PARTITION and match:
                groups[int(match.group(1))] = (component, box)
        if not groups:
            raise ReadError("no partition instances u_group_N")
        for group in range(max(groups) + 1):
            if group not in groups:
                raise ReadError(f"no partition u_group_{group}")
            component, box = groups[group]
            if component["orient"] not in ("N", "FN"):
                raise ReadError(f"{component['name']} is turned {component['orient']}")
            width = (box[2] - box[0] - 2 * margin) / lanes
            for lane in range(lanes):
                left = margin + lane * width
                if component["orient"] == "FN":
                    left = box[2] - box[0] - left - width
                columns.append((box[0] + left, box[0] + left + width))
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        counted += 1
        edges = pin_edges(pin_box(pin), design["die"])
        wanted = [side for side in ("south", "north", "west") if rules[side] and re.match(rules[side], name)]
        if len(wanted) != 1:
            faults.append(f"{name}: no edge is set for this port")
            continue
        if edges != {wanted[0]}:
            faults.append(f"{name}: on {'/'.join(sorted(edges)) or 'no edge'}, wanted {wanted[0]}")
            continue
        lane = lane_of(name)
        if lane is not None:
            if lane >= len(columns):
                faults.append(f"{name}: lane {lane} has no column")
                continue
            left, right = columns[lane]
            boxes = pin_box(pin)
            x0 = min(box[1] for box in boxes)
            x1 = max(box[3] for box in boxes)
            if x0 < left or x1 > right:
                faults.append(f"{name}: x {um(x0, dbu):.3f} to {um(x1, dbu):.3f} lies outside lane {lane}'s "
                              f"column {um(left, dbu):.3f} to {um(right, dbu):.3f}")
    if counted == 0:
        raise ReadError("no signal pins")
    report.item("pin sides", not faults, f"{len(faults)} of {counted} pins misplaced", faults)


def facing_edge(master):
    width, height = master["size"]
    centres = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for pin in master["pins"]
               if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not centres:
        raise ReadError(f"{master['name']} has no signal pins in its LEF")
    x = sum(c[0] for c in centres) / len(centres)
    y = sum(c[1] for c in centres) / len(centres)
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def sram_rows(design, masters, settings):
    sram = setting(settings, "sram_master")
    srams = [(c, b) for c, b in macro_boxes(design, masters, False) if c["master"] == sram]
    rows = {}
    for component, box in srams:
        rows.setdefault(box[1], []).append((component, box))
    return sram, [sorted(row, key=lambda entry: entry[1][0]) for _, row in sorted(rows.items())]


def check_orientation(report, level, design, masters, settings, partition_settings):
    if level == PARTITION:
        boxes = macro_boxes(design, masters)
        report.item("macro orientation", not boxes, f"{len(boxes)} macros (none expected in the partition)")
        return
    sram, rows = sram_rows(design, masters, settings)
    west = setting(settings, "sram_orient_west")
    east = setting(settings, "sram_orient_east")
    def_orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    groups = [c for c in design["components"].values() if c["master"] == PARTITION]
    expected = len(groups) * setting(partition_settings, "lanes", int) // 2
    count = sum(len(row) for row in rows)
    faults = []
    if count != expected:
        faults.append(f"{count} {sram} instances, {expected} expected (two lanes each)")
    pin_edge = facing_edge(masters[sram])
    turned = {"N": pin_edge, "FN": {"west": "east", "east": "west"}.get(pin_edge, pin_edge)}
    for row in rows:
        for index, (component, box) in enumerate(row):
            wanted = def_orient.get(west if index % 2 == 0 else east)
            if component["orient"] != wanted:
                faults.append(f"{component['name']} is {component['orient']}, wanted {wanted} "
                              f"({'west' if index % 2 == 0 else 'east'} of its pair)")
        for index in range(0, len(row) - 1, 2):
            (a, _), (b, _) = row[index], row[index + 1]
            if turned.get(a["orient"]) != "east" or turned.get(b["orient"]) != "west":
                faults.append(f"{a['name']} and {b['name']} do not face each other")
        if len(row) % 2:
            faults.append(f"{row[-1][0]['name']} has no partner")
    report.item("macro orientation", not faults,
                f"{count} SRAMs in {sum(len(row) // 2 for row in rows)} facing pairs ({west} west, {east} east)",
                faults)


# A gap between two hard blocks with nothing between them is a placement
# region of the top when its rows hold logic (taps, fill and decap apart)
# at no less than the top's logic density, its cells over the core less the
# partitions and macros, and otherwise a plain channel, which must be at
# most CHANNEL_LIMIT_UM wide. The top's utilization counts the SRAMs as
# full, so a gap that holds none is compared with the density of the rows.
def check_channels(report, level, design, masters, settings):
    dbu = design["dbu"]
    boxes = macro_boxes(design, masters)
    if level == PARTITION:
        report.item("channels", not boxes, f"{len(boxes)} macros (none expected in the partition)")
        return
    used, free, _, _, macro_area = utilization(design, masters)
    target = (used - macro_area) / (free - macro_area)
    logic = []
    for component in classify(design, masters)[0]:
        master = masters[component["master"]]
        if component["origin"] is not None and "WELLTAP" not in master["class"]:
            logic.append(footprint(component, master, dbu))
    gaps = []
    for axis in (0, 1):
        for a, box_a in boxes:
            for b, box_b in boxes:
                low, high = box_a[2 + axis], box_b[axis]
                if a is b or high <= low:
                    continue
                band = (max(box_a[1 - axis], box_b[1 - axis]), min(box_a[3 - axis], box_b[3 - axis]))
                if band[0] >= band[1]:
                    continue
                between = False
                for c, box_c in boxes:
                    if c is a or c is b:
                        continue
                    if box_c[axis] < high and box_c[2 + axis] > low and \
                            box_c[1 - axis] < band[1] and box_c[3 - axis] > band[0]:
                        between = True
                        break
                if not between:
                    rect = (low, band[0], high, band[1]) if axis == 0 else (band[0], low, band[1], high)
                    gaps.append((a, b, axis, rect))
    faults = []
    widest = 0
    regions = []
    for a, b, axis, rect in gaps:
        held = sum(area((max(c[0], rect[0]), max(c[1], rect[1]), min(c[2], rect[2]), min(c[3], rect[3])))
                   for c in logic if overlap(c, rect))
        density = held / area(rect)
        gap = rect[2 + axis] - rect[axis]
        if density >= target:
            regions.append((density, gap))
            continue
        widest = max(widest, gap)
        if gap > CHANNEL_LIMIT_UM * dbu:
            direction = "east" if axis == 0 else "north"
            faults.append(f"{um(gap, dbu):.3f} um from {a['name']} {direction} to {b['name']}, "
                          f"logic {100 * density:.1f}% against the top's {100 * target:.1f}%")
    figure = f"widest plain channel {um(widest, dbu):.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)"
    if regions:
        figure += (f"; {len(regions)} gaps hold logic at the top's density of {100 * target:.1f}% or more, "
                   f"up to {um(max(gap for _, gap in regions), dbu):.3f} um wide")
    report.item("channels", not faults, figure, faults)


# SPARE CELLS
def read_spares(path):
    if not Path(path).is_file():
        raise ReadError(f"no spare list {path}")
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read the spare list {path}: {error}")
    spares = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 6 or not words[0].startswith(SPARE_PREFIX):
                raise ValueError("six fields wanted, the first starting with spare_")
            spares.append({"name": words[0].replace("\\", ""), "master": words[1], "x": float(words[2]),
                           "y": float(words[3]), "group": int(words[4]), "clock": words[5]})
        except ValueError as error:
            raise ReadError(f"{path}:{number}: cannot read '{line.strip()}': {error}")
    if not spares:
        raise ReadError(f"{path} lists no spare cell")
    return spares


def tie_cell(master):
    return master["class"] in ("CORE TIELOW", "CORE TIEHIGH") or bool(TIE_CELL.match(master["name"]))


def has_clock_pin(master):
    return any(pin["use"] == "CLOCK" for pin in master["pins"])


def plain_components(design):
    return {name.replace("\\", ""): component for name, component in design["components"].items()}


# A net is tied when a tie cell drives it and nothing else does: no other
# cell output, no port of the level and no pin that the LEF does not know.
def tie_driven(design, masters, net_name):
    net = design["nets"].get(net_name)
    if net is None:
        return False
    ties = 0
    for component_name, pin_name in net["pins"]:
        if component_name == "PIN":
            if design["pins"].get(pin_name, {}).get("direction") != "OUTPUT":
                return False
            continue
        component = design["components"].get(component_name)
        master = masters.get(component["master"]) if component else None
        pin = next((p for p in master["pins"] if p["name"] == pin_name), None) if master else None
        if pin is None:
            return False
        if tie_cell(master):
            ties += 1
        elif pin["direction"] != "INPUT":
            return False
    return ties > 0


# Faults of one spare flop against the rule that keeps it off the chains.
def spare_flop_faults(design, masters, component):
    faults = []
    for pin_name in ("SE", "SI", "D"):
        net = design["connections"].get((component["name"], pin_name))
        if net is None:
            faults.append(f"spare flop {component['name']}: {pin_name} has no net")
        elif not tie_driven(design, masters, net):
            faults.append(f"spare flop {component['name']}: {pin_name} is on {net}, not on a tie net")
    net = design["connections"].get((component["name"], "QN"))
    if net is not None:
        faults.append(f"spare flop {component['name']}: QN drives {net}")
    return faults


def check_chains(report, level, design, masters, settings, chain_path, spares):
    chains = setting(settings, "scan_chains", int)
    limit = setting(settings, "scan_chain_limit", int)
    if not Path(chain_path).is_file():
        raise ReadError(f"no chain list {chain_path}")
    # The stitch may write names with or without the escapes that the DEF keeps.
    plain = {name.replace("\\", ""): component for name, component in design["components"].items()}
    members = {}
    seen = set()
    faults = []
    for number, line in enumerate(open(chain_path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("0", "1"):
            raise ReadError(f"{chain_path}:{number}: cannot read '{line.strip()}'")
        chain, order, name = int(words[0]), int(words[1]), words[2].replace("\\", "")
        members.setdefault(chain, []).append(order)
        if name in seen:
            faults.append(f"{name} is listed twice")
        seen.add(name)
        component = plain.get(name)
        if component is None:
            faults.append(f"{name} of chain {chain} is not in the DEF")
        elif not SCAN_FLOP.match(component["master"]):
            faults.append(f"{name} of chain {chain} is a {component['master']}")
    if not members:
        raise ReadError(f"{chain_path} lists no flop")
    for chain, orders in sorted(members.items()):
        if sorted(orders) != list(range(len(orders))):
            faults.append(f"chain {chain} is not numbered 0 to {len(orders) - 1}")
        if len(orders) > CHAIN_LIMIT:
            faults.append(f"chain {chain} has {len(orders)} flops")
    if sorted(members) != list(range(chains)):
        faults.append(f"chains {min(members)} to {max(members)} listed, {chains} set")
    if limit > CHAIN_LIMIT:
        faults.append(f"the flow's chain limit is {limit}")
    # Listed spare flops stay off the chains with SE, SI and D tied.
    spare_flops = set()
    if isinstance(spares, ReadError):
        faults.append(f"spare flops not known: {spares}")
    else:
        spare_flops = {s["name"] for s in spares if SCAN_FLOP.match(s["master"])}
    for name in sorted(spare_flops & seen):
        faults.append(f"spare flop {name} is on a chain")
    loose = [name for name, c in plain.items() if SCAN_FLOP.match(c["master"]) and name not in seen]
    tied = 0
    for name in loose:
        if name in spare_flops:
            flop_faults = spare_flop_faults(design, masters, plain[name])
            faults += flop_faults
            tied += not flop_faults
    unlisted = [name for name in loose if name not in spare_flops]
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops are on no chain, such as {unlisted[0]}")
    spare_off = len(loose) - len(unlisted)
    longest = max(len(orders) for orders in members.values())
    report.item("scan chains", not faults,
                f"{len(members)} chains, {len(seen)} flops, longest {longest} (limit {CHAIN_LIMIT}); "
                f"{spare_off} spare flops off the chains, {tied} with SE/SI/D tied and QN open", faults)


def spare_area(spares, masters):
    return sum(masters[s["master"]]["size"][0] * masters[s["master"]]["size"][1]
               for s in spares if s["master"] in masters)


def check_spares(report, level, design, masters, spares):
    if isinstance(spares, ReadError):
        raise spares
    dbu = design["dbu"]
    plain = plain_components(design)
    faults = []

    # List against the DEF
    listed = {}
    for spare in spares:
        if spare["name"] in listed:
            faults.append(f"{spare['name']} is listed twice")
        listed[spare["name"]] = spare
        component = plain.get(spare["name"])
        if spare["master"] not in masters:
            faults.append(f"{spare['name']}: no LEF for {spare['master']}")
        if component is None:
            faults.append(f"{spare['name']} is not in the DEF")
            continue
        if component["master"] != spare["master"]:
            faults.append(f"{spare['name']} is a {component['master']} in the DEF, listed as {spare['master']}")
        if component["origin"] is None:
            faults.append(f"{spare['name']} is not placed")
            continue
        x, y = (value / dbu for value in component["origin"])
        if abs(x - spare["x"]) > 0.001 + 1e-9 or abs(y - spare["y"]) > 0.001 + 1e-9:
            faults.append(f"{spare['name']} is at ({x:.3f}, {y:.3f}), listed at ({spare['x']:.3f}, {spare['y']:.3f})")
        if component["status"] != "FIXED":
            faults.append(f"{spare['name']} is {component['status']}, not FIXED")
    for name in sorted(plain):
        if name.startswith(SPARE_PREFIX) and name not in listed:
            faults.append(f"{name} is in the DEF but not listed")

    # Groups, tie nets and pins
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    flops = 0
    for group, members in sorted(groups.items()):
        ties = [s for s in members if s["master"] in masters and tie_cell(masters[s["master"]])]
        if len(ties) != 1:
            faults.append(f"group {group} has {len(ties)} tie cells")
            continue
        tie = plain.get(ties[0]["name"])
        tie_net = None
        if tie is not None:
            outputs = [p["name"] for p in masters[tie["master"]]["pins"] if p["direction"] == "OUTPUT"]
            tie_net = next((design["connections"].get((tie["name"], pin)) for pin in outputs
                            if (tie["name"], pin) in design["connections"]), None)
            if tie_net is None:
                faults.append(f"group {group}: tie cell {tie['name']} drives no net")
            elif not tie_driven(design, masters, tie_net):
                faults.append(f"group {group}: tie net {tie_net} has another driver")
        group_flops = 0
        for spare in members:
            if spare is ties[0] or spare["master"] not in masters:
                continue
            master = masters[spare["master"]]
            clocked = has_clock_pin(master)
            group_flops += clocked
            if clocked and spare["clock"] == "-":
                faults.append(f"{spare['name']} is a flop listed without a clock")
            elif not clocked and spare["clock"] != "-":
                faults.append(f"{spare['name']} has no clock pin but is listed on {spare['clock']}")
            component = plain.get(spare["name"])
            if component is None or tie_net is None or component["master"] != spare["master"]:
                continue
            for pin in master["pins"]:
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                net = design["connections"].get((component["name"], pin["name"]))
                if pin["use"] == "CLOCK":
                    used = design["nets"].get(net, {}).get("use")
                    if net is None or net == tie_net:
                        faults.append(f"{spare['name']}: {pin['name']} is on {net or 'no net'}, not on a clock")
                    elif net != spare["clock"] and used != "CLOCK":
                        faults.append(f"{spare['name']}: {pin['name']} is on {net}, listed on {spare['clock']}")
                elif pin["direction"] == "INPUT":
                    if net != tie_net:
                        faults.append(f"{spare['name']}: {pin['name']} is on {net or 'no net'}, "
                                      f"not on the group's tie net {tie_net}")
                elif net is not None:
                    faults.append(f"{spare['name']}: output {pin['name']} drives {net}")
        flops += group_flops
        wanted = LEVELS[level]["spare_flops_per_group"]
        if group_flops < wanted:
            faults.append(f"group {group} holds {group_flops} flops, at least {wanted} wanted")

    # Count and area
    low, high = LEVELS[level]["spare_cells"]
    area_limit = LEVELS[level]["spare_area_um2"]
    total = spare_area(spares, masters)
    if not low <= len(spares) <= high:
        faults.append(f"{len(spares)} spare cells, {low} to {high} wanted")
    if total > area_limit:
        faults.append(f"{total:.1f} um2 of spare cells, at most {area_limit:.1f} um2 wanted")
    figure = (f"{len(spares)} cells (limit {low} to {high}), {flops} flops, {len(groups)} groups, "
              f"{total:.1f} um2 (limit {area_limit:.1f} um2)")
    if LEVELS[level]["spare_flops_per_group"]:
        figure += f", at least {LEVELS[level]['spare_flops_per_group']} flop a group"
    report.item("spares", not faults, figure, faults)


def physical_cell(master):
    return (master["class"].startswith("CORE SPACER") or "WELLTAP" in master["class"]
            or "ENDCAP" in master["class"] or "DECAP" in master["name"])


# Each group's centre is the middle of the bounding box of its cells as
# placed in the DEF; a listed cell missing there is left to the spares item.
def check_spare_distance(report, level, design, masters, spares):
    if isinstance(spares, ReadError):
        raise spares
    dbu = design["dbu"]
    plain = plain_components(design)
    boxes = {}
    for spare in spares:
        component = plain.get(spare["name"])
        if component is None or component["origin"] is None or component["master"] not in masters:
            continue
        box = footprint(component, masters[component["master"]], dbu)
        old = boxes.get(spare["group"], box)
        boxes[spare["group"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not boxes:
        raise ReadError("no listed spare cell is placed in the DEF")
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]

    spare_names = {spare["name"] for spare in spares}
    distances = []
    for name, component in plain.items():
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF for {component['master']}")
        if (component["origin"] is None or master["class"].startswith("BLOCK") or physical_cell(master)
                or name in spare_names or name.startswith(SPARE_PREFIX)):
            continue
        box = footprint(component, master, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) ** 0.5 / dbu
        distances.append((nearest, name, x / dbu, y / dbu))
    if not distances:
        raise ReadError("no placed standard cell")

    limit = LEVELS[level]["spare_distance_um"]
    worst = max(distances)
    far = sorted((entry for entry in distances if entry[0] > limit), reverse=True)
    faults = [f"{name} at ({x:.3f}, {y:.3f}) is {distance:.3f} um from the nearest spare group"
              for distance, name, x, y in far]
    if len(far) > 10:
        faults = faults[:9] + [f"{len(far)} cells beyond {limit:.1f} um in all"]
    figure = (f"{worst[0]:.3f} um at {worst[1]} (limit {limit:.1f} um), {len(distances)} cells, "
              f"{len(centres)} groups")
    serdes = [entry for entry in distances if entry[1].startswith(SERDES_BUFFER)]
    if serdes:
        farthest = max(serdes)
        figure += f"; SerDes port buffers {farthest[0]:.3f} um at {farthest[1]} ({len(serdes)} buffers)"
    elif level != PARTITION:
        figure += "; no SerDes port buffers (serdes_buffer*) found"
    report.item("spare distance", not faults, figure, faults)


# SPARE CLOCKS
class TraceFault(Exception):
    pass


def net_drivers(design, masters, net_name):
    drivers = []
    for component_name, pin_name in design["nets"][net_name]["pins"]:
        if component_name == "*":
            continue
        if component_name == "PIN":
            port = design["pins"].get(pin_name)
            if port is None:
                raise ReadError(f"net {net_name} names port {pin_name}, which the DEF does not list")
            if port["direction"] is None:
                raise ReadError(f"port {pin_name} has no direction")
            if port["direction"] == "INPUT":
                drivers.append((None, pin_name))
            continue
        component = design["components"].get(component_name)
        if component is None:
            raise ReadError(f"net {net_name} names {component_name}, which the DEF does not list")
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF for {component['master']}")
        pin = next((p for p in master["pins"] if p["name"] == pin_name), None)
        if pin is None:
            raise ReadError(f"{component['master']} has no pin {pin_name}")
        if pin["direction"] in ("OUTPUT", "INOUT") and pin["use"] not in ("POWER", "GROUND"):
            drivers.append((component, pin_name))
    return drivers


def clock_input(component, master):
    if CLOCK_GATE.match(master["name"]):
        pins = [p["name"] for p in master["pins"] if p["use"] == "CLOCK"]
    else:
        pins = [p["name"] for p in master["pins"]
                if p["direction"] == "INPUT" and p["use"] not in ("POWER", "GROUND")]
    if len(pins) != 1:
        raise ReadError(f"{master['name']} has {len(pins)} clock inputs, one wanted")
    return pins[0]


# A root is named "port NAME" or by its instance, without the DEF's escapes;
# the clock gates passed on the way come back with it.
def trace_clock(design, masters, net_name):
    seen = []
    gates = []
    while True:
        plain = net_name.replace("\\", "")
        if net_name in seen:
            raise TraceFault(f"the trace loops at net {plain}")
        seen.append(net_name)
        if net_name not in design["nets"]:
            raise TraceFault(f"net {plain} is not in the NETS section")
        drivers = net_drivers(design, masters, net_name)
        if not drivers:
            raise TraceFault(f"net {plain} has no driver")
        if len(drivers) > 1:
            raise TraceFault(f"net {plain} has {len(drivers)} drivers")
        component, pin_name = drivers[0]
        if component is None:
            return "port " + pin_name.replace("\\", ""), gates
        name = component["name"].replace("\\", "")
        master = masters[component["master"]]
        if CLOCK_GATE.match(master["name"]):
            gates.append(name)
        elif not CLOCK_BUFFER.match(master["name"]):
            return name, gates
        pin_name = clock_input(component, master)
        net_name = design["connections"].get((component["name"], pin_name))
        if net_name is None:
            raise TraceFault(f"{name} {pin_name} is unconnected")


def pattern_name(pattern):
    return pattern.strip("^$").replace("\\", "")


def check_spare_clocks(report, level, design, masters, spares):
    if isinstance(spares, ReadError):
        raise spares
    plain = plain_components(design)
    faults = []
    roots = {}
    gated = 0
    broken = 0
    for spare in spares:
        master = masters.get(spare["master"])
        if master is None or not has_clock_pin(master):
            continue
        component = plain.get(spare["name"])
        if component is None:
            faults.append(f"{spare['name']} is not in the DEF")
            broken += 1
            continue
        if component["master"] not in masters:
            raise ReadError(f"no LEF for {component['master']}")
        clock_pins = [p["name"] for p in masters[component["master"]]["pins"] if p["use"] == "CLOCK"]
        if len(clock_pins) != 1:
            faults.append(f"{spare['name']}: {component['master']} has {len(clock_pins)} clock pins")
            broken += 1
            continue
        net_name = design["connections"].get((component["name"], clock_pins[0]))
        if net_name is None:
            faults.append(f"{spare['name']}: {clock_pins[0]} is unconnected")
            broken += 1
            continue
        try:
            root, gates = trace_clock(design, masters, net_name)
        except TraceFault as fault:
            faults.append(f"{spare['name']}: {fault}")
            broken += 1
            continue
        if gates:
            faults.append(f"{spare['name']} is gated by {', '.join(gates)} below {root}")
            gated += 1
            continue
        roots[root] = roots.get(root, 0) + 1
    if not roots and not faults:
        raise ReadError("the spare list holds no flop")

    # Minimum counts
    shortfalls = []
    for pattern, minimum in LEVELS[level]["spare_clock_roots"].items():
        matched = [root for root in roots if re.search(pattern, root)]
        count = sum(roots[root] for root in matched)
        if count < minimum:
            name = matched[0] if len(matched) == 1 else pattern_name(pattern)
            shortfalls.append(f"{name} has {count} spare flop{'' if count == 1 else 's'}, at least {minimum}")
    faults = shortfalls + faults

    flops = sum(roots.values())
    figure = f"{flops} flops on {len(roots)} clock{'' if len(roots) == 1 else 's'}"
    if roots:
        figure += ": " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
    if gated or broken:
        figure += f"; {gated} gated, {broken} not traced"
    report.item("spare clocks", not faults, figure, faults)


def layer_range(text, layers):
    match = re.fullmatch(r"(\w+)-(\w+)", text.strip())
    if not match or match.group(1) not in layers or match.group(2) not in layers:
        raise ReadError(f"layer range {text!r}")
    return layers.index(match.group(1)), layers.index(match.group(2))


def check_layers(report, level, design, masters, settings, layers):
    top_signal = layers.index(LEVELS[level]["top_signal_layer"])
    top_supply = layers.index(LEVELS[level]["top_supply_layer"])
    ranges = {}
    if "max_routing_layer" in settings or "min_routing_layer" in settings:
        text = f"{setting(settings, 'min_routing_layer')}-{setting(settings, 'max_routing_layer')}"
        ranges["signal"] = layer_range(text, layers)
    else:
        ranges["signal"] = layer_range(setting(settings, "signal_layers"), layers)
        ranges["clock"] = layer_range(setting(settings, "clock_layers"), layers)
    faults = [f"{kind} routing reaches {layers[high]}" for kind, (low, high) in ranges.items() if high > top_signal]
    figure = ", ".join(f"{kind} {layers[low]} to {layers[high]}" for kind, (low, high) in ranges.items())
    report.item("routing layers", not faults, f"settings: {figure} (limit {layers[top_signal]})", faults)


def check_def_layers(report, level, design, layers):
    top_signal = layers.index(LEVELS[level]["top_signal_layer"])
    top_supply = layers.index(LEVELS[level]["top_supply_layer"])
    faults = []
    used = set()
    for name, pin in design["pins"].items():
        for layer, *_ in pin_box(pin):
            if layer not in layers:
                raise ReadError(f"pin {name} is on unknown layer {layer}")
            if not pin["special"]:
                used.add(layer)
            ceiling = top_supply if pin["special"] else top_signal
            if layers.index(layer) > ceiling:
                faults.append(f"{'supply' if pin['special'] else 'signal'} pin {name} is on {layer}")
    for layer in sorted(design["signal_layers"]):
        if layer not in layers:
            raise ReadError(f"signal wiring on unknown layer {layer}")
        if layers.index(layer) > top_signal:
            faults.append(f"signal wiring on {layer}")
    for layer in sorted(design["supply_layers"]):
        if layer in layers and layers.index(layer) > top_supply:
            faults.append(f"supply wiring on {layer}")
    def listed(names):
        return "/".join(sorted(names, key=layers.index)) or "none"
    report.item("layers in the DEF", not faults,
                f"signal pins {listed(used)}, signal wiring {listed(design['signal_layers'])}, "
                f"supply {listed(layer for layer in design['supply_layers'] if layer in layers)}", faults)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--chains", help="chain list written by the scan stitch")
    parser.add_argument("--spares", help="spare list written at detailed placement")
    parser.add_argument("--settings", help="the level's flow settings")
    parser.add_argument("--partition-settings", help="the partition's flow settings")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")))
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's")
    args = parser.parse_args()

    layout = Path(args.build) / args.level / "layout"
    def_path = args.def_path or layout / "3_place.def"
    chain_path = args.chains or layout / "scan_chains.txt"
    spare_path = args.spares or layout / "spares.txt"
    settings_path = args.settings or ROOT / "flow" / args.level / "settings.tcl"
    partition_path = args.partition_settings or ROOT / "flow" / PARTITION / "settings.tcl"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "fakeregfile_64x64.lef"]
    if args.level != PARTITION and not args.lef:
        lefs.append(Path(args.build) / PARTITION / "layout" / f"{PARTITION}.lef")
    lefs += [Path(path) for path in args.lef]

    print(f"{args.level}: {def_path}")
    report = Report()
    try:
        settings = read_settings(settings_path)
        partition_settings = read_settings(partition_path)
        masters, layers, sites = read_lef(lefs)
        design = read_def(def_path)
        design["sites"] = sites
    except ReadError as error:
        for name in ITEMS:
            report.item(name, False, f"not read: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    try:
        spares = read_spares(spare_path)
    except ReadError as error:
        spares = error

    report.guard("utilization", lambda: check_utilization(report, args.level, design, masters))
    report.guard("keep-outs", lambda: check_keepouts(report, args.level, design, masters, settings))
    report.guard("pin sides", lambda: check_pins(report, args.level, design, masters, settings,
                                                 partition_settings))
    report.guard("macro orientation", lambda: check_orientation(report, args.level, design, masters, settings,
                                                                partition_settings))
    report.guard("channels", lambda: check_channels(report, args.level, design, masters, settings))
    report.guard("scan chains", lambda: check_chains(report, args.level, design, masters, settings, chain_path,
                                                     spares))
    report.guard("spares", lambda: check_spares(report, args.level, design, masters, spares))
    report.guard("spare distance", lambda: check_spare_distance(report, args.level, design, masters, spares))
    report.guard("spare clocks", lambda: check_spare_clocks(report, args.level, design, masters, spares))
    report.guard("routing layers", lambda: check_layers(report, args.level, design, masters, settings, layers))
    report.guard("layers in the DEF", lambda: check_def_layers(report, args.level, design, layers))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
