#!/usr/bin/env python3
"""usage: eco_points.py REPORT.json POINTS.txt

Adds the registers whose data pins the equivalence report names as different to the
list of points, as INSTANCE D. Other pins, and a report with none, are errors.
"""

import json
import sys

report = json.load(open(sys.argv[1]))
names = [difference["candidate"] for difference in report["comparison"]["differences"]]
names += [failing["candidate"] for failing in (report.get("diagnosis") or {}).get("failing", [])]
known = set(open(sys.argv[2]).read().split("\n"))
added = []
for name in names:
    instance, _, pin = name.rpartition(":")
    if pin != "data":
        raise SystemExit(f"{name}: only data pins are handled")
    line = f"{instance} D"
    if line not in known and line not in added:
        added.append(line)
if not added:
    raise SystemExit("the report names no new register")
with open(sys.argv[2], "a") as handle:
    for line in added:
        handle.write(line + "\n")
print(f"{len(added)} registers added to the list")
