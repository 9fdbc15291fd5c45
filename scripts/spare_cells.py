"""Spare cell list"""

import argparse
import re
import sys


KINDS = (
    ("TIE", "tie"),
    ("INV", "inverter"),
    ("NAND2", "nand"),
    ("NOR2", "nor"),
    ("AOI", "aoi"),
    ("BUF", "buffer"),
    ("SDF", "flop"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--uses", help="table of the spare cells that a metal change uses, with their functions")
    args = parser.parse_args()

    # Read the components and the database unit
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"spare-cells: {args.def_file} has no units or no components")
    scale = float(units.group(1))

    # Keep the spare cells with their group, kind and place
    cells = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(spare_(\d+)_\w+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, group, master, rest = match.groups()
        kind = next((kind for prefix, kind in KINDS if master.startswith(prefix)), "other")
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            sys.exit(f"spare-cells: {name} is not placed")
        status, x, y, orient = place.groups()
        cells.append((int(group), name, kind, master, int(x) / scale, int(y) / scale, orient, status))
    if not cells:
        sys.exit(f"spare-cells: {args.def_file} holds no spare cells")
    cells.sort(key=lambda cell: (cell[0], cell[4]))

    # Find the spare inputs that left their tie net, and check them against the table of uses
    uses = {}
    if args.uses:
        with open(args.uses) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, function = line.rstrip("\n").split("\t", 1)
                    uses[name] = function
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    untied = set()
    for entry in nets.group(1).split(";") if nets else []:
        match = re.match(r"\s*-\s+(\S+)(.*?)(\+|$)", entry, re.S)
        if not match:
            continue
        for inst, pin in re.findall(r"\(\s*(spare_\d+_\w+)\s+(\w+)\s*\)", match.group(2)):
            tie = "spare_" + inst.split("_")[1] + "_low"
            if pin in ("A", "A1", "A2", "B", "D") and match.group(1) != tie:
                untied.add(inst)
    if args.uses and set(uses) != untied:
        sys.exit(f"spare-cells: the table of uses lists {sorted(set(uses) - untied)} as used but they are tied, "
                 f"and {sorted(untied - set(uses))} are used but not listed")
    if not args.uses and untied:
        sys.exit(f"spare-cells: {sorted(untied)} are no longer tied, but no table of uses was given")

    # Write one line a cell and the counts by kind
    kinds = {}
    for cell in cells:
        kinds[cell[2]] = kinds.get(cell[2], 0) + 1
    groups = len({cell[0] for cell in cells})
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.level}, from {args.def_file}\n")
        out.write("# Every input of a group is tied to its tie cell's net spare_N_low, every output is open, and the\n")
        out.write("# flop hangs on a leaf of the ungated clock clk and sits in a scan chain. x and y give the lower\n")
        out.write("# left corner of the placed cell in um, in the level's own coordinates.\n")
        if uses:
            out.write("# A cell whose use is given was taken by a metal change. Its inputs left the tie net, and its\n")
            out.write("# output drives the net that the use names.\n")
        out.write(f"{'name':<20} {'group':>5} {'kind':<9} {'master':<22} {'x_um':>9} {'y_um':>9} orient status use\n")
        for group, name, kind, master, x, y, orient, status in cells:
            out.write(f"{name:<20} {group:>5} {kind:<9} {master:<22} {x:>9.3f} {y:>9.3f} {orient:<6} {status:<6} "
                      f"{uses.get(name, 'free')}\n")
        counts = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
        out.write(f"# {len(cells)} spare cells in {groups} groups: {counts}\n")
        if uses:
            out.write(f"# {len(uses)} of them are used\n")
    print(f"spare-cells: {len(cells)} cells of {args.level} in {groups} groups written to {args.out}")


if __name__ == "__main__":
    main()
