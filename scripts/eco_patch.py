"""Functional ECO patch between two synthesized netlists of one design.

Both netlists are simulated together on the same random values of every register output, block output and input
port, which gives each net a signature. The patterns come in groups in which a value is 1 with a probability from
3% to 97%, so that a wide AND or OR, such as a carry into the top of a counter, takes both values in some group. A register, block input or output port whose net
has another signature in the new netlist than in the old one is a changed sink. Its new input cone is copied gate by
gate until it meets a net whose signature, or its complement, an old net has that the routed netlist still holds.
A net that stays constant over every pattern is reused only as a constant. Equal signatures are only a strong hint:
the equivalence check of the patched layout is the proof.

The patch names the registers and gates to add, their connections and the changed sinks, for the layout's ECO
script, which applies it by query.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUP = 32768
# Number of uniform words ORed (positive) or ANDed (negative) for the probability of a 1 in each group
GROUP_WAYS = (1, 1, 2, -2, 4, -4, 5, -5)
PATTERNS = GROUP * len(GROUP_WAYS)
MASK = (1 << PATTERNS) - 1
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CONSTANT = re.compile(r"^\d+'[bh]([0-9a-fA-F]+)$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
    return directions


def read_functions(liberty_paths):
    """Output functions of every combinational cell, as Python expressions over its input pins."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def leaf_value(name):
    generator = random.Random(name)
    value = 0
    for index, ways in enumerate(GROUP_WAYS):
        words = [generator.getrandbits(GROUP) for _ in range(abs(ways))]
        group = 0 if ways > 0 else (1 << GROUP) - 1
        for word in words:
            group = group | word if ways > 0 else group & word
        value |= group << (index * GROUP)
    return value


class Netlist:
    def __init__(self, path, directions, functions):
        text = Path(path).read_text()
        self.directions = directions
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        for kind, msb, lsb, name in PORT_DECLARATION.findall(text):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.values = {}

    def kind(self, master):
        if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG")):
            return "register"
        if "_ASAP7_75t_" in master:
            return "gate"
        return "block"

    def value(self, net):
        """Signature of a net over every pattern."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver:
                constant = CONSTANT.match(current)
                if constant:
                    self.values[current] = MASK if int(constant.group(1), 16) else 0
                else:
                    self.values[current] = leaf_value(current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            if self.kind(master) != "gate":
                self.values[current] = leaf_value(f"{cell}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) == "INPUT"}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            names = {p: self.values[n] for p, n in inputs.items()}
            function = self.functions[master].get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: FAIL, no function for {master}/{pin}")
            self.values[current] = eval(function, {}, names) & MASK
        return self.values[net]

    def constant(self, net, depth=0):
        """Is the net tied, directly or through gates whose every input is tied?"""
        if CONSTANT.match(net):
            return True
        if net not in self.driver or depth > 50:
            return False
        master, pins = self.cells[self.driver[net][0]]
        if master.startswith("TIE"):
            return True
        if self.kind(master) != "gate":
            return False
        inputs = [n for p, n in pins.items() if self.directions[master].get(p) == "INPUT"]
        return bool(inputs) and all(self.constant(n, depth + 1) for n in inputs)

    def sink_nets(self):
        """Register data inputs, block inputs and output ports, with their nets."""
        found = {}
        for cell, (master, pins) in self.cells.items():
            kind = self.kind(master)
            for pin, net in pins.items():
                direction = self.directions.get(master, {}).get(pin)
                if kind == "register" and direction == "INPUT" and pin != "CLK":
                    found[(cell, pin)] = net
                elif kind == "block" and direction == "INPUT":
                    found[(cell, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist written from the released layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a complemented old net")
    parser.add_argument("--prefix", default="eco1_", help="prefix of added gates and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)
    routed_text = Path(args.routed).read_text()
    routed_nets = {clean(n) for n in re.findall(r"\(\s*(\\\S+\s|[^()\s,{}]+)\s*\)", routed_text)}
    print(f"eco_patch: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new one, "
          f"{len(routed_nets)} nets in the routed netlist, {PATTERNS} patterns")

    # Old nets that the layout still holds, by signature. Ports are reached through their input buffers.
    available = {}
    for net in sorted(set(old.driver) | old.inputs):
        if old.value(net) in (0, MASK) and not old.constant(net):
            continue
        if net in old.inputs:
            available.setdefault(old.value(net), f"port:{net}")
        elif net in routed_nets:
            available.setdefault(old.value(net), f"net:{net}")
    print(f"eco_patch: {len(available)} signatures of old nets that the layout holds")

    # Changed sinks: present in both with another signature, or new
    old_sinks = old.sink_nets()
    new_sinks = new.sink_nets()
    missing = sorted(set(old_sinks) - set(new_sinks))
    if missing:
        print(f"eco_patch: FAIL, sinks of the old netlist missing from the new one: {missing[:10]}")
        return 1
    added_registers = sorted(cell for cell, (master, _) in new.cells.items()
                             if new.kind(master) == "register" and cell not in old.cells)
    # A sink whose input stays constant over every pattern without a tie counts as changed, since the patterns may
    # have missed where it differs
    changed = [(sink, net) for sink, net in sorted(new_sinks.items())
               if sink not in old_sinks or new.value(net) != old.value(old_sinks[sink])
               or (new.value(net) in (0, MASK) and not new.constant(net))]
    added_sinks = [sink for sink, _ in changed if sink[0] in added_registers]
    print(f"eco_patch: {len(added_registers)} new registers, {len(changed) - len(added_sinks)} changed sinks of "
          f"old cells, {len(added_sinks)} inputs of new registers")

    # Copy each changed sink's cone until it meets an old net, or the complement of one
    cells = {}
    made = {}

    def reference(net):
        signature = new.value(net)
        if signature in (0, MASK) and not new.constant(net):
            signature = ("net", net)
        if signature in made:
            return made[signature]
        if signature in available:
            return available[signature]
        if net in new.inputs:
            return f"port:{net}"
        complement = signature ^ MASK if isinstance(signature, int) else None
        if complement in available:
            name = f"{args.prefix}inv_{len(cells)}"
            cells[name] = (args.inverter, {"A": available[complement], "Y": f"new:{name}_y"})
            made[signature] = f"new:{name}_y"
            return made[signature]
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if new.kind(master) != "gate":
            if cell not in added_registers:
                raise SystemExit(f"eco_patch: FAIL, {net} from {master} {cell} has no match in the layout")
            return f"pin:{cell}:{pin}"
        name = args.prefix + cell.strip("_")
        made[signature] = f"new:{args.prefix}n{net.strip('_')}"
        connections = {pin: made[signature]}
        for input_pin, input_net in sorted(pins.items()):
            if directions[master].get(input_pin) == "INPUT":
                connections[input_pin] = reference(input_net)
        cells[name] = (master, connections)
        return made[signature]

    sys.setrecursionlimit(100000)
    sink_lines = [f"sink\t{cell}\t{pin}\t{reference(net)}" for (cell, pin), net in changed]
    lines = []
    for cell in added_registers:
        lines.append(f"register\t{cell}\t{new.cells[cell][0]}")
    for name, (master, connections) in sorted(cells.items()):
        lines.append(f"cell\t{name}\t{master}")
        for pin, target in sorted(connections.items()):
            lines.append(f"connect\t{name}\t{pin}\t{target}")
    lines.extend(sink_lines)
    Path(args.out).write_text(f"# Generated by scripts/eco_patch.py from {args.old}, {args.new} and {args.routed}\n"
                              + "\n".join(lines) + "\n")

    counts = defaultdict(int)
    for master, _ in cells.values():
        counts[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    print(f"eco_patch: {len(cells)} gates and {len(added_registers)} registers to add, {len(changed)} sinks, "
          f"written to {args.out}")
    print("eco_patch: gates " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    for (cell, pin), _ in changed:
        if cell not in added_registers:
            print(f"eco_patch: changed sink {cell}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
