"""Changed cones of an ECO and of a reference netlist, as modules for an equivalence check."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
# Cells whose outputs end a cone: registers, latches, clock gates, macros and partitions
STATE_CELL = re.compile(r"DFF|SDF|DLL|DHL|ICG|^fake|^snoop_bank")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.driver = {}
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            connections = dict(PIN.findall(pins))
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))

    def register(self, name):
        found = [key for key in self.cells if plain(key) == name]
        if len(found) != 1:
            sys.exit(f"eco_cones: {self.path} has {len(found)} registers named {name}")
        return found[0]


def plain(name):
    """Register name without escapes and without the suffix that synthesis appends."""
    name = name.lstrip("\\").replace("\\", "")
    return re.sub(r"\$_\w+_$", "", name)


def cone(netlist, root, leaves, renames):
    """Cells of the cone that drives net root, with leaf nets named by register pin or port."""
    cells = []
    seen = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.assigns:
            cells.append(("assign", net, netlist.assigns[net]))
            stack.append(netlist.assigns[net])
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            leaves.setdefault(("port", net), None)
            continue
        name, pin = driver
        cell, connections = netlist.cells[name]
        if STATE_CELL.search(cell):
            register = renames.get(plain(name), plain(name))
            leaves.setdefault(("register", f"{register}/{pin}"), None)
            continue
        cells.append((cell, name, connections))
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS and input_net:
                stack.append(input_net)
    return cells


def leaf_key(netlist, net, renames):
    if net in netlist.assigns or net not in netlist.driver:
        return ("port", net) if net not in netlist.assigns else None
    name, pin = netlist.driver[net]
    if STATE_CELL.search(netlist.cells[name][0]):
        return ("register", f"{renames.get(plain(name), plain(name))}/{pin}")
    return None


def module_text(module, netlist, cells, root, leaf_names, renames):
    wires = {}

    def wire(net):
        key = leaf_key(netlist, net, renames)
        if key is not None and key in leaf_names:
            return leaf_names[key]
        if re.fullmatch(r"1'b[01]", net):
            return net
        return wires.setdefault(net, f"n{len(wires)}")

    lines = []
    for entry in cells:
        if entry[0] == "assign":
            lines.append(f"  assign {wire(entry[1])} = {wire(entry[2])};")
            continue
        cell, name, connections = entry
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in connections.items() if net)
        lines.append(f"  {cell} c{len(lines)} ({pins});")
    output = wire(root)
    ports = sorted(leaf_names.values())
    text = [f"module {module} ({', '.join(ports)}, y);"]
    text += [f"  input {port};" for port in ports]
    text.append("  output y;")
    text += [f"  wire {name};" for name in wires.values() if name != output]
    text.append(f"  wire {output};" if output not in ports else "")
    text += lines
    text.append(f"  assign y = {output};")
    text.append("endmodule\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--netlist", required=True, help="netlist with the ECO")
    parser.add_argument("--register", action="append", required=True,
                        help="NAME or NETLIST_NAME=REFERENCE_NAME, a register whose next state is compared")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    reference = Netlist(args.reference)
    netlist = Netlist(args.netlist)
    renames = {}
    pairs = []
    for entry in args.register:
        gate, _, gold = entry.partition("=")
        gold = gold or gate
        if gate != gold:
            renames[gate] = gold
        pairs.append((gate, gold))

    work = Path(args.work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    listing = []
    for index, (gate, gold) in enumerate(pairs):
        gate_root = netlist.cells[netlist.register(gate)][1]["D"]
        gold_root = reference.cells[reference.register(gold)][1]["D"]
        leaves = {}
        gate_cells = cone(netlist, gate_root, leaves, renames)
        gold_cells = cone(reference, gold_root, leaves, {})
        leaf_names = {key: f"leaf{number}" for number, key in enumerate(sorted(leaves))}
        print(f"eco_cones: cone {index}, {gold}: {len(gold_cells)} cells in the reference, {len(gate_cells)} in the "
              f"netlist, {len(leaf_names)} inputs")
        (inputs / f"golden{index}.v").write_text(module_text("cone", reference, gold_cells, gold_root, leaf_names, {}))
        (inputs / f"candidate{index}.v").write_text(module_text("cone", netlist, gate_cells, gate_root, leaf_names,
                                                                renames))
        with open(work / f"inputs{index}.txt", "w") as names:
            for key, name in sorted(leaf_names.items(), key=lambda item: item[1]):
                names.write(f"{name} {key[0]} {key[1]}\n")
        listing.append(f"{index} {gate} {gold}")
    (work / "cones.txt").write_text("\n".join(listing) + "\n")
    print(f"eco_cones: {len(pairs)} cones written to {inputs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
