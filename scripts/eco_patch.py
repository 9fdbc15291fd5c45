"""A spare cell plan applied to the released slice netlist, for the cone checks before the layout is edited."""

import argparse
import importlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_cones import Netlist, plain  # noqa: E402


def fail(message):
    sys.exit(f"eco_patch: {message}")


def read_plan(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number} has {len(fields)} fields, expected 4")
        rows.append(fields[:3])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the released slice netlist")
    parser.add_argument("--plan", required=True, help="spare cell plan")
    parser.add_argument("--terms", required=True, help="module that finds the plan's terms")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    cells = netlist.cells

    # Find the terms in the released netlist
    terms = importlib.import_module(args.terms).find_terms(netlist, fail)
    for name, net in terms.items():
        print(f"eco_patch: term {name} is {net}")

    # Resolve each row's cell and net
    edits = {}
    new_nets = set()
    for cell, pin, net in read_plan(args.plan):
        if cell.startswith("register:"):
            instance = netlist.register(cell.split(":", 1)[1])
        else:
            instance = cell
            if instance not in cells or not instance.startswith("spare_"):
                fail(f"no spare cell {cell}")
            group = re.match(r"spare_(\d+)_", instance).group(1)
            old = cells[instance][1].get(pin)
            if pin != "Y" and old != f"spare_{group}_low":
                fail(f"{cell}/{pin} is on {old}, not on its group's tie net")
            if pin == "Y" and old:
                fail(f"{cell}/Y already drives {old}")
        if net.startswith("term:"):
            value = terms[net.split(":", 1)[1]]
        elif net.startswith("pin:"):
            other, other_pin = net.split(":", 1)[1].split("/")
            value = cells[other][1][other_pin]
        elif net.startswith(args.prefix):
            value = net
            new_nets.add(net)
        else:
            fail(f"net {net} is neither a term, a pin nor a new {args.prefix} net")
        edits.setdefault(instance, {})[pin] = value
    for name, pins in edits.items():
        print(f"eco_patch: {plain(name)} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))

    # Rewrite each edited instance of the netlist
    text = Path(args.netlist).read_text()
    for name, pins in edits.items():
        cell, old = cells[name]
        merged = dict(old)
        merged.update(pins)
        pattern = re.compile(r"(^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S | re.M)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in merged.items())
        text, count = pattern.subn(lambda match: match.group(1) + body + match.group(3), text)
        if count != 1:
            fail(f"instance {name} found {count} times")
    declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
    text = re.sub(r"^(\s*wire\s)", declarations + r"\1", text, count=1, flags=re.M)
    Path(args.out).write_text(text)
    print(f"eco_patch: {len(edits)} instances reconnected, {len(new_nets)} new nets, wrote {args.out}")


if __name__ == "__main__":
    main()
