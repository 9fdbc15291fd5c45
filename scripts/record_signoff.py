#!/usr/bin/env python3
"""Sign-off figures record"""

import argparse
import csv
import json
import sys

FIGURES = [
    "bench_bist_cycles", "bench_first_mesh_message_from_c", "bench_lookup_cycles", "bench_requests_per_cycle",
    "bench_workload_requests_per_cycle", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level")
    args = parser.parse_args()

    # Read each level's verdict and figures
    rows = []
    for path in args.reports:
        with open(path) as handle:
            report = json.load(handle)
        name = report["name"]
        print(f"record-signoff: {name} {report['verdict']} from {path}")
        figures = report.get("figures") or {}
        for figure in FIGURES:
            if figure in figures:
                value = figures[figure]
                text = f"{value:.6g}"
                rows.append((name, figure, text))
        if not any(row[0] == name and row[1] == "setup_slack_ns" for row in rows):
            sys.exit(f"record-signoff: {path} has no setup slack, so it is no whole sign-off run")

    # Keep the rows of levels that these runs don't judge
    names = {row[0] for row in rows}
    try:
        with open(args.out, newline="") as handle:
            kept = [tuple(row) for row in csv.reader(handle)][1:]
    except FileNotFoundError:
        kept = []
    rows += [row for row in kept if row[0] not in names]

    # Write the record
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(rows))
    print(f"record-signoff: wrote {len(rows)} figures to {args.out}")


if __name__ == "__main__":
    main()
