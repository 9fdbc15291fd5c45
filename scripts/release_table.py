#!/usr/bin/env python3
"""Sign-off timing of both grades side by side"""

# Prints an RST table of the worst setup and hold slack (register and output paths together) of each level, mode
# and corner, one column per grade, from the sign-off reports of a release run.

import argparse
import json
import re
import sys

MODES = ["func", "bist", "shift"]
CORNERS = ["SS", "TT", "FF"]
SLACK = re.compile(r"^(-?[\d.]+) ns")


def worst(report, kind, mode, corner):
    items = report["checks"]["slack"]["items"]
    values = []
    for item in items:
        if item["name"] in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"):
            match = SLACK.match(item["text"])
            if not match:
                sys.exit(f"release_table: unread slack line '{item['text']}'")
            values.append(float(match.group(1)) * 1000)
    if not values:
        sys.exit(f"release_table: no {kind} slack for {mode} at {corner} in {report['name']}")
    return min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder that holds signoff/NAME/report.json")
    parser.add_argument("--level", action="append", help="sign-off run name of a level, by default the bank and the slice")
    args = parser.parse_args()
    grades = [("1.0 GHz", ""), ("850 MHz", "_850")]
    rows = []
    for level in args.level or ["snoop_bank", "snoop_slice"]:
        reports = []
        for _, suffix in grades:
            with open(f"{args.build}/signoff/{level}{suffix}/report.json") as handle:
                reports.append(json.load(handle))
        for mode in MODES:
            for corner in CORNERS:
                cells = []
                for report in reports:
                    cells.append(f"{worst(report, 'setup', mode, corner):+.1f} / {worst(report, 'hold', mode, corner):+.1f}")
                rows.append([level.replace("snoop_", "").replace("_", " "), mode, corner] + cells)
    header = ["Level", "Mode", "Corner"] + [f"{name}, setup / hold (ps)" for name, _ in grades]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
