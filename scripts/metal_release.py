#!/usr/bin/env python3
"""Name the held nets to release where the router could not close the changed nets around them: the held nets
whose wires or vias lie within a margin of a violation that the router left, most violations first. Clock nets,
the spares' tie nets, nets already routed again and nets longer than a limit are never named."""

import argparse
import re
import sys
from collections import Counter

from metal_def import Def, DefError, Geometry, Lef, clock_net, overlap, piece_length

violation_re = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="edited DEF of the last route")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--violations", required=True, help="the router's violation report")
    parser.add_argument("--changed", required=True, help="nets routed again, one a line")
    parser.add_argument("--margin", type=float, default=1.0, help="um round each violation")
    parser.add_argument("--most", type=int, default=12, help="nets to release at most")
    parser.add_argument("--longest", type=float, default=200.0, help="um of wire of the longest net to release")
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        lef = Lef(args.lef, design.dbu)
        geometry = Geometry(lef, design)
        text = open(args.violations).read()
        changed = set(open(args.changed).read().split())
    except (DefError, OSError) as error:
        sys.exit(f"metal_release: cannot run: {error}")
    boxes = []
    margin = round(args.margin * design.dbu)
    for found in violation_re.finditer(text):
        x1, y1, x2, y2 = (round(float(value) * design.dbu) for value in found.groups())
        boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    if text.count("violation type") != len(boxes):
        sys.exit(f"metal_release: cannot run: {text.count('violation type')} violations but {len(boxes)} boxes read")

    # A long net released into a crowded stretch comes back with a long detour, so only short ones are released.
    longest = args.longest * design.dbu
    hits = Counter()
    for name, net in design.nets.items():
        if name in changed or name.startswith("spare_g") or clock_net(net, design, lef):
            continue
        if sum(piece_length(piece) for piece in net["pieces"]) > longest:
            continue
        for piece in net["pieces"]:
            rects = [rect for layer, rect in geometry.shapes(piece) if layer != "li1"]
            count = sum(1 for box in boxes if any(overlap(box, rect) for rect in rects))
            if count:
                hits[name] += count
    for name, count in hits.most_common(args.most):
        print(name)


if __name__ == "__main__":
    main()
