import argparse
import math
import re
import sys

FIELDS = ["corner", "mode", "check", "bank", "class", "group", "slack", "start", "end",
          "start_clock", "end_clock", "logic"]
CLASSES = ["read", "scan_in", "leave", "address", "enable", "data"]
GROUPS = ["hold", "aux"]
CLOCK_ITEMS = ["A_CLK", "A_CLK_late", "hold", "aux", "launch", "launch_worst"]

# the constraints' on-chip variation
LATE = 1.05
EARLY = 0.95


class Fault(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: not a number: {text!r}")


class Macros:
    def __init__(self):
        self.layout = None
        self.liberty = {}
        self.pulses = {}
        self.geometry = {}


def read_table(path, corner, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"missing table {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != FIELDS:
        raise Fault(f"{path}: no header line")
    paths, clocks, mean = [], {}, None
    for number_, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_}"
        cells = line.split("\t")
        if cells[0] in ("layout", "liberty", "pulse", "macro"):
            if len(cells) < 2 or cells[1] != corner:
                raise Fault(f"{where}: unparsed {cells[0]} line")
            if cells[0] == "layout" and len(cells) == 5:
                macros.layout = (cells[2], cells[3], number(cells[4], where))
            elif cells[0] == "liberty" and len(cells) == 5:
                macros.liberty[cells[2]] = (cells[3], cells[4])
            elif cells[0] == "pulse" and len(cells) == 9:
                values = [number(cell, where) for cell in cells[4:]]
                macros.pulses.setdefault(cells[2], []).append((cells[3], *values))
            elif cells[0] == "macro" and len(cells) == 17:
                macros.geometry[(cells[2], cells[3])] = cells[4:8] + [number(cell, where) for cell in cells[8:10]] \
                    + [cells[10]] + [number(cell, where) for cell in cells[11:]]
            else:
                raise Fault(f"{where}: unparsed {cells[0]} line")
            continue
        if cells[0] == "clock":
            if len(cells) != 8 or cells[1] != corner:
                raise Fault(f"{where}: unparsed clock line")
            if cells[3] == "registers":
                mean = number(cells[5], where)
            else:
                clocks[(cells[2], cells[3])] = number(cells[5], where)
            continue
        if len(cells) != len(FIELDS):
            raise Fault(f"{where}: {len(cells)} fields, not {len(FIELDS)}")
        row = dict(zip(FIELDS, cells))
        if row["corner"] != corner or row["class"] not in CLASSES:
            raise Fault(f"{where}: unparsed path line")
        row["slack"] = number(row["slack"], where)
        paths.append(row)
    if not paths:
        raise Fault(f"{path}: no paths")
    if mean is None:
        raise Fault(f"{path}: no mean register arrival")
    if macros.layout is None:
        raise Fault(f"{path}: no layout line")
    return paths, clocks, mean


# minimum period and high and low pulse widths of pin A_CLK, None where the Liberty gives none
def clock_limits(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"missing Liberty {path}: {error.strerror}")
    start = re.search(r'\bpin\s*\(\s*"?A_CLK"?\s*\)\s*\{', text)
    if not start:
        raise Fault(f"{path}: no pin A_CLK")
    following = re.compile(r"\b(pin|bus)\s*\(").search(text, start.end())
    block = text[start.end():following.start() if following else len(text)]

    def largest(values, where):
        found = [number(value, where) for value in re.split(r"[\s,]+", values.strip()) if value]
        if not found:
            raise Fault(f"{where}: no values")
        return max(found)

    period = re.search(r"\bminimum_period\s*:\s*\"?([-0-9.eE+]+)", block)
    period = number(period.group(1), f"{path}: minimum_period") if period else None
    high = low = None
    for kind, attribute in (("high", "min_pulse_width_high"), ("low", "min_pulse_width_low")):
        found = re.search(rf"\b{attribute}\s*:\s*\"?([-0-9.eE+]+)", block)
        if found:
            value = number(found.group(1), f"{path}: {attribute}")
            high, low = (value, low) if kind == "high" else (high, value)
    for group in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
        if not re.search(r'\btiming_type\s*:\s*"?min_pulse_width\b', group):
            continue
        for kind, name in (("high", "rise_constraint"), ("low", "fall_constraint")):
            found = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{[^}}]*?\bvalues\s*\(\s*\"([^\"]*)\"", group)
            if found:
                value = largest(found.group(1), f"{path}: A_CLK {name}")
                if kind == "high":
                    high = max(high or 0.0, value)
                else:
                    low = max(low or 0.0, value)
    if period is None and high is None and low is None:
        raise Fault(f"{path}: no minimum period or pulse width at A_CLK")
    return period, high, low


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"missing clock plan {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "kind", "offset_ns"]:
        raise Fault(f"{path}: no header line")
    plan = {}
    for number_, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        if len(cells) != 3 or cells[1] != "lead":
            raise Fault(f"{path}:{number_}: unparsed line")
        plan[cells[0]] = number(cells[2], f"{path}:{number_}")
    return plan


def same(row, bank, kind, group):
    return row["bank"] == bank and row["class"] == kind and (group is None or row["group"] == group)


def worst(rows, bank, kind, group=None):
    found = [row for row in rows if same(row, bank, kind, group)]
    if not found:
        raise Fault(f"no {kind} path of {bank} {group or ''}")
    return min(found, key=lambda row: row["slack"])


def up(value):
    return math.ceil(round(value * 100, 6)) / 100


def down(value):
    return math.floor(round(value * 100, 6)) / 100


def shown(value):
    return "none" if value <= 0 else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--reach", action="append", default=[],
                        help="reachable total lead of a bank, BANK=NS (default 0.8)")
    parser.add_argument("--target", type=float, default=0.2)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--plan", required=True, help="the flow's SRAM clock plan table")
    options = parser.parse_args()

    slow_macros, fast_macros = Macros(), Macros()
    slow, slow_clocks, slow_mean = read_table(options.slow, "slow", slow_macros)
    fast, fast_clocks, _ = read_table(options.fast, "fast", fast_macros)
    clock_plan = read_plan(options.plan)
    banks = list(dict.fromkeys(row["bank"] for row in slow))
    if set(banks) != {row["bank"] for row in fast}:
        raise Fault("the two tables hold different banks")
    for bank in banks:
        for item in CLOCK_ITEMS:
            if (bank, item) not in slow_clocks:
                raise Fault(f"no slow clock arrival of {bank} {item}")
    reach = {bank: 0.8 for bank in banks}
    for entry in options.reach:
        bank, _, value = entry.partition("=")
        if bank not in reach:
            raise Fault(f"--reach names no bank of the tables: {entry}")
        reach[bank] = number(value, "--reach")
    for macros, corner in ((slow_macros, "slow"), (fast_macros, "fast")):
        for bank in banks:
            if bank not in macros.liberty:
                raise Fault(f"no {corner} Liberty of {bank}")
            for source in ("layout", "band"):
                if (source, bank) not in macros.geometry:
                    raise Fault(f"no {corner} {source} geometry of {bank}")
        if set(macros.liberty) != set(banks):
            raise Fault(f"the {corner} table holds Liberty of other banks")
    for bank in banks:
        if bank not in clock_plan:
            raise Fault(f"{options.plan} plans no lead of {bank}")

    target, tolerance = options.target, options.tolerance
    aim = target + 2 * tolerance

    print(f"mean clk register arrival at the slow corner {slow_mean:.3f} ns")
    print()
    print("present clock arrivals at the slow corner, ns (A_CLK late in brackets), and leads")
    print(f"{'bank':8} {'A_CLK':>14} {'hold':>6} {'aux':>6} {'launch':>7} "
          f"{'lead/hold':>9} {'lead/launch':>11} {'lead/mean':>9}")
    present = {}
    for bank in banks:
        clock = {item: slow_clocks[(bank, item)] for item in CLOCK_ITEMS}
        present[bank] = slow_mean - clock["A_CLK_late"]
        print(f"{bank:8} {clock['A_CLK']:7.3f} ({clock['A_CLK_late']:.3f}) {clock['hold']:6.3f} "
              f"{clock['aux']:6.3f} {clock['launch_worst']:7.3f} {clock['hold'] - clock['A_CLK']:9.3f} "
              f"{clock['launch_worst'] - clock['A_CLK']:11.3f} {present[bank]:9.3f}")
    print()

    print("worst paths: setup at the slow corner, hold at the fast corner, ns")
    for bank in banks:
        for kind in CLASSES:
            for group in (GROUPS if kind in ("read", "scan_in", "leave") else [None]):
                setup = worst(slow, bank, kind, group)
                hold = worst(fast, bank, kind, group)
                label = f"{kind} {group}" if group else kind
                print(f"{bank:8} {label:13} setup {setup['slack']:7.3f}  {setup['start']} -> {setup['end']}")
                print(f"{'':8} {'':13} hold  {hold['slack']:7.3f}  {hold['start']} -> {hold['end']}")
    print()

    # lead first, as far as the tap reaches and the paths into the macro allow, then the delays
    plan = {}
    for bank in banks:
        read = {group: worst(slow, bank, "read", group)["slack"] for group in GROUPS}
        inputs = min(worst(slow, bank, kind)["slack"] for kind in ("address", "enable", "data"))
        need = max(0.0, max(aim - slack for slack in read.values()))
        room = min(reach[bank] - tolerance - present[bank], (inputs - target - tolerance) * LATE / EARLY)
        lead = min(up(need), down(max(room, 0.0)))
        delays = {group: max(0.0, up((aim - read[group] - lead) / EARLY)) for group in GROUPS}
        plan[bank] = (lead, delays)

    # clock shift of a path's end in ns, later positive: a lead at the macro, a delay at a group
    def shift(pin):
        found = re.match(r"(u_\w+)\.(?:u_sram/|(hold0|hold1|aux_q|h_rdata)\[)", pin)
        if not found or found.group(1) not in plan:
            return 0.0
        lead, delays = plan[found.group(1)]
        if found.group(2) is None:
            return -lead / LATE
        return delays["aux" if found.group(2) in ("aux_q", "h_rdata") else "hold"]

    def after(row, corner):
        launch, capture = shift(row["start"]), shift(row["end"])
        if corner == "slow":
            return row["slack"] - LATE * launch + EARLY * capture
        return row["slack"] + EARLY * launch - LATE * capture

    print(f"plan: read aimed at +{aim:.2f} ns, lead and delay each checked to +-{tolerance:.2f} ns")
    print(f"{'bank':8} {'reach':>5} {'lead now':>8} {'extra':>6} {'total':>6} {'hold delay':>10} "
          f"{'aux delay':>9} {'gain lead':>9} {'gain delay':>10}")
    for bank in banks:
        lead, delays = plan[bank]
        gain = EARLY * max(delays.values())
        print(f"{bank:8} {reach[bank]:5.2f} {present[bank]:8.3f} {shown(lead):>6} "
              f"{present[bank] + lead:6.3f} {shown(delays['hold']):>10} {shown(delays['aux']):>9} "
              f"{shown(lead):>9} {shown(gain):>10}")
    print()

    print("worst paths after the plan, ns")
    print(f"{'bank':8} {'path':13} {'setup now':>9} {'after':>7} {'hold now':>8} {'after':>7}")
    failures = []
    for bank in banks:
        for kind in CLASSES:
            for group in (GROUPS if kind in ("read", "scan_in", "leave") else [None]):
                setup = worst(slow, bank, kind, group)
                hold = worst(fast, bank, kind, group)
                setup_after = min(after(row, "slow") for row in slow if same(row, bank, kind, group))
                hold_after = min(after(row, "fast") for row in fast if same(row, bank, kind, group))
                label = f"{kind} {group}" if group else kind
                print(f"{bank:8} {label:13} {setup['slack']:9.3f} {setup_after:7.3f} "
                      f"{hold['slack']:8.3f} {hold_after:7.3f}")
    print()

    low = [row for row in slow if after(row, "slow") < target]
    print(f"paths that the plan takes below +{target:.1f} ns setup: {len(low) or 'none'}")
    for row in sorted(low, key=lambda row: after(row, "slow")):
        print(f"  {row['bank']} {row['class']} {after(row, 'slow'):.3f}  {row['start']} -> {row['end']}  {row['logic']}")
    missed_hold = [row for row in fast if after(row, "fast") < 0.0]
    print(f"paths that the plan takes below 0 hold: {len(missed_hold) or 'none'}")
    for row in sorted(missed_hold, key=lambda row: after(row, "fast")):
        print(f"  {row['bank']} {row['class']} {after(row, 'fast'):.3f}  {row['start']} -> {row['end']}")
    for bank in banks:
        for group in GROUPS:
            if after(worst(slow, bank, "read", group), "slow") < target:
                failures.append(f"{bank} read {group}")
    print()

    print(f"leads of the flow's clock plan ({options.plan}) and of the layout at the slow corner, ns")
    print(f"{'bank':8} {'plan':>5} {'lead now':>8} {'difference':>10}")
    for bank in banks:
        print(f"{bank:8} {clock_plan[bank]:5.2f} {present[bank]:8.3f} {present[bank] - clock_plan[bank]:10.3f}")
    print()

    layout, band, period = slow_macros.layout
    print(f"macro geometry, um: layout {layout}, band {band}")
    print("lower-left corner, orientation, size, pin edge, and the distance of the holding and host read")
    print("registers from the pin edge (count, mean, largest)")
    print(f"{'bank':8} {'source':6} {'cell':31} {'x':>8} {'y':>8} {'orient':6} {'width':>7} {'height':>7} "
          f"{'edge':5} {'hold':>18} {'aux':>18}")
    for bank in banks:
        for source in ("layout", "band"):
            cell, x, y, orient, width, height, edge, *distances = slow_macros.geometry[(source, bank)]
            hold = f"{distances[0]:.0f} {distances[1]:.2f} {distances[2]:.2f}"
            aux = f"{distances[3]:.0f} {distances[4]:.2f} {distances[5]:.2f}"
            print(f"{bank:8} {source:6} {cell:31} {x:>8} {y:>8} {orient:6} {width:7.2f} {height:7.2f} "
                  f"{edge:5} {hold:>18} {aux:>18}")
    print()

    # The cycle that a clock pin asks for is the larger of its minimum period and its two pulse
    # widths together. A pulse width that the Liberty leaves out counts as none.
    print(f"minimum cycle of the macros' clock pins against clk at {period:.3f} ns, ns")
    print(f"{'bank':8} {'corner':6} {'period':>7} {'high':>6} {'low':>6} {'cycle':>6} {'margin':>7} "
          f"{'high margin':>11} {'pin high':>8} {'pin slack':>9}  Liberty")
    cycle_failures, differences, phases = [], [], set()
    for macros, corner in ((slow_macros, "slow"), (fast_macros, "fast")):
        if macros.layout[2] != period:
            raise Fault(f"the tables time clk at {period:.3f} and {macros.layout[2]:.3f} ns")
        for bank in banks:
            cell, path = macros.liberty[bank]
            minimum, high, low = clock_limits(path)
            cycle = max(minimum or 0.0, (high or 0.0) + (low or 0.0))
            checks = macros.pulses.get(bank, [])
            for kind, needed in (("high", high), ("low", low)):
                if needed is not None and not any(check[0] == kind for check in checks):
                    raise Fault(f"no {kind} pulse width check at {bank}.u_sram/A_CLK at the {corner} corner")
            margins = [period - cycle]
            high_margin = None
            for kind, required, actual, slack, opening, closing in checks:
                phase = closing - opening
                phases.add((kind, round(phase, 3)))
                needed = high if kind == "high" else low
                if needed is None or abs(required - needed) > 0.0005:
                    differences.append(f"{bank} {corner} {kind} {required:.3f} in the timer, {figure(needed)} in {path}")
                if needed is not None:
                    margins += [phase - needed, slack]
                    if kind == "high":
                        high_margin = phase - needed
            pin_high = min((check[2] for check in checks if check[0] == "high"), default=None)
            pin_slack = min((check[3] for check in checks), default=None)
            print(f"{bank:8} {corner:6} {figure(minimum):>7} {figure(high):>6} {figure(low):>6} {cycle:6.3f} "
                  f"{period - cycle:7.3f} {figure(high_margin):>11} {figure(pin_high):>8} {figure(pin_slack):>9}  "
                  f"{path}")
            if min(margins) < 0:
                cycle_failures.append(f"{bank} {corner}")
    for kind, phase in sorted(phases):
        print(f"clk {kind} phase {phase:.3f} ns at the macros' clock pins, ideal")
    if cycle_failures or differences:
        if cycle_failures:
            print("FAIL sram budget: negative minimum cycle margin at " + ", ".join(cycle_failures))
        for difference in differences:
            print(f"FAIL sram budget: pulse width of {difference}")
        return 1

    if failures:
        print("FAIL sram budget: read below the target at " + ", ".join(failures))
        return 1
    print("sram budget: plan found")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"FAIL sram budget: {fault}")
        sys.exit(1)
