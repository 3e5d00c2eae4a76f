"""Global-route use per region and layer, from the gcell grid that checks/track_budget.tcl writes."""

import sys

import numpy
from klayout import lay

gcell_file, region_file, scale_text, table_file, picture_file, guide_file = sys.argv[1:7]
scale = float(scale_text)
limit = 0.85
horizontal = {"Metal3", "Metal5"}
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(text):
    sys.exit(f"track budget: {text}")


# gcells
columns = ["layer", "x0", "y0", "x1", "y1", "capacity", "usage", "blocked_capacity", "blocked", "bare_blocked"]
cells = {layer: [] for layer in layers}
with open(gcell_file) as lines:
    if lines.readline().split() != columns:
        fail(f"unexpected header in {gcell_file}")
    for number, line in enumerate(lines, 2):
        fields = line.split()
        if len(fields) != len(columns) or fields[0] not in cells:
            fail(f"line {number} of {gcell_file} cannot be read: {line.strip()}")
        try:
            cells[fields[0]].append([float(value) for value in fields[1:]])
        except ValueError:
            fail(f"line {number} of {gcell_file} cannot be read: {line.strip()}")
if not all(cells.values()):
    fail(f"no gcells for {[layer for layer in layers if not cells[layer]]} in {gcell_file}")
cells = {layer: numpy.array(rows) for layer, rows in cells.items()}

# regions, macros and die
regions = []
macros = []
die = None
with open(region_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"line {number} of {region_file} cannot be read: {line.strip()}")
        name, kind = fields[:2]
        try:
            box = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"line {number} of {region_file} cannot be read: {line.strip()}")
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"region {name} is empty: {box}")
        if kind == "macro":
            macros.append(box)
        elif name == "die":
            die = box
        elif kind in ("logic", "band"):
            regions.append((name, kind, box))
        else:
            fail(f"line {number} of {region_file} has an unknown kind {kind}")
if die is None or not regions:
    fail(f"no die or no regions in {region_file}")

# the stage's guides, for the nets through each region
guides = {layer: [] for layer in layers}
guide_columns = ["net", "layer", "x0", "y0", "x1", "y1"]
with open(guide_file) as lines:
    if lines.readline().split() != guide_columns:
        fail(f"unexpected header in {guide_file}")
    for number, line in enumerate(lines, 2):
        fields = line.split("\t")
        if len(fields) != len(guide_columns):
            fail(f"line {number} of {guide_file} cannot be read: {line.strip()}")
        if fields[1] not in guides:
            continue
        try:
            guides[fields[1]].append((fields[0], *[float(value) for value in fields[2:]]))
        except ValueError:
            fail(f"line {number} of {guide_file} cannot be read: {line.strip()}")
if not any(guides.values()):
    fail(f"no guides on {layers} in {guide_file}")

# use against the router's capacity and against the tracks left without adjustments
# A gcell without capacity on a layer is left out of that layer's figures; a wire through one counts
# as infinite use.
ratio = {}
bare_ratio = {}
for layer, data in cells.items():
    capacity, usage, blocked, bare = data[:, 4], data[:, 5], data[:, 7], data[:, 8]
    demand = numpy.maximum(usage - blocked, 0)
    routable = capacity - blocked
    bare_routable = capacity - bare
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio[layer] = numpy.where(routable > 0, demand / routable, numpy.where(demand > 0, numpy.inf, numpy.nan))
        bare_ratio[layer] = numpy.where(bare_routable > 0, demand / bare_routable, numpy.nan)

# table
centre_x = (cells["Metal2"][:, 0] + cells["Metal2"][:, 2]) / 2
centre_y = (cells["Metal2"][:, 1] + cells["Metal2"][:, 3]) / 2
header = (f"{'region':<12} {'layer':<7} {'gcells':>6} {'nets':>5} {'peak':>6} {'p95':>6} {'>85%':>5} {'scale':>6} "
          f"{'s.peak':>6} {'s.p95':>6} {'s>85%':>5} {'bare':>6} {'moved':>5} {'used':>4} {'free':>4} "
          f"{'peak at (um)':<16} flag")
report = [f"gcell use in % of the router's adjusted capacity, scale {scale:g} on horizontal layers above the band; "
          f"nets whose guides cover a gcell of the region; tracks used and free in the peak gcell", header]
flags = 0
for name, kind, (x0, y0, x1, y1) in regions:
    inside = (centre_x >= x0) & (centre_x < x1) & (centre_y >= y0) & (centre_y < y1)
    if not inside.any():
        fail(f"region {name} holds no gcell")
    low_x, high_x = centre_x[inside].min(), centre_x[inside].max()
    low_y, high_y = centre_y[inside].min(), centre_y[inside].max()
    for layer in layers:
        nets = {net for net, gx0, gy0, gx1, gy1 in guides[layer]
                if gx0 < high_x and gx1 > low_x and gy0 < high_y and gy1 > low_y}
        factor = scale if kind == "logic" and layer in horizontal else 1.0
        values = ratio[layer][inside]
        known = ~numpy.isnan(values)
        if not known.any():
            fail(f"region {name} has no routable gcell on {layer}")
        values = values[known]
        scaled = values * factor
        where = numpy.nonzero(inside)[0][known][numpy.argmax(values)]
        bare = numpy.nanmax(bare_ratio[layer][inside])
        moved = int((cells[layer][inside, 4] != cells[layer][inside, 6]).sum())
        over = int((scaled > limit).sum())
        used = max(cells[layer][where, 5] - cells[layer][where, 7], 0)
        free = cells[layer][where, 4] - cells[layer][where, 7] - used
        flag = "OVER" if scaled.max() > limit else ""
        flags += bool(flag)
        report.append(
            f"{name:<12} {layer:<7} {len(values):>6} {len(nets):>5} {100 * values.max():>6.1f} "
            f"{100 * numpy.percentile(values, 95):>6.1f} {int((values > limit).sum()):>5} {factor:>6.3f} "
            f"{100 * scaled.max():>6.1f} {100 * numpy.percentile(scaled, 95):>6.1f} {over:>5} "
            f"{100 * bare:>6.1f} {moved:>5} {used:>4.0f} {free:>4.0f} "
            f"({centre_x[where]:.0f}, {centre_y[where]:.0f}){'':<4} {flag}")
report.append(f"{flags} region layers above {100 * limit:.0f} % after scaling")
with open(table_file, "w") as table:
    table.write("\n".join(report) + "\n")
print("\n".join(report))

# picture: horizontal layers on the left, vertical on the right, regions outlined
x_edges = numpy.unique(cells["Metal2"][:, 0])
y_edges = numpy.unique(cells["Metal2"][:, 1])
columns_count, rows_count = len(x_edges), len(y_edges)
pixel = 2
gap = 8
width = 2 * columns_count * pixel + gap
height = rows_count * pixel
image = lay.PixelBuffer(width, height)
image.fill(0xff000000)


def colour(share):
    if numpy.isnan(share):
        return 0xff303030
    if share > 1.0:
        return 0xffff00ff
    if share > limit:
        return 0xffff0000
    if share < 0.05:
        return 0xff000000
    level = share / limit
    if level < 0.5:
        red, green, blue = 0, int(510 * level), int(255 * (1 - 2 * level))
    else:
        red, green, blue = int(255 * (2 * level - 1)), 255, 0
    return 0xff000000 | red << 16 | green << 8 | blue


column_of = numpy.searchsorted(x_edges, cells["Metal2"][:, 0]).tolist()
row_of = numpy.searchsorted(y_edges, cells["Metal2"][:, 1]).tolist()
for panel, pair in enumerate((("Metal3", "Metal5"), ("Metal2", "Metal4"))):
    share = numpy.fmax(ratio[pair[0]], ratio[pair[1]])
    left = panel * (columns_count * pixel + gap)
    for index in range(len(share)):
        value = colour(share[index])
        for dy in range(pixel):
            for dx in range(pixel):
                image.set_pixel(left + column_of[index] * pixel + dx,
                                height - 1 - (row_of[index] * pixel + dy), value)


def outline(box, value):
    x0, y0, x1, y1 = (int(numpy.searchsorted(edges, coordinate, side="right") - 1) * pixel
                      for edges, coordinate in ((x_edges, box[0]), (y_edges, box[1]), (x_edges, box[2]), (y_edges, box[3])))
    x1, y1 = min(x1 + pixel - 1, columns_count * pixel - 1), min(y1 + pixel - 1, height - 1)
    for panel in range(2):
        left = panel * (columns_count * pixel + gap)
        for px in range(x0, x1 + 1):
            image.set_pixel(left + px, height - 1 - y0, value)
            image.set_pixel(left + px, height - 1 - y1, value)
        for py in range(y0, y1 + 1):
            image.set_pixel(left + x0, height - 1 - py, value)
            image.set_pixel(left + x1, height - 1 - py, value)


for box in macros:
    outline(box, 0xff808080)
for name, kind, box in regions:
    outline(box, 0xffffffff if kind == "band" else 0xff00ffff)
image.write_png(picture_file)
print(f"track budget: {columns_count} x {rows_count} gcells, picture in {picture_file}")
