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


def write_case(name, flops=6, logic=400, sram_shift=0.0, sram_turn=None, intruder=False,
               serdes_x=43.0, egress_layer="M5", garbage=False, under_rows=None, column_logic=True):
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
    # Cells fill the rows under the SRAMs, west to east. The crowded case wraps
    # round and stacks them, which legality would refuse but this check allows.
    y = GROUP_HEIGHT + 1.08
    x = 0.0
    cells = [(f"scan_flop_{index}", FLOP) for index in range(flops)]
    cells += [(f"logic_{index}", LOGIC) for index in range(logic)]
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
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    text += blockages
    text += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
             f"      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 {dbu(DIE[1])} ) ;", "END SPECIALNETS"]
    text += ["NETS 0 ;", "END NETS", "END DESIGN"]
    (OUT / f"{name}.def").write_text("\n".join(text) + "\n")

    chain_lines = ["# chain order instance inversion"]
    half = max(1, flops // 2) if flops < 500 else flops - 3
    for index in range(flops):
        chain = 0 if index < half else 1
        order = index if chain == 0 else index - half
        chain_lines.append(f"{chain} {order} scan_flop_{index} {(order + 1) % 2}")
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
    write_case("long_chain", flops=504)
    write_case("m8_pin", egress_layer="M8")
    write_case("unreadable", garbage=True)
    write_case("blocked_rows", under_rows="hard")
    write_case("soft_rows", under_rows="soft")
    settings = (HERE / "top_settings.tcl").read_text()
    (OUT / "top_settings_m8.tcl").write_text(settings.replace("M2-M7", "M2-M8"))


if __name__ == "__main__":
    main()
