#!/usr/bin/env python3
"""Slice port reading with planted faults"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the slice alone's ports file")
    parser.add_argument("out", help="the doctored copy")
    parser.add_argument("--move", nargs=2, metavar=("CLOCK", "PIN"), required=True,
                        help="name another register's clock pin as the reference register of CLOCK")
    parser.add_argument("--shift", nargs=2, metavar=("CLOCK", "PS"), required=True,
                        help="add PS to the slack of every timed port side of CLOCK")
    args = parser.parse_args()
    clock, pin = args.move
    shift_clock, shift = args.shift[0], float(args.shift[1])

    moved = 0
    shifted = 0
    lines = []
    with open(args.source) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and fields[1] == clock:
                if fields[2] == pin:
                    sys.exit(f"plant_slice_ports: {pin} is already the reference register of {clock}")
                print(f"plant_slice_ports: reference register of {clock} moved from {fields[2]} to {pin}")
                fields[2] = pin
                moved += 1
            elif fields[0] == "port" and fields[6] == shift_clock and fields[4] != "untimed":
                fields[4] = "%.4f" % (float(fields[4]) + shift)
                shifted += 1
            lines.append("\t".join(fields) + "\n")
    if moved != 1 or shifted == 0:
        sys.exit(f"plant_slice_ports: {moved} references of {clock} moved and {shifted} port sides of {shift_clock} shifted")
    print(f"plant_slice_ports: {shifted} port sides of {shift_clock} shifted by {shift:+.1f} ps")
    with open(args.out, "w") as handle:
        handle.write(f"# Doctored copy of {args.source} with planted faults, written by plant_slice_ports.py\n")
        handle.writelines(lines)


if __name__ == "__main__":
    main()
