#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUT = HERE
DBU = 1000

# A small top with two partitions of four lanes and one cluster of four
# SRAMs, built to the same rules as the real one. Each bad case changes one
# thing and names the item that must fail.
GROUP_WIDTH = 50.0
GROUP_HEIGHT = 20.0
DIE = (2 * GROUP_WIDTH, 56.0)
SRAM = (8.36, 28.0)
COLUMN = 16.416
ROW = 0.27
SITE = 0.054
HALO_X = 1.08
HALO_Y = 0.54
FLOP = ("SDFHx1_ASAP7_75t_R", 1.080)
LOGIC = ("NAND2x1_ASAP7_75t_R", 0.216)
SERDES_BUFFER = "BUFx4_ASAP7_75t_L"

# Spare groups are laid row by row at their LEF widths. Six groups line the
# band between the partitions and the SRAMs and one sits halfway up each logic
# column, whose logic leaves the group's rows free.
SPARE_TIE = ("TIELOx1_ASAP7_75t_R", 0.162)
SPARE_FLOP = ("SDFHx1_ASAP7_75t_R", 1.350)
SPARE_GATES = [("NAND2x1_ASAP7_75t_R", 0.324, ["A", "B"]), ("INVx1_ASAP7_75t_R", 0.162, ["A"])]
SPARE_WIDTH = 6.0
CLOCK_MUX = ("AO22x2_ASAP7_75t_R", 0.540)
CLOCK_BUFFER = ("BUFx4_ASAP7_75t_R", 0.378)
CLOCK_INVERTER = ("INVx2_ASAP7_75t_R", 0.216)
CLOCK_GATE = ("ICGx1_ASAP7_75t_R", 0.972)
BAND_Y = 22.14
COLUMN_SPARE_Y = 41.04


def dbu(value):
    return round(value * DBU)


def sram_places(shift_east=0.0):
    width = 4 * SRAM[0] + 2 * COLUMN
    west = DIE[0] / 2 - width / 2
    west = round(west / SITE) * SITE
    places = []
    for slot in range(4):
        x = west + (slot // 2) * (2 * SRAM[0] + COLUMN)
        if slot % 2:
            x += SRAM[0] + COLUMN
        if slot >= 2:
            x += shift_east
        places.append((x, DIE[1] - SRAM[1], "FN" if slot % 2 == 0 else "N"))
    return places


def rows(keepouts):
    lines = []
    bottom = GROUP_HEIGHT + HALO_Y
    y = round((bottom + ROW - 1e-9) // ROW * ROW, 3)
    if y < bottom:
        y += ROW
    index = 0
    while y + ROW <= DIE[1] + 1e-9:
        start = 0.0
        spans = []
        for x0, y0, x1, y1 in sorted(keepouts):
            if y < y1 and y + ROW > y0:
                spans.append((start, x0))
                start = x1
        spans.append((start, DIE[0]))
        for left, right in spans:
            left = -(-left // SITE) * SITE
            sites = int((right - left + 1e-9) // SITE)
            if sites > 0:
                lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(left)} {dbu(y)} "
                             f"{'N' if index % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
                index += 1
        y = round(y + ROW, 3)
    return lines


def pin(name, direction, layer, x, y, width, height):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} ( {-dbu(width / 2)} {-dbu(height / 2)} ) "
            f"( {dbu(width / 2)} {dbu(height / 2)} )\n        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")


def south(name, x):
    return pin(name, "INPUT", "M5", x, 0.15, 0.024, 0.3)


def north(name, x, layer="M5"):
    return pin(name, "OUTPUT", layer, x, DIE[1] - 0.15, 0.024, 0.3)


def west(name, y):
    return pin(name, "INPUT", "M4", 0.15, y, 0.3, 0.024)


# SPARE GROUPS
def spare_group(group, centre_x, centre_y, gates, flops=2):
    cells = [(f"spare_g{group:02d}_tie", SPARE_TIE)]
    cells += [(f"spare_g{group:02d}_ff{index}", SPARE_FLOP) for index in range(flops)]
    for index in range(gates):
        master, width, _ = SPARE_GATES[index % len(SPARE_GATES)]
        cells.append((f"spare_g{group:02d}_gate{index}", (master, width)))
    rows = 1
    used = 0.0
    for _, (_, width) in cells:
        if used + width > SPARE_WIDTH:
            rows += 1
            used = 0.0
        used += width
    left = round((centre_x - SPARE_WIDTH / 2) / SITE) * SITE
    bottom = round((centre_y - rows * ROW / 2) / ROW) * ROW
    placed = []
    x, y = left, bottom
    for cell_name, (master, width) in cells:
        if x + width > left + SPARE_WIDTH:
            x, y = left, y + ROW
        placed.append({"name": cell_name, "master": master, "x": round(x, 3), "y": round(y, 3), "group": group})
        x += width
    return placed


def spare_lines(spares, clocks):
    components = [f"    - {s['name']} {s['master']} + FIXED ( {dbu(s['x'])} {dbu(s['y'])} ) N ;" for s in spares]
    listed = ["# name master x y group clock"]
    listed += [f"{s['name']} {s['master']} {s['x']:.3f} {s['y']:.3f} {s['group']} {clocks.get(s['name'], '-')}"
               for s in spares]
    return components, listed


# Every input of a group's gates and flops sits on its tie net and outputs
# stay open. The moved pin, if any, is left off its tie net.
def spare_nets(spares, moved=None):
    inputs = {master: pins for master, _, pins in SPARE_GATES}
    inputs[SPARE_FLOP[0]] = ["D", "SE", "SI"]
    ties = {}
    for spare in spares:
        tie = ties.setdefault(spare["group"], [f"( spare_g{spare['group']:02d}_tie L )"])
        pins = inputs.get(spare["master"], [])
        tie += [f"( {spare['name']} {pin} )" for pin in pins if (spare["name"], pin) != moved]
    return [f"    - spare_g{group:02d}_tie_net {' '.join(pins)} + USE SIGNAL ;"
            for group, pins in sorted(ties.items())]


# CLOCK TREES
# Each root drives one buffer, or two inverters, and two leaf buffers, which
# take the root's spare flops in turn. A gated flop gets a clock gate of its
# own on its leaf. The first net carries the source pins as given, so that a
# port net can reach other cells too.
def clock_tree(net, source_pins, flops, inverters=False, gated=()):
    cells = []
    nets = []
    stages = [("inverter", CLOCK_INVERTER)] * 2 if inverters else [("buffer", CLOCK_BUFFER)]
    pins = list(source_pins)
    net_name = net
    for index, (kind, master) in enumerate(stages):
        cell = f"clock_{kind}_{net}_{index}"
        cells.append((cell, master))
        nets.append(f"    - {net_name} {' '.join(pins)} ( {cell} A ) + USE CLOCK ;")
        pins = [f"( {cell} Y )"]
        net_name = f"{net}_stage_{index}"
    leaves = [f"clock_leaf_{net}_{index}" for index in range(2)]
    nets.append(f"    - {net_name} {' '.join(pins)} {' '.join(f'( {leaf} A )' for leaf in leaves)} + USE CLOCK ;")
    sinks = {leaf: [] for leaf in leaves}
    for index, flop in enumerate(flops):
        leaf = leaves[index % 2]
        if flop in gated:
            gate = f"clock_gate_{flop}"
            cells.append((gate, CLOCK_GATE))
            sinks[leaf].append(f"( {gate} CLK )")
            nets.append(f"    - {flop}_gated_clock ( {gate} GCLK ) ( {flop} CLK ) + USE CLOCK ;")
        else:
            sinks[leaf].append(f"( {flop} CLK )")
    for leaf in leaves:
        cells.append((leaf, CLOCK_BUFFER))
        nets.append(f"    - {leaf}_net ( {leaf} Y ) {' '.join(sinks[leaf])} + USE CLOCK ;")
    return cells, nets


# The top's spare flops in the logic columns take the register clock and
# the band's the core clock, as the flow gives the nearest register's clock.
# A short register clock keeps only its first flop.
def top_clocks(spares, register_flops=None, gated=()):
    flops = [s for s in spares if s["master"] == SPARE_FLOP[0]]
    register = [s["name"] for s in flops if s["group"] >= 6][:register_flops]
    core = [s["name"] for s in flops if s["name"] not in register]
    cells = [("u_core_clock_mux.u_mux", CLOCK_MUX), ("u_reg_clock_mux.u_mux", CLOCK_MUX)]
    nets = ["    - core_clk ( PIN core_clk ) ( u_core_clock_mux.u_mux A1 ) + USE CLOCK ;",
            "    - reg_clk ( PIN reg_clk ) ( u_reg_clock_mux.u_mux A1 ) + USE CLOCK ;"]
    for net, mux, names, inverters in (("core_clock", "u_core_clock_mux.u_mux", core, False),
                                       ("reg_clock", "u_reg_clock_mux.u_mux", register, True)):
        tree_cells, tree_nets = clock_tree(net, [f"( {mux} Y )"], names, inverters, gated)
        cells += tree_cells
        nets += tree_nets
    clocks = {name: "core_clock" for name in core}
    clocks.update({name: "reg_clock" for name in register})
    return cells, nets, clocks


# The partition's spare flops go in turn to six lane clock muxes, as many as
# the real partition has, and to core_clk, which also feeds each mux's test
# input. The case's four lane columns do not limit the clock muxes.
def group_clocks(spares, lanes=6):
    flops = [s["name"] for s in spares if s["master"] == SPARE_FLOP[0]]
    muxes = [f"g_lane\\[{lane}\\].u_lane.u_clock_mux.u_mux" for lane in range(lanes)]
    cells = [(mux, CLOCK_MUX) for mux in muxes]
    nets = []
    clocks = {}
    for root in range(lanes + 1):
        names = flops[root::lanes + 1]
        if root < lanes:
            net = f"lane_{root}_clock"
            source = [f"( {muxes[root]} Y )"]
        else:
            net = "core_clk"
            source = ["( PIN core_clk )"] + [f"( {mux} B1 )" for mux in muxes]
        tree_cells, tree_nets = clock_tree(net, source, names, inverters=root % 2 == 1)
        cells += tree_cells
        nets += tree_nets
        clocks.update({name: net for name in names})
    return cells, nets, clocks


def write_case(name, flops=6, logic=400, sram_shift=0.0, sram_turn=None, intruder=False,
               serdes_x=43.0, egress_layer="M5", garbage=False, under_rows=None, column_logic=True,
               spare_gates=80, drop_group=None, stray_flop=False, spare_si_moved=False, garbage_net=False,
               register_flops=None, gated=()):
    srams = sram_places(sram_shift)
    if sram_turn is not None:
        x, y, _ = srams[sram_turn]
        srams[sram_turn] = (x, y, "FN")
    boxes = [(g * GROUP_WIDTH, 0.0, (g + 1) * GROUP_WIDTH, GROUP_HEIGHT) for g in range(2)]
    boxes += [(x, y, x + SRAM[0], y + SRAM[1]) for x, y, _ in srams]
    keepouts = [(x0 - HALO_X, y0 - HALO_Y, x1 + HALO_X, y1 + HALO_Y) for x0, y0, x1, y1 in boxes]

    components = []
    for g in range(2):
        components.append(f"    - u_group_{g} ilkn_lane_group + FIXED ( {dbu(g * GROUP_WIDTH)} 0 ) N ;")
    for number, (x, y, orient) in enumerate(srams):
        components.append(f"    - g_pair\\[{number}\\].u_ram.u_sram fakeregfile_64x64 + FIXED "
                          f"( {dbu(x)} {dbu(y)} ) {orient} ;")
    spares = []
    for group in range(6):
        spares += spare_group(group, DIE[0] * (2 * group + 1) / 12, BAND_Y, spare_gates)
    for pair in range(2):
        centre = (srams[2 * pair][0] + SRAM[0] + srams[2 * pair + 1][0]) / 2
        spares += spare_group(6 + pair, centre, COLUMN_SPARE_Y, spare_gates)
    spares = [spare for spare in spares if spare["group"] != drop_group]
    spare_rows = {spare["y"] for spare in spares if spare["group"] >= 6}
    clock_cells, clock_nets, clocks = top_clocks(spares, register_flops, gated)

    # Cells fill the rows under the SRAMs, west to east. The crowded case wraps
    # round and stacks them, which legality would refuse but this check allows.
    y = GROUP_HEIGHT + 1.08
    x = 0.0
    cells = [(f"scan_flop_{index}", FLOP) for index in range(flops)]
    cells += [(f"logic_{index}", LOGIC) for index in range(logic)]
    cells += [(f"serdes_buffer{index}", (SERDES_BUFFER, 0.432)) for index in range(2)]
    cells += clock_cells
    if stray_flop:
        cells.append(("stray_flop", FLOP))
    for cell_name, (master, width) in cells:
        if x + width > DIE[0]:
            x = 0.0
            y += ROW
            if y + ROW > DIE[1] - SRAM[1] - HALO_Y:
                y = GROUP_HEIGHT + 1.08
        components.append(f"    - {cell_name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        x += width
    # The logic column between each facing pair holds logic at about 90%, so
    # that it counts as a placement region.
    for pair in range(2 if column_logic else 0):
        left = srams[2 * pair][0] + SRAM[0] + HALO_X
        right = srams[2 * pair + 1][0] - HALO_X
        y = round(-(-srams[2 * pair][1] // ROW) * ROW, 3)
        count = 0
        while y + ROW <= DIE[1] + 1e-9:
            x = -(-left // SITE) * SITE
            if round(y, 3) in spare_rows:
                x = right
            while x + 0.324 <= right + 1e-9:  # NAND2x1 is 0.324 um wide in its LEF
                components.append(f"    - column_{pair}_{count} {LOGIC[0]} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
                count += 1
                x = round(x + 7 * SITE, 3)
            y = round(y + ROW, 3)
    if intruder:
        sram_x, sram_y, _ = srams[0]
        components.append(f"    - intruder {LOGIC[0]} + PLACED ( {dbu(sram_x - 0.5)} {dbu(sram_y + 1.08)} ) N ;")

    pins = [south("serdes_data[0]", 5.0), south("serdes_data[100]", serdes_x), south("rx_clk[5]", 66.0),
            north("egress_data[0]", 45.0), north("egress_valid", 46.0, egress_layer),
            pin("core_clk", "INPUT", "M7", 50.0, DIE[1] - 0.15, 0.064, 0.3),
            west("cfg_req", 40.0), west("reg_clk", 41.0), west("core_rst_n", 42.0),
            west("scan_in[0]", 43.0), west("scan_out[0]", 44.0), west("test_mode", 45.0)]

    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ilkn_rx ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    text += rows(keepouts)
    # Rows under the partitions, with a hard or soft blockage over them.
    blockages = []
    if under_rows:
        y = 1.08
        for index in range(4):
            text.append(f"ROW ROW_UNDER_{index} asap7sc7p5t 0 {dbu(y + index * ROW)} "
                        f"{'N' if index % 2 == 0 else 'FS'} DO {int(DIE[0] // SITE)} BY 1 STEP {dbu(SITE)} 0 ;")
        soft = " + SOFT" if under_rows == "soft" else ""
        blockages = ["BLOCKAGES 1 ;", f"    - PLACEMENT{soft} RECT ( 0 0 ) ( {dbu(DIE[0])} {dbu(GROUP_HEIGHT + HALO_Y)} ) ;",
                     "END BLOCKAGES"]
    if garbage:
        text.append("PLACEMENTHINT everything fine ;")
    spare_components, spare_list = spare_lines(spares, clocks)
    components += spare_components
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    text += blockages
    text += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
             f"      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 {dbu(DIE[1])} ) ;", "END SPECIALNETS"]
    moved = ("spare_g00_ff0", "SI") if spare_si_moved else None
    nets = spare_nets(spares, moved) + clock_nets
    functional = ["( logic_0 Y )", "( logic_1 A )"] + (["( spare_g00_ff0 SI )"] if spare_si_moved else [])
    nets.append(f"    - n_logic_0 {' '.join(functional)} + USE SIGNAL ;")
    if garbage_net:
        nets.append("    - n_logic_1 ( logic_2 Y ) logic_3 A + USE SIGNAL ;")
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    (OUT / f"{name}.def").write_text("\n".join(text) + "\n")
    (OUT / f"{name}.spares").write_text("\n".join(spare_list) + "\n")

    chain_lines = ["# chain order instance inversion"]
    half = max(1, flops // 2) if flops < 500 else flops - 3
    for index in range(flops):
        chain = 0 if index < half else 1
        order = index if chain == 0 else index - half
        chain_lines.append(f"{chain} {order} scan_flop_{index} {(order + 1) % 2}")
    (OUT / f"{name}.chains").write_text("\n".join(chain_lines) + "\n")


# PARTITION
# A partition of four lanes with logic over the whole core and four spare
# groups of five flops, to hold the partition's own spare targets.
def write_group_case(name, flopless_group=None, flops_per_group=5):
    width, height = GROUP_WIDTH, GROUP_HEIGHT
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ilkn_lane_group ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;"]
    for index in range(int(height // ROW)):
        text.append(f"ROW ROW_{index} asap7sc7p5t 0 {dbu(index * ROW)} {'N' if index % 2 == 0 else 'FS'} "
                    f"DO {int(width // SITE)} BY 1 STEP {dbu(SITE)} 0 ;")

    spares = []
    for group, (x, y) in enumerate([(12.5, 5.0), (37.5, 5.0), (12.5, 15.0), (37.5, 15.0)]):
        flops = 0 if group == flopless_group else flops_per_group
        spares += spare_group(group, x, y, 71 - flops, flops)
    components = [f"    - scan_flop_{index} {FLOP[0]} + PLACED ( {dbu(2.0 + 12.0 * index)} {dbu(9.99)} ) N ;"
                  for index in range(4)]
    for index in range(200):
        x = round((0.27 + (index % 20) * 2.43) / SITE) * SITE
        y = (1 + (index // 20) * 7) * ROW
        components.append(f"    - logic_{index} {LOGIC[0]} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    # Clock cells share one row clear of the logic, the scan flops and the spares.
    clock_cells, clock_nets, clocks = group_clocks(spares)
    x = 1.08
    for cell_name, (master, width) in clock_cells:
        components.append(f"    - {cell_name} {master} + PLACED ( {dbu(x)} {dbu(40 * ROW)} ) N ;")
        x = round(x + width + 2 * SITE, 3)
    spare_components, spare_list = spare_lines(spares, clocks)
    components += spare_components
    pins = [pin("serdes_data[0]", "INPUT", "M5", 5.0, 0.15, 0.024, 0.3),
            pin("rx_clk[1]", "INPUT", "M5", 18.0, 0.15, 0.024, 0.3),
            pin("core_clk", "INPUT", "M5", 25.0, height - 0.15, 0.024, 0.3),
            pin("scan_in[0]", "INPUT", "M5", 30.0, height - 0.15, 0.024, 0.3),
            pin("scan_out[0]", "OUTPUT", "M5", 31.0, height - 0.15, 0.024, 0.3)]
    nets = spare_nets(spares) + clock_nets
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    text += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
             f"      + ROUTED M5 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 {dbu(height)} ) ;", "END SPECIALNETS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    (OUT / f"{name}.def").write_text("\n".join(text) + "\n")
    (OUT / f"{name}.spares").write_text("\n".join(spare_list) + "\n")
    chain_lines = ["# chain order instance inversion"]
    chain_lines += [f"0 {index} scan_flop_{index} {(index + 1) % 2}" for index in range(4)]
    (OUT / f"{name}.chains").write_text("\n".join(chain_lines) + "\n")


def main():
    global OUT
    OUT = Path(sys.argv[1])
    OUT.mkdir(parents=True, exist_ok=True)
    write_case("good")
    write_case("crowded", logic=16000)
    write_case("halo", intruder=True)
    write_case("pin_column", serdes_x=20.0)
    write_case("turned", sram_turn=1)
    write_case("channel", sram_shift=12.5)
    write_case("empty_column", column_logic=False)
    # The long chain's flops take the band's logic out, or their area alone
    # would fail the top's utilization.
    write_case("long_chain", flops=504, logic=0)
    write_case("m8_pin", egress_layer="M8")
    write_case("unreadable", garbage=True)
    write_case("unreadable_net", garbage_net=True)
    write_case("blocked_rows", under_rows="hard")
    write_case("soft_rows", under_rows="soft")
    write_case("stray_flop", stray_flop=True)
    write_case("spare_si", spare_si_moved=True)
    write_case("far_group", drop_group=6)
    write_case("many_spares", spare_gates=92)
    write_case("spare_clock_short", register_flops=1)
    write_case("spare_clock_gated", gated=("spare_g02_ff1",))
    write_group_case("group_good")
    write_group_case("group_flopless", flopless_group=3)
    settings = (HERE / "top_settings.tcl").read_text()
    (OUT / "top_settings_m8.tcl").write_text(settings.replace("M2-M7", "M2-M8"))


if __name__ == "__main__":
    main()
