#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"buffer compare: FAIL {message}")


def read_rows(path, key="buffer"):
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line '{line[:100]}'")
        rows[fields[0]] = dict(zip(header, fields))
    return rows


def components(path):
    names, section = set(), False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in handle:
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            return names
        elif section:
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    fail(f"{path}: no COMPONENTS section")


def family(pin):
    if pin in ("-", ""):
        return "unconstrained"
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+_", "", pin))


def unit(pin):
    match = re.match(r"(u_\w+)\.", pin)
    return match.group(1) if match else ("port" if "/" not in pin else "top")


def slack_band(value):
    if value == "unconstrained":
        return value
    value = float(value)
    for bound in (0.3, 0.6, 1.2):
        if value < bound:
            return f"under {bound:.1f} ns"
    return "1.2 ns and over"


# a layout: its buffers, their worst paths and the stage that added each
def layout(argument):
    fields = argument.split(",")
    if len(fields) != 5:
        fail(f"layout '{argument}' is not NAME,CELLS,PATHS,CTS_DEF,GROUTE_DEF")
    name, cells, paths, cts, groute = fields
    rows = read_rows(cells)
    traced = read_rows(paths)
    missing = sorted(set(rows) - set(traced))
    if missing:
        fail(f"{paths}: {len(missing)} buffers have no path, {missing[0]} first")
    after_cts, after_groute = components(cts), components(groute)
    for buffer, row in rows.items():
        row.update({key: traced[buffer][key] for key in ("slack", "start", "end")})
        row["stage"] = "up to the clock tree" if buffer in after_cts else "global route" if buffer in after_groute else "routing and ECO"
    return name, rows


KEYS = {
    "stage": lambda row: row["stage"],
    "serves": lambda row: " ".join(row["serves"].split()[:2]) if not row["serves"].startswith("port") else "ports",
    "path": lambda row: f"{unit(row['start'])} -> {unit(row['end'])}",
    "start": lambda row: family(row["start"]),
    "end": lambda row: family(row["end"]),
    "slack": lambda row: slack_band(row["slack"]),
    "master": lambda row: row["master"],
}

parser = argparse.ArgumentParser(description="buffers of two layouts by class, compared by what each serves")
parser.add_argument("--layout", action="append", required=True, help="NAME,CELLS,PATHS,CTS_DEF,GROUTE_DEF")
parser.add_argument("--rows", type=int, default=12)
args = parser.parse_args()
if len(args.layout) != 2:
    fail("two layouts are compared")
(new, rows_new), (old, rows_old) = layout(args.layout[0]), layout(args.layout[1])

classes = Counter(row["class"] for row in rows_new.values()) + Counter(row["class"] for row in rows_old.values())
print(f"buffers and inverters of {new} against {old}, by class and what they serve")
for cls in sorted(classes, key=lambda key: -classes[key]):
    count_new = sum(1 for row in rows_new.values() if row["class"] == cls)
    count_old = sum(1 for row in rows_old.values() if row["class"] == cls)
    print(f"\n{cls}: {count_new} against {count_old} ({count_new - count_old:+d})")
    for key, grouping in KEYS.items():
        new_counts = Counter(grouping(row) for row in rows_new.values() if row["class"] == cls)
        old_counts = Counter(grouping(row) for row in rows_old.values() if row["class"] == cls)
        ranked = sorted(set(new_counts) | set(old_counts),
                        key=lambda group: (-abs(new_counts[group] - old_counts[group]), group))
        print(f"  by {key}")
        for group in ranked[:args.rows]:
            print(f"    {new_counts[group]:6} {old_counts[group]:6} {new_counts[group] - old_counts[group]:+6}  {group}")

# setup repair by stage and path kind
print(f"\nsetup repair by stage and ending")
for name, rows in ((new, rows_new), (old, rows_old)):
    counts = Counter((row["stage"], "metric file" if re.match(r"u_pmf\.g_bank.*stored", row["end"]) else "other")
                     for row in rows.values() if row["class"] == "setup")
    print(f"  {name}: " + ", ".join(f"{stage} {kind} {count}" for (stage, kind), count in sorted(counts.items())))
