#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist against a limit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    print(f"slvt-share: counting cells in {arguments.netlist}", flush=True)
    try:
        with open(arguments.netlist) as stream:
            text = stream.read()
    except OSError as error:
        print(f"FAIL slvt/{arguments.level}: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for match in CELL.finditer(text):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt/{arguments.level}: no kit cells found in {arguments.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} slvt/{arguments.level}: {counts['SL']} of {total} cells SLVT, {share:.1f}%, "
          f"limit {arguments.limit_pct:g}% (RVT {counts['R']}, LVT {counts['L']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
