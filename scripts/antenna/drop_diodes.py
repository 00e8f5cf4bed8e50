#!/usr/bin/env python3
"""Partition diodes left out"""

# Builds the antenna check's bad case: the routed top DEF with every diode
# that the flow puts at a partition's pins and loads taken out. Their wire
# stubs stay, so the nets are as routed but unprotected.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="partition_diode_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drop the diodes from the components and from their nets
    component = re.compile(r"^\s*- " + re.escape(args.prefix) + r"\d+ ")
    net_pin = re.compile(r" \( " + re.escape(args.prefix) + r"\d+ \w+ \)")
    lines = []
    dropped = 0
    unhooked = 0
    with open(args.def_file) as source:
        for line in source:
            if component.match(line):
                dropped += 1
                continue
            line, count = net_pin.subn("", line)
            unhooked += count
            lines.append(line)
    if dropped == 0 or unhooked != dropped:
        sys.exit(f"drop_diodes: took out {dropped} diodes and {unhooked} net pins from {args.def_file}, expected equal and nonzero")

    # Correct the component count
    for index, line in enumerate(lines):
        found = re.match(r"^COMPONENTS (\d+) ;", line)
        if found:
            lines[index] = f"COMPONENTS {int(found.group(1)) - dropped} ;\n"
            break
    else:
        sys.exit(f"drop_diodes: no COMPONENTS line in {args.def_file}")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"drop_diodes: took {dropped} diodes out of {args.def_file}, wrote {args.out}")


if __name__ == "__main__":
    main()
