#!/usr/bin/env python3
"""Design descriptions of the 850 MHz grade"""

# Each grade's description is the 1.0 GHz one with the main clock's period and target at that grade's period, because
# the testbench's period and the sign-off constraints check's target are read from it. Everything else, the RTL,
# bench and runs included, must stay the same, so the 850 MHz files are written from the 1.0 GHz ones and never
# edited by hand.

import argparse
import json
import sys

# 1.0 GHz description, 850 MHz description
PAIRS = [("design.json", "designs/snoop_slice_850.json"),
         ("designs/snoop_bank.json", "designs/snoop_bank_850.json")]
MAIN_CLOCK = "clk"
PERIOD_NS = 1.176


def graded(source):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == MAIN_CLOCK]
    if len(clocks) != 1:
        sys.exit(f"grade_designs: {source} has {len(clocks)} entries for {MAIN_CLOCK}, expected one")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed files instead of writing them")
    parser.add_argument("--root", default=".", help="folder that holds the 1.0 GHz descriptions")
    args = parser.parse_args()
    differ = 0
    for source, target in PAIRS:
        text = graded(f"{args.root}/{source}")
        if args.check:
            try:
                with open(target) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            print(f"{'PASS' if same else 'FAIL'} grade_designs/{target}: "
                  f"{'as written' if same else 'differs from what'} from {args.root}/{source}"
                  f"{'' if same else ' gives; run make grade-designs'}")
            differ += not same
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"grade_designs: wrote {target} from {source}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
