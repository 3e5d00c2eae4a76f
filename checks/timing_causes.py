#!/usr/bin/env python3
"""Group a dump of setup endpoints by class and by start register."""
import argparse
import csv
import re
import sys

CLASSES = [
    ("freeze and other high-fanout controls", lambda s, e: re.search(r"core_in_reset|freeze|slip", s) is not None),
    ("ACS loop", lambda s, e: "u_pmf.g_bank" in s and "u_pmf.g_bank" in e),
    ("selects into the metrics", lambda s, e: s.startswith("u_pmf.") and "u_pmf.g_bank" in e),
    ("metric file counters", lambda s, e: s.startswith("u_pmf.") and e.startswith("u_pmf.")),
    ("multiply in E1", lambda s, e: re.match(r"u_dp[01]\.product", e) is not None),
    ("accumulate loop", lambda s, e: re.match(r"u_dp[01]\.(acc|a0_)", e) is not None),
    ("address units", lambda s, e: s.startswith(("u_agux.", "u_aguy.")) or e.startswith(("u_agux.", "u_aguy."))),
    ("SRAM reads into the wrapper registers", lambda s, e: "u_sram/A_DOUT" in s),
    ("program SRAM address and fetch", lambda s, e: s.startswith(("u_pmem.", "u_seq."))),
    ("input and output port cones", lambda s, e: is_port(s) or is_port(e)),
    ("crossings", lambda s, e: "sync_q" in e or "sync_q" in s),
]


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def register(name):
    name = re.sub(r"/[A-Z_0-9]+(\[\d+\])?$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(start, end):
    for label, test in CLASSES:
        if test(start, end):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--failing-below", type=float, default=0.0)
    args = parser.parse_args()

    with open(args.table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["slack", "group", "start", "end", "data_ns", "cells"]:
        print(f"FAIL {args.table}: not an endpoint table")
        return 1
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            print(f"FAIL {args.table}:{number}: unparsed line")
            return 1
        try:
            slack, data, cells = float(fields[0]), float(fields[4]), int(fields[5])
        except ValueError:
            print(f"FAIL {args.table}:{number}: unparsed figure")
            return 1
        rows.append({"slack": slack, "group": fields[1], "start": fields[2], "end": fields[3],
                     "data": data, "cells": cells,
                     "class": classify(fields[2], fields[3])})

    def summary(key, title, names=()):
        groups = {name: [] for name in names}
        for row in rows:
            groups.setdefault(key(row), []).append(row)
        print(title)
        print(f"{'':<56} {'ends':>5} {'failing':>7} {'worst':>7} {'data':>6} {'cells':>5}  example")
        for name, members in sorted(groups.items(), key=lambda item: min((r["slack"] for r in item[1]), default=99)):
            if not members:
                print(f"{name:<56} {0:>5}  no endpoint in the table")
                continue
            worst = min(members, key=lambda r: r["slack"])
            failing = sum(1 for r in members if r["slack"] < args.failing_below)
            print(f"{name:<56} {len(members):>5} {failing:>7} {worst['slack']:>7.3f} {worst['data']:>6.2f} "
                  f"{worst['cells']:>5}  {worst['start']} -> {worst['end']}")
        print()

    summary(lambda r: r["class"], "by class", [label for label, _ in CLASSES] + ["other"])
    summary(lambda r: f"{register(r['start'])} ({r['class']})", "by start register")
    failing = sum(1 for r in rows if r["slack"] < args.failing_below)
    print(f"endpoints {len(rows)}, failing {failing}, worst {min((r['slack'] for r in rows), default=0.0):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
