#!/usr/bin/env python3
"""Power breakdown of one level"""

import argparse
import json
import math
import re
import sys
import tomllib

# Lines of the breakdown, in the order of the table
LINES = [
    ("clock_tree", "clock tree buffers and clock gates"),
    ("register_clock", "register clock pins"),
    ("register_other", "registers, other power"),
    ("combinational", "combinational logic"),
    ("macro_stated", "macros, stated estimates"),
    ("macro_clock", "macros, Liberty, clock pins"),
    ("macro_other", "macros, Liberty, other pins"),
    ("leakage_cells", "leakage, cells"),
    ("leakage_macros", "leakage, macros"),
]

KINDS = {"clock", "register", "macro", "other"}

# Threshold flavour of a kit cell, from its name
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# The timer here and the sign-off one compute slews apart, which moves single cells by up to 0.5%, and small gates
# on slow inputs by up to 2% (four NOR2x1 of 0.17 nW each, 2.8 pW apart, in the release 3.0 trial's bank, and an
# INVx1 of 35 nW, 1.5% apart, in the release 3.0 bank), so an instance agrees with the sign-off power table within
# 2% or 10 picowatts. The sum is held to the much tighter tolerance below.
INSTANCE_SHARE = 0.02
INSTANCE_WATTS = 1e-11

# The clock pins of a register may draw a few parts in a million more than all its pins did
CLOCK_PIN_SHARE = 1e-5


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_rows(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: header is not {' '.join(header)}")
    rows = []
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number_of_line}: {len(fields)} fields, {len(header)} expected")
        rows.append((f"{path}:{number_of_line}", fields))
    return rows


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None


def figure(report, name, path):
    value = (report.get("figures") or {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


def read_stated(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    stated = limits.get("power", {}).get("macro_mw", {})
    for cell, value in stated.items():
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: power.macro_mw.{cell} is not a number")
    return {cell: float(value) for cell, value in stated.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--split", required=True, help="table of the split session")
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits with the stated macro estimates")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block and the report.json of its own run")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tag = f"power-breakdown {args.level}"
    try:
        return breakdown(args, tag)
    except InputError as error:
        print(f"FAIL {args.level}/input: {error}")
        return 1


def breakdown(args, tag):
    report_path = f"{args.run}/report.json"
    report = read_json(report_path)
    power_mw = figure(report, "power_mw", report_path)
    liberty_mw = sum(figure(report, f"{part}_power_mw", report_path)
                     for part in ("internal", "switching", "leakage"))
    print(f"{tag}: sign-off power {power_mw:.3f} mW, {liberty_mw:.3f} mW of it from Liberty")

    # Read the split session's table
    instances = {}
    for where, fields in read_rows(args.split, ["instance", "cell", "kind", "internal_w", "switching_w",
                                                "leakage_w", "clock_pin_w"]):
        name, cell, kind = fields[:3]
        if kind not in KINDS:
            raise InputError(f"{where}: kind '{kind}' is none of {', '.join(sorted(KINDS))}")
        values = [number(text, where) for text in fields[3:]]
        if name in instances:
            raise InputError(f"{where}: {name} appears twice")
        instances[name] = (cell, kind, *values)
    print(f"{tag}: {len(instances)} instances from {args.split}")

    # Stated estimate of each macro
    stated = read_stated(args.limits)
    blocks = set()
    for item in args.block:
        cell, _, path = item.partition("=")
        if not path:
            raise InputError(f"--block {item}: no report.json given")
        blocks.add(cell)
        stated[cell] = figure(read_json(path), "power_mw", path)
        print(f"{tag}: {cell} stated at {stated[cell]:.3f} mW from {path}")

    # Compare every instance with the sign-off power table
    failures = []
    signoff = {}
    for where, fields in read_rows(f"{args.run}/power/instances.tsv",
                                   ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        signoff[fields[0]] = (fields[1], number(fields[5], where))
    missing = sorted(set(signoff) ^ set(instances))
    differing = []
    mine_w = signoff_w = 0.0
    for name, (cell, total) in signoff.items():
        if name not in instances or cell in blocks:
            continue
        mine = sum(instances[name][2:5])
        mine_w += mine
        signoff_w += total
        if cell != instances[name][0] or abs(mine - total) > max(INSTANCE_WATTS, INSTANCE_SHARE * abs(total)):
            differing.append(name)
    if missing or differing:
        example = (missing or differing)[0]
        failures.append(f"reproduce: {len(missing)} instances in only one table, {len(differing)} that differ from "
                        f"the sign-off power table, {example} first")
    else:
        print(f"{tag}: every instance agrees with the sign-off power table, in all "
              f"{mine_w * 1e3:.4f} mW against {signoff_w * 1e3:.4f} mW")

    # Compare the clock network with the sign-off run's clock group
    clock_group = set()
    clocks_log = f"{args.run}/power/clocks.log"
    try:
        with open(clocks_log) as handle:
            for line in handle:
                if line.startswith("GROUP clock "):
                    clock_group.add(line.split(maxsplit=2)[2].strip())
    except OSError as error:
        raise InputError(f"{clocks_log}: {error.strerror}") from None
    clock_cells = {name for name, values in instances.items() if values[1] == "clock"}
    if clock_cells != clock_group:
        failures.append(f"clock_network: {len(clock_cells - clock_group)} cells traced that the sign-off clock group "
                        f"lacks, {len(clock_group - clock_cells)} the other way round")
    else:
        print(f"{tag}: the {len(clock_cells)} clock network cells are the sign-off run's clock group")

    # Add up each line in watts
    sums = dict.fromkeys((key for key, _ in LINES), 0.0)
    macro_counts = {}
    left_out_w = 0.0
    flavour_leakage = {"RVT": 0.0, "LVT": 0.0, "SLVT": 0.0}
    for name, (cell, kind, internal, switching, leakage, clock_pin) in instances.items():
        dynamic = internal + switching
        # A hardened block counts with its own run's power alone. The sign-off run gives it no Liberty power, where
        # this session gives it the switching of the nets that it drives at this level.
        if cell in blocks:
            macro_counts[cell] = macro_counts.get(cell, 0) + 1
            sums["macro_stated"] += stated[cell] * 1e-3
            left_out_w += dynamic + leakage
            continue
        if kind == "macro":
            if cell not in stated:
                raise InputError(f"{args.limits}: no stated power for macro {cell} ({name})")
            macro_counts[cell] = macro_counts.get(cell, 0) + 1
            sums["macro_stated"] += stated[cell] * 1e-3
            sums["macro_clock"] += clock_pin
            sums["macro_other"] += dynamic - clock_pin
            sums["leakage_macros"] += leakage
        else:
            if kind == "register":
                sums["register_clock"] += clock_pin
                sums["register_other"] += dynamic - clock_pin
            elif kind == "clock":
                sums["clock_tree"] += dynamic
            else:
                sums["combinational"] += dynamic
            sums["leakage_cells"] += leakage
            flavour = FLAVOUR.search(cell)
            if not flavour:
                raise InputError(f"{args.split}: {name} is a {cell}, of no threshold flavour")
            flavour_leakage[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour.group(1)]] += leakage
        if clock_pin > internal * (1 + CLOCK_PIN_SHARE) + INSTANCE_WATTS or clock_pin < 0:
            raise InputError(f"{args.split}: {name} has {clock_pin} W at its clock pins of {internal} W internal")
    stated_mw = sums["macro_stated"] * 1e3
    if abs(stated_mw - (power_mw - liberty_mw)) > 1e-3:
        failures.append(f"stated: the estimates add {stated_mw:.3f} mW, the sign-off run added "
                        f"{power_mw - liberty_mw:.3f} mW")

    # Write the table
    total_mw = sum(sums.values()) * 1e3
    rows = [f"Power breakdown of {args.level} on the workload, typical corner",
            f"{'line':<36} {'mW':>9} {'% of power_mw':>14}"]
    for key, label in LINES:
        value = sums[key] * 1e3
        rows.append(f"{label:<36} {value:9.3f} {100 * value / power_mw:13.2f}%")
    rows.append(f"{'sum':<36} {total_mw:9.3f} {100 * total_mw / power_mw:13.2f}%")
    rows.append(f"{'sign-off power_mw':<36} {power_mw:9.3f}")
    if blocks:
        rows.append(f"left out: {left_out_w * 1e3:.3f} mW of Liberty power at the hardened blocks' pins")
    rows.append("leakage of cells by threshold flavour: " + ", ".join(
        f"{key} {value * 1e3:.3f} mW" for key, value in flavour_leakage.items()))
    rows.append("macros: " + ", ".join(f"{count} {cell} at {stated[cell]:.3f} mW"
                                       for cell, count in sorted(macro_counts.items())))
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))

    # Judge the sum against the figure of record
    gap_pct = 100 * (total_mw - power_mw) / power_mw
    line = f"sum {total_mw:.3f} mW against power_mw {power_mw:.3f} mW, {gap_pct:+.3f}%, tolerance {args.tolerance_pct}%"
    if abs(gap_pct) > args.tolerance_pct:
        failures.append(f"sum: {line}")
    for failure in failures:
        print(f"FAIL {args.level}/{failure}")
    if failures:
        return 1
    print(f"PASS {args.level}/sum: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
