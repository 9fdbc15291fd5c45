#!/usr/bin/env python3
"""Constraint file with the project's sourced files inlined"""

# A doctored copy of a mode's constraints must hold every line that the mode reads, so that a fault can be planted in
# any of them. Sources outside the project, such as the sign-off command's helper, are kept as they stand.

import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit(f"inline_sdc: {path} sources itself")
    lines = []
    with open(path) as handle:
        for line in handle:
            match = SOURCE.match(line)
            if match:
                lines.extend(inline(match.group(1), seen + [path]))
            else:
                lines.append(line if line.endswith("\n") else line + "\n")
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: inline_sdc.py FILE")
    sys.stdout.write("".join(inline(sys.argv[1], [])))


if __name__ == "__main__":
    main()
