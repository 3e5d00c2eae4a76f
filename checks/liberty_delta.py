import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_liberty import numbers, parse


def load(path):
    with open(path) as handle:
        root = parse(handle.read())
    library = root["groups"][0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty delta: {path} holds {len(cells)} cells, not one")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    return cells[0], templates


# every number of a pin, keyed by where it stands; a one-index table also keeps its index, so that
# two views whose writer chose other index points can be compared at the points they share
def pin_figures(pin, templates):
    figures = {}
    indices = {}
    for name in ("capacitance", "max_capacitance", "max_transition"):
        if name in pin["attrs"]:
            figures[name] = [float(pin["attrs"][name])]
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        arc = "/".join(timing["attrs"].get(key, "") for key in ("related_pin", "timing_type", "timing_sense", "sdf_cond"))
        for table in timing["groups"]:
            key = f"{arc}/{table['kind']}"
            values = [value for row in table["attrs"].get("values", []) for value in numbers(row)]
            figures.setdefault(key, []).extend(values)
            template = templates.get(table["args"][0] if table.get("args") else "", {"attrs": {}})
            index = table["attrs"].get("index_1", template["attrs"].get("index_1"))
            two_dimensional = "index_2" in table["attrs"] or "index_2" in template["attrs"]
            if index is not None and not two_dimensional:
                points = [value for row in (index if isinstance(index, list) else [index]) for value in numbers(row)]
                indices[key] = points
    return figures, indices


def pins(cell):
    found = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            found[group["args"][0]] = group
        elif group["kind"] == "bus":
            for pin in (member for member in group["groups"] if member["kind"] == "pin"):
                found[pin["args"][0]] = pin
    return found


parser = argparse.ArgumentParser(description="port by port difference of two Liberty views of one block")
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

before_cell, before_templates = load(args.before)
after_cell, after_templates = load(args.after)
before = pins(before_cell)
after = pins(after_cell)
faults = []
if set(before) != set(after):
    faults.append(f"pins only before: {sorted(set(before) - set(after))}, only after: {sorted(set(after) - set(before))}")

rows = []
resampled = []
for name in sorted(set(before) & set(after)):
    old, old_index = pin_figures(before[name], before_templates)
    new, new_index = pin_figures(after[name], after_templates)
    if set(old) != set(new):
        faults.append(f"{name}: arcs differ: {sorted(set(old) ^ set(new))}")
        continue
    worst = 0.0
    where = ""
    for key in old:
        pairs = list(zip(old[key], new[key]))
        if len(old[key]) != len(new[key]):
            # a one-index table that the writer gave other index points: compared where the points
            # agree to 1 %; with fewer than two such points it is a fault
            first_points = old_index.get(key, [])
            second_points = new_index.get(key, [])
            if len(first_points) != len(old[key]) or len(second_points) != len(new[key]):
                faults.append(f"{name}: table {key} changed size")
                continue
            pairs = []
            for point, first in zip(first_points, old[key]):
                for other, second in zip(second_points, new[key]):
                    if abs(other - point) <= 0.01 * max(abs(point), 1e-9):
                        pairs.append((first, second))
                        break
            if len(pairs) < 2:
                faults.append(f"{name}: table {key} changed size and shares under two index points")
                continue
            resampled.append(f"{name} {key}: {len(old[key])} to {len(new[key])} points, compared at {len(pairs)}")
        for first, second in pairs:
            if abs(second - first) > abs(worst):
                worst = second - first
                where = key
    rows.append((name, worst, where))

# largest change of each port or bus
changed = [row for row in rows if row[1] != 0.0]
print(f"liberty delta {args.before} to {args.after}: {len(rows)} pins, {len(changed)} with a changed figure")
buses = {}
for name, worst, where in changed:
    bus = name.split("[")[0]
    low, high, count, arc = buses.get(bus, (worst, worst, 0, where))
    if abs(worst) >= max(abs(low), abs(high)):
        arc = where
    buses[bus] = (min(low, worst), max(high, worst), count + 1, arc)
for bus, (low, high, count, arc) in buses.items():
    print(f"  {bus:16s} {count:3d} pins  {low * 1000:+7.2f} to {high * 1000:+7.2f} ps  largest at {arc}")
for line in resampled:
    print(f"  note: other index points, {line}")
for fault in faults:
    print(f"FAULT {fault}")
sys.exit(1 if faults else 0)
