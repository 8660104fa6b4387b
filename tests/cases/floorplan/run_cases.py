#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "check_floorplan.py"
ITEMS = ["utilization", "keep-outs", "pin sides", "macro orientation", "channels",
         "scan chains", "spares", "spare distance", "spare clocks", "routing layers", "layers in the DEF"]
TOP = ("ilkn_rx", "top_settings.tcl")
GROUP = ("ilkn_lane_group", "group_settings.tcl")

# case, level, settings, items that must fail
CASES = [
    ("good", *TOP, []),
    # Crowded, the top's utilization passes the columns' own, so they count
    # as plain channels too.
    ("crowded", *TOP, ["utilization", "channels"]),
    ("halo", *TOP, ["keep-outs"]),
    ("pin_column", *TOP, ["pin sides"]),
    ("turned", *TOP, ["macro orientation"]),
    ("channel", *TOP, ["channels"]),
    ("empty_column", *TOP, ["channels"]),
    ("long_chain", *TOP, ["scan chains"]),
    ("no_chains", *TOP, ["scan chains"]),
    ("wide_layers", "ilkn_rx", "top_settings_m8.tcl", ["routing layers"]),
    ("m8_pin", *TOP, ["layers in the DEF"]),
    ("unreadable", *TOP, ITEMS),
    ("unreadable_net", *TOP, ITEMS),
    ("blocked_rows", *TOP, []),
    ("soft_rows", *TOP, ["keep-outs"]),
    ("stray_flop", *TOP, ["scan chains"]),
    # The moved SI is off the tie net too, which the spares item holds.
    ("spare_si", *TOP, ["scan chains", "spares"]),
    # Without the list no group is known, so neither the distance nor the
    # spare flops' clocks can be taken.
    ("no_spares", *TOP, ["scan chains", "spares", "spare distance", "spare clocks"]),
    ("far_group", *TOP, ["spare distance"]),
    ("many_spares", *TOP, ["spares"]),
    ("spare_clock_short", *TOP, ["spare clocks"]),
    ("spare_clock_gated", *TOP, ["spare clocks"]),
    ("group_good", *GROUP, []),
    # The flopless group's neighbours still give each partition clock two
    # spare flops.
    ("group_flopless", *GROUP, ["spares"]),
]
SHARED_DEF = {"no_chains": "good", "wide_layers": "good", "no_spares": "good"}


def main():
    out = Path(sys.argv[1])
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), str(out)], check=True)
    wrong = 0
    for case, level, settings, expected in CASES:
        def_name = SHARED_DEF.get(case, case)
        chains = out / "missing.chains" if case == "no_chains" else out / f"{def_name}.chains"
        spares = out / "missing.spares" if case == "no_spares" else out / f"{def_name}.spares"
        settings_path = out / settings if (out / settings).exists() else HERE / settings
        result = subprocess.run(
            [sys.executable, str(CHECK), level, "--def", str(out / f"{def_name}.def"),
             "--chains", str(chains), "--spares", str(spares), "--settings", str(settings_path),
             "--partition-settings", str(HERE / "group_settings.tcl"),
             "--lef", str(HERE / "ilkn_lane_group.lef")],
            capture_output=True, text=True)
        (out / f"{case}.log").write_text(result.stdout + result.stderr)
        failed = sorted(re.findall(r"^FAIL  (.+?)\s{2,}", result.stdout, re.M))
        passed = sorted(re.findall(r"^PASS  (.+?)\s{2,}", result.stdout, re.M))
        good = (failed == sorted(expected) and len(failed) + len(passed) == len(ITEMS)
                and (result.returncode != 0) == bool(expected))
        wrong += not good
        print(f"{'ok   ' if good else 'WRONG'} {case:<17} exit {result.returncode}, failed: {', '.join(failed) or 'none'}")
    print(f"{len(CASES) - wrong} cases as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
