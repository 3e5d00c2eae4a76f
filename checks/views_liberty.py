import argparse
import bisect
import os
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    words = list(tokens(text))
    position = 0
    while position < len(words):
        name = words[position]
        position += 1
        if name == "}":
            stack.pop()
            continue
        if words[position] == ":":
            stack[-1]["attrs"][name] = words[position + 1].strip('"')
            position += 2
        else:
            position += 1
            args = []
            while words[position] != ")":
                if words[position] != ",":
                    args.append(words[position].strip('"'))
                position += 1
            position += 1
            if words[position] == "{":
                group = {"kind": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
                continue
            stack[-1]["attrs"].setdefault(name, args)
        if position < len(words) and words[position] == ";":
            position += 1
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


# linear between the two nearest points, and beyond the ends, as a timer reads a table
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (point - low) / (high - low) * (values[upper] - values[upper - 1])


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.axes = []
        template = templates.get(group["args"][0]) if group["args"] else None
        for number in (1, 2):
            variable = template["attrs"].get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group["attrs"].get(f"index_{number}") or template["attrs"][f"index_{number}"]
            self.variables.append(variable)
            self.axes.append(numbers(index[0]))
        self.rows = [numbers(row) for row in group["attrs"]["values"]]

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


# port loads and cell delay derates, from an SDC as write_sdc gives it
def constraints(path):
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_load":
            value = float(next(word for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)))
            for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line):
                for port in (braced or bare).split():
                    loads[port] = value
        elif words[0] == "set_timing_derate":
            flags = {word for word in words if word.startswith("-")}
            if "[" in line or flags & {"-clock", "-data", "-rise", "-fall"}:
                raise SystemExit(f"FAIL derate not read: {line}")
            if "-cell_check" in flags or "-net_delay" in flags and "-cell_delay" not in flags:
                continue
            for side in derates:
                if f"-{side}" in flags:
                    derates[side] = float(words[-1])
    return loads, derates


# The view's delay arcs carry no derate, since the chip's own cell derate reaches them as any
# cell's. Its checks carry the block's derates already.
def view_figures(path, loads, derates):
    library = parse(open(path).read())["groups"][0]
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"].endswith("template")}
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = []
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins.extend(inner for inner in group["groups"] if inner["kind"] == "pin")
    figures = {}
    for pin in pins:
        name = pin["args"][0]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin")
            tables = {group["kind"]: Table(group, templates) for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        figures[(check, name, related, edge)] = tables[f"{edge}_constraint"].at(point)
            elif kind in ("rising_edge", "combinational"):
                label = "c2q" if kind == "rising_edge" else "through"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        continue
                    own = float(pin["attrs"].get(f"{edge}_capacitance", pin["attrs"].get("capacitance", 0.0)))
                    point = {"input_net_transition": 0.0, "total_output_net_capacitance": own + loads.get(name, 0.0)}
                    delay = tables[f"cell_{edge}"].at(point)
                    # early and late arcs stand side by side, so the least and the most are taken
                    for side, pick in (("max", max), ("min", min)):
                        key = (f"{label}_{side}", name, related, edge)
                        scaled = delay * derates["late" if side == "max" else "early"]
                        figures[key] = pick(figures.get(key, scaled), scaled)
    return figures


# Differences that are explained, each by port, check and clock, with the side on which the view
# may stand and the most it may differ by. A listed figure that differs by more, or on the other
# side, fails like any other. The reasons are in the hand-off views record (run 013).
# s_axis_tvalid, hold: in release 6.2 its shortest paths again end through an sg13g2_a22oi_1, B1 to Y,
# ahead of the input FIFO's write pointer, the arc of m_axis_tready's cause below, and the view
# stands 39.0 ps above the block at the slow corner (run 053). For this pin the gate's delay was not
# set to the timer's to show the view equal to the block.
# m_axis_tready, hold: its shortest paths run through the input buffer and an sg13g2_a22oi_1 into
# the output FIFO's read pointer. The model writer times that gate faster than its own timer does.
# In release 6.0 it takes 42.3 ps off a rising Y through the (!A1*A2) arc and 27.5 ps off a falling
# Y through the unconditional arc (slow corner, before derating), at any input slew and load, and
# passes a faster slew to the next stage. Register, edge, clock latency, hold time and table index
# are the block's own. With the gate's delay and slew set to the timer's, the view equals the block
# at both corners of releases 5.0 and 6.0. The most this leaves is 43.9 ps, release 6.0 at the slow
# corner for a falling input. The view is pessimistic for the chip's hold check.
EXPLAINED = {
    ("hold", "m_axis_tready", "clk"): ("view above block", 0.044),
    ("hold", "s_axis_tvalid", "clk"): ("view above block", 0.044),
}


def explained(key, difference):
    check, port, related, _ = key
    entry = EXPLAINED.get((check, port, related))
    if entry is None:
        return False
    side, bound = entry
    return side == "view above block" and 0.0 < difference <= bound


# the worst over the clocks and input edges that the timer ran
def block_figures(path):
    figures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind.startswith("through"):
            key = (kind, fields[4], fields[1], fields[5])
            value = float(fields[6])
        else:
            key = (kind, fields[1], fields[2], fields[3])
            value = float(fields[4])
        pick = min if kind.endswith("_min") else max
        figures[key] = pick(figures.get(key, value), value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compares a Liberty view with the block's own port timing.")
    parser.add_argument("liberty")
    parser.add_argument("sdc", help="the SDC that the view was written from")
    parser.add_argument("block", help="port figures from checks/views_ports.tcl")
    parser.add_argument("--table", help="file for the whole table")
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()
    for path in (options.liberty, options.sdc, options.block):
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1

    loads, derates = constraints(options.sdc)
    view = view_figures(options.liberty, loads, derates)
    block = block_figures(options.block)

    # Hold through the block has no figure where the SDC drops hold from the input.
    rows = []
    faults = []
    notes = []
    for key in sorted(set(view) | set(block)):
        if key[0] == "through_min" and key not in block:
            continue
        if key not in view or key not in block:
            faults.append(f"{' '.join(key)}: only in the {'view' if key in view else 'block'}")
            continue
        difference = view[key] - block[key]
        fault = abs(difference) > max(0.02 * abs(block[key]), 0.010)
        if fault and explained(key, difference):
            notes.append(f"{' '.join(key)}: view {view[key]:.4f} ns, block {block[key]:.4f} ns, explained")
            fault = False
            label = " EXPLAINED"
        else:
            label = " FAULT" if fault else ""
        rows.append((abs(difference), key, view[key], block[key], difference, label))
        if fault:
            faults.append(f"{' '.join(key)}: view {view[key]:.4f} ns, block {block[key]:.4f} ns")
    rows.sort(key=lambda row: (-row[0], row[1]))

    lines = [f"{'figure':<12} {'port':<18} {'from':<8} {'edge':<5} {'view ns':>9} {'block ns':>9} {'diff ps':>8}"]
    for _, key, figure, own, difference, label in rows:
        kind, port, related, edge = key
        lines.append(f"{kind:<12} {port:<18} {related:<8} {edge:<5} {figure:9.4f} {own:9.4f} {difference * 1000:+8.1f}"
                     + label)
    if options.table:
        with open(options.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    print("\n".join(lines[:options.worst + 1]))
    for kind in sorted({row[1][0] for row in rows}):
        chosen = [row for row in rows if row[1][0] == kind]
        print(f"{kind}: {len(chosen)} figures, worst {chosen[0][4] * 1000:+.1f} ps at {chosen[0][1][1]}")
    for note in notes:
        print(f"NOTE {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    if not rows:
        print("FAIL no figure compared")
        return 1
    if faults:
        return 1
    print(f"liberty {options.liberty}: {len(rows) - len(notes)} figures within 2% or 10 ps of the block, "
          f"{len(notes)} explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
