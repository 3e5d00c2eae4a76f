"""Map of global-route use per gcell, from the route margin check's guides and the layout's DEF."""

import re
import sys

import numpy
from klayout import lay

guide_file, def_file, target = sys.argv[1:4]

# die, units and macros
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = [(name, int(x), int(y)) for name, x, y in
          re.findall(r"- (\S+) RM_IHPSG13\S+ .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text)]

# guide boxes per layer
boxes = {}
with open(guide_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5:
            boxes.setdefault(fields[4], []).append([int(value) for value in fields[:4]])
if not boxes:
    sys.exit(f"no guides in {guide_file}")

# use against nominal tracks, vertical layers and horizontal layers apart
gcell = min(box[2] - box[0] for box in boxes["Metal2"])
columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
use = {"vertical": numpy.zeros((rows, columns)), "horizontal": numpy.zeros((rows, columns))}
tracks = {"vertical": 2 * gcell / (0.48 * units), "horizontal": 2 * gcell / (0.42 * units)}
for layer, direction in (("Metal2", "vertical"), ("Metal4", "vertical"), ("Metal3", "horizontal"), ("Metal5", "horizontal")):
    for x0, y0, x1, y1 in boxes.get(layer, []):
        # only boxes that span several gcells are wires; one-gcell boxes are pin access and vias
        if (x1 - x0) <= gcell and (y1 - y0) <= gcell:
            continue
        use[direction][y0 // gcell:(y1 - 1) // gcell + 1, x0 // gcell:(x1 - 1) // gcell + 1] += 1
ratio = numpy.maximum(use["vertical"] / tracks["vertical"], use["horizontal"] / tracks["horizontal"])

# colour scale: blue below 50 %, through green and yellow, red at 100 % and above
scale = 3
image = lay.PixelBuffer(columns * scale, rows * scale)
image.fill(0xff000000)
for row in range(rows):
    for column in range(columns):
        share = min(ratio[row, column], 1.0)
        if share < 0.05:
            continue
        red = int(255 * min(1.0, 2 * share))
        green = int(255 * min(1.0, 2 * (1 - share)))
        blue = int(255 * max(0.0, 1 - 2 * share))
        colour = 0xff000000 | red << 16 | green << 8 | blue
        for dy in range(scale):
            for dx in range(scale):
                image.set_pixel(column * scale + dx, (rows - 1 - row) * scale + dy, colour)

# macro outlines in white
sizes = {"RM_IHPSG13_1P_256x64": (784.48, 118.78), "RM_IHPSG13_1P_256x32": (416.64, 118.78)}
for name, x, y in macros:
    kind = re.search(rf"- {re.escape(name)} (RM_IHPSG13_1P_256x\d+)", text).group(1)
    width, height = (size * units for size in sizes[kind])
    left, bottom = x // gcell * scale, y // gcell * scale
    right, top = int((x + width) // gcell * scale), int((y + height) // gcell * scale)
    for px in range(left, min(right, columns * scale)):
        for py in (bottom, top):
            image.set_pixel(px, (rows * scale - 1) - min(py, rows * scale - 1), 0xffffffff)
    for py in range(bottom, min(top, rows * scale)):
        for px in (left, right):
            image.set_pixel(min(px, columns * scale - 1), (rows * scale - 1) - py, 0xffffffff)
image.write_png(target)
print(f"route margin map: {columns} x {rows} gcells, {int((ratio >= 0.9).sum())} at 90 % or more, written to {target}")
