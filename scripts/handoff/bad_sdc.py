#!/usr/bin/env python3
"""A written SDC with one input budget moved"""

import re
import sys

source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
pattern = re.compile(r"^set_input_delay (-?[0-9.]+) (.* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
changed = 0
lines = []
with open(source) as file:
    for line in file.read().splitlines():
        match = pattern.match(line)
        if match:
            line = f"set_input_delay {float(match.group(1)) + shift:.6f} {match.group(2)}"
            changed += 1
        lines.append(line)
if changed != 1:
    print(f"case: {changed} set_input_delay -max lines on {port} in {source}, not one")
    sys.exit(1)
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"case: moved the maximum input delay of {port} by {shift} ns in {target}")
