#!/usr/bin/env python3
"""Bank port windows"""

# For each kind of bank port (inputs, rst_n, outputs) the window is bounded below by the top's largest share over
# the four copies, from flat timing at SS, and above by the period less the setup uncertainty and the bank's
# largest share, from the routed bank alone. The copy's measured clock offset d is taken out of the top's share and
# the 10 ps that the clock window allows is put in its place, in the direction that costs the top. The budget is set
# in the middle of the window, so that both sides keep the same margin, or miss by the same amount.

import argparse
import re
import sys

PORT_ROW = re.compile(r"^(u_bank_\w+)\s+(\S+)\s+(input|output)\s+max\s+(-?[\d.]+)\s+\S+\s+\S+$")
BALANCE = re.compile(r"clock_balance/(u_bank_\w+): mean register arrival ([+-][\d.]+) ps from the top's")


def kind_of(port, direction):
    if port == "rst_n":
        return "rst_n"
    return "inputs" if direction == "input" else "outputs"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="main clock period, ps")
    parser.add_argument("--uncertainty", type=float, default=35.0, help="setup uncertainty, ps")
    parser.add_argument("--window", type=float, default=10.0, help="clock window between a copy and the top, ps")
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing logs of the modes at SS; each "
                        "report is read from the .rpt beside its log")
    parser.add_argument("--bank", nargs="+", required=True, help="bank port shares, one file a mode")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="ports whose budget is not one of the three")
    args = parser.parse_args()

    import fnmatch

    def skipped(port):
        base = re.sub(r"\[\d+\]$", "", port)
        return any(fnmatch.fnmatch(port, p) or fnmatch.fnmatch(base, p) for p in args.skip)

    # Take the worst top share of each kind over copies and modes
    top = {}
    for log_path in args.flat:
        offsets = {}
        with open(log_path) as handle:
            for line in handle:
                found = BALANCE.search(line)
                if found:
                    offsets[found.group(1)] = float(found.group(2))
        if len(offsets) != 4:
            sys.exit(f"port-windows: {log_path} gives {len(offsets)} copy offsets, not 4")
        rows = 0
        with open(log_path[:-4] + ".rpt") as handle:
            for line in handle:
                found = PORT_ROW.match(line.strip())
                if not found:
                    continue
                copy, port, direction, share = found.group(1), found.group(2), found.group(3), float(found.group(4))
                rows += 1
                if skipped(port):
                    continue
                offset = offsets[copy]
                # The top launches an input at its own mean arrival and captures an output at it
                own = share + offset if direction == "input" else share - offset
                worst = own + args.window
                kind = kind_of(port, direction)
                if kind not in top or worst > top[kind][0]:
                    top[kind] = (worst, f"{copy} {port}, {share:.1f} ps measured at d {offset:+.1f} ps", log_path)
        if rows == 0:
            sys.exit(f"port-windows: no port rows in the report beside {log_path}")

    # Take the worst bank share of each kind over modes
    bank = {}
    for path in args.bank:
        rows = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"port-windows: cannot read '{line.strip()}' in {path}")
                port, direction, share = fields[0], fields[1], float(fields[4])
                rows += 1
                if skipped(port):
                    continue
                kind = kind_of(port, direction)
                if kind not in bank or share > bank[kind][0]:
                    bank[kind] = (share, port, path)
        if rows == 0:
            sys.exit(f"port-windows: no ports in {path}")

    print(f"port-windows: period {args.period:.0f} ps, uncertainty {args.uncertainty:.0f} ps, d at {args.window:.0f} ps")
    print(f"{'kind':8} {'top share':>10} {'bank share':>11} {'low':>7} {'high':>7} {'width':>7} {'budget':>7}")
    for kind in ("inputs", "rst_n", "outputs"):
        if kind not in top or kind not in bank:
            sys.exit(f"port-windows: no {kind} measured on one side")
        low = top[kind][0]
        high = args.period - args.uncertainty - bank[kind][0]
        budget = (low + high) / 2
        print(f"{kind:8} {low:10.1f} {bank[kind][0]:11.1f} {low:7.1f} {high:7.1f} {high - low:+7.1f} {budget:7.1f}")
    for kind in ("inputs", "rst_n", "outputs"):
        print(f"  {kind}: top side at {top[kind][1]}; bank side at {bank[kind][1]} ({bank[kind][2]})")


if __name__ == "__main__":
    main()
