#!/usr/bin/env python3
"""Print the difference between flat timing of the routed block and timing of its Liberty model, port by port."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(in|out)\s+(\S+)\s+setup (\S+)\s+hold (\S+)\s*(.*)$")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"compare_views: a line of {path} is not read: {line}")
        port, direction, role, setup, hold, notes = found.groups()
        notes = " ".join(word for word in (role.replace("_", " ") if role != "sample" else "", notes) if word)
        slacks[port] = (direction, setup, hold, notes)
    if not slacks:
        sys.exit(f"compare_views: {path} holds no port")
    return slacks


def difference(flat, model):
    if flat == "none" or model == "none":
        return "-" if flat == model else "only one"
    return f"{float(model) - float(flat):+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the reports")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    unmatched = 0
    print("slack with zero port delays (ns); difference is model less flat; sram marks a path through a macro")
    for corner in args.corners:
        flat = read_slacks(Path(args.dir) / f"compare_flat_{corner}.txt")
        model = read_slacks(Path(args.dir) / f"compare_model_{corner}.txt")
        if set(flat) != set(model):
            sys.exit(f"compare_views: the flat and model reports of {corner} name different ports")
        print(f"\n{corner}")
        print(f"{'port':<18} {'dir':<3} {'setup flat':>10} {'model':>8} {'diff':>8} {'hold flat':>10} {'model':>8} "
              f"{'diff':>8}  notes")
        largest = 0.0
        for port, (direction, setup, hold, notes) in flat.items():
            _, model_setup, model_hold, _ = model[port]
            setup_difference = difference(setup, model_setup)
            hold_difference = difference(hold, model_hold)
            for value in (setup_difference, hold_difference):
                if value == "only one":
                    unmatched += 1
                elif value != "-":
                    largest = max(largest, abs(float(value)))
            print(f"{port:<18} {direction:<3} {setup:>10} {model_setup:>8} {setup_difference:>8} {hold:>10} "
                  f"{model_hold:>8} {hold_difference:>8}  {notes}")
        print(f"largest difference at {corner}: {largest:.3f} ns")
    if unmatched:
        print(f"{unmatched} slacks are timed in one view only")
        sys.exit(1)


if __name__ == "__main__":
    main()
