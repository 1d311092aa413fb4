#!/usr/bin/env python3
"""Write a copy of a layout with one cell moved right by one site (0.46 um) or more, as a bad case for the checks that
hold a layout to release 2.0's: a DEF, or a GDS, whose top cell places that cell."""

import argparse
import re
import sys

SITE_DBU = 460


def move_def(source, cell, out, sites=1):
    pattern = re.compile(r"^(\s*- " + re.escape(cell) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")
    moved = 0
    with open(source) as handle, open(out, "w") as result:
        for line in handle:
            found = pattern.match(line)
            if found and not moved:
                line = f"{found.group(1)}{int(found.group(2)) + sites * SITE_DBU}{found.group(3)}\n"
                moved = 1
            result.write(line)
    return moved


def move_gds(source, cell, out):
    """The GDS names no instances, so the first placement of the named cell's master is moved."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    master = cell if layout.has_cell(cell) else None
    for instance in top.each_inst():
        if master is None or instance.cell.name == master:
            instance.transform(db.DTrans(SITE_DBU / 1000.0, 0))
            layout.write(out)
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites", type=int, default=1, help="sites to move a cell of a DEF by")
    args = parser.parse_args()
    moved = move_def(args.def_path, args.cell, args.out, args.sites) if args.def_path \
        else move_gds(args.gds, args.cell, args.out)
    if not moved:
        sys.exit(f"moved_cell: {args.cell} is not placed in the layout")


if __name__ == "__main__":
    main()
