#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "check_floorplan.py"
ITEMS = ["utilization", "keep-outs", "pin sides", "macro orientation", "channels",
         "scan chains", "routing layers", "layers in the DEF"]

# case, settings, items that must fail
CASES = [
    ("good", "top_settings.tcl", []),
    # Crowded, the top's utilization passes the columns' own, so they count
    # as plain channels too.
    ("crowded", "top_settings.tcl", ["utilization", "channels"]),
    ("halo", "top_settings.tcl", ["keep-outs"]),
    ("pin_column", "top_settings.tcl", ["pin sides"]),
    ("turned", "top_settings.tcl", ["macro orientation"]),
    ("channel", "top_settings.tcl", ["channels"]),
    ("empty_column", "top_settings.tcl", ["channels"]),
    ("long_chain", "top_settings.tcl", ["scan chains"]),
    ("no_chains", "top_settings.tcl", ["scan chains"]),
    ("wide_layers", "top_settings_m8.tcl", ["routing layers"]),
    ("m8_pin", "top_settings.tcl", ["layers in the DEF"]),
    ("unreadable", "top_settings.tcl", ITEMS),
    ("blocked_rows", "top_settings.tcl", []),
    ("soft_rows", "top_settings.tcl", ["keep-outs"]),
]


def main():
    out = Path(sys.argv[1])
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), str(out)], check=True)
    wrong = 0
    for case, settings, expected in CASES:
        def_name = "good" if case in ("no_chains", "wide_layers") else case
        chains = out / "missing.chains" if case == "no_chains" else out / f"{def_name}.chains"
        settings_path = out / settings if (out / settings).exists() else HERE / settings
        result = subprocess.run(
            [sys.executable, str(CHECK), "ilkn_rx", "--def", str(out / f"{def_name}.def"),
             "--chains", str(chains), "--settings", str(settings_path),
             "--partition-settings", str(HERE / "group_settings.tcl"),
             "--lef", str(HERE / "ilkn_lane_group.lef")],
            capture_output=True, text=True)
        (out / f"{case}.log").write_text(result.stdout + result.stderr)
        failed = sorted(re.findall(r"^FAIL  (.+?)\s{2,}", result.stdout, re.M))
        passed = sorted(re.findall(r"^PASS  (.+?)\s{2,}", result.stdout, re.M))
        good = (failed == sorted(expected) and len(failed) + len(passed) == len(ITEMS)
                and (result.returncode != 0) == bool(expected))
        wrong += not good
        print(f"{'ok   ' if good else 'WRONG'} {case:<12} exit {result.returncode}, failed: {', '.join(failed) or 'none'}")
    print(f"{len(CASES) - wrong} cases as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
