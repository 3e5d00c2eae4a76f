#!/usr/bin/env python3
"""Compare two abstracts' pins, outline and blockages, pin by pin; antenna figures are left out."""
import difflib
import re
import sys


def blocks(path):
    pins = {}
    rest = []
    name = None
    with open(path) as handle:
        for line in handle:
            if "ANTENNA" in line or line.startswith("#"):
                continue
            start = re.match(r"\s*PIN (\S+)", line)
            if start and name is None:
                name = start.group(1)
                pins[name] = [line]
                continue
            if name is not None:
                pins[name].append(line)
                if re.match(r"\s*END %s\s*$" % re.escape(name), line):
                    name = None
            else:
                rest.append(line)
    if name is not None:
        sys.exit("abstract pins: %s ends inside pin %s" % (path, name))
    return pins, rest


previous, current = sys.argv[1:3]
old_pins, old_rest = blocks(previous)
new_pins, new_rest = blocks(current)
faults = 0
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins or name not in old_pins:
        print("abstract pins: pin %s is only in %s" % (name, previous if name in old_pins else current))
        faults += 1
    elif old_pins[name] != new_pins[name]:
        print("abstract pins: pin %s differs" % name)
        sys.stdout.writelines(list(difflib.unified_diff(old_pins[name], new_pins[name]))[:12])
        faults += 1
if old_rest != new_rest:
    print("abstract pins: outline or blockages differ")
    sys.stdout.writelines(list(difflib.unified_diff(old_rest, new_rest))[:12])
    faults += 1
if not old_pins:
    print("abstract pins: %s has no pin" % previous)
    faults += 1
if faults:
    sys.exit(1)
print("abstract pins: %d pins, outline and blockages equal %s's" % (len(new_pins), previous))
