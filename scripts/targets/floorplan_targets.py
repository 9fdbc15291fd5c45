#!/usr/bin/env python3
# Floorplan targets from the floorplan check's log

import argparse
import re
import sys

LINE = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
SUMMARY = re.compile(r"^\d+ passed, \d+ failed$")


def main():
    parser = argparse.ArgumentParser(description="Judge the named items of a floorplan check log against their limits.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--item", nargs=2, action="append", required=True, metavar=("PATTERN", "LIMIT"),
                        help="item names as a regular expression, and the limit to print beside them")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL floorplan/{arguments.level}: {error}")
        return 1

    results = [match.groups() for match in map(LINE.match, lines) if match]
    failures = 0
    if not any(SUMMARY.match(line) for line in lines):
        print(f"FAIL floorplan/{arguments.level}: {arguments.log} ends without the check's summary")
        failures += 1

    judged = set()
    for pattern, limit in arguments.item:
        found = [result for result in results if re.fullmatch(pattern, result[1])]
        if not found:
            print(f"FAIL {arguments.level}/{pattern}: no such item in {arguments.log}")
            failures += 1
        for verdict, name, detail in found:
            print(f"{verdict} {arguments.level}/{name}: {detail}; limit {limit}")
            failures += verdict == "FAIL"
            judged.add(name)

    # Show what else the check found on this database, which is not judged here
    others = [name for verdict, name, _ in results if verdict == "FAIL" and name not in judged]
    if others:
        print(f"note: the floorplan check also failed {', '.join(others)} on this database, not judged here")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
