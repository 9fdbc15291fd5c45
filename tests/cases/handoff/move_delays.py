"""Port delays moved by a fixed amount"""

import re
import sys


def main():
    source, target, amount = sys.argv[1], sys.argv[2], float(sys.argv[3])
    moved = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            if re.match(r"\s*set_(input|output)_delay\s", line):
                line, count = re.subn(r"(-max|-min)\s+(-?[0-9.]+)",
                                      lambda found: "%s %g" % (found.group(1), float(found.group(2)) + amount), line)
                moved += count
            lines.append(line)
    if not moved:
        sys.exit("move_delays: %s sets no port delay" % source)
    with open(target, "w") as handle:
        handle.writelines(lines)
    print("move_delays: %d port delays of %s moved by %g ps into %s" % (moved, source, amount, target))


if __name__ == "__main__":
    main()
