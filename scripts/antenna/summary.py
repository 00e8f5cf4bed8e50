#!/usr/bin/env python3
"""Antenna report summary"""

# Reads the stricter deck's report database. A metal ratio up to the
# tolerance may stand; any other marker fails, and so does a report that
# lacks a rule's category or a ratio that can't be read.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
OTHERS = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
REPORT = "Ant.report"
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.]+),([-\d.]+);")


def read_item(item):
    """Return the item's first corner and its ratios"""
    corner = None
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        found = VALUE.match(text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
            continue
        found = POLYGON.match(text)
        if found:
            corner = (float(found.group(1)), float(found.group(2)))
    return corner, ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    # Every rule's category must be in the report
    root = ElementTree.parse(args.report).getroot()
    categories = {category.findtext("name") for category in root.iter("category")}
    expected = ([f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS] + OTHERS + [REPORT])
    missing = [name for name in expected if name not in categories]
    lines = []
    failures = []
    if missing:
        failures.append(f"report lacks {', '.join(missing)}")

    # Sort the markers
    listed = []
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        corner, ratios = read_item(item)
        counts[name] = counts.get(name, 0) + 1
        if name == REPORT:
            if "sum_m1_tm2" not in ratios or "sum_v1_tv2" not in ratios:
                failures.append(f"a {REPORT} marker at {corner} has no ratios")
                continue
            listed.append((ratios["sum_m1_tm2"], ratios["sum_v1_tv2"], corner))
        elif name.startswith("Ant.b_"):
            key = METALS.get(name[len("Ant.b_"):])
            if key is None or key not in ratios:
                failures.append(f"a {name} marker at {corner} has no ratio")
            elif ratios[key] > args.tolerance:
                failures.append(f"{name} at {corner} um: ratio {ratios[key]:.1f} over {args.tolerance:g}")
            else:
                lines.append(f"stands: {name} at {corner} um, ratio {ratios[key]:.1f} (tolerance {args.tolerance:g})")
        else:
            failures.append(f"{name} at {corner} um")

    # Worst ratios for the report
    lines.append(f"{args.level}: {len(listed)} gates at half a limit or more")
    for metal, via, corner in sorted(listed, reverse=True)[:args.worst]:
        lines.append(f"  metal ratio {metal:.1f}, via ratio {via:.2f}, gate at {corner} um")
    worst_via = max((via for _, via, _ in listed), default=None)
    if worst_via is not None:
        lines.append(f"  worst via ratio {worst_via:.2f}")
    for name in sorted(counts):
        lines.append(f"  {name}: {counts[name]} markers")
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"antenna {args.level}: {verdict}, {len(failures)} failures")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
