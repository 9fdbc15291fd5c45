"""Table of the scan chains, from the scan shift simulation's log, for the hand-off."""

import re
import sys
from collections import defaultdict

log_path, level = sys.argv[1], sys.argv[2]
settings = {}
chains = defaultdict(dict)
passed = False

# Read every bypass setting and what each chain gave out in it
with open(log_path) as handle:
    for line in handle:
        match = re.match(r"scan-shift: phase (\d+), bypass ([01]{4}) \((.*)\)$", line.strip())
        if match:
            settings[int(match.group(1))] = (match.group(2), match.group(3))
            continue
        match = re.match(r"scan-shift: phase (\d+) chain (\d+): (\d+) flops, (true|inverted), as laid out$", line.strip())
        if match:
            chains[int(match.group(2))][int(match.group(1))] = (int(match.group(3)), match.group(4))
            continue
        if line.startswith("scan-shift: PASS"):
            passed = True

if not passed or not settings or not chains:
    sys.exit(f"scan-chains: FAIL, {log_path} holds no passing scan shift simulation")
for chain, seen in chains.items():
    if sorted(seen) != sorted(settings):
        sys.exit(f"scan-chains: FAIL, chain {chain} is missing from some bypass settings")

# Write one row a chain, one column a bypass setting
print(f"# Scan chains of {level}, written by scripts/scan_chains.py from the scan shift simulation of the routed netlists")
print("# Each entry gives the chain's length in flops and whether it gives out true or inverted data.")
print("# Bypass settings: " + ", ".join(f"{phase} = scan_bypass {bits} ({name})" for phase, (bits, name) in sorted(settings.items())))
print("chain\t" + "\t".join(f"setting {phase}" for phase in sorted(settings)))
for chain in sorted(chains):
    print(f"{chain}\t" + "\t".join(f"{length} {polarity}" for length, polarity in (chains[chain][phase] for phase in sorted(settings))))
