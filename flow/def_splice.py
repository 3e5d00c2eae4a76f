#!/usr/bin/env python3
"""Copy the routes of the touched nets from the ECO's route session into the edited layout."""
import re
import sys

edited_path, routed_path, touched_path, target = sys.argv[1:5]
with open(touched_path) as handle:
    touched = set(name.replace("\\", "") for name in handle.read().split())


def net_entries(path):
    """The NETS section's entries by net name, each as its list of lines."""
    entries = {}
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = re.match(r"\s+- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                entries[name] = []
            entries[name].append(line)
    return entries


routed = net_entries(routed_path)
missing = sorted(name for name in touched if name not in routed)
if missing:
    sys.exit("splice: touched nets missing from the routed layout: %s" % " ".join(missing))
unrouted = sorted(name for name in touched if len(routed[name]) > 1 and "ROUTED" not in "".join(routed[name]))
if unrouted:
    sys.exit("splice: touched nets without routes: %s" % " ".join(unrouted))

replaced = set()
section = False
skipping = False
with open(edited_path) as source, open(target, "w") as output:
    for line in source:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        start = re.match(r"\s+- (\S+)", line) if section else None
        if start:
            name = start.group(1).replace("\\", "")
            skipping = name in touched
            if skipping:
                output.writelines(routed[name])
                replaced.add(name)
        if not skipping:
            output.write(line)
        elif line.rstrip().endswith(";"):
            skipping = False
if replaced != touched:
    sys.exit("splice: nets not found in the edited layout: %s" % " ".join(sorted(touched - replaced)))
print("splice: %d nets take their routes from %s" % (len(replaced), routed_path))
