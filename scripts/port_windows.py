#!/usr/bin/env python3
"""Bank port windows"""

# For each kind of bank port (inputs, rst_n, outputs) the window is bounded below by the top's largest share over
# the four copies, from flat timing at SS, and above by the period less the setup uncertainty and the bank's
# largest share, from the routed bank alone. The copy's measured clock offset d is taken out of the top's share and
# the 10 ps that the clock window allows is put in its place, in the direction that costs the top. The budget is set
# in the middle of the window, so that both sides keep the same margin, or miss by the same amount.
#
# The upper end must be the budget plus sign-off's worst slack at that kind of port: sign-off's own reading at the
# inputs and rst_n, and the plain-number reading, without the clock reconvergence credit, at the outputs. Each is
# read from a session of its own, and an end that differs by more than the agreement limit fails.

import argparse
import fnmatch
import re
import sys

PORT_ROW = re.compile(r"^(u_bank_\w+)\s+(\S+)\s+(input|output)\s+max\s+(-?[\d.]+)\s+\S+\s+\S+$")
BALANCE = re.compile(r"clock_balance/(u_bank_\w+): mean register arrival ([+-][\d.]+) ps from the top's")
BUDGET = re.compile(r"^\s*set\s+(input|reset|output)_budget\s+(-?[\d.]+)\s*$")
KINDS = ("inputs", "rst_n", "outputs")
FLAG_PORT = "bist_mode"


def kind_of(port, direction):
    if port == "rst_n":
        return "rst_n"
    return "inputs" if direction == "input" else "outputs"


def mode_of(path):
    found = re.search(r"(func|bist|shift)", path.split("/")[-1])
    return found.group(1) if found else path


def read_budgets(path):
    budgets = {}
    with open(path) as handle:
        for line in handle:
            found = BUDGET.match(line)
            if found:
                kind = {"input": "inputs", "reset": "rst_n", "output": "outputs"}[found.group(1)]
                budgets[kind] = float(found.group(2))
    if set(budgets) != set(KINDS):
        sys.exit(f"port-windows: {path} sets budgets for {sorted(budgets)}, not for every kind")
    return budgets


def read_slacks(path):
    """Worst setup slack of each port kind with the credit on, from a hand-off check session"""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"port-windows: cannot read '{line.strip()}' in {path}")
            credit, name, direction, side, value = fields[:5]
            if credit != "on" or side != "max" or direction not in ("input", "output"):
                continue
            kind = kind_of(name, direction)
            if kind not in worst or float(value) < worst[kind][0]:
                worst[kind] = (float(value), name)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="main clock period, ps")
    parser.add_argument("--uncertainty", type=float, default=35.0, help="setup uncertainty, ps")
    parser.add_argument("--window", type=float, default=10.0, help="clock window between a copy and the top, ps")
    parser.add_argument("--budgets", required=True, help="the bank's sign-off budgets of this grade")
    parser.add_argument("--agreement", type=float, default=1.0, help="largest gap between an end and sign-off, ps")
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing logs of the modes at SS; each "
                        "report is read from the .rpt beside its log")
    parser.add_argument("--bank", nargs="+", required=True, help="bank port shares, one file a mode")
    parser.add_argument("--signoff", nargs="+", required=True,
                        help="port slacks of the bank's sign-off constraints, one file a mode, in the bank's order")
    parser.add_argument("--plain", nargs="+", required=True,
                        help="port slacks of the plain-number constraints, one file a mode, in the bank's order")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="ports whose budget is not one of the three")
    args = parser.parse_args()
    if not len(args.bank) == len(args.signoff) == len(args.plain):
        sys.exit("port-windows: give one share, sign-off and plain file for each mode")

    def skipped(port):
        base = re.sub(r"\[\d+\]$", "", port)
        return any(fnmatch.fnmatch(port, p) or fnmatch.fnmatch(base, p) for p in args.skip)

    budgets = read_budgets(args.budgets)

    # Take the worst top share of each kind over copies and modes
    top = {}
    flag_top = None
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
                where = f"{copy} {port}, {share:.1f} ps measured at d {offset:+.1f} ps ({mode_of(log_path)})"
                if kind not in top or worst > top[kind][0]:
                    top[kind] = (worst, where)
                if port == FLAG_PORT and (flag_top is None or worst > flag_top[0]):
                    flag_top = (worst, where)
        if rows == 0:
            sys.exit(f"port-windows: no port rows in the report beside {log_path}")

    # Take the worst bank share of each kind over modes
    bank = {}
    bank_by_mode = {}
    flag_bank = None
    for path in args.bank:
        rows = 0
        mode = mode_of(path)
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"port-windows: cannot read '{line.strip()}' in {path}")
                port, direction, budget, share = fields[0], fields[1], float(fields[2]), float(fields[4])
                rows += 1
                if skipped(port):
                    continue
                kind = kind_of(port, direction)
                if abs(budget - budgets[kind]) > 1e-6:
                    sys.exit(f"port-windows: {path} times {port} at a budget of {budget:g} ps, "
                             f"where {args.budgets} gives {budgets[kind]:g} ps")
                if kind not in bank or share > bank[kind][0]:
                    bank[kind] = (share, port, path)
                if (mode, kind) not in bank_by_mode or share > bank_by_mode[mode, kind][0]:
                    bank_by_mode[mode, kind] = (share, port)
                if port == FLAG_PORT and (flag_bank is None or share > flag_bank[0]):
                    flag_bank = (share, mode)
        if rows == 0:
            sys.exit(f"port-windows: no ports in {path}")

    print(f"port-windows: period {args.period:.0f} ps, uncertainty {args.uncertainty:.0f} ps, d at {args.window:.0f} ps, "
          f"budgets from {args.budgets}")
    print(f"{'kind':8} {'top share':>10} {'bank share':>11} {'low':>7} {'high':>7} {'width':>7} {'middle':>7} "
          f"{'budget':>7} {'move':>6}")
    for kind in KINDS:
        if kind not in top or kind not in bank:
            sys.exit(f"port-windows: no {kind} measured on one side")
        low = top[kind][0]
        high = args.period - args.uncertainty - bank[kind][0]
        middle = (low + high) / 2
        print(f"{kind:8} {low:10.1f} {bank[kind][0]:11.1f} {low:7.1f} {high:7.1f} {high - low:+7.1f} {middle:7.1f} "
              f"{budgets[kind]:7.0f} {middle - budgets[kind]:+6.1f}")
    for kind in KINDS:
        print(f"  {kind}: top side at {top[kind][1]}; bank side at {bank[kind][1]} ({bank[kind][2]})")
    if flag_top is None or flag_bank is None:
        sys.exit(f"port-windows: {FLAG_PORT} is not timed on {'the top' if flag_top is None else 'the bank'}'s side")
    print(f"  {FLAG_PORT}: top side {flag_top[0]:.1f} ps at {flag_top[1]}; bank side {flag_bank[0]:.1f} ps "
          f"({flag_bank[1]}), an input of the window above")

    # Check each mode's bank-side end against the budget plus sign-off's slack at that kind of port
    failed = 0
    readings = {}
    for share_path, signoff_path, plain_path in zip(args.bank, args.signoff, args.plain):
        mode = mode_of(share_path)
        if mode_of(signoff_path) != mode or mode_of(plain_path) != mode:
            sys.exit(f"port-windows: {share_path}, {signoff_path} and {plain_path} are not of one mode")
        signoff = read_slacks(signoff_path)
        plain = read_slacks(plain_path)
        for kind in KINDS:
            source = plain if kind == "outputs" else signoff
            if kind not in source or (mode, kind) not in bank_by_mode:
                sys.exit(f"port-windows: no {kind} in {plain_path if kind == 'outputs' else signoff_path} or {share_path}")
            slack, port = source[kind]
            end = args.period - args.uncertainty - bank_by_mode[mode, kind][0]
            readings.setdefault(kind, []).append((end - budgets[kind] - slack, end, slack, port, mode))
    for kind in KINDS:
        gap, end, slack, port, mode = max(readings[kind], key=lambda row: abs(row[0]))
        reading = "without the credit" if kind == "outputs" else "sign-off's reading"
        ok = abs(gap) <= args.agreement
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} agreement/{kind}: bank-side end {end:.1f} ps in {mode}, budget "
              f"{budgets[kind]:.0f} ps plus {slack:+.1f} ps at {port} ({reading}), largest gap {gap:+.3f} ps over "
              f"{len(readings[kind])} modes, limit {args.agreement:g} ps")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
