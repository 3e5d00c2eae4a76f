import heapq
import math
import os
import re
import sys
from array import array
from collections import Counter

import pya

# name, cell name prefixes from the netlist, colour
UNITS = [
    ("path metrics and butterflies", ["u_pmf.", "u_dp0.g_bfly", "u_dp1.g_bfly"], "#d62728"),
    ("datapath DP0", ["u_dp0."], "#1f5fd0"),
    ("datapath DP1", ["u_dp1."], "#8c4fc8"),
    ("branch metrics", ["u_bmu."], "#ff8c00"),
    ("traceback", ["u_tbu."], "#8b5a2b"),
    ("address unit X", ["u_agux."], "#2ca02c"),
    ("address unit Y", ["u_aguy."], "#9acd32"),
    ("sequencer", ["u_seq."], "#e377c2"),
    ("host interface", ["u_hif."], "#00a6a6"),
    ("symbol input", ["u_sin."], "#f2c500"),
    ("decoded output", ["u_sout."], "#7fd4f5"),
    ("SRAM wrappers", ["u_pmem.", "u_xmem0.", "u_xmem1.", "u_ymem0.", "u_ymem1."], "#1a1a4d"),
    ("spare cells", ["spare_"], "#000000"),
    ("clock tree", ["clkbuf_"], "#5a5a5a"),
    ("other buffers", ["rebuffer", "fanout", "hold", "input", "output", "max_cap", "load_slew",
                       "scan_en_tree", "scan_en_port", "test_mode_port"], "#b4b4b4"),
    ("reset and glue", ["u_crg."], "#e8d8c0"),
]
MACROS = ["u_pmem.u_sram", "u_xmem0.u_sram", "u_xmem1.u_sram", "u_ymem0.u_sram", "u_ymem1.u_sram"]
GLUE = len(UNITS) - 1
BUFFERS = {index for index, unit in enumerate(UNITS) if unit[0] in ("clock tree", "other buffers")}

# Clock, reset and scan pins reach every unit, so logic is attributed through data pins only.
SKIPPED_PINS = {"CLK", "RESET_B", "SCD", "SCE", "A_CLK", "A_BIST_CLK"}

WIDTH = 800
MARGIN = 10
RADIUS = 2
LEVELS = 4
MAX_BYTES = 150_000


def fail(message):
    print(f"units: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, masters):
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    design = {"units": 1000, "die": None, "cells": {}, "nets": [], "complete": False}
    section = None
    statement = ""
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    design["complete"] = True
                elif words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                place = next((i for i, word in enumerate(fields) if word in ("PLACED", "FIXED")), None)
                if place is not None:
                    x, y, orient = int(fields[place + 2]), int(fields[place + 3]), fields[place + 5]
                    design["cells"][fields[1]] = (fields[2], x, y, orient)
                continue

            # connections come before the first '+' of a net
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if net is None:
                continue
            head = line.split("+", 1)[0].split(";", 1)[0]
            net.extend(CONNECTION.findall(head))
            if "+" in line or ";" in line:
                net = None
    return design


def unit_of(name, prefixes):
    plain = name.replace("\\", "")
    for prefix, index in prefixes:
        if plain.startswith(prefix):
            return index
    return None


def main():
    global used_spares
    used_spares = []
    if globals().get("used", ""):
        with open(used) as handle:
            used_spares = handle.read().split()
    if not os.path.isfile(layout_def) or os.path.getsize(layout_def) == 0:
        fail(f"missing layout {layout_def}")
    masters = {}
    for path in lefs.split():
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        read_lef(path, masters)
    design = read_def(layout_def)
    if not design["complete"] or not design["cells"] or design["die"] is None:
        fail(f"{layout_def} is cut short or has no placed components or die area")

    prefixes = sorted(((prefix, index) for index, unit in enumerate(UNITS) for prefix in unit[1]),
                      key=lambda item: -len(item[0]))

    # placed cells, macros and named seeds
    names, seed, category = [], [], []
    index_of = {}
    macros = {}
    for name, (master, x, y, orient) in design["cells"].items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")
        kind = masters[master]["class"]
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            macros[name.replace("\\", "")] = name
        index_of[name] = len(names)
        names.append(name)
        unit = unit_of(name, prefixes)
        category.append(unit)
        seed.append(unit if unit is not None and unit not in BUFFERS else None)

    missing = [name for name in MACROS if name not in macros]
    if missing:
        fail(f"macros not found: {', '.join(missing)}")
    matched = Counter(index for index in category if index is not None)
    empty = [UNITS[index][0] for index in range(len(UNITS)) if matched[index] == 0]
    if empty:
        fail(f"no cell matches {', '.join(empty)}")

    # data connections, weighted by the size of the net
    count = len(names)
    neighbours = [[] for _ in range(count)]
    for net in design["nets"]:
        sources, loads = [], []
        for instance, pin in net:
            cell = index_of.get(instance)
            if cell is None:
                continue
            if pin in masters[design["cells"][instance][0]]["outputs"]:
                sources.append(cell)
            elif pin not in SKIPPED_PINS:
                loads.append(cell)
        cost = 1 + math.log2(len(sources) + len(loads) or 1)
        for source in sources:
            for load in loads:
                neighbours[source].append((load, cost))
                neighbours[load].append((source, cost))

    # Unnamed logic takes the unit of the nearest named cell in the netlist. A wide net costs more
    # to cross, so shared controls such as the freeze do not pull logic into the sequencer.
    unit = list(seed)
    distance = [0.0 if index is not None else math.inf for index in seed]
    queue = [(0.0, index, cell) for cell, index in enumerate(seed) if index is not None]
    heapq.heapify(queue)
    while queue:
        reach, index, cell = heapq.heappop(queue)
        if reach > distance[cell]:
            continue
        for neighbour, cost in neighbours[cell]:
            if reach + cost < distance[neighbour]:
                distance[neighbour] = reach + cost
                unit[neighbour] = index
                heapq.heappush(queue, (reach + cost, index, neighbour))

    attributed = Counter()
    for cell in range(count):
        if category[cell] is None:
            category[cell] = unit[cell] if unit[cell] is not None else GLUE
            attributed[category[cell]] += 1

    # shares
    cells = [cell for cell in range(count) if names[cell] not in macros.values()]
    total = len(cells)
    area = Counter()
    for cell in cells:
        width, height = masters[design["cells"][names[cell]][0]]["size"]
        area[category[cell]] += width * height
    total_area = sum(area.values())
    tally = Counter(category[cell] for cell in cells)
    print(f"{'unit':30} {'named':>7} {'by net':>7} {'cells':>7} {'share':>7} {'area':>7}")
    for index, (name, _, _) in enumerate(UNITS):
        print(f"{name:30} {tally[index] - attributed[index]:7d} {attributed[index]:7d} {tally[index]:7d} "
              f"{100 * tally[index] / total:6.1f}% {100 * area[index] / total_area:6.1f}%")
    print(f"{'placed cells':30} {total - sum(attributed.values()):7d} {sum(attributed.values()):7d} {total:7d}")

    draw(design, masters, [(names[cell], category[cell]) for cell in cells], macros, tally, total)


def smooth(layer, width):
    taps = 2 * RADIUS + 1
    size = len(layer)
    rows = [0.0] * RADIUS + list(layer) + [0.0] * RADIUS
    rows = [sum(values) for values in zip(*(rows[shift:shift + size] for shift in range(taps)))]
    padding = [0.0] * (RADIUS * width)
    columns = padding + rows + padding
    return [sum(values) for values in zip(*(columns[shift * width:shift * width + size] for shift in range(taps)))]


def draw(design, masters, placed, macros, tally, total):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    microns = design["units"]
    plot_width = WIDTH - 2 * MARGIN
    scale = plot_width / (die_x1 - die_x0)
    plot_height = round((die_y1 - die_y0) * scale)

    def box(name):
        master, x, y, orient = design["cells"][name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = (x - die_x0) * scale
        top = (die_y1 - y - height * microns) * scale
        return left, top, left + width * microns * scale, top + height * microns * scale

    # coverage of each unit per pixel
    coverage = [array("f", bytes(4 * plot_width * plot_height)) for _ in UNITS]
    for name, index in placed:
        left, top, right, bottom = box(name)
        layer = coverage[index]
        for row in range(max(0, int(top)), min(plot_height, math.ceil(bottom))):
            overlap = min(bottom, row + 1) - max(top, row)
            for column in range(max(0, int(left)), min(plot_width, math.ceil(right))):
                layer[row * plot_width + column] += overlap * (min(right, column + 1) - max(left, column))

    # strongest unit around each pixel, faded where the cells are sparse
    smoothed = [smooth(layer, plot_width) for layer in coverage]
    window = (2 * RADIUS + 1) ** 2
    legend_rows = math.ceil(len(UNITS) / 3)
    height_total = MARGIN + plot_height + 12 + legend_rows * 17 + 24
    shades = []
    for unit in UNITS:
        red, green, blue = (int(unit[2][i:i + 2], 16) for i in (1, 3, 5))
        shades.append([tuple(round(255 - level / LEVELS * (255 - value)) for value in (blue, green, red))
                       for level in range(LEVELS + 1)])
    pixels = bytearray(b"\xff" * (4 * WIDTH * height_total))
    for pixel, values in enumerate(zip(*smoothed)):
        filled = sum(values)
        if filled <= 0:
            continue
        best = max(range(len(values)), key=values.__getitem__)
        level = min(LEVELS, round(1 + 2 * LEVELS * filled / window))
        offset = 4 * ((MARGIN + pixel // plot_width) * WIDTH + MARGIN + pixel % plot_width)
        pixels[offset:offset + 3] = bytes(shades[best][level])

    # QImage keeps no reference to its buffer, so the bytes stay bound until the copy is made.
    raster = bytes(pixels)
    image = pya.QImage(raster, WIDTH, height_total, pya.QImage.Format_RGB32).copy()

    # A painter left open on a failed call crashes the interpreter, so it is always ended.
    painter = pya.QPainter(image)
    try:
        painter.setRenderHint(pya.QPainter.Antialiasing)
        painter.setRenderHint(pya.QPainter.TextAntialiasing)
        painter.setPen(pya.QPen(pya.QColor("#404040")))
        painter.drawRect(pya.QRectF(MARGIN, MARGIN, plot_width, plot_height))

        # macros
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(13)
        font.setBold(True)
        painter.setFont(font)
        for label in MACROS:
            left, top, right, bottom = box(macros[label])
            outline = pya.QRectF(MARGIN + left, MARGIN + top, right - left, bottom - top)
            painter.setPen(pya.QPen(pya.QColor("#505050")))
            painter.setBrush(pya.QBrush(pya.QColor("#dcdcdc")))
            painter.drawRect(outline)
            painter.setPen(pya.QPen(pya.QColor("#202020")))
            painter.drawText(outline, pya.Qt.AlignCenter.to_i(), label.split(".")[0])

        # spares that an ECO used, ringed and labelled by group
        if used_spares:
            font.setPixelSize(12)
            painter.setFont(font)
            pen = pya.QPen(pya.QColor("#e00000"))
            pen.setWidth(2)
            painter.setBrush(pya.QBrush())
            groups = {}
            for name in used_spares:
                if name not in design["cells"]:
                    fail(f"used spare {name} is not in the layout")
                left, top, right, bottom = box(name)
                groups.setdefault(name.split("_")[0] + "_" + name.split("_")[1], []).append(
                    ((left + right) / 2, (top + bottom) / 2))
            for group, centres in sorted(groups.items()):
                x = MARGIN + sum(point[0] for point in centres) / len(centres)
                y = MARGIN + sum(point[1] for point in centres) / len(centres)
                painter.setPen(pen)
                painter.drawEllipse(pya.QPointF(x, y), 9, 9)
                label = f"{group} ({len(centres)} used)"
                width = painter.fontMetrics().horizontalAdvance(label)
                painter.fillRect(pya.QRectF(x + 10, y - 9, width + 6, 17), pya.QColor("#ffffff"))
                painter.setPen(pya.QPen(pya.QColor("#a00000")))
                painter.drawText(pya.QPointF(x + 13, y + 4), label)

        # legend
        font.setBold(False)
        font.setPixelSize(12)
        painter.setFont(font)
        column_width = plot_width // 3
        for index, (name, _, colour) in enumerate(UNITS):
            left = MARGIN + (index // legend_rows) * column_width
            top = MARGIN + plot_height + 12 + (index % legend_rows) * 17
            painter.setPen(pya.QPen(pya.QColor("#404040")))
            painter.setBrush(pya.QBrush(pya.QColor(colour)))
            painter.drawRect(pya.QRectF(left + 0.5, top + 1.5, 18, 11))
            painter.setPen(pya.QPen(pya.QColor("#202020")))
            painter.drawText(pya.QPointF(left + 25, top + 12), f"{name} {100 * tally[index] / total:.1f}%")

        font.setPixelSize(11)
        painter.setFont(font)
        painter.setPen(pya.QPen(pya.QColor("#606060")))
        caption = (f"{design.get('name', '')}: {total:,} placed cells by unit, from "
                   f"{os.path.basename(layout_def)} (make picture-units)")
        if used_spares:
            caption += f"; the {len(used_spares)} spares that the ECO used are ringed in red"
        painter.drawText(pya.QPointF(MARGIN, height_total - 8), caption)
    finally:
        painter.end()

    # An indexed palette keeps the picture small. The unit shades are given exactly, because Qt's own
    # palette for more than 256 colours shifts them, and the text edges take the nearest grey.
    palette = [0xff000000 | 0x10101 * grey for grey in range(3, 256, 4)]
    palette += sorted({0xff000000 | red << 16 | green << 8 | blue
                       for unit in shades for blue, green, red in unit})
    indexed = image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt.ThresholdDither)
    indexed.setText("Software", "make picture-units (flow/units.py)")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    if not indexed.save(target, "PNG"):
        fail(f"cannot write {target}")
    size = os.path.getsize(target)
    if size > MAX_BYTES:
        fail(f"{target} has {size} bytes, above {MAX_BYTES}")
    print(f"wrote {target} ({WIDTH} x {height_total} px, {size} bytes)")


main()
