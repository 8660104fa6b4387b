#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.json"
CHECKSUMS = "SHA256SUMS"


class HandoffError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--build", default="build", help="build folder that sign-off's input names start with")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off report of a level")
    parser.add_argument("--copy", action="append", default=[], metavar="FILE=SOURCE",
                        help="hand-off file copied from SOURCE")
    parser.add_argument("--written", action="append", default=[], metavar="FILE=SOURCE",
                        help="hand-off file written from SOURCE")
    return parser.parse_args()


def pairs(items, option):
    found = []
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise HandoffError(f"--{option} {item}: expected NAME=PATH")
        found.append((name, value))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - size))
        return handle.read().decode("latin-1")


# FILE KINDS
# A light look at each kind, enough to catch a truncated copy or a file of
# the wrong design.
def check_kind(path, design):
    name = path.name
    if name.endswith(".gds"):
        ok = head(path, 4).encode("latin-1") == b"\x00\x06\x00\x02"
        what = "a GDS header record"
    elif name.endswith(".spef"):
        ok = head(path).startswith("*SPEF") and f'*DESIGN "{design}"' in head(path)
        what = f"a SPEF header of {design}"
    elif name.endswith(".lib"):
        ok = re.search(r"^\s*library\s*\(", head(path), re.M) is not None and tail(path).rstrip().endswith("}")
        what = "a complete Liberty library"
    elif name.endswith(".lef"):
        ok = f"MACRO {design}" in path.read_text() and tail(path).rstrip().endswith("END LIBRARY")
        what = f"a complete LEF macro {design}"
    elif name.endswith(".v"):
        ok = re.search(rf"^module {re.escape(design)}\b", head(path), re.M) is not None \
            and tail(path).rstrip().endswith("endmodule")
        what = f"a complete netlist of module {design}"
        if ok and name.endswith(".pg.v"):
            ok = re.search(r"^\s*inout VDD;", head(path, 1 << 16), re.M) is not None
            what += " with supply pins"
    elif name.endswith(".sdc"):
        ok = "create_clock" in path.read_text()
        what = "an SDC with clocks"
    elif name.endswith(".rpt"):
        text = path.read_text()
        ok = text.startswith("Gray-bus and clock-tree report") and re.search(r"^\d+ passed, 0 failed$", text, re.M)
        what = "a clock report whose items all pass"
    elif name == "scan_chains.txt":
        ok = head(path).startswith("# chain order instance inversion")
        what = "a scan chain list"
    elif name == "spares.txt":
        lines = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("#")]
        ok = head(path).startswith("# name master x y group clock") and len(lines) > 0 \
            and all(len(words) == 6 and words[0].startswith("spare_") for words in lines)
        what = "a spare cell list"
    else:
        raise HandoffError(f"{path}: no check for this kind of file")
    if not ok:
        raise HandoffError(f"{path}: not {what}")


# SIGN-OFF REPORTS
def read_report(level, path):
    if not path.is_file():
        raise HandoffError(f"{path}: no sign-off report for {level}; make signoff writes it")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path}: not JSON ({error})")
    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict:
        raise HandoffError(f"{path}: no verdict")
    if report.get("name") != level:
        raise HandoffError(f"{path}: report of {report.get('name')!r}, expected {level}")
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        raise HandoffError(f"{path}: no input checksums")
    return report


# Sign-off names its inputs from the repository root, with build/ for the
# build folder. A layout, view or source that changed since the run means
# the hand-off would not be what sign-off judged.
def compare_inputs(level, report, build):
    changed = []
    for name, recorded in sorted(report["inputs"].items()):
        path = Path(build) / name[len("build/"):] if name.startswith("build/") else Path(name)
        if not path.is_file():
            changed.append(f"{name} (gone)")
        elif sha256(path) != recorded:
            changed.append(name)
    if changed:
        raise HandoffError(f"{level}: changed since its sign-off run: " + ", ".join(changed))
    return len(report["inputs"])


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True,
                                text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git state unknown: {error}")
    return commit, status


def main():
    args = parse_arguments()
    handoff = Path(args.handoff)
    for old in (MANIFEST, CHECKSUMS):
        (handoff / old).unlink(missing_ok=True)

    reports = {level: Path(path) for level, path in pairs(args.report, "report")}
    copies = pairs(args.copy, "copy")
    written = pairs(args.written, "written")
    if not reports or not copies:
        raise HandoffError("nothing to hand off: give --report and --copy")

    levels = {}
    for level, path in reports.items():
        report = read_report(level, path)
        count = compare_inputs(level, report, args.build)
        levels[level] = {"report": str(path), "verdict": report["verdict"],
                         "signoff_version": report.get("version"), "release": report.get("release"),
                         "not_run": report.get("not_run", []), "inputs_matched": count}
        print(f"{level}: SIGNOFF {report['verdict']}, {count} signed inputs unchanged")

    files = []
    listed = set()
    for name, source in copies + written:
        path = handoff / name
        if not path.is_file():
            raise HandoffError(f"{path}: missing")
        if path.stat().st_size == 0:
            raise HandoffError(f"{path}: empty")
        design = Path(name).parts[0]
        check_kind(path, design)
        digest = sha256(path)
        if (name, source) in copies and sha256(source) != digest:
            raise HandoffError(f"{path}: differs from {source}")
        files.append({"file": name, "source": source, "bytes": path.stat().st_size, "sha256": digest})
        listed.add(name)

    strays = sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*")
                    if path.is_file() and str(path.relative_to(handoff)) not in listed)
    if strays:
        raise HandoffError(f"{handoff}: files that are not listed: " + ", ".join(strays))

    commit, status = git_state()
    manifest = {"commit": commit, "tree_clean": not status, "tree_changes": status,
                "levels": levels, "files": files}

    # Written under a temporary name, so that a stopped run leaves no manifest.
    for name, text in ((CHECKSUMS, "".join(f"{entry['sha256']}  {entry['file']}\n" for entry in files)),
                       (MANIFEST, json.dumps(manifest, indent=1) + "\n")):
        part = handoff / (name + ".part")
        part.write_text(text)
        os.replace(part, handoff / name)
    state = "clean" if not status else f"{len(status)} uncommitted changes"
    print(f"hand-off: {len(files)} files, commit {commit[:12]} ({state}), {handoff / MANIFEST}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        print(f"HANDOFF FAIL: {error}", file=sys.stderr)
        sys.exit(1)
