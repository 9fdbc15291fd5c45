"""Timing arcs of a Liberty model"""

import argparse
import fnmatch
import gzip
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


def tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for found in TOKEN.finditer(line):
            if line[position:found.start()].strip():
                raise LibertyError("%s:%d: can't read '%s'" % (path, number, line[position:found.start()].strip()))
            position = found.end()
            yield number, found.group(0)
        if line[position:].strip():
            raise LibertyError("%s:%d: can't read '%s'" % (path, number, line[position:].strip()))


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_cells(path):
    """{cell: (pins, arcs)}: each pin's direction, and each arc as (pin, related pin, timing type, timing sense) with
    '-' for what is not given"""
    stream = tokens(path)
    cells = {}
    stack = []
    line = 0

    def take():
        nonlocal line
        try:
            line, word = next(stream)
        except StopIteration:
            raise LibertyError("%s: ends inside %s" % (path, "/".join(kind for kind, _, _ in stack) or "the file"))
        return word

    def arguments():
        words = []
        while True:
            word = take()
            if word == ")":
                return words
            if word != ",":
                words.append(unquote(word))

    def inside(kind):
        return next((names for found, names, _ in reversed(stack) if found == kind), None)

    while True:
        try:
            line, word = next(stream)
        except StopIteration:
            break

        # Close a group, and keep the pins and timing groups of each cell
        if word == "}":
            if not stack:
                raise LibertyError("%s:%d: '}' outside any group" % (path, line))
            kind, names, attributes = stack.pop()
            cell = inside("cell")
            if kind == "pin" and cell:
                pins, _ = cells.setdefault(cell[0], ({}, set()))
                for name in names:
                    pins[name] = attributes.get("direction", "-")
            if kind == "timing":
                pin = inside("pin")
                if not cell or not pin:
                    raise LibertyError("%s:%d: timing group outside a cell's pin" % (path, line))
                # A clock tree path names no related pin
                related = attributes.get("related_pin", "").split() or ["-"]
                arc_kind = attributes.get("timing_type", "combinational")
                sense = attributes.get("timing_sense", "-")
                _, arcs = cells.setdefault(cell[0], ({}, set()))
                for name in pin:
                    for other in related:
                        arcs.add((name, other, arc_kind, sense))
            continue

        # Read a simple attribute, a complex attribute or the head of a group
        if word in "(){}:;,":
            raise LibertyError("%s:%d: unexpected '%s'" % (path, line, word))
        name = word
        word = take()
        if word == ":":
            value = []
            while True:
                word = take()
                if word == ";":
                    break
                if word in "{}":
                    raise LibertyError("%s:%d: attribute %s has no ';'" % (path, line, name))
                value.append(unquote(word))
            if stack:
                stack[-1][2][name] = " ".join(value)
        elif word == "(":
            names = arguments()
            word = take()
            if word == "{":
                stack.append((name, names, {}))
            elif word != ";":
                raise LibertyError("%s:%d: %s(...) is followed by '%s'" % (path, line, name, word))
        else:
            raise LibertyError("%s:%d: %s is followed by '%s'" % (path, line, name, word))
    if stack:
        raise LibertyError("%s: ends inside %s" % (path, "/".join(kind for kind, _, _ in stack)))
    return cells


def read_cell(path, cell=None):
    """Pins and arcs of the named cell, or of the only cell"""
    cells = read_cells(path)
    if cell is None:
        if len(cells) != 1:
            raise LibertyError("%s has the cells %s, name one" % (path, ", ".join(sorted(cells)) or "none"))
        cell = next(iter(cells))
    if cell not in cells:
        raise LibertyError("%s has no cell %s" % (path, cell))
    pins, arcs = cells[cell]
    if not arcs:
        raise LibertyError("%s has no timing arcs in cell %s" % (path, cell))
    return pins, arcs


def read_arcs(path, cell=None):
    return read_cell(path, cell)[1]


def pin_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def join_pins(pins):
    """Pin names with each bus's consecutive bits as one range, such as scan_in[0:15]"""
    buses = {}
    for name in pins:
        base, bit = pin_key(name)
        buses.setdefault(base, []).append(bit)
    words = []
    for base in sorted(buses):
        bits = sorted(buses[base])
        if bits == [-1]:
            words.append(base)
            continue
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append("%s[%d]" % (base, start) if start == previous else "%s[%d:%d]" % (base, start, previous))
            if bit is not None:
                start = previous = bit
    return words


def grouped(arcs):
    """Rows of (pins, related pin, timing type, sense), the pins that share the rest joined"""
    groups = {}
    for pin, related, kind, sense in arcs:
        groups.setdefault((related, kind, sense), []).append(pin)
    rows = []
    for (related, kind, sense), pins in groups.items():
        rows.append((" ".join(join_pins(pins)), related, kind, sense))
    return sorted(rows, key=lambda row: (pin_key(row[0].split()[0]), row[1], row[2], row[3]))


def format_table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def command_list(options):
    arcs = read_arcs(options.lib, options.cell)
    for pin, related, kind, sense in sorted(arcs, key=lambda arc: (pin_key(arc[0]), arc[1:])):
        print("\t".join((pin, related, kind, sense)))


def command_table(options):
    lines = []
    for level, func_path, shift_path in options.level:
        print("liberty-arcs: %s, %s against %s" % (level, shift_path, func_path))
        func = read_arcs(func_path, level)
        shift = read_arcs(shift_path, level)
        lines.append("%s: %d arcs in %s, %d in %s" % (level, len(func), func_path, len(shift), shift_path))
        lines.append("")
        rows = [(level, "shift", *row) for row in grouped(shift - func)]
        rows += [(level, "func", *row) for row in grouped(func - shift)]
        if rows:
            lines.extend(format_table(rows, ("Level", "Only in", "Pins", "Related pin", "Timing type", "Sense")))
        else:
            lines.append("The two models have the same arcs.")
        lines.append("")
        print("liberty-arcs: %s, %d arcs only in shift, %d only in func"
              % (level, len(shift - func), len(func - shift)))
    text = "\n".join([options.title, ""] + lines)
    with open(options.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(options.out + ".tmp", options.out)
    print("liberty-arcs: wrote %s" % options.out)


def command_cover(options):
    view = read_arcs(options.view, options.cell)
    failed = False
    for model_path in options.model:
        model = read_arcs(model_path, options.cell)
        missing = model - view
        if not missing:
            print("PASS %s: all %d arcs of %s are in %s" % (options.label, len(model), model_path, options.view))
            continue
        failed = True
        print("FAIL %s: %d of %d arcs of %s are missing from %s"
              % (options.label, len(missing), len(model), model_path, options.view))

        # Name the sense that the view gives where it has the arc with another one
        senses = {}
        for pin, related, kind, _ in missing:
            found = sorted({arc[3] for arc in view if arc[:3] == (pin, related, kind)})
            senses[pin, related, kind] = " (the view has it as %s)" % ", ".join(found) if found else ""
        notes = {}
        for arc in missing:
            notes.setdefault(senses[arc[:3]], set()).add(arc)
        for note in sorted(notes):
            for pins, related, kind, sense in grouped(notes[note]):
                print("  missing: %s related %s %s sense %s%s" % (pins, related, kind, sense, note))
    return 1 if failed else 0


def command_require(options):
    pins, arcs = read_cell(options.model, options.cell)
    failed = []
    for pattern in options.pin:
        names = sorted((pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)), key=pin_key)
        if not names:
            failed.append("no pin matches %s" % pattern)
            continue
        for name in names:
            kinds = {kind.split("_")[0] for pin, _, kind, _ in arcs if pin == name}
            lacking = [kind for kind in ("setup", "hold") if kind not in kinds]
            if lacking:
                failed.append("%s has no %s arc" % (name, " or ".join(lacking)))
    if failed:
        print("FAIL %s: %s" % (options.label, "; ".join(failed)))
        return 1
    print("PASS %s: %s each have setup and hold arcs in %s" % (options.label, " ".join(options.pin), options.model))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="print each arc of a cell")
    listing.add_argument("lib")
    listing.add_argument("--cell")

    table = commands.add_parser("table", help="write the arcs that one mode's model has and the other's lacks")
    table.add_argument("--level", nargs=3, action="append", required=True, metavar=("CELL", "FUNC_LIB", "SHIFT_LIB"))
    table.add_argument("--title", required=True)
    table.add_argument("--out", required=True)

    cover = commands.add_parser("cover", help="fail unless every arc of each model is in the view")
    cover.add_argument("--model", action="append", required=True)
    cover.add_argument("--view", required=True)
    cover.add_argument("--cell")
    cover.add_argument("--label", required=True)

    require = commands.add_parser("require", help="fail unless each pin has setup and hold arcs")
    require.add_argument("--model", required=True)
    require.add_argument("--pin", action="append", required=True)
    require.add_argument("--cell")
    require.add_argument("--label", required=True)

    options = parser.parse_args()
    try:
        status = {"list": command_list, "table": command_table, "cover": command_cover,
                  "require": command_require}[options.command](options)
    except (LibertyError, OSError) as error:
        print("FAIL liberty-arcs: %s" % error)
        return 2
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
