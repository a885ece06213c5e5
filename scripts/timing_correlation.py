#!/usr/bin/env python3
"""Final-stage slack against sign-off's, per mode and corner."""

import argparse
import csv
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"timing_correlation: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("metrics", help="the final stage's 16_final.metrics")
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("--limit", type=float, default=0.025, help="gap in ns above which a row is marked")
    args = parser.parse_args()

    try:
        with open(args.metrics) as stream:
            rows = list(csv.DictReader(stream))
        with open(args.report) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable input: {error}")

    # Pair each flow figure with sign-off's
    lines = []
    marked = 0
    seen = set()
    for row in rows:
        try:
            mode, corner = row["mode"], row["corner"]
            flow = {"setup": float(row["setup_wns_ns"]), "hold": float(row["hold_wns_ns"])}
        except (KeyError, ValueError) as error:
            fail(f"unparsed row {row}: {error}")
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        seen.add((mode, corner))
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                fail(f"sign-off report has no figure {key}")
            gap = flow[check] - figures[key]
            mark = abs(gap) > args.limit
            marked += mark
            lines.append(f"{mode:6s} {corner:5s} {check:5s} {flow[check]:9.3f} {figures[key]:9.3f} {gap:+8.3f}{'  over' if mark else ''}")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            if (mode, corner) not in seen:
                fail(f"the final stage has no row for {mode} {corner}")

    print("mode   corner check      flow  sign-off      gap (ns)")
    print("\n".join(lines))
    print(f"timing_correlation: {len(lines)} figures, {marked} with a gap over {args.limit * 1000:.0f} ps")


if __name__ == "__main__":
    main()
