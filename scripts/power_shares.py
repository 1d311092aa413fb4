#!/usr/bin/env python3
"""Split the sign-off power report's per-instance table into groups by instance name: total, leakage and the
share of the hold buffers, clock tree cells and other cells, in mW."""

import argparse
import csv
import re
import sys

GROUPS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clknet_)")),
    ("SRAM macros", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    totals = {}
    leakage = {}
    count = {}
    with open(args.table, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_shares.py: {args.table} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                total = float(row["total_w"])
                leak = float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_shares.py: {args.table}:{number}: unreadable row")
            group = "other cells"
            if "sky130_sram" in row["cell"]:
                group = "SRAM macros"
            else:
                for name, pattern in GROUPS:
                    if pattern is not None and pattern.match(row["instance"]):
                        group = name
                        break
            totals[group] = totals.get(group, 0.0) + total
            leakage[group] = leakage.get(group, 0.0) + leak
            count[group] = count.get(group, 0) + 1
    if not count:
        sys.exit(f"power_shares.py: {args.table} has no rows")
    whole = sum(totals.values())
    print(f"{'group':<14} {'instances':>9} {'total mW':>9} {'share':>6} {'leakage mW':>11}")
    for group in ["hold buffers", "clock tree", "SRAM macros", "other cells"]:
        if group in count:
            print(f"{group:<14} {count[group]:>9} {1e3 * totals[group]:>9.3f} {100 * totals[group] / whole:>5.1f}% "
                  f"{1e3 * leakage[group]:>11.4f}")
    print(f"{'all':<14} {sum(count.values()):>9} {1e3 * whole:>9.3f} {100.0:>5.1f}% {1e3 * sum(leakage.values()):>11.4f}")


if __name__ == "__main__":
    main()
