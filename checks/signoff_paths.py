"""Excerpt of the sign-off's timing reports: the worst setup and hold path of each path group.

Reads OUT/timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run and prints, for each mode,
corner, check and path group, the path with the least slack: its start and end, the clock arrival
at both ends, the data path's length in cells, its three largest cell delays, and the check's own
terms. It fails when a report is missing, holds no path, or holds a path that it cannot read.
"""
import argparse
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TERM = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|"
                  r"library hold time|library recovery time|library removal time|output external delay|"
                  r"input external delay|max_delay|min_delay)", re.M)
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", re.M)


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        yield block


def read_path(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
    if not (start and end and group and slack and arrival):
        raise ValueError("path without start, end, group, arrival or slack")
    launch, capture = block.split("data arrival time", 1)
    cells = []
    clock_at = {"launch": None, "capture": None}
    for line in launch.splitlines():
        match = STAGE.match(line)
        if not match:
            continue
        delay, time, _, pin, cell = match.groups()
        if pin.endswith("/CLK") or pin.endswith("/A_CLK"):
            clock_at["launch"] = float(time)
        elif "/" in pin and clock_at["launch"] is not None:
            cells.append((float(delay), pin, cell))
    edge = EDGE.search(capture)
    for line in capture.splitlines():
        match = STAGE.match(line)
        if match and (match.group(4).endswith("/CLK") or match.group(4).endswith("/A_CLK")):
            if not edge:
                raise ValueError("capture clock without its edge")
            clock_at["capture"] = float(match.group(2)) - float(edge.group(2))
    terms = [(name, float(delay)) for delay, _, name in TERM.findall(block)]
    return {
        "start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
        "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
        "launch": clock_at["launch"], "capture": clock_at["capture"], "cells": cells, "terms": terms,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="the sign-off run's folder")
    parser.add_argument("--modes", default="func,shift")
    options = parser.parse_args()
    failures = []
    timing = os.path.join(options.out, "timing")
    for mode in options.modes.split(","):
        folder = os.path.join(timing, mode)
        corners = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        if not corners:
            failures.append(f"no timing reports for mode {mode} under {timing}")
            continue
        for corner in corners:
            for check in ("setup", "hold"):
                report = os.path.join(folder, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    failures.append(f"missing {report}")
                    continue
                worst = {}
                count = 0
                for block in paths(open(report).read()):
                    try:
                        path = read_path(block)
                    except ValueError as error:
                        failures.append(f"{report}: {error}")
                        continue
                    count += 1
                    if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                        worst[path["group"]] = path
                if not count:
                    failures.append(f"{report}: no path")
                    continue
                print(f"== {mode} {corner} {check}")
                for group in sorted(worst):
                    path = worst[group]
                    clocks = ", ".join(f"{side} clock at {path[side]:.3f}" for side in ("launch", "capture")
                                      if path[side] is not None)
                    print(f"{group}: slack {path['slack']:+.3f} ns, {path['start']} -> {path['end']}")
                    print(f"  {clocks}; data arrives {path['arrival']:.3f} ns through {len(path['cells'])} cells")
                    largest = sorted(path["cells"], reverse=True)[:3]
                    if largest:
                        print("  largest cells: " + ", ".join(f"{delay:.3f} {cell} {pin}" for delay, pin, cell in largest))
                    if path["terms"]:
                        print("  " + ", ".join(f"{name} {value:+.3f}" for name, value in path["terms"]))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
