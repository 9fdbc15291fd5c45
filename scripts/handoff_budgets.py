"""Partition budget table"""

import argparse
import os
import re
import sys
import textwrap


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ParseError(Exception):
    pass


def words(line):
    """Split a Tcl command at blanks outside brackets and braces"""
    result = []
    current = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ParseError("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ParseError("unbalanced brackets")
    if current:
        result.append(current)
    return result


def rtl_ports(path, module):
    """Ports of a module's header in port order, with direction and width"""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"handoff-budgets: {path} has no module {module}")
    ports = []
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((name, "in" if direction == "input" else "out", width))
    if not ports:
        sys.exit(f"handoff-budgets: the header of {module} in {path} declares no ports")
    return ports


class Mode:
    """What one mode's constraints set on the ports of a level"""

    def __init__(self, root, ports, helper):
        self.root = root
        self.ports = {name: direction for name, direction, _ in ports}
        self.helper = helper
        self.variables = {}
        self.port_sets = {}
        self.delays = {}
        self.cases = {}
        self.periods = {}
        self.clock_ports = {}
        self.uncertainty = {}
        self.reference = {}
        self.driver = None
        self.load = None
        self.files = []

    def value(self, word):
        if NUMBER.match(word):
            return float(word)
        if word.startswith("$") and word[1:] in self.variables:
            return self.variables[word[1:]]
        raise ParseError(f"{word} is not a number or a numeric variable")

    def port_list(self, word):
        if word.startswith("$") and word[1:] in self.port_sets:
            return self.port_sets[word[1:]]
        if word == "[all_inputs]":
            return [name for name, direction in self.ports.items() if direction == "in"]
        if word == "[all_outputs]":
            return [name for name, direction in self.ports.items() if direction == "out"]
        found = re.match(r"^\[get_ports\s+\{?([\w\s]+?)\}?\]$", word)
        if found:
            names = found.group(1).split()
            missing = [name for name in names if name not in self.ports]
            if missing:
                raise ParseError(f"no port {' '.join(missing)}")
            return names
        found = re.match(r"^\[delete_from_list\s+(\S+)\s+(.+)\]$", word)
        if found:
            dropped = set(self.port_list(found.group(2)))
            return [name for name in self.port_list(found.group(1)) if name not in dropped]
        raise ParseError(f"{word} is not a port list that this script reads")

    def read(self, path):
        self.files.append(path)
        with open(os.path.join(self.root, path)) as handle:
            lines = handle.read().splitlines()
        blocks = 0
        for number, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            try:
                blocks += self.command(line)
            except ParseError as error:
                sys.exit(f"handoff-budgets: error: can't read line {number} of {path}: {raw.strip()} ({error})")
        if blocks != 0:
            sys.exit(f"handoff-budgets: error: {path} leaves a block open")

    def command(self, line):
        # The driver block applies in sign-off, which leaves its guard variable unset
        if re.match(r"^if \{!\[info exists \w+\]\} \{$", line):
            return 1
        if line == "}":
            return -1
        parts = words(line)
        name, arguments = parts[0], parts[1:]
        handler = getattr(self, "do_" + name, None)
        if handler is None:
            raise ParseError(f"{name} is not a command that this script reads")
        handler(arguments)
        return 0

    def do_source(self, arguments):
        if len(arguments) != 1:
            raise ParseError("source takes one file")
        if arguments[0] == self.helper:
            return
        if os.path.isabs(arguments[0]):
            raise ParseError(f"{arguments[0]} lies outside the project")
        self.read(arguments[0])

    def do_set(self, arguments):
        if len(arguments) != 2:
            raise ParseError("set takes a name and a value")
        name, value = arguments
        if NUMBER.match(value):
            self.variables[name] = float(value)
            return
        arrival = re.match(r"^\[at_mean_arrival (\w+)\]$", value)
        if arrival:
            self.reference[name] = arrival.group(1)
            return
        if value.startswith("[get_lib_cells "):
            return
        if not re.match(r"^(\$\w+|\[(get_ports|all_inputs|all_outputs|delete_from_list)\b.*)$", value):
            raise ParseError(f"{value} is not a number, clock arrival or port list")
        self.port_sets[name] = self.port_list(value)

    def do_create_clock(self, arguments):
        options = dict(zip(arguments[:-1:2], arguments[1:-1:2]))
        if "-name" not in options or "-period" not in options:
            raise ParseError("a clock needs a name and a period")
        period = self.value(options["-period"])
        self.periods[options["-name"]] = period
        for port in self.port_list(arguments[-1]):
            self.clock_ports[port] = period

    def do_set_clock_uncertainty(self, arguments):
        if len(arguments) != 3 or arguments[0] not in ("-setup", "-hold"):
            raise ParseError("expected -setup or -hold, a value and a clock")
        self.uncertainty[arguments[0][1:]] = self.value(arguments[1])

    def do_set_timing_derate(self, arguments):
        pass

    def do_set_case_analysis(self, arguments):
        if len(arguments) != 2:
            raise ParseError("expected a value and ports")
        for port in self.port_list(arguments[1]):
            self.cases[port] = arguments[0]

    def do_set_driving_cell(self, arguments):
        options = dict(zip(arguments[:-1:2], arguments[1:-1:2]))
        self.driver = f"{options.get('-lib_cell', '?')} (pin {options.get('-pin', '?')})"

    def do_set_load(self, arguments):
        if len(arguments) != 2:
            raise ParseError("expected a load and ports")
        self.load = self.value(arguments[0])

    def port_delay(self, arguments, direction):
        if len(arguments) != 4 or not arguments[0].startswith("{*}$") or arguments[1] not in ("-max", "-min"):
            raise ParseError("expected {*}$ARRIVAL, -max or -min, a value and ports")
        if arguments[0][4:] not in self.reference:
            raise ParseError(f"{arguments[0]} is not a clock arrival")
        delay = self.value(arguments[2])
        for port in self.port_list(arguments[3]):
            if self.ports[port] != direction:
                raise ParseError(f"{port} is not an {direction}put")
            self.delays[(port, arguments[1][1:])] = (delay, self.reference[arguments[0][4:]])

    def do_set_input_delay(self, arguments):
        self.port_delay(arguments, "in")

    def do_set_output_delay(self, arguments):
        self.port_delay(arguments, "out")


def figure(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def cell(mode, port):
    if port in mode.clock_ports:
        return f"period {figure(mode.clock_ports[port])}"
    if port in mode.cases:
        return f"case {mode.cases[port]}"
    if (port, "max") not in mode.delays:
        return "none"
    return figure(mode.delays[(port, "max")][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file with the level's module header")
    parser.add_argument("--mode", action="append", required=True, metavar="TITLE=SDC",
                        help="column title and the sign-off constraints of one grade and mode")
    parser.add_argument("--helper", required=True, help="clock arrival helper that the constraints source")
    parser.add_argument("--root", default=".", help="folder that the constraints' paths are relative to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.level)
    print(f"handoff-budgets: {len(ports)} ports of {args.level} from {args.rtl}")

    # Read each grade and mode
    modes = []
    for entry in args.mode:
        title, _, path = entry.partition("=")
        if not path:
            sys.exit(f"handoff-budgets: --mode {entry} is not TITLE=SDC")
        mode = Mode(args.root, ports, args.helper)
        mode.read(path)
        print(f"handoff-budgets: {title}: {path} and the {len(mode.files) - 1} files that it sources")
        modes.append((title, path, mode))

    # Every signal port must have a budget or a case value, and every minimum must be 0
    for title, path, mode in modes:
        for name, direction, _ in ports:
            if name in mode.clock_ports:
                continue
            if name not in mode.cases and (name, "max") not in mode.delays:
                sys.exit(f"handoff-budgets: error: {path} gives {name} no budget and no case value")
            minimum = mode.delays.get((name, "min"))
            if name not in mode.cases and (minimum is None or minimum[0] != 0):
                sys.exit(f"handoff-budgets: error: {path} gives {name} a minimum other than 0")
        references = {reference for _, reference in mode.delays.values()}
        if len(references) != 1:
            sys.exit(f"handoff-budgets: error: {path} counts its budgets from {len(references)} clocks")

    # Group the ports by interface, direction and budgets
    groups = []
    for name, direction, width in ports:
        interface = name.split("_")[0]
        key = (interface, direction, tuple(cell(mode, name) for _, _, mode in modes))
        label = f"{name}[{width - 1}:0]" if width > 1 else name
        for group in groups:
            if group[0] == key:
                group[1].append(label)
                break
        else:
            groups.append((key, [label]))

    # Write the table
    first = modes[0][2]
    clock = next(iter({reference for _, reference in first.delays.values()}))
    sources = []
    for _, _, mode in modes:
        for path in mode.files:
            if path not in sources:
                sources.append(path)
    named = [path for _, path, _ in modes]
    sourced = textwrap.wrap("and the files that they source: " + ", ".join(path for path in sources if path not in named)
                            + ".", 110)
    columns = [max(len(title), 12) + 2 for title, _, _ in modes]
    with open(args.out, "w") as out:
        out.write(f"# Port budgets of the partition {args.level} in every grade and mode, generated by make handoff with\n")
        out.write(f"# scripts/handoff_budgets.py from the committed sign-off constraints and the ports of {args.rtl}\n")
        for title, path, _ in modes:
            out.write(f"#   {title:<16} {path}\n")
        for line in sourced:
            out.write(f"# {line}\n")
        out.write("# Every figure is in ps, the time unit of the kit's cell libraries. A budget is the delay outside the\n")
        out.write(f"# level, counted from the mean arrival of {clock} at the level's registers (set_input_delay and\n")
        out.write("# set_output_delay -max), and every minimum is 0. The hand-off constraints count the same delays from the\n")
        out.write("# clock pin of sign-off's reference register. case V marks a port that the mode holds at V, which is\n")
        out.write("# therefore not timed. One set of budgets holds for all four placed copies of the bank.\n")
        if first.driver or first.load is not None:
            out.write(f"# Inputs are driven by {first.driver}, and every output drives {figure(first.load)} fF.\n")
        for title, _, mode in modes:
            out.write(f"# {title}: {clock} period {figure(mode.periods[clock])} ps, uncertainty "
                      f"{figure(mode.uncertainty.get('setup', 0))} ps setup and {figure(mode.uncertainty.get('hold', 0))} ps hold\n")
        out.write(f"{'dir':<5}" + "".join(f"{title:<{size}}" for (title, _, _), size in zip(modes, columns)) + "ports\n")
        for (interface, direction, cells), labels in groups:
            out.write(f"{direction:<5}" + "".join(f"{text:<{size}}" for text, size in zip(cells, columns))
                      + ", ".join(labels) + "\n")
    print(f"handoff-budgets: {len(groups)} port groups of {args.level} written to {args.out}")


if __name__ == "__main__":
    main()
