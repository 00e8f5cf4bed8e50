#!/usr/bin/env python3
"""Count a routed level's placed standard cells by what made them.

Reads the routed DEF and the synthesized netlist of one level and prints one
line per group: fill, decap, SRAMs and partitions aside. A cell whose name is
in the synthesized netlist counts as synthesized, whatever size or scan flop
the flow made of it. The others are told apart by the names that the layout
flow gives them and, for ties, diodes and latches, by their master.

Usage: cell_breakdown.py --def FINAL.def --netlist NETLIST.v
"""

import argparse
import re
import sys

GROUPS = [
    "registers (scan flops)",
    "clock gates",
    "logic from synthesis",
    "buffers and ties from synthesis",
    "logic rebuilt by repair",
    "fanout trees built by location",
    "other repair buffers and inverters",
    "clock tree buffers",
    "hold delay cells and buffers",
    "tie cells",
    "port buffers",
    "scan exit latches",
    "antenna diodes",
]


def read_components(path):
    """Return (name, master) of every component of the DEF."""
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1].replace("\\", ""), fields[2]))
    if not inside:
        sys.exit(f"cell_breakdown: FAIL no COMPONENTS section in {path}")
    return components


def read_instances(path):
    """Return the instance names of the synthesized netlist."""
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|fsync_part)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"cell_breakdown: FAIL no cell instances in {path}")
    return names


def group_of(name, master, synthesized):
    if name in synthesized:
        if re.match(r"sg13g2_s?dfr", master):
            return "registers (scan flops)"
        if re.match(r"sg13g2_s?lgcp", master):
            return "clock gates"
        if re.match(r"sg13g2_(buf|tie)", master):
            return "buffers and ties from synthesis"
        return "logic from synthesis"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_dllr"):
        return "scan exit latches"
    if name.startswith(("clkbuf", "clk_", "d2_trunk", "d4_trunk")) or re.match(r"d\d_trunk", name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold delay cells and buffers"
    if name.startswith("tree_"):
        return "fanout trees built by location"
    if name.startswith(("input", "output")) or name.endswith("_port"):
        return "port buffers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "other repair buffers and inverters"
    return "logic rebuilt by repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    synthesized = read_instances(args.netlist)
    counts = {group: 0 for group in GROUPS}
    for name, master in read_components(args.def_path):
        if not master.startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        counts[group_of(name, master, synthesized)] += 1
    for group in GROUPS:
        print(f"{group}\t{counts[group]}")
    print(f"total placed\t{sum(counts.values())}")


if __name__ == "__main__":
    main()
