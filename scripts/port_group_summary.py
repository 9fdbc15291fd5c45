#!/usr/bin/env python3
"""Worst slack of each hand-off port group per grade"""

# Reads the port group table that make handoff writes and prints, for each level, grade and group, the worst setup
# and hold slack over every mode and corner, with the credit (reference-pin files) and without it (plain files), as
# an RST table. The shift files serve both grades and count in each.

import argparse
import re
import sys

ROW = re.compile(r"^(snoop_[\w.]+)\s+(1\.0 GHz|850 MHz|both)\s+(\w+)\s+(SS|TT|FF)\s+(.+?)\s+"
                 r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
GRADES = ["1.0 GHz", "850 MHz"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="build/handoff/port_groups.txt")
    args = parser.parse_args()
    worst = {}
    with open(args.table) as handle:
        for line in handle:
            if not line.startswith("snoop_"):
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f"port_group_summary: unread line '{line.rstrip()}'")
            level, grade, _, _, group = match.group(1, 2, 3, 4, 5)
            values = [float(text) for text in match.group(6, 7, 8, 9)]
            for name in GRADES if grade == "both" else [grade]:
                # A release's folder name carries its number, snoop_slice_3.4
                key = (re.sub(r"_\d+\.\d+$", "", level.replace("snoop_", "")), name, group)
                worst[key] = [min(a, b) for a, b in zip(worst.get(key, values), values)]
    if not worst:
        sys.exit(f"port_group_summary: {args.table} has no rows")
    header = ["Level", "Grade", "Port group", "Setup, credit", "Setup, plain", "Hold, credit", "Hold, plain"]
    rows = [[level, grade, group, f"{v[0]:+.1f}", f"{v[2]:+.1f}", f"{v[1]:+.1f}", f"{v[3]:+.1f}"]
            for (level, grade, group), v in worst.items()]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    negative = [row for row in rows if float(row[4]) < 0 or float(row[6]) < 0]
    print(f"\n{len(negative)} groups negative without the credit", file=sys.stderr)


if __name__ == "__main__":
    main()
