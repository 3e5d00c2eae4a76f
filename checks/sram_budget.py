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


def read_table(path, corner):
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
    return paths, clocks, mean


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
    options = parser.parse_args()

    slow, slow_clocks, slow_mean = read_table(options.slow, "slow")
    fast, fast_clocks, _ = read_table(options.fast, "fast")
    banks = sorted({row["bank"] for row in slow})
    if banks != sorted({row["bank"] for row in fast}):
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
        found = re.match(r"(u_\w+)\.(?:u_sram/|(hold0|hold1|aux_q)\[)", pin)
        if not found or found.group(1) not in plan:
            return 0.0
        lead, delays = plan[found.group(1)]
        if found.group(2) is None:
            return -lead / LATE
        return delays["aux" if found.group(2) == "aux_q" else "hold"]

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
