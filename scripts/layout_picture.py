import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Drawn in this order. The name rules are tried in this order too, on names
# without escapes, after the clock cells, which are the drivers of clock nets.
UNITS = [
    ("other", "other top cells", 0xb8b8b8, None),
    ("write", "deskew write side", 0x1f5fbf, r"\.u_lane_.\.(staged_|write_pointer|ctrl_flags|sync_flags)|\.u_ram\.write_"),
    ("read", "deskew read side", 0x6cc4ec, r"^g_pair\["),
    ("aligner", "aligner", 0xd62728, r"^u_aligner\."),
    ("egress", "egress mux", 0xf59b1a, r"^u_egress\."),
    ("register", "register port, top regs", 0x9b4dca, r"^u_(register_port|top_registers)\."),
    ("serdes", "SerDes port buffers", 0x2ca02c, None),
    ("clock", "clock tree cells", 0x101010, None),
]

PIN_GROUPS = [
    ("SerDes", r"^(serdes_|rx_clk)", 0x186018),
    ("core_clk", r"^core_clk$", 0xe0007a),
    ("egress", r"^egress_", 0xf59b1a),
    ("register\nport and\ntest", r".", 0x9b4dca),
]

OVERFLOW_LEVELS = [(1, "1 to 2", 0xf7d84a), (3, "3 to 5", 0xf08a24), (6, "6 to 9", 0xd7301f),
                   (10, "10 or more", 0x7f0000)]
ORIENT = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
          "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
ORIENT_NAME = {"S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SRAM_COUNT, CLOCK_PORT, TILE, WIDTH = 12, "core_clk", 4.0, 1200


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    return match[1] if match else ""


def wire_segments(routing, scale):
    for piece in re.split(r"\bNEW\b", routing):
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", piece.split("RECT")[0]):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        yield from zip(points, points[1:])


def read_design(args):
    macros = {}
    for path in args.lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            macros[name] = (float(size[1]), float(size[2]), kind[1].split() if kind else [])
    text = read_text(args.def_file)
    die = re.search(rf"^DIEAREA\s*{POINT}\s*{POINT}", text, re.M)
    if not die:
        fail(f"{args.def_file} has no DIEAREA")
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    design = {"name": re.search(r"^DESIGN\s+(\S+)", text, re.M)[1], "partitions": [], "srams": [],
              "die": db.DBox(*(int(value) / scale for value in die.groups())), "cells": {}, "pins": [], "nets": []}

    # COMPONENTS
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
        name = name.replace("\\", "")
        if master not in macros:
            fail(f"no LEF macro {master} for {name}")
        width, height, kind = macros[master]
        location = re.search(rf"\+\s*(?:PLACED|FIXED|COVER)\s*{POINT}\s*(\w+)", rest)
        if not location or kind[1:2] in (["SPACER"], ["WELLTAP"]) or kind[:1] == ["ENDCAP"]:
            continue
        trans = db.DTrans(ORIENT[location[3]])
        box = trans * db.DBox(0, 0, width, height)
        shift = db.DVector(int(location[1]) / scale - box.left, int(location[2]) / scale - box.bottom)
        if kind[:1] == ["BLOCK"]:
            origin = trans * db.DPoint(0, 0) + shift
            design["srams" if "u_sram" in name else "partitions"].append((name, box.moved(shift), origin, location[3]))
        else:
            design["cells"][name] = box.moved(shift)
    if not design["partitions"]:
        fail(f"no partition in {args.def_file}")
    if len(design["srams"]) != SRAM_COUNT:
        fail(f"{len(design['srams'])} SRAMs in {args.def_file}, {SRAM_COUNT} expected")

    # PINS AND NETS
    for name, body in re.findall(r"-\s+(\S+)\s+\+\s*NET([^;]*);", section(text, "PINS")):
        location = re.search(rf"\+\s*(?:PLACED|FIXED)\s*{POINT}", body)
        if location and "SPECIAL" not in body:
            design["pins"].append((name.replace("\\", ""), int(location[1]) / scale, int(location[2]) / scale))
    for name, body in re.findall(r"-\s+(\S+)([^;]*);", section(text, "NETS")):
        head, _, rest = body.partition("+")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        clock = re.search(r"\bUSE\s+CLOCK\b", rest) is not None
        design["nets"].append((pins, clock, list(wire_segments(rest.partition("ROUTED")[2], scale)) if clock else []))
    return design


# The trunk is every clock net on a path from the clock port to a
# partition's clock pin.
def trunk_nets(design, port):
    nets = design["nets"]
    drives, drivers, inputs = {}, {}, collections.defaultdict(list)
    for index, (pins, clock, _) in enumerate(nets):
        for inst, pin in pins if clock else []:
            if pin in ("Y", "GCLK") or (inst, pin) == ("PIN", port):
                drives[inst], drivers[index] = index, inst
            else:
                inputs[inst].append(index)
    forward = [index for index, (pins, _, _) in enumerate(nets) if ("PIN", port) in pins]
    for index in forward:
        forward += [drives[inst] for inst, _ in nets[index][0] if drives.get(inst) not in forward + [None]]
    backward = [index for name, *_ in design["partitions"] for index in inputs[name]]
    for index in backward:
        backward += [net for net in inputs.get(drivers.get(index), []) if net not in backward]
    trunk = set(forward) & set(backward)
    return trunk, {drivers[index] for index in trunk} - {"PIN"}, set(drives) - {"PIN"}


def classify(design, clock_cells):
    cells = design["cells"]
    units = {}
    for name in cells:
        matches = ["clock"] if name in clock_cells else [unit for unit, _, _, rule in UNITS
                                                         if rule and re.search(rule, name)]
        if matches:
            units[name] = matches[0]

    # Unnamed logic and buffers take the unit that most of their labelled
    # neighbours have, one net step at a time. Clock, scan and wide nets
    # would join every unit, so they are left out.
    members = collections.defaultdict(list)
    for pins, clock, _ in design["nets"]:
        loads = [inst for inst, pin in pins if inst in cells and pin not in ("SI", "SE", "CLK")]
        for inst in loads if not clock and len(loads) <= 32 else []:
            members[inst].append(loads)
    open_cells = [name for name in cells if name not in units]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(units[other] for net in members[name] for other in net if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]

    floor = min(box.bottom for _, box, _, _ in design["partitions"])
    units.update({name: "serdes" for name, box in cells.items() if box.top <= floor})
    return {name: units.get(name, "other") for name in cells}


# Spare cells from the flow's list (name master x y group clock), drawn
# over their unit. A name that the DEF lacks stops the picture.
def read_marked(path, cells):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            fail(f"{path}:{number}: cannot parse '{line}'")
        name = words[0].replace("\\", "")
        if name not in cells:
            fail(f"{path}:{number}: {name} is not a cell of the DEF")
        names.append(name)
    return names


def draw(design, args):
    layout = db.Layout()
    top = layout.create_cell(design["name"])
    styles, legend, labels, die = [], [], [], design["die"]

    def layer(fill, frame=None, dither=0, width=1, text=None):
        styles.append((len(styles) + 1, fill, fill if frame is None else frame, dither, width))
        shapes = top.shapes(layout.layer(len(styles), 0))
        if text:
            legend.append((text, shapes))
        return shapes

    def label(text, x, y, halign=1):
        labels.append(db.DText(text, db.DTrans(db.DVector(x, y))))
        labels[-1].halign, labels[-1].valign = halign, 1

    layer(0xffffff, 0x202020, 1, 2).insert(die)
    for shapes, blocks in ((layer(0xf4ecd8, 0x8a6a30, 0, 2, "partition"), design["partitions"]),
                           (layer(0xfff6c0, 0x8a6d00, 0, 1, "SRAM, by deskew pair"), design["srams"])):
        for _, box, _, _ in blocks:
            shapes.insert(box)
    origins = layer(0x5a4520, text="master origin corner")

    if args.congestion:
        report = read_text(args.congestion)
        entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
        if len(entries) != report.count("violation type:"):
            fail(f"unparsed entries in {args.congestion}")
        tiles = collections.Counter()
        for overflow, x0, y0, x1, y1 in entries:
            tiles[int((float(x0) + float(x1)) / 2 // TILE), int((float(y0) + float(y1)) / 2 // TILE)] += int(overflow)
        for (low, text, colour), high in zip(OVERFLOW_LEVELS, [level for level, *_ in OVERFLOW_LEVELS[1:]] + [1e9]):
            shapes = layer(colour, text=f"overflow {text} tracks")
            for (column, row), total in tiles.items():
                if low <= total < high:
                    shapes.insert(db.DBox(column, row, column + 1, row + 1) * TILE)
        caption = [f"{design['name']}: global-route overflow", f"{len(entries)} gcells, {sum(tiles.values())} tracks",
                   f"summed on {TILE:g} um tiles", f"from {os.path.basename(args.congestion)}"]
    else:
        trunk, trunk_cells, clock_cells = trunk_nets(design, CLOCK_PORT)
        units = classify(design, clock_cells)
        counts = collections.Counter(units.values())
        unit_layers = {unit: layer(colour, text=f"{text} ({counts[unit]})") for unit, text, colour, _ in UNITS}
        for name, box in design["cells"].items():
            unit_layers[units[name]].insert(box.enlarged(0.15))
        trunk_layer = layer(0xe0007a, 0x600030, text=f"{CLOCK_PORT} trunk ({len(trunk)} nets)")
        for index in trunk:
            for (x0, y0), (x1, y1) in design["nets"][index][2]:
                trunk_layer.insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(0.6))
        for name in trunk_cells:
            trunk_layer.insert(design["cells"][name].enlarged(1.2))
        if args.mark:
            marked = read_marked(args.mark, design["cells"])
            marked_layer = layer(0x00c8a0, 0x004030, text=f"spare cells ({len(marked)})")
            for name in marked:
                marked_layer.insert(design["cells"][name].enlarged(0.6))
        caption = [f"{design['name']}: placement", f"from {os.path.basename(args.def_file)}",
                   "unnamed cells take the unit", "of the cells they drive or load"]

    # BLOCK LABELS
    # A triangle marks the corner where the master's origin lands, so a
    # mirrored block shows it on the other side.
    for is_sram, (name, box, origin, orient) in [(False, item) for item in design["partitions"]] + \
            [(True, item) for item in design["srams"]]:
        size = 2.5 if is_sram else 5.0
        step = db.DVector(size if origin.x < box.center().x else -size, size if origin.y < box.center().y else -size)
        origins.insert(db.DPolygon([origin, origin + db.DVector(step.x, 0), origin + db.DVector(0, step.y)]))
        text = re.search(r"\d+", name)[0] if is_sram else f"{name} {ORIENT_NAME.get(orient, '')}"
        label(text.strip(), box.center().x, box.center().y)

    # PINS
    pin_groups = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        pin_groups[next(group for group in PIN_GROUPS if re.search(group[1], name))].append((x, y))
    for (text, _, colour), points in pin_groups.items():
        shapes, single = layer(colour), len(points) == 1
        for x, y in points:
            reach = {(0, 3): die.top - y, (0, -3): y - die.bottom, (-3, 0): x - die.left, (3, 0): die.right - x}
            out = db.DVector(*min(reach, key=reach.get))
            shapes.insert(db.DBox(db.DPoint(x, y), db.DPoint(x, y) + out).enlarged(0.2))
        x, y = (sum(values) / len(points) for values in zip(*points))
        if y > die.top - 1 and single:
            label(text, x + 2, die.top + 5, 0)
        elif y > die.top - 1 or y < die.bottom + 1:
            label(f"{text} pins", x, die.top + 11 if y > die.top - 1 else die.bottom - 7)
        else:
            for line, part in enumerate(f"{text} pins".split("\n")):
                label(part, die.left - 5, y + 5 - 5 * line, halign=2)

    # LEGEND
    left = die.right + 8
    for line, text in enumerate(caption):
        label(text, left, die.top - 5 * line, halign=0)
    for line, (text, shapes) in enumerate(legend):
        y = die.top - 8 - 5 * len(caption) - 7.5 * line
        shapes.insert(db.DBox(left, y - 2, left + 5, y + 2))
        label(text, left + 8, y, halign=0)

    # RENDER
    # Layers are drawn in list order, so the labels go last.
    texts = layer(0x000000)
    for item in labels:
        texts.insert(item)
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-font", "0"), ("apply-text-trans", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, dither, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color, node.frame_color, node.dither_pattern, node.width = fill, frame, dither, width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die.left - 45, die.bottom - 14, die.right + 118, die.top + 16)
    view.save_image_with_options(args.output, WIDTH, round(WIDTH * area.height() / area.width()), 0, 1, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description="Draw a placement or congestion picture of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="OUTPUT.png")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--congestion", metavar="REPORT", help="draw this global-route congestion report instead")
    parser.add_argument("--mark", metavar="SPARES", help="draw the cells of this spare list on top")
    args = parser.parse_args()
    start = time.time()
    draw(read_design(args), args)
    print(f"wrote {args.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
