#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "fourstate"))
from run_fourstate import cell_models  # noqa: E402

EXTRA_CYCLES = 40


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[3] not in ("0", "1"):
            raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], int(words[3])))
    if not chains:
        raise SystemExit(f"{path} lists no chain")
    result = {}
    for chain, entries in sorted(chains.items()):
        entries.sort()
        if [order for order, _, _ in entries] != list(range(len(entries))):
            raise SystemExit(f"chain {chain} is not numbered 0 to {len(entries) - 1}")
        result[chain] = (len(entries), entries[-1][2])
    return result


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(1)):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    return ports


# TESTBENCH
# Every chain shifts at once. A bit driven onto scan_in before clock edge j
# must be on scan_out before edge j + length, inverted when the chain inverts.
def testbench(top, ports, chains, clock, cycles):
    lines = ["`timescale 1ns/1ps", "module tb_scan_shift;", ""]
    names = {name for _, _, name in ports}
    for required in (clock, "scan_en", "test_mode", "scan_in", "scan_out"):
        if required not in names:
            raise SystemExit(f"{top} has no port {required}")
    for direction, width, name in ports:
        lines.append(f"  logic {width} {name};")
    count = max(chains) + 1
    lengths = ", ".join(str(chains.get(c, (0, 0))[0]) for c in range(count))
    inversions = ", ".join(str(chains.get(c, (0, 0))[1]) for c in range(count))
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  bit inversion [CHAINS] = '{{{inversions}}};",
        "  bit driven [CHAINS][CYCLES];",
        "  int wrong [CHAINS];",
        "  int checked [CHAINS];",
        "",
        f"  {top} dut (.*);",
        "",
        "  // STATIC INPUTS",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction != "input" or name in (clock, "scan_in"):
            continue
        value = "'1" if name in ("scan_en", "test_mode") or name.endswith("_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    {clock} = 1'b0;",
        "  end",
        "",
        "  // SHIFT",
        "  initial begin",
        "    int seed;",
        "    seed = 7;",
        "    #20;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (length[c] > 0 && cycle >= length[c]) begin",
        "          checked[c]++;",
        "          if (scan_out[c] !== (driven[c][cycle - length[c]] ^ inversion[c])) begin",
        "            if (wrong[c] < 3)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", c, cycle, scan_out[c],",
        "                       driven[c][cycle - length[c]] ^ inversion[c]);",
        "            wrong[c]++;",
        "          end",
        "        end",
        "        driven[c][cycle] = $urandom(seed + 31 * cycle + c) % 2;",
        "        scan_in[c] = driven[c][cycle];",
        "      end",
        f"      #5 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "    report();",
        "  end",
        "",
        "  task automatic report();",
        "    int failed;",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (length[c] == 0)",
        "        continue;",
        "      if (wrong[c] > 0 || checked[c] == 0) begin",
        "        $display(\"chain %0d: FAIL, %0d flops, %0d of %0d bits wrong\", c, length[c], wrong[c], checked[c]);",
        "        failed++;",
        "      end else",
        "        $display(\"chain %0d: pass, %0d flops, inversion %0d, %0d bits\", c, length[c], inversion[c], checked[c]);",
        "    end",
        "    if (failed > 0)",
        "      $error(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    else",
        "      $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "    $finish;",
        "  endtask",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", help="shift clock port (scan_clk, or core_clk in the partition)")
    parser.add_argument("--library", action="append", default=[], help="more model files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        raise SystemExit("SIM is not set; the build's tool settings give it")
    flags = shlex.split(os.environ.get("SIM_FLAGS", ""))

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    clock = args.clock or ("scan_clk" if "scan_clk" in names else "core_clk")
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    bench = out / "tb_scan_shift.sv"
    bench.write_text(testbench(args.top, ports, chains, clock, cycles))

    lines = [str(bench), str(Path(args.netlist).resolve())]
    lines += [str(Path(path).resolve()) for path in args.library]
    lines += [f"-v {model}" for model in cell_models(out)]
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = simulator + flags + ["-f", str(file_list)]
    print(" ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
    (out / "sim.log").write_text(result.stdout)
    summary = [line for line in result.stdout.splitlines() if "chain" in line or "SCAN SHIFT" in line]
    print("\n".join(summary[-80:]) or result.stdout[-2000:])
    passed = result.returncode == 0 and any("SCAN SHIFT PASS" in line for line in summary)
    print(f"{args.top}: {'PASS' if passed else 'FAIL'} (exit {result.returncode}, {len(chains)} chains, "
          f"log {out / 'sim.log'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
