"""Hand-off port slacks"""

import argparse
import glob
import os
import re
import sys


SIDES = {"max": "setup", "min": "hold"}


def port_group(level, mode, name, direction):
    if level == "snoop_bank":
        if direction == "output":
            return "outputs"
        return "rst_n" if name == "rst_n" else "inputs"
    for prefix in ("hn_", "ms_", "apb_"):
        if name.startswith(prefix) and name != "apb_presetn":
            return prefix + ("inputs" if direction == "input" else "outputs")
    if name.startswith("scan_out"):
        return "test outputs"
    if re.match(r"(scan_in|scan_enable|scan_bypass|test_mode)", name):
        return "test inputs"
    if name in ("rst_n", "apb_presetn"):
        return "test inputs" if mode == "shift" else "resets"
    return "other"


def read_slacks(path):
    figures = {}
    references = {}
    unclocked = []
    with open(path) as handle:
        for line in handle:
            kind, name, direction, side, value, clock = line.rstrip("\n").split("\t")
            if kind == "reference":
                references[direction] = (name, float(value), float(clock))
            elif kind == "unclocked":
                unclocked.append(name)
            else:
                figures[kind, name, side] = (direction, float(value), clock)
    return figures, references, unclocked


def group_worst(figures, credit, level, mode):
    worst = {}
    for (kind, name, side), (direction, value, clock) in figures.items():
        if kind != credit or direction not in ("input", "output"):
            continue
        key = port_group(level, mode, name, direction), side
        worst[key] = min(worst.get(key, value), value)
    return worst


def compare(args):
    sourced, references, unclocked = read_slacks(args.sourced)
    reference = read_slacks(args.reference)[0] if args.reference else {}
    plain = read_slacks(args.plain)[0] if args.plain else {}
    misses = []
    summary = []

    # Reference-pin file against the project's constraints, with the credit and without
    for credit in ("on", "off") if args.reference else ():
        gaps = []
        for key, (direction, value, clock) in sourced.items():
            if key[0] != credit:
                continue
            if key not in reference:
                misses.append("reference %s %s %s untimed" % key)
                continue
            gap = reference[key][1] - value
            gaps.append((abs(gap), gap, key))
            if abs(gap) > args.tolerance:
                misses.append("reference, credit %s: %s %s %.2f against %.2f ps" % (credit, key[1], SIDES[key[2]], reference[key][1], value))
        for key in reference:
            if key[0] == credit and key not in sourced:
                misses.append("reference %s %s %s timed only by the hand-off" % key)
        largest = max(gaps) if gaps else (0.0, 0.0, ("", "none", "max"))
        summary.append("reference-pin file, credit %s: %d figures, largest difference %.3f ps (%s %s)"
                       % (credit, len(gaps), largest[1], largest[2][1], SIDES[largest[2][2]]))

    # Plain file against the project's constraints without the credit. The timer takes a reference pin's arrival on the
    # data's own side and no switch turns that off, so every output reads less by the register's early-to-late spread.
    # An input's worst path may run straight to an output, and then it moves with that output's delay.
    spread = {clock: late - early for clock, (pin, early, late) in references.items()}
    through = {}
    for (kind, name, side), (direction, value, clock) in sourced.items():
        if direction == "through":
            port = kind, name.split(">")[0], side
            through[port] = min(through.get(port, value - spread.get(clock, 0.0)), value - spread.get(clock, 0.0))
    gaps = []
    for key, (direction, value, clock) in sourced.items() if args.plain else ():
        if key[0] != "off" or direction == "design":
            continue
        if key not in plain:
            misses.append("plain %s %s %s untimed" % key)
            continue
        expected = value
        if direction in ("output", "through"):
            expected = value - spread.get(clock, 0.0)
        elif direction == "input" and key in through:
            expected = min(value, through[key])
        gap = plain[key][1] - expected
        gaps.append((abs(gap), gap, key))
        if abs(gap) > args.tolerance:
            misses.append("plain: %s %s %.2f against %.2f ps" % (key[1], SIDES[key[2]], plain[key][1], expected))
    largest = max(gaps) if gaps else (0.0, 0.0, ("", "none", "max"))
    if args.plain:
        summary.append("plain file, credit off: %d figures, largest difference %.3f ps (%s %s) after the reference spread of %s"
                       % (len(gaps), largest[1], largest[2][1], SIDES[largest[2][2]],
                          ", ".join("%.2f ps on %s" % (value, clock) for clock, value in sorted(spread.items()))))

    # Plain file with the credit on, as an integrator would time it, against sign-off's reading
    losses = {}
    for key, (direction, value, clock) in sourced.items():
        if key[0] == "on" and direction in ("input", "output") and key in plain:
            group = port_group(args.level, args.mode, key[1], direction), key[2]
            loss = plain[key][1] - value
            losses[group] = min(losses.get(group, loss), loss)
    worst = group_worst(plain, "on", args.level, args.mode)
    if losses:
        print("handoff-check %s: plain file, credit on, by group, largest loss against sign-off and worst slack: %s"
              % (args.label, ", ".join("%s %s %+.2f %.2f ps" % (group, SIDES[side], losses[group, side], worst[group, side])
                                      for group, side in sorted(losses))))

    text = "; ".join(summary) + "; tolerance %.1f ps; unclocked inputs left out: %s" % (
        args.tolerance, ", ".join(unclocked) or "none")
    if misses:
        print("FAIL %s: %s; %d figures out of it, such as %s" % (args.label, text, len(misses), "; ".join(misses[:5])))
        return 1
    print("PASS %s: %s" % (args.label, text))
    return 0


def table(args):
    grades = dict(pair.split("=", 1) for pair in args.grade)
    pattern = re.compile(r"^(%s)(%s)_([a-z]+)_(ss|tt|ff)_reference\.slacks$"
                         % ("|".join(args.levels), "|".join(re.escape(suffix) for suffix in sorted(grades, key=len, reverse=True))))
    rows = []
    for path in sorted(glob.glob(os.path.join(args.logs, "*_reference.slacks"))):
        found = pattern.match(os.path.basename(path))
        if not found:
            continue
        level, suffix, mode, corner = found.groups()
        grade = "both" if mode == "shift" else grades[suffix]
        reference, _, _ = read_slacks(path)
        plain, _, _ = read_slacks(path.replace("_reference.slacks", "_plain.slacks"))
        credit = group_worst(reference, "on", level, mode)
        bare = group_worst(plain, "on", level, mode)
        for group in sorted({key[0] for key in credit}):
            figures = [credit.get((group, side)) for side in ("max", "min")] + [bare.get((group, side)) for side in ("max", "min")]
            rows.append((level, grade, mode, corner.upper(), group, figures))
    if not rows:
        print("handoff-groups: no slacks in %s" % args.logs)
        return 1

    grade_order = list(grades.values()) + ["both"]
    rows.sort(key=lambda row: (args.levels.index(row[0]), grade_order.index(row[1]), ("func", "bist", "shift").index(row[2])
                               if row[2] in ("func", "bist", "shift") else 3, ("SS", "TT", "FF").index(row[3]), row[4]))
    header = ("level", "grade", "mode", "corner", "port group", "setup, credit", "hold, credit", "setup, plain", "hold, plain")
    lines = ["# Port group slacks in ps, written by make handoff from the hand-off check's timing of each file alone",
             "# Credit: the reference-pin files, which read sign-off's slack at every port.",
             "# Plain: the plain-number files, which share no clock path with any register and so earn no credit.",
             "# Both are timed with clock reconvergence pessimism removal on. The slice's resets, bounded only by set_max_delay in",
             "# func and bist, are left out there.",
             ""]
    cells = [header] + [row[:5] + tuple("-" if value is None else "%.1f" % value for value in row[5]) for row in rows]
    widths = [max(len(cell[i]) for cell in cells) for i in range(len(header))]
    for cell in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip())
    negative = [row for row in rows if any(value is not None and value < 0 for value in row[5][2:])]
    lines += ["", "Groups negative without the credit:"]
    for level, grade, mode, corner, group, figures in negative:
        parts = ["%s %.1f ps" % (name, value) for name, value in zip(("setup", "hold"), figures[2:]) if value is not None and value < 0]
        lines.append("  %s, %s grade, %s at %s, %s: %s" % (level, grade, mode, corner, group, ", ".join(parts)))
    if not negative:
        lines.append("  none")
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("handoff-groups: %d rows, %d negative without the credit, in %s" % (len(rows), len(negative), args.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--label", required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--sourced", required=True)
    check.add_argument("--reference")
    check.add_argument("--plain")
    check.add_argument("--tolerance", type=float, default=0.2)
    groups = commands.add_parser("table")
    groups.add_argument("--logs", required=True)
    groups.add_argument("--levels", nargs="+", required=True)
    groups.add_argument("--grade", action="append", required=True)
    groups.add_argument("--out", required=True)
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else table(args)


if __name__ == "__main__":
    sys.exit(main())
