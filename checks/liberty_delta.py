import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_liberty import numbers, parse


def load(path):
    with open(path) as handle:
        root = parse(handle.read())
    cells = [group for group in root["groups"][0]["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty delta: {path} holds {len(cells)} cells, not one")
    return cells[0]


# every number of a pin, keyed by where it stands
def pin_figures(pin):
    figures = {}
    for name in ("capacitance", "max_capacitance", "max_transition"):
        if name in pin["attrs"]:
            figures[name] = [float(pin["attrs"][name])]
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        arc = "/".join(timing["attrs"].get(key, "") for key in ("related_pin", "timing_type", "timing_sense", "sdf_cond"))
        for table in timing["groups"]:
            values = [value for row in table["attrs"].get("values", []) for value in numbers(row)]
            figures.setdefault(f"{arc}/{table['kind']}", []).extend(values)
    return figures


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

before = pins(load(args.before))
after = pins(load(args.after))
faults = []
if set(before) != set(after):
    faults.append(f"pins only before: {sorted(set(before) - set(after))}, only after: {sorted(set(after) - set(before))}")

rows = []
for name in sorted(set(before) & set(after)):
    old = pin_figures(before[name])
    new = pin_figures(after[name])
    if set(old) != set(new):
        faults.append(f"{name}: arcs differ: {sorted(set(old) ^ set(new))}")
        continue
    worst = 0.0
    where = ""
    for key in old:
        if len(old[key]) != len(new[key]):
            faults.append(f"{name}: table {key} changed size")
            continue
        for first, second in zip(old[key], new[key]):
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
for fault in faults:
    print(f"FAULT {fault}")
sys.exit(1 if faults else 0)
