#!/usr/bin/env python3
"""Hand-off folder"""

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail("the checkout's commit can't be read")
    return head + ("+changes" if changed else "")


# The items that a verdict of OPEN leaves open: (check, item, pending reason).
# An open check whose failed item carries no reason is returned with an
# empty one, so that it stops the gathering.
def open_rows(report):
    rows = []
    for check, result in (report.get("checks") or {}).items():
        if not isinstance(result, dict) or result.get("status") != "open":
            continue
        failed = [item for item in result.get("items") or [] if item.get("status") not in ("pass", "n/a")]
        if not failed:
            rows.append((check, "(no failed item)", ""))
        for item in failed:
            rows.append((check, item.get("name", "?"), str(item.get("pending") or "")))
    return rows


# A level's sign-off run counts with a pass on the layout that is here, or
# with OPEN where every open item is a tool row of the pending list
def signed_off(level, signoff, layout):
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report of {level} at {report_path}: run make signoff first")
    with open(report_path) as file:
        report = json.load(file)
    verdict = report.get("verdict")
    if verdict == "OPEN":
        rows = open_rows(report)
        others = [row for row in rows if not row[2].startswith("tool:")]
        if not rows or others:
            named = ", ".join(f"{check} {item}" for check, item, _ in others) or "no open item"
            fail(f"sign-off of {level} in {report_path} says OPEN on items that are not tool rows: {named}")
    elif verdict != "PASS":
        fail(f"sign-off of {level} in {report_path} says {verdict}, not PASS")
    inputs = report.get("inputs") or {}
    if not any(path.startswith(f"{layout}/final.") for path in inputs):
        fail(f"{report_path} names no layout of {level} among its inputs")
    for path, value in inputs.items():
        if not os.path.isfile(path):
            fail(f"{path}, which sign-off of {level} read, is missing")
        if digest(path) != value:
            fail(f"{path} changed after sign-off of {level}: run make signoff again")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--slow", required=True, help="sign-off's name of the slow corner")
    parser.add_argument("--fast", required=True, help="sign-off's name of the fast corner")
    parser.add_argument("--sdc", required=True, help="the folder of the written constraints and their check")
    parser.add_argument("--docs", nargs="*", default=[])
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's layout folder, if not FLOW/LEVEL")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="a level's sign-off run, if not SIGNOFF/LEVEL")
    args = parser.parse_args()
    layouts = dict(item.split("=", 1) for item in args.layout)
    runs = dict(item.split("=", 1) for item in args.run)

    here = commit()
    files = []
    tool_rows = []
    for level in ("fsync_part", "fsync_top"):
        flow = layouts.get(level, os.path.join(args.flow, level))
        run = runs.get(level, level)
        signoff = os.path.join(args.signoff, run)
        report = signed_off(level, signoff, flow)
        if report["verdict"] == "OPEN":
            tool_rows += [(level, check, item, reason) for check, item, reason in open_rows(report)]
        layout_run = f"layout flow, {flow}"
        signoff_run = f"sign-off of {run}, verdict {report['verdict']}, {signoff}"
        wanted = [
            (f"{flow}/final.gds", f"{level}.gds", layout_run),
            (f"{flow}/final.def", f"{level}.def", layout_run),
            (f"{flow}/final.odb", f"{level}.odb", layout_run),
            (f"{flow}/final.v", f"{level}.v", layout_run),
            (f"{flow}/{level}.lef", f"{level}.lef", layout_run),
        ]
        for corner in ("slow", "typ", "fast"):
            wanted.append((f"{flow}/{level}_{corner}.lib", f"{level}_{corner}.lib", layout_run))
        for corner, name in (("slow", args.slow), ("fast", args.fast)):
            wanted.append((f"{signoff}/parasitics/{name}.spef", f"{level}_{corner}.spef", signoff_run))
        # The timer's plain constraints stand in for the committed ones,
        # which need sign-off's helper
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                wanted.append((f"{args.sdc}/sdc/{level}.{mode}.{corner}.sdc", f"{level}.{mode}.{corner}.sdc",
                               f"written by the timer from {signoff} in sign-off's settings, {mode} mode, {corner} corner"))
        for source, name, run in wanted:
            files.append((source, os.path.join(level, name), run))
    check = os.path.join(args.sdc, "sdc_check.csv")
    files.append((check, "sdc_check.csv", "group slacks with the written and the committed constraints"))
    for path in args.docs:
        files.append((path, os.path.join("doc", os.path.basename(path)), "committed document"))

    for source, _, _ in files:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f"missing or empty {source}")

    with open(check, newline="") as file:
        verdicts = [row.get("verdict") for row in csv.DictReader(file)]
    if not verdicts or any(verdict != "ok" for verdict in verdicts):
        fail(f"{check} holds {verdicts.count('ok')} rows within the tolerance out of {len(verdicts)}: run make handoff-sdc")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    rows = []
    for source, name, run in files:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), digest(target), here, run))

    with open(os.path.join(args.out, "MANIFEST.csv"), "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "commit", "run"])
        writer.writerows(rows)
    # What sign-off left open, a row each, beside the files
    with open(os.path.join(args.out, "OPEN.csv"), "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["level", "check", "item", "pending reason"])
        writer.writerows(tool_rows)
    print(f"handoff: wrote {len(rows)} files, MANIFEST.csv and OPEN.csv ({len(tool_rows)} open tool rows) "
          f"into {args.out} at commit {here}")


if __name__ == "__main__":
    main()
