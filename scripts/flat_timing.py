#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

SLACK_FIELDS = (
    "setup_wns", "hold_wns",
    "partition_setup_wns", "partition_hold_wns",
    "top_setup_wns", "top_hold_wns",
)
COUNT_FIELDS = ("violations", "unannotated", "constraint_warnings")
FIELDS = SLACK_FIELDS + ("setup_tns", "hold_tns") + COUNT_FIELDS


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions' netlists.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True, help="folder for reports, logs and summary.txt")
    parser.add_argument("--pnr", required=True, help="command that runs the session script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--func-sdc", default=str(ROOT / "constraints" / "ilkn_rx.func.sdc"))
    parser.add_argument("--shift-sdc", default=str(ROOT / "constraints" / "ilkn_rx.shift.sdc"))
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--group-netlist")
    parser.add_argument("--group-spef")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds per session")
    return parser.parse_args()


# SESSION
# The session runs in its own process group, so that a timeout ends the
# whole tool. Its peak memory comes from the kernel's accounting of the
# child, taken when it is reaped.
def run_session(command, environment, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        timed_out = False
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, 9)
                pid, status, usage = os.wait4(process.pid, 0)
                timed_out = True
                break
            time.sleep(0.5)
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, timed_out, time.monotonic() - start, usage.ru_maxrss / 1024.0


def parse_summary(text, corner, mode):
    pattern = re.compile(rf"^FLAT {corner} {mode} (setup_wns=.*)$", re.MULTILINE)
    lines = pattern.findall(text)
    if len(lines) != 1:
        return None, f"{len(lines)} summary lines"
    values = {}
    for word in lines[0].split():
        if "=" not in word:
            continue
        key, value = word.split("=", 1)
        values[key] = value
    parsed = {}
    for field in FIELDS:
        if field not in values:
            return None, f"no {field} in the summary line"
        try:
            parsed[field] = int(values[field]) if field in COUNT_FIELDS else float(values[field])
        except ValueError:
            return None, f"{field}={values[field]} is not a number"
    return (f"FLAT {corner} {mode} {lines[0]}", parsed), None


def judge(parsed):
    faults = []
    for field in SLACK_FIELDS:
        if parsed[field] < 0:
            faults.append(f"{field}={parsed[field]:.1f} ps")
    if parsed["violations"] > 0:
        faults.append(f"{parsed['violations']} violating endpoints")
    if parsed["unannotated"] > 0:
        faults.append(f"{parsed['unannotated']} nets or drivers without parasitics")
    if parsed["constraint_warnings"] > 0:
        faults.append(f"{parsed['constraint_warnings']} constraint warnings")
    return faults


def main():
    args = parse_arguments()
    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    inputs = {
        "TOP_NETLIST": args.top_netlist or build / "ilkn_rx" / "layout" / "final.v",
        "TOP_SPEF": args.top_spef or build / "ilkn_rx" / "layout" / "final.spef",
        "GROUP_NETLIST": args.group_netlist or build / "ilkn_lane_group" / "layout" / "final.v",
        "GROUP_SPEF": args.group_spef or build / "ilkn_lane_group" / "layout" / "final.spef",
    }
    constraints = {"func": args.func_sdc, "shift": args.shift_sdc}
    corners = args.corners.split(",")
    modes = args.modes.split(",")

    summary_lines = []
    table = []
    failures = []
    for corner in corners:
        for mode in modes:
            run = f"{corner}_{mode}"
            environment = dict(os.environ)
            environment.update({key: str(Path(value).resolve()) for key, value in inputs.items()})
            environment.update({
                "CORNER": corner,
                "MODE": mode,
                "SDC_FILE": str(Path(constraints[mode]).resolve()),
                "PLATFORM_DIR": args.platform_dir,
                "THREADS": str(args.threads),
                "REPORT_FILE": str((out / f"{run}.rpt").resolve()),
            })
            command = shlex.split(args.pnr) + ["-exit", str(SESSION_SCRIPT)]
            log_path = out / f"{run}.log"
            code, timed_out, seconds, peak_mb = run_session(command, environment, log_path, args.timeout)
            text = log_path.read_text(errors="replace")

            result, problem = parse_summary(text, corner, mode)
            faults = []
            if timed_out:
                faults.append(f"timed out after {args.timeout:.0f} s")
            elif code != 0:
                faults.append(f"session exited with {code}")
            if problem:
                faults.append(f"summary unreadable ({problem})")
            if result:
                line, parsed = result
                summary_lines.append(line)
                faults.extend(judge(parsed))
            if faults:
                failures.append(f"FLAT FAIL {corner} {mode}: " + ", ".join(faults))
                tail = [entry for entry in text.splitlines() if "STA-1010" not in entry][-15:]
                print(f"--- last lines of {log_path}", file=sys.stderr)
                print("\n".join(tail), file=sys.stderr)
            table.append(f"{corner:<6} {mode:<6} {seconds:8.1f} {peak_mb:9.0f}  {'FAIL' if faults else 'PASS'}")
            print(summary_lines[-1] if result else f"FLAT {corner} {mode}: no summary", flush=True)

    verdict = "FLAT PASS" if not failures else "FLAT FAIL"
    report = summary_lines + [""] + ["corner mode    seconds   peak MB  result"] + table + [""] + failures + [verdict]
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    for failure in failures:
        print(failure)
    print(verdict)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
