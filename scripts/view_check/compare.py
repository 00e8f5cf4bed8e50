#!/usr/bin/env python3
"""Top views against flat timing"""

import argparse
import sys

GROUPS = ["div_sync", "scan_in", "scan_out", "smp0", "smp1", "smp2", "smp3",
          "dsc_ready", "dsc_out", "apb_in", "apb_out"]
CHECKS = ["setup", "hold"]


def read_groups(path, problems):
    slacks = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"can't read {path}: {error.strerror}")
        return slacks
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 3 or words[0] not in GROUPS or words[1] not in CHECKS:
            problems.append(f"{path} line {number} not understood: {line}")
            continue
        if words[2] == "none":
            problems.append(f"{path}: no {words[1]} path of group {words[0]}")
            continue
        try:
            slacks[(words[0], words[1])] = float(words[2])
        except ValueError:
            problems.append(f"{path} line {number} has no slack: {line}")
    for group in GROUPS:
        for check in CHECKS:
            if (group, check) not in slacks and not any(f" {check} path of group {group}" in p for p in problems):
                problems.append(f"{path}: group {group} has no {check} row")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLAT", "VIEW"), help="a corner and its two groups.txt files")
    parser.add_argument("--limit", type=float, default=0.020,
                        help="how much better than flat timing the view may read, in ns")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    problems = []
    rows = []
    for corner, flat_path, view_path in args.corner:
        flat = read_groups(flat_path, problems)
        view = read_groups(view_path, problems)
        for group in GROUPS:
            for check in CHECKS:
                key = (group, check)
                if key not in flat or key not in view:
                    continue
                better = view[key] - flat[key]
                verdict = "FAIL" if better > args.limit else "ok"
                rows.append((corner, group, check, flat[key], view[key], better, verdict))

    with open(args.csv, "w") as file:
        file.write("corner,group,check,flat_ns,view_ns,view_better_ns,verdict\n")
        for row in rows:
            file.write("{},{},{},{:.4f},{:.4f},{:.4f},{}\n".format(*row))
    print(f"views: {'corner':6} {'group':10} {'check':6} {'flat':>9} {'view':>9} {'better':>8}")
    for corner, group, check, flat_slack, view_slack, better, verdict in rows:
        print(f"views: {corner:6} {group:10} {check:6} {flat_slack:9.4f} {view_slack:9.4f} {better:8.4f} {verdict}")

    misses = [row for row in rows if row[6] == "FAIL"]
    for corner, group, check, _, _, better, _ in misses:
        problems.append(f"{corner} {group} {check}: the view reads {better * 1000:.0f} ps better than flat timing")
    for problem in problems:
        print(f"views: FAIL {problem}")
    if problems:
        print(f"views: FAIL {len(misses)} of {len(rows)} group slacks read more than "
              f"{args.limit * 1000:.0f} ps better in the view, and {len(problems) - len(misses)} other faults")
        sys.exit(1)
    print(f"views: every one of {len(rows)} group slacks reads at most {args.limit * 1000:.0f} ps better in the view")


if __name__ == "__main__":
    main()
