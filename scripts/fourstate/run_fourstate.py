#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
PARTITION = "ilkn_lane_group"


# CELL MODELS
# The kit ships Verilog models for the RVT cells only. The LVT and SLVT
# netlist cells behave alike, so renamed copies are made in the build folder.
def cell_models(out):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        raise SystemExit(f"cell models missing in {stdcell}")
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = list(sources)
    for source in sources:
        text = source.read_text()
        for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
            copy = folder / source.name.replace("_RVT_", f"_{flavour}_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a synthesized netlist.")
    parser.add_argument("level", choices=[PARTITION, "ilkn_rx"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--sram-model", default=str(ROOT / "views" / "fakeregfile_64x64.sv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        raise SystemExit("SIM is not set; the build's tool settings give it")
    flags = shlex.split(os.environ.get("SIM_FLAGS", ""))

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = [HERE / f"tb_{args.level}.sv", Path(args.netlist)]
    if args.level != PARTITION:
        if not args.partition_netlist:
            raise SystemExit("the top needs --partition-netlist")
        sources += [Path(args.partition_netlist), Path(args.sram_model)]
    for source in sources:
        if not source.is_file():
            raise SystemExit(f"no file {source}")

    # Cell models are library files, so that only the testbench is a root.
    lines = [str(source.resolve()) for source in sources]
    lines += [f"-v {model}" for model in cell_models(out)]
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = simulator + flags + ["-f", str(file_list)]
    print(" ".join(command))
    log = out / "sim.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        stream.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "FOURSTATE" in line or "unknown:" in line]
    print("\n".join(verdicts[-12:]) or result.stdout[-2000:])
    passed = result.returncode == 0 and any("FOURSTATE PASS" in line for line in verdicts)
    print(f"{args.level}: {'PASS' if passed else 'FAIL'} (exit {result.returncode}, log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
