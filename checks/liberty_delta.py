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


# every number of a pin, keyed by where it stands; each table also keeps its index points, so that
# two views whose writer chose other points can be compared at the points they share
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
            second = table["attrs"].get("index_2", template["attrs"].get("index_2"))
            if index is not None:
                indices[key] = (points_of(index), points_of(second) if second is not None else None,
                                template["attrs"].get("variable_1"), template["attrs"].get("variable_2"))
    return figures, indices


# each value of a table with its index point on every named axis
def table_points(values, index):
    rows, columns, first_axis, second_axis = index
    if columns is None:
        return [({first_axis: point}, value) for point, value in zip(rows, values)]
    return [({first_axis: row, second_axis: column}, values[position * len(columns) + offset])
            for position, row in enumerate(rows) for offset, column in enumerate(columns)]


# value of a table at a point between its index points, linear along each axis; None outside the
# table's range on an axis that it has
def interpolate(values, index, point):
    rows, columns, first_axis, second_axis = index

    def bracket(axis_points, value):
        if value < axis_points[0] or value > axis_points[-1]:
            return None
        for position in range(len(axis_points) - 1):
            low, high = axis_points[position], axis_points[position + 1]
            if low <= value <= high:
                return position, (value - low) / (high - low) if high > low else 0.0
        return len(axis_points) - 1, 0.0

    if first_axis not in point:
        return None
    row = bracket(rows, point[first_axis])
    if row is None:
        return None
    if columns is None:
        position, fraction = row
        following = min(position + 1, len(rows) - 1)
        return values[position] + fraction * (values[following] - values[position])
    if second_axis not in point:
        return None
    column = bracket(columns, point[second_axis])
    if column is None:
        return None
    (row_at, row_fraction), (column_at, column_fraction) = row, column
    row_next = min(row_at + 1, len(rows) - 1)
    column_next = min(column_at + 1, len(columns) - 1)

    def at(r, c):
        return values[r * len(columns) + c]

    low = at(row_at, column_at) + column_fraction * (at(row_at, column_next) - at(row_at, column_at))
    high = at(row_next, column_at) + column_fraction * (at(row_next, column_next) - at(row_next, column_at))
    return low + row_fraction * (high - low)


def points_of(index):
    return [value for row in (index if isinstance(index, list) else [index]) for value in numbers(row)]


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
parser.add_argument("--new-arc", action="append", default=[], metavar="PIN:RELATED_PIN",
                    help="a timing arc that only the second view has, listed with its reason where it is given")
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
listed_arcs = []
for name in sorted(set(before) & set(after)):
    old, old_index = pin_figures(before[name], before_templates)
    new, new_index = pin_figures(after[name], after_templates)
    # a listed new arc is shown and left out of the comparison
    for listed in args.new_arc:
        pin, related = listed.split(":")
        if pin != name:
            continue
        added = sorted(key for key in set(new) - set(old) if key.split("/")[0] == related)
        if not added:
            faults.append(f"{name}: listed new arc from {related} is not in {args.after} alone")
            continue
        listed_arcs.append(f"{name} from {related}: {len(added)} tables, {', '.join(sorted(set(key.rsplit('/', 1)[0] for key in added)))}")
        for key in added:
            del new[key]
    if set(old) != set(new):
        faults.append(f"{name}: arcs differ: {sorted(set(old) ^ set(new))}")
        continue
    worst = 0.0
    where = ""
    for key in old:
        pairs = list(zip(old[key], new[key]))
        if len(old[key]) != len(new[key]):
            # a table that the writer gave other index points: compared where the points agree to
            # 1 %; with fewer than two such points it is a fault
            if key not in old_index or key not in new_index:
                faults.append(f"{name}: table {key} changed size")
                continue
            (first_rows, first_columns, _, _), (second_rows, second_columns, _, _) = old_index[key], new_index[key]
            if len(first_rows) * len(first_columns or [0.0]) != len(old[key]) or \
                    len(second_rows) * len(second_columns or [0.0]) != len(new[key]):
                faults.append(f"{name}: table {key} changed size")
                continue
            # Points are paired where they agree to 1 % on every axis that both tables have. A table
            # without an axis (a load table against a slew and load table) holds for every point of it.
            pairs = []
            for first_point, first_value in table_points(old[key], old_index[key]):
                for second_point, second_value in table_points(new[key], new_index[key]):
                    common = set(first_point) & set(second_point)
                    if common and all(abs(second_point[axis] - first_point[axis]) <= 0.01 * max(abs(first_point[axis]), 1e-9)
                                      for axis in common):
                        pairs.append((first_value, second_value))
            how = "compared at"
            if len(pairs) < 2:
                # no shared grid: the new table is read between its points at each old point that
                # lies inside its index range
                pairs = [(first_value, interpolate(new[key], new_index[key], first_point))
                         for first_point, first_value in table_points(old[key], old_index[key])]
                pairs = [pair for pair in pairs if pair[1] is not None]
                how = "interpolated at"
            if len(pairs) < 2:
                faults.append(f"{name}: table {key} changed size and shares under two index points")
                continue
            resampled.append(f"{name} {key}: {len(old[key])} to {len(new[key])} points, {how} {len(pairs)}")
        for first, second in pairs:
            if abs(second - first) > abs(worst):
                worst = second - first
                where = key
    rows.append((name, worst, where))

for listed in args.new_arc:
    if listed.split(":")[0] not in set(before) & set(after):
        faults.append(f"listed new arc {listed}: no such pin in both views")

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
for line in listed_arcs:
    print(f"  listed new arc: {line}")
for fault in faults:
    print(f"FAULT {fault}")
sys.exit(1 if faults else 0)
