#!/usr/bin/env python3
"""Write a copy of a layout's DEF with one spare cell removed, with its output joined to a net, or
with the spare group closest to a macro moved into the macro's halo."""
import math
import re
import sys

lefs = [argument[len("--lef="):] for argument in sys.argv[1:] if argument.startswith("--lef=")]
arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--lef=")]
fault, source, plan_path, target = arguments[:4]
used = set()
if len(arguments) > 4:
    with open(arguments[4]) as handle:
        used = set(handle.read().split())
with open(plan_path) as handle:
    entries = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
planned = [entry[4] for entry in entries]
groups = {entry[4]: entry[0] for entry in entries}
spare = next(name for name in planned if "_nand2_" in name and name not in used)
with open(source) as handle:
    lines = handle.read().split("\n")

# halo fault: the group nearest a macro, moved to within 5 um of it, half the 10 um halo
if fault == "halo":
    sizes = {}
    blocks = set()
    for path in lefs:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    row_lines = [line.split() for line in lines if line.startswith("ROW ")]
    site = int(row_lines[0][row_lines[0].index("STEP") + 1])
    heights = sorted({int(row[4]) for row in row_lines})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    place = re.compile(r"(\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) (\S+) .*)")
    boxes = {}
    for line in lines:
        match = place.match(line)
        if match and match.group(3) in sizes:
            width, height = (round(size * scale) for size in sizes[match.group(3)])
            if match.group(7) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(4)), int(match.group(5))
            boxes[match.group(2)] = (match.group(3), (x, y, x + width, y + height))
    macros = {name: box for name, (master, box) in boxes.items() if master in blocks}
    if not macros:
        sys.exit("no macro in the layout, or no LEF given for one")
    outlines = {}
    for name, group in groups.items():
        if name not in boxes:
            sys.exit("%s is not placed in the layout" % name)
        box = boxes[name][1]
        outline = outlines.get(group, box)
        outlines[group] = (min(outline[0], box[0]), min(outline[1], box[1]),
                           max(outline[2], box[2]), max(outline[3], box[3]))
    gaps = []
    for group, (left, bottom, right, top) in outlines.items():
        for macro, (macro_left, macro_bottom, macro_right, macro_top) in macros.items():
            sides = {(1, 0): macro_left - right, (-1, 0): left - macro_right,
                     (0, 1): macro_bottom - top, (0, -1): bottom - macro_top}
            direction = max(sides, key=sides.get)
            gaps.append((sides[direction], group, macro, direction))
    gap, moved, macro, direction = min(gaps)
    # steps of whole sites, or of row pairs so that the rows' orientations still match
    step = site if direction[1] == 0 else 2 * row_height
    shift = math.ceil((gap - 5 * scale) / step) * step
    if gap - shift < 0:
        shift -= step
    if shift <= 0:
        sys.exit("%s already stands %.2f um from %s" % (moved, gap / scale, macro))
    output = []
    for line in lines:
        match = place.match(line)
        if match and groups.get(match.group(2)) == moved:
            line = "%s%d %d%s" % (match.group(1), int(match.group(4)) + direction[0] * shift,
                                  int(match.group(5)) + direction[1] * shift, match.group(6))
        output.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print("%s: %s moved %.2f um toward %s, %.2f um from it" % (target, moved, shift / scale, macro,
                                                                (gap - shift) / scale))
    sys.exit(0)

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
