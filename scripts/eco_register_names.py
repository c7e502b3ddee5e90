"""Copy of the fix's netlist in which each used spare flip-flop has the name of the register
that it holds, from the spare table: eco_register_names.py SPARES IN OUT"""

import re
import sys

spares, source, target = sys.argv[1:4]
names = {}
for line in open(spares):
    words = line.split()
    if words and words[0] == "clip":
        names[words[5] + "_flop"] = f"u_requant.clip_q[{words[1]}]$_DFF_P_"
    elif words and words[0] == "flag":
        names[words[1] + "_flop"] = "u_regs.saturated_q$_DFF_P_"

text = open(source).read()
for old, new in names.items():
    pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"eco_register_names: {old} found {count} times")
open(target, "w").write(text)
print(f"eco_register_names: {len(names)} spare flip-flops renamed")
