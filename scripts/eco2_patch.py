"""Revision 2.1 patch on release 2.0's slice netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_cones import Netlist, plain  # noqa: E402


def fail(message):
    sys.exit(f"eco2_patch: {message}")


def only(items, what):
    if len(items) != 1:
        fail(f"expected one {what}, found {len(items)}")
    return items[0]


def loads(netlist, net):
    return [(name, pin) for name, (cell, pins) in netlist.cells.items() for pin, value in pins.items()
            if value == net and pin not in ("Y", "QN", "L", "H", "CON", "SN")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 2.0's routed slice netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    cells = netlist.cells

    def register(name):
        return netlist.register(name)

    def driver_of(net, kind):
        name, pin = netlist.driver.get(net, (None, None))
        if name is None or not cells[name][0].startswith(kind):
            fail(f"net {net} is not driven by a {kind} cell")
        return name

    # Find the idle decode's inverse from the BIST state register
    state = [cells[register(f"u_bist.state[{bit}]")][1]["QN"] for bit in range(3)]
    decode = only([name for name, (cell, pins) in cells.items() if cell.startswith("AND3x")
                   and {state[1], state[2]} <= {pins[p] for p in "ABC"}], "idle decode")
    third = only([cells[decode][1][p] for p in "ABC" if cells[decode][1][p] not in state[1:]], "third decode input")
    if cells[driver_of(third, "INV")][1]["A"] != state[0]:
        fail("the idle decode's third input is not the inverse of state[0]'s QN")
    idle = cells[decode][1]["Y"]
    idle_inverse = only([cells[name][1]["Y"] for name, pin in loads(netlist, idle) if cells[name][0].startswith("INV")],
                        "inverter of the idle decode")
    clk_ready_inverse = cells[register("u_bist.clk_ready")][1]["QN"]

    # Find the stall term and the APB read data inputs
    stalled = register("u_registers.stalled")
    stall_term = cells[stalled][1]["D"]
    driver_of(stall_term, "AND3x")
    data8 = register("u_apb.apb_prdata[8]")
    data9 = register("u_apb.apb_prdata[9]")
    next8 = cells[data8][1]["D"]
    next9 = cells[data9][1]["D"]
    select8 = driver_of(next8, "AO32x")
    value8 = driver_of(cells[select8][1]["A2"], "AO221x")
    id_load = cells[value8][1]["C"]
    driver_of(id_load, "NOR2x")
    driver_of(next9, "AO332x")

    # Reconnect the spare cells and the three register inputs
    edits = {
        "spare_2_nor": {"A": idle_inverse, "B": clk_ready_inverse, "Y": "eco2_accept_open"},
        "spare_2_flop": {"D": "eco2_accept_open"},
        "spare_2_inverter": {"A": stall_term, "Y": "eco2_stall_term_inverse"},
        "spare_2_aoi": {"A1": "eco2_stall_term_inverse", "A2": "eco2_stall_term_inverse",
                        "B": cells["spare_2_flop"][1]["QN"], "Y": "eco2_stall_next"},
        stalled: {"D": "eco2_stall_next"},
        "spare_3_inverter": {"A": next8, "Y": "eco2_data8_inverse"},
        "spare_3_nor": {"A": "eco2_data8_inverse", "B": id_load, "Y": "eco2_data8_next"},
        data8: {"D": "eco2_data8_next"},
        "spare_3_aoi": {"A1": next9, "A2": next9, "B": id_load, "Y": "eco2_data9_inverse"},
        "spare_3_nand": {"A": "eco2_data9_inverse", "B": "eco2_data9_inverse", "Y": "eco2_data9_next"},
        data9: {"D": "eco2_data9_next"},
    }
    for name, pins in edits.items():
        print(f"eco2_patch: {plain(name)} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))

    # Rewrite each edited instance of the netlist
    text = Path(args.netlist).read_text()
    new_nets = sorted({net for pins in edits.values() for net in pins.values() if net.startswith("eco2_")})
    for name, pins in edits.items():
        cell, old = cells[name]
        merged = dict(old)
        merged.update(pins)
        pattern = re.compile(r"(^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S | re.M)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in merged.items())
        text, count = pattern.subn(lambda match: match.group(1) + body + match.group(3), text)
        if count != 1:
            fail(f"instance {name} found {count} times")
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    text = re.sub(r"^(\s*wire\s)", declarations + r"\1", text, count=1, flags=re.M)
    Path(args.out).write_text(text)
    print(f"eco2_patch: {len(edits)} instances reconnected, {len(new_nets)} new nets, wrote {args.out}")


if __name__ == "__main__":
    main()
