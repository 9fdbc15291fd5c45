#!/usr/bin/env python3
"""Path class table"""

# Reads what scripts/path_classes.tcl wrote for one level, stage and mode, and splits each class's worst path into
# the cells, the wire and the fixed items (the launch arc, which is the clock-to-output of a register, the access of
# a macro or the budget before an input port, and the setup of the end or the budget after an output port). The
# derate on the unshared clock paths is the 5% that the launch path gains late and the capture path loses early,
# less the reconvergence credit that the timer gives back for their shared part.

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$")
LATE, EARLY = 1.05, 0.95


def parse_path(lines, start):
    """Return the figures of one report_checks path"""
    instance = start.rsplit("/", 1)[0] if "/" in start else start
    rows = []
    for line in lines:
        if "data required time" in line:
            break
        found = LINE.match(line)
        if found:
            rows.append((float(found.group(1)), float(found.group(2)), found.group(3).strip()))
        elif "data arrival time" in line:
            rows.append((None, None, "ARRIVAL"))
    if not rows or ("ARRIVAL" not in [r[2] for r in rows]):
        raise ValueError("no data arrival time")
    split = [r[2] for r in rows].index("ARRIVAL")
    launch, capture = rows[:split], rows[split + 1:]

    # Launch clock path, then the data path
    first = None
    for index, (delay, time, text) in enumerate(launch):
        if text == "input external delay" or text.startswith(instance + "/"):
            first = index
            break
    if first is None:
        raise ValueError(f"no launch point {start}")
    launch_latency = launch[first - 1][1] if text == "input external delay" else launch[first][1]
    data = launch[first:]
    outside = 0.0
    if text == "input external delay":
        fixed = 0.0
        outside = data[0][0]
        port_driver = data[1][0]
        arcs = data[2:]
        cells, wire = port_driver, 0.0
    else:
        fixed = data[1][0]
        arcs = data[2:]
        cells, wire = 0.0, 0.0
    for index, (delay, time, text) in enumerate(arcs):
        if index % 2 == 0:
            wire += delay
        else:
            cells += delay
    arrival = data[-1][1]

    # Capture clock path and the end's own items
    period = capture[0][1]
    capture_latency = 0.0
    crpr = 0.0
    setup = 0.0
    for delay, time, text in capture[1:]:
        if text.startswith("clock uncertainty") or text.startswith("clock reconvergence") \
                or "setup time" in text or text.startswith("output external delay") or "required" in text:
            if text.startswith("clock reconvergence"):
                crpr = delay
            elif "setup time" in text:
                setup += -delay
            elif text.startswith("output external delay"):
                outside += -delay
            continue
        if text.startswith("clock network delay"):
            capture_latency = delay
            continue
        if text in ("clock source latency",):
            continue
        capture_latency = time - period
    derate = launch_latency * (1 - 1 / LATE) + capture_latency * (1 / EARLY - 1) - crpr
    return {
        "launch_latency": launch_latency, "capture_latency": capture_latency, "crpr": crpr,
        "fixed": fixed + setup, "cells": cells, "wire": wire, "derate": derate,
        "outside": outside,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stems", nargs="+", help="outputs of scripts/path_classes.tcl, without .txt or .paths")
    args = parser.parse_args()
    print(f"{'level, stage, mode':36} {'class':28} {'misses':>6} {'worst':>7} {'cells':>12} {'wire':>12} "
          f"{'fixed':>12} {'outside':>8} {'derate':>7}")
    for stem in args.stems:
        summary = {}
        with open(stem + ".txt") as handle:
            header = handle.readline()
            origin = re.search(r"from (\S+), mode (\w+)", header)
            if not origin:
                sys.exit(f"path-classes: {stem}.txt has no header")
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("|")
                if len(fields) != 5:
                    sys.exit(f"path-classes: cannot read '{line.strip()}' in {stem}.txt")
                summary[fields[0]] = (int(fields[1]), float(fields[2]), fields[3])
        blocks = {}
        with open(stem + ".paths") as handle:
            name = None
            for line in handle:
                if line.startswith("=== class "):
                    name = line[len("=== class "):].strip()
                    blocks[name] = []
                elif name is not None:
                    blocks[name].append(line)
        where = f"{origin.group(1).split('/')[-2]} {origin.group(1).split('/')[-1][:-4]} {origin.group(2)}"
        if not summary:
            print(f"{where:36} no endpoint timed")
        for name, (count, slack, start) in sorted(summary.items(), key=lambda item: item[1][1]):
            if name not in blocks:
                sys.exit(f"path-classes: no worst path of class {name} in {stem}.paths")
            try:
                figures = parse_path(blocks[name], start)
            except ValueError as error:
                sys.exit(f"path-classes: class {name} in {stem}.paths: {error}")
            total = figures["cells"] + figures["wire"] + figures["fixed"]

            def share(value):
                return f"{value:6.1f} {100 * value / total:3.0f}%"
            print(f"{where:36} {name:28} {count:6d} {slack:+7.1f} {share(figures['cells']):>12} "
                  f"{share(figures['wire']):>12} {share(figures['fixed']):>12} {figures['outside']:8.1f} {figures['derate']:7.1f}")


if __name__ == "__main__":
    main()
