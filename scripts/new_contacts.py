#!/usr/bin/env python3
"""List the nets of a metal-only change whose li1 shapes differ from the base layout's, and check that each such
difference is a contact (a via with an li1 shape) added or removed on a pin of a cell of that net, whose li1 shape
lies inside the pin's li1. Such a contact leaves the li1 mask as it was. A wire on li1, a contact whose li1 square
leaves its pin, or an li1 shape of a net that is not a contact fails the check.

With --toml, the listed nets are compared with the except list of the [frozen] table of a sign-off configuration,
which must name exactly these nets."""

import argparse
import re
import sys
import tomllib

from metal_def import Def, DefError, Geometry, Lef


def li1_shapes(net, geometry):
    """The net's pieces that draw on li1, each with its li1 rectangles."""
    found = {}
    for piece in net["pieces"]:
        rects = tuple(rect for layer, rect in geometry.shapes(piece) if layer == "li1")
        if rects:
            found[piece] = rects
    return found


def covered(rect, others):
    """Whether the union of the other rectangles covers the rectangle: every cell of the grid that their edges cut
    it into lies in one of them."""
    xs = sorted({rect[0], rect[2]} | {x for other in others for x in (other[0], other[2]) if rect[0] < x < rect[2]})
    ys = sorted({rect[1], rect[3]} | {y for other in others for y in (other[1], other[3]) if rect[1] < y < rect[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for other in others):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--toml", help="sign-off configuration whose [frozen] except list must name these nets")
    args = parser.parse_args()

    try:
        base = Def(args.base)
        changed = Def(args.changed)
        base_geometry = Geometry(Lef(args.lef, base.dbu), base)
        geometry = Geometry(Lef(args.lef, changed.dbu), changed)
    except (DefError, OSError) as error:
        print(f"new_contacts: cannot run: {error}", file=sys.stderr)
        return 2

    # li1 shapes drawn where the other layout draws none, by net: a contact that passes from a tie net to a new
    # net at the same place leaves li1 as it was
    def placed(design, side):
        found = {}
        for name, net in design.nets.items():
            for piece, rects in li1_shapes(net, side).items():
                found[(piece, rects)] = name
        return found

    before = placed(base, base_geometry)
    after = placed(changed, geometry)
    before_rects = {rects for _, rects in before}
    after_rects = {rects for _, rects in after}
    faults = []
    nets = {}
    for (piece, rects), name, design, side, kind in \
            [(key, name, changed, geometry, "added") for key, name in after.items() if key[1] not in before_rects] + \
            [(key, name, base, base_geometry, "removed") for key, name in before.items() if key[1] not in after_rects]:
        counts = nets.setdefault(name, {"added": 0, "removed": 0})
        counts[kind] += 1
        if piece[0] != "via":
            faults.append(f"{name}: {piece[0]} on li1 {kind} at {piece[2] / design.dbu:.3f} "
                          f"{piece[3] / design.dbu:.3f}")
            continue
        pins = [rect for inst, pin in design.nets[name]["connections"] if inst != "PIN"
                for layer, rect in side.pin_shapes(inst, pin) if layer == "li1"]
        for rect in rects:
            if not covered(rect, pins):
                faults.append(f"{name}: contact {piece[1]} {kind} at {piece[2] / design.dbu:.3f} "
                              f"{piece[3] / design.dbu:.3f} reaches li1 outside the pins of its net")
    nets = {name: (counts["added"], counts["removed"]) for name, counts in nets.items()}
    for name, (added, removed) in sorted(nets.items()):
        print(f"{name}: {added} contacts added, {removed} removed")
    status = 0
    if faults:
        print("\n".join(faults))
        print(f"CONTACTS FAIL: {len(faults)} li1 shapes are not contacts inside a pin of their net")
        status = 1
    if args.toml:
        try:
            with open(args.toml, "rb") as handle:
                listed = tomllib.load(handle).get("frozen", {}).get("except", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"new_contacts: cannot run: {args.toml}: {error}", file=sys.stderr)
            return 2
        wanted = sorted(name.replace("\\", "") for name in nets)
        if sorted(listed) != wanted:
            missing = sorted(set(wanted) - set(listed))
            extra = sorted(set(listed) - set(wanted))
            print(f"CONTACTS FAIL: the except list of {args.toml} differs: not listed {missing[:8]}, "
                  f"listed without a new contact {extra[:8]}")
            status = 1
    if status == 0:
        print(f"CONTACTS PASS: {len(nets)} nets change li1 only by contacts inside their pins")
    return status


if __name__ == "__main__":
    sys.exit(main())
