#!/usr/bin/env python3
"""Copy a SPEF with the capacitance of one net multiplied."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.read().splitlines()

    # Find the net's mapped name
    mapped = args.net
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.net:
            mapped = fields[0]
            break

    # Scale the capacitances of its detailed net
    inside = False
    section = ""
    changed = 0
    out = []
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == mapped
            if inside:
                line = f"*D_NET {mapped} {float(fields[2]) * args.factor:g}"
        elif inside and line.startswith("*END"):
            inside = False
        elif inside and line.startswith("*"):
            section = fields[0]
        elif inside and section == "*CAP" and fields:
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields)
            changed += 1
        out.append(line)

    if changed == 0:
        sys.exit(f"heavy_net: no capacitance of {args.net} found in {args.spef}")
    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print(f"heavy_net: {args.net} ({mapped}) has {changed} capacitances times {args.factor:g} in {args.out}")


if __name__ == "__main__":
    main()
