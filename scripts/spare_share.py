#!/usr/bin/env python3
"""The spare cells' share of a layout's placed cells, cell area and power, apart from the design's."""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NOT_PLACED_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd)_|sram")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--power", help="per-instance power table of a sign-off run (instances.tsv)")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.def_file)
    except OSError as error:
        print(f"spare_share: {error}")
        return 2
    placed = {name: master for name, master in components.items() if not NOT_PLACED_CELL.search(master)}
    missing = sorted({master for master in placed.values() if master not in sizes})
    if not placed or missing:
        print(f"spare_share: no placed cells, or masters without a size: {missing[:5]}")
        return 2

    spare = {name for name in placed if name.startswith("spare_g")}
    ties = {name for name in spare if name.endswith("_tie")}
    area = sum(sizes[master] for master in placed.values())
    spare_area = sum(sizes[placed[name]] for name in spare)
    print(f"placed cells: {len(placed)}, of them {len(spare) - len(ties)} spare cells and {len(ties)} spare ties; "
          f"the design's own: {len(placed) - len(spare)}")
    print(f"cell area: {area:.0f} um2, of it spares {spare_area:.0f} um2; the design's own: {area - spare_area:.0f} um2")

    if args.power:
        totals = {"total_w": 0.0, "leakage_w": 0.0}
        spares = dict.fromkeys(totals, 0.0)
        try:
            with open(args.power) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    for column in totals:
                        value = float(row[column])
                        totals[column] += value
                        if row["instance"].startswith("spare_g"):
                            spares[column] += value
        except (OSError, KeyError, ValueError) as error:
            print(f"spare_share: {args.power}: {error}")
            return 2
        print(f"power of the cells: {totals['total_w'] * 1e3:.3f} mW, of it spares {spares['total_w'] * 1e3:.3f} mW; "
              f"leakage {totals['leakage_w'] * 1e3:.4f} mW, of it spares {spares['leakage_w'] * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
