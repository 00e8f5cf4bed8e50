#!/usr/bin/env python3
"""Written constraints against the committed ones"""

import argparse
import csv
import os
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def read_groups(path, problems):
    slacks = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"can't read {path}: {error.strerror}")
        return slacks
    if not lines:
        problems.append(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            slacks[tuple(words[:3])] = float(words[3])
        except (IndexError, ValueError):
            problems.append(f"{path} line {number} not understood: {line}")
    return slacks


def read_endpoints(path, problems):
    slacks = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                try:
                    key = tuple(words[:3])
                    slacks[key] = min(float(words[3]), slacks.get(key, float("inf")))
                except (IndexError, ValueError):
                    problems.append(f"{path} line {number} not understood: {line.strip()}")
    except OSError as error:
        problems.append(f"can't read {path}: {error.strerror}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "COMMITTED", "WRITTEN"),
                        help="a session's name and the output folders of its two runs")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--files", help="the folder of the written SDCs, to compare their corners")
    args = parser.parse_args()

    problems = []
    rows = []
    for level, mode, corner, committed_dir, written_dir in args.session:
        name = f"{level} {mode} {corner}"
        committed = read_groups(os.path.join(committed_dir, "groups.txt"), problems)
        written = read_groups(os.path.join(written_dir, "groups.txt"), problems)
        for key in sorted(set(committed) | set(written)):
            group, check, role = key
            if key not in written:
                problems.append(f"{name} {group} {check} {role}: no path with the written SDC")
                continue
            if key not in committed:
                problems.append(f"{name} {group} {check} {role}: no path with the committed SDC")
                continue
            apart = written[key] - committed[key]
            verdict = "ok" if abs(apart) <= args.tolerance else "FAIL"
            rows.append((level, mode, corner, group, check, role, committed[key], written[key], apart, verdict))
            if verdict == "FAIL":
                problems.append(f"{name} {group} {check} {role}: {written[key]:.4f} ns with the written SDC, "
                                f"{committed[key]:.4f} ns with the committed one")

        # Every endpoint, beside the groups
        ends_committed = read_endpoints(os.path.join(committed_dir, "endpoints.txt"), problems)
        ends_written = read_endpoints(os.path.join(written_dir, "endpoints.txt"), problems)
        only = set(ends_committed) ^ set(ends_written)
        apart = [key for key in set(ends_committed) & set(ends_written)
                 if abs(ends_written[key] - ends_committed[key]) > args.tolerance]
        print(f"sdc: {name}: {len(ends_committed)} endpoint checks, {len(only)} on one side only, "
              f"{len(apart)} more than {args.tolerance * 1000:.0f} ps apart")
        if only or apart:
            problems.append(f"{name}: {len(only)} endpoint checks on one side only and {len(apart)} apart")

    # Say where the corners' files differ
    if args.files:
        for name in sorted({f"{level}.{mode}" for level, mode, _, _, _ in args.session}):
            try:
                with open(os.path.join(args.files, f"{name}.slow.sdc")) as file:
                    slow = file.read().splitlines()
                with open(os.path.join(args.files, f"{name}.fast.sdc")) as file:
                    fast = file.read().splitlines()
            except OSError as error:
                problems.append(f"can't read the SDCs of {name}: {error.strerror}")
                continue
            apart = sum(a != b for a, b in zip(slow, fast)) + abs(len(slow) - len(fast))
            other = sum(REFERENCE.sub("PIN", a) != REFERENCE.sub("PIN", b) for a, b in zip(slow, fast))
            print(f"sdc: {name}: the slow and fast files differ on {apart} of {len(slow)} lines, "
                  f"{apart - other - abs(len(slow) - len(fast))} of them only in the reference pin")

    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["level", "mode", "corner", "group", "check", "role",
                         "committed_ns", "written_ns", "difference_ns", "verdict"])
        for row in rows:
            writer.writerow(list(row[:6]) + [f"{row[6]:.4f}", f"{row[7]:.4f}", f"{row[8]:.4f}", row[9]])
    print(f"sdc: {'level':10} {'mode':5} {'corner':6} {'group':26} {'check':5} {'role':13} "
          f"{'committed':>9} {'written':>9} {'apart':>7}")
    for level, mode, corner, group, check, role, committed, written, apart, verdict in rows:
        print(f"sdc: {level:10} {mode:5} {corner:6} {group:26} {check:5} {role:13} "
              f"{committed:9.4f} {written:9.4f} {apart:7.4f} {verdict}")
    print(f"sdc: wrote {args.csv}")

    for problem in problems:
        print(f"sdc: FAIL {problem}")
    if problems:
        print(f"sdc: FAIL the written SDCs do not time as the committed ones, {len(problems)} faults")
        sys.exit(1)
    print(f"sdc: every one of {len(rows)} group slacks in {len(args.session)} sessions is within "
          f"{args.tolerance * 1000:.0f} ps with the written SDC")


if __name__ == "__main__":
    main()
