#!/usr/bin/env python3
# Scan chains of the placed layout

import argparse
import gzip
import itertools
import re
import sys


class TraceError(Exception):
    pass


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise TraceError(f"cannot read the Liberty expression '{text}'")
    return tokens


def compile_function(text, names):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        left = xor_expression()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {xor_expression()})"
        return left

    def xor_expression():
        left = and_expression()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_expression()})"
        return left

    def and_expression():
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(1 ^ {unary()})"
        term = primary()
        while peek() == "'":
            take()
            term = f"(1 ^ {term})"
        return term

    def primary():
        token = take()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise TraceError(f"unbalanced Liberty expression '{text}'")
            return inner
        if token in ("0", "1"):
            return token
        if token not in names:
            raise TraceError(f"Liberty expression '{text}' names {token}, which is not a pin")
        return f"v[{names.index(token)}]"

    source = or_expression()
    if position != len(tokens):
        raise TraceError(f"cannot read the Liberty expression '{text}'")
    return eval(f"lambda v: {source}")


def read_liberty(paths, wanted):
    """Pin directions and output functions of the wanted cells."""
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        following = body[match.end():]
        stop = re.search(r"^\s*(pin|ff|latch|statetable)\s*\(", following, re.M)
        group = following[:stop.start()] if stop else following
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", group, re.M)
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", group, re.M)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "internal",
            "function": function.group(1) if function else None,
        }
    cell = {"name": name, "pins": pins, "inputs": [p for p, d in pins.items() if d["direction"] == "input"],
            "outputs": [p for p, d in pins.items() if d["direction"] == "output"]}
    state = re.search(r"^\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.M | re.S)
    cell["sequential"] = bool(state) or "clock_gating_integrated_cell" in body or "statetable" in body
    cell["scan_parity"] = None
    cell["functions"] = {}

    # Inversion from SI to the output of a scan flop in shift
    if state and {"SI", "SE"} <= set(cell["inputs"]) and len(cell["outputs"]) == 1:
        variable, complement, group = state.group(2), state.group(3), state.group(4)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group)
        output = cell["outputs"][0]
        if not next_state:
            raise TraceError(f"{name} has no next_state")
        store = compile_function(next_state.group(1), cell["inputs"])
        result = compile_function(pins[output]["function"], [variable, complement])
        parities = set()
        for values in itertools.product((0, 1), repeat=len(cell["inputs"])):
            setting = dict(zip(cell["inputs"], values))
            if setting["SE"] != 1:
                continue
            stored = store(values)
            shown = result([stored, 1 ^ stored])
            parities.add(shown ^ setting["SI"])
        if len(parities) != 1:
            raise TraceError(f"{name} does not shift SI to {output} in scan mode")
        cell["scan_parity"] = parities.pop()
        cell["scan_output"] = output
    elif not cell["sequential"]:
        for output in cell["outputs"]:
            text = pins[output]["function"]
            if text is None:
                raise TraceError(f"{name} output {output} has no function")
            cell["functions"][output] = compile_function(text, cell["inputs"])
    return cell


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        raise TraceError(f"the DEF has no {keyword} section")
    return match.group(1)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"path": path, "masters": {}, "pins": {}, "ports": {}, "nets": {}, "loads": {}}
    for entry in section(text, "COMPONENTS").split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            design["masters"][unescape(fields[1])] = fields[2]
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match and "+ SPECIAL" not in entry:
            design["ports"][unescape(match.group(1))] = (unescape(match.group(2)), match.group(3))
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        members = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][net] = members
        for instance, pin in members:
            design["pins"][(instance, pin)] = net
    return design


# Constants and sensitized paths

class Level:
    def __init__(self, design, cells, block_master, constants):
        self.design = design
        self.cells = cells
        self.block_master = block_master
        self.values = {}
        self.propagate(constants)

    def cell_of(self, instance):
        return self.cells.get(self.design["masters"].get(instance))

    def input_values(self, instance, cell):
        return [self.values.get(self.design["pins"].get((instance, pin))) for pin in cell["inputs"]]

    def propagate(self, constants):
        pending = []
        for port, value in constants.items():
            if port not in self.design["ports"]:
                raise TraceError(f"{self.design['path']} has no port {port}")
            net = self.design["ports"][port][0]
            self.values[net] = value
            pending.append(net)
        for instance in self.design["masters"]:
            cell = self.cell_of(instance)
            if cell and cell["functions"] and not cell["inputs"]:
                pending.extend(self.evaluate(instance, cell))
        while pending:
            net = pending.pop()
            for instance, pin in self.design["nets"].get(net, []):
                cell = self.cell_of(instance)
                if cell and cell["functions"] and pin in cell["inputs"]:
                    pending.extend(self.evaluate(instance, cell))

    def evaluate(self, instance, cell):
        known = []
        values = self.input_values(instance, cell)
        unknown = [k for k, value in enumerate(values) if value is None]
        for output, function in cell["functions"].items():
            net = self.design["pins"].get((instance, output))
            if net is None or net in self.values:
                continue
            results = set()
            for trial in itertools.product((0, 1), repeat=len(unknown)):
                for k, value in zip(unknown, trial):
                    values[k] = value
                results.add(function(values))
            if len(results) == 1:
                self.values[net] = results.pop()
                known.append(net)
        return known

    def follow(self, instance, cell, output, tracked):
        """Parity, flops and flop names at an output that the traced bit reaches, or None.

        The output carries the bit when it is known for both values of the bit and differs, whatever the
        other unknown inputs are. Every traced input takes the bit at once, because synthesis feeds the
        bypass gates with a net and its buffered copy, and neither passes the bit alone."""
        nets = [self.design["pins"].get((instance, pin)) for pin in cell["inputs"]]
        dependent = [k for k, net in enumerate(nets) if net in tracked]
        if len({tracked[nets[k]][1] for k in dependent}) != 1:
            return None
        base = [self.values.get(net) for net in nets]
        unknown = [k for k, value in enumerate(base) if value is None and k not in dependent]
        results = []
        for bit in (0, 1):
            seen = set()
            values = list(base)
            for k in dependent:
                values[k] = bit ^ tracked[nets[k]][0]
            for trial in itertools.product((0, 1), repeat=len(unknown)):
                for k, value in zip(unknown, trial):
                    values[k] = value
                seen.add(cell["functions"][output](values))
            if len(seen) != 1:
                return None
            results.append(seen.pop())
        if results[0] == results[1]:
            return None
        parity, flops, names = tracked[nets[dependent[0]]]
        return (results[0], flops, names)

    def trace(self, start):
        """Every end that a scan path from a net reaches: (kind, name, flops, parity, flop names)."""
        ends = []
        tracked = {start: (0, 0, ())}
        pending = [start]
        while pending:
            net = pending.pop()
            parity, flops, names = tracked[net]
            for instance, pin in self.design["nets"].get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out[") and self.design["ports"].get(pin, (None, None))[1] == "OUTPUT":
                        ends.append(("port", pin, flops, parity, names))
                    continue
                master = self.design["masters"].get(instance)
                if master == self.block_master:
                    if pin.startswith("scan_in["):
                        ends.append((instance, pin, flops, parity, names))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    continue
                if cell["scan_parity"] is not None:
                    if pin == "SI":
                        following = self.design["pins"].get((instance, cell["scan_output"]))
                        if following is None:
                            raise TraceError(f"scan flop {instance} has no output net")
                        if following not in tracked:
                            tracked[following] = (parity ^ cell["scan_parity"], flops + 1, names + (instance,))
                            pending.append(following)
                    continue
                if not cell["functions"] or pin not in cell["inputs"]:
                    continue
                for output in cell["functions"]:
                    following = self.design["pins"].get((instance, output))
                    if following is None or following in tracked:
                        continue
                    step = self.follow(instance, cell, output, tracked)
                    if step is not None:
                        tracked[following] = step
                        pending.append(following)
        return ends

    def scan_flops(self):
        return [instance for instance, master in self.design["masters"].items()
                if master in self.cells and self.cells[master]["scan_parity"] is not None]


# Chains through the top and the banks

def bank_segments(bank):
    segments = {}
    for port, (net, direction) in bank.design["ports"].items():
        if direction != "INPUT" or not port.startswith("scan_in["):
            continue
        ends = bank.trace(net)
        if len(ends) != 1 or ends[0][0] != "port":
            raise TraceError(f"bank segment from {port} reaches {[e[1] for e in ends] or 'no end'}")
        segments[port] = ends[0][1:]
    return segments


def slice_chains(top, segments, chain_count, bank_chains, banks, bypass):
    chains = {}
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        if start not in top.design["ports"]:
            raise TraceError(f"the top has no port {start}")
        complete = []
        pending = [(top.design["ports"][start][0], [("top", 0, 0, ())], ())]
        while pending:
            net, parts, visited = pending.pop()
            for kind, name, flops, parity, names in top.trace(net):
                here = parts[:-1] + [(parts[-1][0], parts[-1][1] + flops, parts[-1][2] ^ parity, parts[-1][3] + names)]
                if kind == "port":
                    complete.append((name, here))
                    continue
                if kind in visited:
                    raise TraceError(f"chain {index} enters {kind} twice")
                if name not in segments:
                    raise TraceError(f"chain {index} reaches {kind} {name}, which starts no bank segment")
                end, bank_flops, bank_parity, bank_names = segments[name]
                following = top.design["pins"].get((kind, end))
                if following is None:
                    raise TraceError(f"{kind} {end} is not connected in the top")
                pending.append((following, here + [(kind, bank_flops, bank_parity, bank_names), ("top", 0, 0, ())],
                                visited + (kind,)))
        if len(complete) != 1:
            raise TraceError(f"chain {index} with bypass {bypass:04b} has {len(complete)} paths to an output")
        end, parts = complete[0]
        if end != f"scan_out[{index}]":
            raise TraceError(f"chain {index} ends at {end}")
        order = [kind for kind, flops, parity, names in parts if kind != "top"]
        if index < bank_chains:
            expected = [bank for bit, bank in enumerate(banks) if not bypass >> bit & 1]
        else:
            expected = []
        if order != expected:
            raise TraceError(f"chain {index} with bypass {bypass:04b} runs through {order or 'no bank'}, "
                             f"not {expected or 'no bank'}")
        chains[index] = {
            "length": sum(part[1] for part in parts),
            "parity": sum(part[2] for part in parts) % 2,
            "parts": parts,
        }
    return chains


def layout_chains(top_def, bank_def, liberty, banks, chain_count=17, bank_chains=16, block_master="snoop_bank"):
    """Chains of the placed layout for no bypass and each bank bypassed in turn."""
    top_design = read_def(top_def)
    bank_design = read_def(bank_def)
    wanted = set(top_design["masters"].values()) | set(bank_design["masters"].values())
    cells = read_liberty(liberty, wanted)
    if not any(cell["scan_parity"] is not None for cell in cells.values()):
        raise TraceError("the Liberty files describe no scan flop of the layout")

    shift = {"test_mode": 1, "scan_enable": 1}
    bank = Level(bank_design, cells, block_master, shift)
    segments = bank_segments(bank)
    configurations = {}
    for bypass in [0] + [1 << bit for bit in range(len(banks))]:
        constants = dict(shift)
        for bit in range(len(banks)):
            constants[f"scan_bypass[{bit}]"] = bypass >> bit & 1
        top = Level(top_design, cells, block_master, constants)
        configurations[bypass] = slice_chains(top, segments, chain_count, bank_chains, banks, bypass)

    # Every scan flop must sit on a chain when no bank is bypassed
    on_chains = {"top": set(), "bank": set()}
    for chain in configurations[0].values():
        for kind, flops, parity, names in chain["parts"]:
            on_chains["top" if kind == "top" else "bank"].update(names)
    off_chains = {
        "top": sorted(set(top.scan_flops()) - on_chains["top"]),
        "bank": sorted(set(bank.scan_flops()) - on_chains["bank"]),
    }
    return configurations, off_chains, segments


def bypass_name(bypass, banks):
    if bypass == 0:
        return "none"
    return banks[bypass.bit_length() - 1]


def print_table(configurations, banks):
    chains = configurations[0]
    print("chain  top   " + "  ".join(f"{b:>9}" for b in banks) + "  length  inverted")
    for index, chain in sorted(chains.items()):
        flops = {kind: count for kind, count, parity, names in chain["parts"] if kind != "top"}
        top = sum(count for kind, count, parity, names in chain["parts"] if kind == "top")
        row = "  ".join(f"{flops.get(b, 0):>9}" for b in banks)
        print(f"{index:>5}  {top:>4}  {row}  {chain['length']:>6}  {'yes' if chain['parity'] else 'no':>8}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the placed top and bank.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--banks", required=True, help="bank instances in the order of scan_bypass")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    banks = arguments.banks.split(",")
    try:
        configurations, off_chains, segments = layout_chains(arguments.top_def, arguments.bank_def,
                                                             arguments.liberty, banks)
    except (TraceError, OSError) as error:
        print(f"chains: FAIL, {error}")
        return 1
    print_table(configurations, banks)
    for level, names in off_chains.items():
        print(f"chains: {len(names)} {level} scan flops on no chain")
    return 1 if any(off_chains.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
