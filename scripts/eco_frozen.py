#!/usr/bin/env python3
"""usage: eco_frozen.py CONFIG REMOVED.txt ADDED.txt [--check]

Writes the except list of the [frozen] table in CONFIG: every logic cell that the ECO
removed (fill cells aside) and every register that it added. With --check it only
compares the list in CONFIG with the one these files give, and fails on a difference.
"""

import re
import sys

config_path, removed_path, added_path = sys.argv[1:4]
names = []
for path in (removed_path, added_path):
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("FILLER_"):
            names.append(words[0].replace("\\", ""))
block = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]"
text = open(config_path).read()
match = re.search(r"^except = \[.*?^\]", text, flags=re.M | re.S)
if match is None:
    raise SystemExit(f"{config_path}: no except list")
if "--check" in sys.argv[4:]:
    if match.group(0) != block:
        raise SystemExit(f"{config_path}: the except list differs from the ECO's removed and added cells; run make eco-frozen-list")
    print(f"{config_path}: except list matches, {len(names)} cells")
else:
    open(config_path, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"{config_path}: {len(names)} cells in the except list")
