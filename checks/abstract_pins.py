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


def size(rest):
    for line in rest:
        found = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit("abstract pins: no SIZE line")


def moved(lines, old_height, new_height):
    """Lines with each rectangle at the old top edge moved down to the new one, each that runs up to
    within 20 um of it (supply straps, obstructions) ended as far below the new one, and each on the
    west edge reduced to its x extent."""
    result = []
    for line in lines:
        found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line, re.S)
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
            if abs(y1 - old_height) < 0.001 and y0 > old_height - 5:
                line = "%s%g %g %g %g%s" % (found.group(1), x0, round(y0 - old_height + new_height, 3), x1,
                                            new_height, found.group(6))
            elif x0 == 0 and x1 < 5:
                line = "%s%g west %g west%s" % (found.group(1), x0, x1, found.group(6))
            elif y1 > old_height - 20:
                line = "%s%g %g %g %g%s" % (found.group(1), x0, y0, x1, round(y1 - old_height + new_height, 3),
                                            found.group(6))
        result.append(line)
    return result


def west_only(lines):
    """Lines with each rectangle reduced to its x extent and layer, for a pin that may move along
    the west edge."""
    result = []
    for line in lines:
        found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line, re.S)
        if found:
            line = "%s%s moved %s moved%s" % (found.group(1), found.group(2), found.group(4), found.group(6))
        result.append(line)
    return result


arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
# With --moved=A,B,.. those pins may take other places along the west edge, with layer and width kept.
moved_pins = [name for option in sys.argv[1:] if option.startswith("--moved=") for name in option[8:].split(",")]
# With --outline the die's height may change: north pins must keep their x extent and layer at the
# new top edge, west pins their layer and width, and only the outline line may differ.
outline = "--outline" in sys.argv
previous, current = arguments[:2]
old_pins, old_rest = blocks(previous)
new_pins, new_rest = blocks(current)
faults = 0
if outline:
    old_width, old_height = size(old_rest)
    new_width, new_height = size(new_rest)
    print("abstract pins: outline %g x %g um, previous %g x %g um" % (new_width, new_height, old_width, old_height))
    if new_width != old_width:
        print("abstract pins: the width changed")
        faults += 1
    old_pins = {name: moved(lines, old_height, new_height) for name, lines in old_pins.items()}
    new_pins = {name: moved(lines, new_height, new_height) for name, lines in new_pins.items()}
    old_rest = moved([line for line in old_rest if not re.match(r"\s*SIZE ", line)], old_height, new_height)
    new_rest = [line for line in new_rest if not re.match(r"\s*SIZE ", line)]
for name in moved_pins:
    if name not in old_pins or name not in new_pins:
        print("abstract pins: moved pin %s is missing" % name)
        faults += 1
        continue
    if old_pins[name] == new_pins[name]:
        print("abstract pins: pin %s was to move and did not" % name)
        faults += 1
    old_pins[name] = west_only(old_pins[name])
    new_pins[name] = west_only(new_pins[name])
    print("abstract pins: %s moved along the west edge" % name)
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
print("abstract pins: %d pins%s and blockages equal %s's" % (len(new_pins), "" if outline else ", outline", previous))
