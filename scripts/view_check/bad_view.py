#!/usr/bin/env python3
"""A view that hides hold misses, for the read-back's bad case"""

import re
import sys

# Take a fixed amount off every hold constraint of a Liberty view
source, target, amount = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as file:
    text = file.read()
changed = 0


def lower(match):
    global changed
    changed += 1
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) - amount:.5f}", match.group(2))
    return match.group(1) + values + match.group(3)


groups = re.split(r"(timing\(\) \{)", text)
for index in range(2, len(groups), 2):
    if re.search(r"timing_type : hold_(rising|falling);", groups[index]):
        groups[index] = re.sub(r"(values\()([^)]*)(\))", lower, groups[index])
with open(target, "w") as file:
    file.write("".join(groups))
if changed == 0:
    print(f"bad_view: no hold constraint in {source}")
    sys.exit(1)
print(f"bad_view: took {amount} ns off {changed} hold tables of {source}")
