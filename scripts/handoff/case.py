#!/usr/bin/env python3
"""Bad sign-off reports for the hand-off's own check"""

import json
import os
import sys

# A report whose layout digest no longer matches, one that failed, and
# one left open on a row that is not a tool row
source, cases = sys.argv[1], sys.argv[2]
for level in ("fsync_part", "fsync_top"):
    path = os.path.join(source, level, "report.json")
    if not os.path.isfile(path):
        print(f"case: no sign-off report {path} to start from")
        sys.exit(1)
    with open(path) as file:
        report = json.load(file)
    changed = json.loads(json.dumps(report))
    if level == "fsync_part":
        layout = [name for name in changed["inputs"] if name.endswith("/final.def")]
        if not layout:
            print(f"case: {path} names no final.def")
            sys.exit(1)
        changed["inputs"][layout[0]] = "0" * 64
    failed = json.loads(json.dumps(report))
    if level == "fsync_part":
        failed["verdict"] = "FAIL"
    # OPEN on an item whose pending reason is not a tool row
    opened = json.loads(json.dumps(report))
    if level == "fsync_top":
        opened["verdict"] = "OPEN"
        opened["checks"]["gatesim"] = {"status": "open", "items": [
            {"name": "synth/test=workload", "status": "fail", "pending": "miss: a run fails"}]}
    for name, content in (("changed", changed), ("failed", failed), ("opened", opened)):
        with open(os.path.join(cases, name, level, "report.json"), "w") as file:
            json.dump(content, file)
print(f"case: wrote the changed, failed and opened reports under {cases}")
