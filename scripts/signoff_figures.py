#!/usr/bin/env python3
"""Write runs/signoff.csv from the sign-off reports of both levels.

Usage: scripts/signoff_figures.py [--signoff build/signoff] [--out runs/signoff.csv]

Reads report.json of d2d_link and d2d_tx under the sign-off folder and writes one row for
each level and figure: the verdict, then the figures listed below. A figure missing from a
report stops the script, so the table never holds a blank or a stale value.
"""

import argparse
import csv
import json
import pathlib
import sys

LEVELS = ("d2d_link", "d2d_tx")
FIGURES = (
    "bench_fabric_to_lane_cycles",
    "bench_tx_flits_per_kcycle",
    "synth_cells",
    "die_area_um2",
    "core_area_um2",
    "cell_area_um2",
    "utilisation_pct",
    "period_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "timed_endpoints",
    "exceptions",
    "excepted_endpoints",
    "port_skew_ns",
    "clock_skew_ns",
    "clock_slew_ps",
    "clock_latency_ns",
    "ir_drop_pct",
    "router_violations",
    "wire_length_um",
    "power_mw",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff", type=pathlib.Path)
    parser.add_argument("--out", default="runs/signoff.csv", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for level in LEVELS:
        path = args.signoff / level / "report.json"
        report = json.loads(path.read_text())
        rows.append((level, "verdict", report["verdict"]))
        figures = report["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"{path}: no figure {', '.join(missing)}")
        for name in FIGURES:
            value = figures[name]
            rows.append((level, name, f"{value:.6g}" if isinstance(value, float) else value))

    with args.out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} rows from {args.signoff}")


if __name__ == "__main__":
    main()
