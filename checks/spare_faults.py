#!/usr/bin/env python3
"""Write a copy of a layout's DEF with one spare cell removed or with its output joined to a net."""
import re
import sys

fault, source, plan_path, target = sys.argv[1:5]
used = set()
if len(sys.argv) > 5:
    with open(sys.argv[5]) as handle:
        used = set(handle.read().split())
with open(plan_path) as handle:
    planned = [line.split("\t")[4] for line in handle if not line.startswith("#")]
spare = next(name for name in planned if "_nand2_" in name and name not in used)
with open(source) as handle:
    lines = handle.read().split("\n")

section = None
done = False
output = []
for line in lines:
    if line.startswith("COMPONENTS "):
        section = "components"
    elif line.startswith("NETS "):
        section = "nets"
    elif line.startswith("END "):
        section = None
    if fault == "removed" and section == "components":
        if line.startswith("COMPONENTS "):
            count = int(line.split()[1])
            line = "COMPONENTS %d ;" % (count - 1)
        elif re.match(r"\s+- %s " % re.escape(spare), line):
            continue
    if fault == "removed" and section == "nets":
        line = re.sub(
            r"\( %s \S+ \) ?" % re.escape(spare), "", line)
    if fault == "connected" and section == "nets" and not done:
        match = re.match(r"(\s+- (\S+) )(\( .*)", line)
        if match and not match.group(2).startswith("spare_") and "( PIN" not in line:
            line = "%s( %s Y ) %s" % (match.group(1), spare, match.group(3))
            done = True
    output.append(line)
if fault == "connected" and not done:
    sys.exit("no net to join")
with open(target, "w") as handle:
    handle.write("\n".join(output))
print("%s: %s %s" % (target, spare, fault))
