#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("reset", "reset and recovery"),
    ("scan", "scan enable and test mode"),
    ("port", "port buffers"),
    ("hold", "hold repair"),
    ("setup", "setup repair"),
    ("fanout", "fanout limit"),
    ("slew", "slew and capacitance"),
    ("synthesis", "synthesized logic"),
]


def fail(message):
    sys.exit(f"buffer causes: FAIL {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def base(pin):
    return pin.split("[")[0]


def read_lef(path, masters):
    macro = pin = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macro = masters.setdefault(name, {"area": 0.0, "pins": {}, "class": ""})
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and pin is None:
            macro["area"] = float(words[1]) * float(words[3])
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][base(pin)] = words[1]
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:] == [name]:
            macro = None


# clock pins, registers, clock gates and the fanout limit
def read_liberty(path, masters):
    cell = pin = None
    limit = None
    for line in read(path).splitlines():
        match = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)", line)
        if match and match.group(1) == "cell":
            cell = masters.get(match.group(2))
        elif match and match.group(1) == "pin":
            pin = base(match.group(2))
        elif match and cell is not None:
            cell["register"] = True
        elif re.match(r"\s*clock\s*:\s*\"?true", line) and cell is not None:
            cell.setdefault("clocks", set()).add(pin)
        elif "clock_gating_integrated_cell" in line and cell is not None:
            cell["gate"] = True
        elif re.match(r"\s*default_max_fanout\s*:", line):
            limit = int(float(line.split(":")[1].strip(" ;")))
    return limit


def net_names(expression):
    names = []
    for token in expression.strip().strip("{}").split(","):
        token = re.sub(r"\s+", "", token.strip().lstrip("\\"))
        if token and not re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxzXZ_]+", token):
            names.append(token)
    return names


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    ports, cells, connections = {}, {}, {}
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = statement.split()
        if not words or words[0] in ("module", "wire") or words == ["endmodule"]:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*\\?(\S+)\s*", statement)
            if not match:
                fail(f"{path}:{start}: unparsed port '{' '.join(words)}'")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = re.fullmatch(r"\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail(f"{path}:{start}: unparsed statement '{' '.join(words)[:100]}'")
        master, name, body = match.groups()
        pins = []
        rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)", lambda found: pins.append(found.groups()) or "", body)
        if rest.strip(" \n,"):
            fail(f"{path}:{start}: unparsed connection '{' '.join(rest.replace(',', ' ').split())[:100]}' of {name}")
        cells[name] = master
        connections[name] = [(pin, net) for pin, expression in pins for net in net_names(expression)]
    return ports, cells, connections


def read_def(path, where=None):
    placed = {}
    section = False
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("UNITS DISTANCE MICRONS") and where is not None:
            where["<units>"] = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            return placed
        elif section and line.strip():
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                fail(f"{path}:{number}: unparsed or unplaced component '{line.strip()[:100]}'")
            placed[match.group(1).replace("\\", "")] = match.group(2)
            if where is not None:
                where[match.group(1).replace("\\", "")] = (int(match.group(4)), int(match.group(5)))
    fail(f"{path}: no COMPONENTS section")


def read_table(path, fields):
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        row = line.split("\t")
        if len(row) != fields:
            fail(f"{path}:{number}: unparsed line '{line[:100]}'")
        rows.append(row)
    if not rows:
        fail(f"{path}: empty")
    return rows


parser = argparse.ArgumentParser(description="buffers of a routed layout by cause, and power by group")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spares", required=True, help="spare plan")
parser.add_argument("--power", required=True, help="power of each instance")
parser.add_argument("--report", required=True, help="sign-off report.json")
parser.add_argument("--placed", help="DEF of the same layout before clock tree and timing repair")
parser.add_argument("--tsv", help="summary table to write")
parser.add_argument("--cells", help="table of every counted buffer and what it serves, to write")
parser.add_argument("--max-total", type=int, help="most buffers and inverters that may be counted")
parser.add_argument("--clocks", default="clk,hclk")
parser.add_argument("--resets", default="rst_n,hrst_n")
parser.add_argument("--scan", default="scan_en,test_mode")
parser.add_argument("--reset-unit", default="u_crg")
args = parser.parse_args()
clock_ports = set(args.clocks.split(","))
reset_ports = set(args.resets.split(","))
scan_ports = set(args.scan.split(","))

# inputs
ports, cells, connections = read_netlist(args.netlist)
where = {}
placed = read_def(args.layout, where)
early = set(read_def(args.placed)) if args.placed else set()
spare_units = {row[4]: row[1] for row in read_table(args.spares, 6)}
power = read_table(args.power, 6)
if power[0][0] != "instance":
    fail(f"{args.power}: no header line")
powered = {}
for row in power[1:]:
    try:
        powered[row[0]] = [row[1]] + [float(value) for value in row[2:]]
    except ValueError:
        fail(f"{args.power}: unparsed line '{chr(9).join(row)[:100]}'")
try:
    figures = json.loads(read(args.report))["figures"]
except (ValueError, KeyError) as error:
    fail(f"{args.report}: unparsed ({error})")

kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set")
library = f"{kit}/ihp-sg13g2/libs.ref"
masters = {}
read_lef(f"{library}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", masters)
limit = read_liberty(f"{library}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", masters)
if limit is None:
    fail("no default_max_fanout in the cell library")
for master in sorted(set(cells.values())):
    if master.startswith("RM_IHPSG13_"):
        read_lef(f"{library}/sg13g2_sram/lef/{master}.lef", masters)
        read_liberty(f"{library}/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib", masters)
    if master not in masters:
        fail(f"cell {master} is in no LEF")

# every cell placed, and every one with a power figure
missing = sorted(set(cells) - set(placed))
if missing:
    fail(f"{len(missing)} cells of the netlist are not placed, {missing[0]} first")
missing = sorted(set(cells) - set(powered))
if missing:
    fail(f"{len(missing)} cells have no power figure, {missing[0]} first")
placed_cells = sum(1 for master in placed.values() if masters.get(master, {}).get("class") == "CORE")

# A placed layout of another run of the flow gives the same repair names to other cells. No
# synthesized cell is added after placement, so each of them must be in the placed layout.
missing = sorted(name for name in cells if re.fullmatch(r"_\d+_", name) and args.placed and name not in early)
if missing:
    fail(f"{args.placed} is not this layout's placement: {len(missing)} synthesized cells missing, {missing[0]} first")

# connectivity
driver = {}
loads = defaultdict(list)
for port, direction in ports.items():
    if direction == "input":
        driver[port] = (None, port)
    else:
        loads[port].append((None, port))
for name, master in cells.items():
    for pin, net in connections[name]:
        direction = masters[master]["pins"].get(base(pin))
        if direction == "OUTPUT":
            if net in driver:
                fail(f"net {net} has two drivers, {driver[net][0] or 'port'} and {name}")
            driver[net] = (name, pin)
        elif direction == "INPUT":
            loads[net].append((name, pin))
        else:
            fail(f"pin {pin} of {name} ({master}) has no direction in the LEF")

buffers, source, target = set(), {}, {}
for name, master in cells.items():
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        buffers.add(name)
        for pin, net in connections[name]:
            if masters[master]["pins"][base(pin)] == "INPUT":
                source[name] = net
            else:
                target[name] = net
        if name not in source:
            fail(f"buffer {name} has no input net")

# clock tree, every cell fed from a clock port through buffers and clock gates
clock_tree = set()
stack = [port for port in clock_ports if port in driver]
while stack:
    for name, pin in loads[stack.pop()]:
        cell = masters[cells[name]] if name else {}
        if name in clock_tree or not (name in buffers or cell.get("gate") and pin in cell["clocks"]):
            continue
        clock_tree.add(name)
        stack += [net for pin, net in connections[name] if cell["pins"][base(pin)] == "OUTPUT"]

# and those of them on a path to a register or SRAM clock pin
sunk = set()
sinks = Counter()
for name, master in cells.items():
    cell = masters[master]
    for pin, net in connections[name]:
        if base(pin) not in cell.get("clocks", ()) or cell.get("gate"):
            continue
        path = []
        while driver.get(net, (None, None))[0] is not None:
            upstream = driver[net][0]
            if upstream in buffers:
                net = source[upstream]
            elif masters[cells[upstream]].get("gate"):
                net = next(net for pin, net in connections[upstream] if pin in masters[cells[upstream]]["clocks"])
            else:
                break
            path.append(upstream)
        start, port = driver.get(net, (None, None))
        if start is None and port in clock_ports:
            sunk.update(path)
            sinks[port] += 1
        elif cell.get("register"):
            fail(f"clock pin {name}/{pin} is not reached from a clock port (stops at {start or port or net})")
        else:
            sinks["not from a clock port"] += 1
if not clock_tree:
    fail("no clock tree found")

# roots and trees of the other buffers
for name in cells:
    if name.startswith("spare_") and name not in spare_units:
        fail(f"{name} is not in the spare plan {args.spares}")
counted = buffers - clock_tree - set(spare_units)


def root_of(net):
    seen = set()
    while driver.get(net, (None,))[0] in counted and net not in seen:
        seen.add(net)
        net = source[driver[net][0]]
    if net not in driver:
        fail(f"net {net} has no driver")
    return net


def tree_of(root):
    members, leaves, stack = [], [], [root]
    while stack:
        for name, pin in loads[stack.pop()]:
            if name not in counted:
                leaves.append((name, pin))
            elif name not in members:
                members.append(name)
                stack += [target[name]] if name in target else []
    return members, leaves


def inputs(name):
    return [net for pin, net in connections[name] if masters[cells[name]]["pins"][base(pin)] == "INPUT"]


def synchronizer(net):
    name = driver[net][0]
    return bool(name) and name.startswith(args.reset_unit + ".") and masters[cells[name]].get("register", False)


# The test-mode multiplexers behind the synchronizers lost their hierarchy in synthesis, so a
# combinational root fed by a synchronizer counts as a reset root too.
def reset_root(net):
    name, pin = driver[net]
    if name is None:
        return pin in reset_ports
    if masters[cells[name]].get("register"):
        return synchronizer(net)
    return any(synchronizer(root_of(net)) for net in inputs(name))


def classify(name, root, leaves):
    start, port = driver[root]
    constant = start is not None and not inputs(start)
    if reset_root(root) or (not constant and leaves and all(pin == "RESET_B" for _, pin in leaves)):
        return "reset"
    if start is None and port in scan_ports:
        return "scan"
    # hold cells before port buffers, as hold repair also pads input ports
    if name.startswith("hold") or cells[name].startswith("sg13g2_dlygate"):
        return "hold"
    if start is None or any(load is None for load, _ in loads.get(target.get(name), [])) \
            or any(load is None for load, _ in leaves):
        return "port"
    # Timing-driven placement names its design-rule buffers like the setup repair does, so those
    # already in the placed layout are classed by their tree. Synthesized inverters are logic,
    # however large the tree they sit in.
    synthesized = re.fullmatch(r"_\d+_", name)
    repair = re.match(r"(rebuffer|split|remap)\d", name)
    if repair and name not in early:
        return "setup"
    if name.startswith("fanout") or (len(leaves) > limit and not synthesized):
        return "fanout"
    if re.match(r"(load_slew|max_cap|wire|max_length)\d", name) or repair:
        return "slew"
    if synthesized:
        return "synthesis"
    fail(f"buffer {name} ({cells[name]}) on net {root} fits no class")


if not counted:
    fail("the class table is empty")
trees, rooted, cause = {}, {}, {}
for name in sorted(counted):
    rooted[name] = root_of(source[name])
    if rooted[name] not in trees:
        trees[rooted[name]] = tree_of(rooted[name])
    cause[name] = classify(name, rooted[name], trees[rooted[name]][1])


def area(names):
    return sum(masters[cells[name]]["area"] for name in names)


def watts(names, field=4):
    return sum(powered[name][field] for name in names)


def line(key, label, names, note, example=""):
    print(f"{label:28} {len(names):6} {area(names):10.1f} {watts(names) * 1e3:9.3f}  {note}".rstrip())
    summary.append(("buffers", key, len(names), area(names), watts(names) * 1e3, "", example or note))


summary = [("layout", "placed_cells", placed_cells, 0.0, 0.0, figures.get("placed_cells", ""), args.layout),
           ("layout", "placed_layout", len(early), 0.0, 0.0, "", args.placed or "none")]
print(f"buffers and inverters by cause (fanout limit {limit}, placed cells {placed_cells}, "
      f"sign-off {figures.get('placed_cells', 'none')})")
if args.placed:
    print(f"repair cells of the placement told apart by {args.placed}")
else:
    print("no placed layout given: every rebuffer, split and remap cell counts as setup repair")
print(f"{'class':28} {'cells':>6} {'area_um2':>10} {'power_mw':>9}  example root net (tree cells, leaf loads)")
members = defaultdict(list)
for name in counted:
    members[cause[name]].append(name)
for key, label in CLASSES:
    by_root = Counter(rooted[name] for name in members[key])
    example = max(sorted(by_root), key=lambda root: (by_root[root], len(trees[root][1])), default="-")
    size = f"({by_root[example]}, {len(trees[example][1])})" if by_root else ""
    line(key, label, members[key], f"{example} {size}", example)
line("total", "total", counted, f"{100.0 * len(counted) / placed_cells:.1f} % of placed cells")
line("clock_tree", "clock tree (not above)", clock_tree,
     f"clock pins: {', '.join(f'{port} {count}' for port, count in sorted(sinks.items()))}")
idle = sorted(clock_tree - sunk)
line("clock_idle", "  reaching no clock pin", idle, ", ".join(idle[:3]))
spares = {name for name in buffers if name in spare_units}
line("spare", "spare (not above)", spares, "")
gates = {name for name, master in cells.items() if masters[master].get("gate")}

# largest root nets
print("\nlargest buffer trees")
by_root = Counter(rooted[name] for name in counted)
for root, count in by_root.most_common(5):
    names = trees[root][0]
    kinds = Counter(cause[name] for name in names)
    start, pin = driver[root]
    print(f"  {root:40} {count:5} cells {area(names):8.1f} um2 {len(trees[root][1]):5} leaves  "
          f"from {start + '/' + pin if start else 'port ' + pin}  {dict(kinds.most_common())}")
    summary.append(("buffer_roots", root, count, area(names), watts(names) * 1e3, "", kinds.most_common(1)[0][0]))

# units: from the name, else the nearest named cells downstream
unit = {}
for name in cells:
    match = re.match(r"(u_\w+)\.", name)
    unit[name] = spare_units.get(name, match.group(1) if match else None)
frontier = [name for name in cells if unit[name]]
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for pin, net in connections[name]:
            upstream = driver.get(net, (None,))[0]
            if masters[cells[name]]["pins"][base(pin)] == "INPUT" and upstream and not unit[upstream]:
                votes[upstream][unit[name]] += 1
    for name, count in votes.items():
        unit[name] = max(sorted(count), key=count.get)
    frontier = list(votes)

# power by group
groups = defaultdict(list)
for name, master in cells.items():
    if master.startswith("RM_IHPSG13_"):
        groups["sram"].append(name)
    elif name in clock_tree or name in gates:
        groups["clock"].append(name)
    elif masters[master].get("register"):
        groups["registers"].append(name)
    else:
        groups["logic"].append(name)
        groups["logic " + cause.get(name, "spare" if name in spare_units else "other")].append(name)
others = set(powered) - set(cells)
strays = sorted(name for name in others if "SPACER" not in masters.get(powered[name][0], {}).get("class", ""))
if strays:
    fail(f"{len(strays)} power rows are no cell of the netlist, {strays[0]} first")
total = watts(powered)
leakage = watts(powered, 3)
print(f"\npower by group ({args.power})")
print(f"{'group':28} {'cells':>6} {'power_mw':>9} {'signoff_mw':>10} {'differs_mw':>10}")
rows = [("clock", "clock_power_mw"), ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw")]
rows += [("logic " + key, None) for key, _ in CLASSES] + [("logic spare", None), ("logic other", None)]
rows += [("sram", "macro_power_mw"), ("leakage", "leakage_power_mw"), ("total", "power_mw")]
notes = []
for group, figure in rows:
    names = groups.get(group, [])
    value = {"leakage": leakage, "total": total}.get(group, watts(names)) * 1e3
    count = len(cells) if group in ("leakage", "total") else len(names)
    if figure and not isinstance(figures.get(figure), (int, float)):
        fail(f"{args.report}: no figure {figure}")
    reference = figures[figure] if figure else None
    if reference is None:
        print(f"  {group:26} {count:6} {value:9.3f}")
    else:
        print(f"{group:28} {count:6} {value:9.3f} {reference:10.3f} {value - reference:10.3f}")
        if abs(value - reference) > 0.0005:
            notes.append(f"{group} differs from the sign-off's {figure} by {value - reference:+.3f} mW")
    summary.append(("power", group, count, area(names), value, "" if reference is None else f"{reference:.6f}", ""))
print("note: every group holds its own leakage; the leakage line is their sum, not a further group")
print("note: clock is every cell fed from a clock port through buffers and clock gates, and every clock gate;")
print("      registers are the flip-flops and latches, spares included")
for note in notes or ["every group agrees with the sign-off's figure to 0.0005 mW"]:
    print("note: " + note)

# largest units of each group
print("\nlargest units by group")
for group in ("clock", "registers", "logic", "sram"):
    by_unit = defaultdict(list)
    for name in groups[group]:
        by_unit[unit[name] or "top"].append(name)
    ranked = sorted(by_unit, key=lambda key: -watts(by_unit[key]))[:5]
    for key in ranked:
        names = by_unit[key]
        example = max(names, key=lambda name: powered[name][4])
        print(f"  {group:10} {key:10} {len(names):6} cells {watts(names) * 1e3:8.3f} mW  "
              f"largest {example} ({cells[example]}, {powered[example][4] * 1e3:.4f} mW)")
        summary.append((f"power_{group}", key, len(names), area(names), watts(names) * 1e3, "", example))

# every counted buffer, its root and what it serves, with the macro rows of the layout
if args.cells:
    scale = where.get("<units>")
    if not scale:
        fail(f"{args.layout}: no UNITS DISTANCE MICRONS line")
    srams = sorted(name for name in cells if cells[name].startswith("RM_IHPSG13_"))
    if not srams:
        fail("no SRAM macro in the layout")

    def kind(load, pin):
        if load is None:
            return "port " + base(pin)
        master = masters[cells[load]]
        owner = unit[load] or "top"
        if cells[load].startswith("RM_IHPSG13_"):
            return f"{owner} macro {base(pin)}"
        if master.get("register"):
            return f"{owner} register {base(pin)}"
        return f"{owner} logic"

    with open(args.cells, "w") as handle:
        for name in srams:
            width, height = masters[cells[name]]["size"]
            handle.write(f"# macro\t{name}\t{where[name][0] / scale:.2f}\t{where[name][1] / scale:.2f}\t{width}\t{height}\n")
        handle.write("buffer\tmaster\tclass\troot\tdriver\tdriver_unit\tx_um\ty_um\tleaves\tserves\tserves_count\n")
        for name in sorted(counted):
            leaves, stack, seen = [], [target.get(name)], set()
            while stack:
                net = stack.pop()
                for load, pin in loads.get(net, []):
                    if load in counted and load not in seen:
                        seen.add(load)
                        stack.append(target.get(load))
                    elif load not in counted:
                        leaves.append(kind(load, pin))
            served = Counter(leaves).most_common(1)
            start, pin = driver[rooted[name]]
            handle.write(f"{name}\t{cells[name]}\t{cause[name]}\t{rooted[name]}\t"
                         f"{start + '/' + pin if start else 'port ' + pin}\t{(unit.get(start) if start else None) or 'top'}\t"
                         f"{where[name][0] / scale:.2f}\t{where[name][1] / scale:.2f}\t{len(leaves)}\t"
                         f"{served[0][0] if served else 'none'}\t{served[0][1] if served else 0}\n")
    print(f"buffers and what they serve: {args.cells}")

if args.tsv:
    with open(args.tsv, "w") as handle:
        handle.write("table\trow\tcells\tarea_um2\tpower_mw\tsignoff_mw\texample\n")
        for table, row, count, size, value, reference, example in summary:
            handle.write(f"{table}\t{row}\t{count}\t{size:.2f}\t{value:.6f}\t{reference}\t{example}\n")
    print(f"\nsummary: {args.tsv}")

# the release's bound
if args.max_total is not None:
    if len(counted) > args.max_total:
        fail(f"{len(counted)} buffers and inverters, over the bound of {args.max_total}")
    print(f"buffer causes: {len(counted)} buffers and inverters, within the bound of {args.max_total}")
