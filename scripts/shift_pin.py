#!/usr/bin/env python3
"""Copy a LEF abstract with every rectangle of one pin moved by a given offset."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    pin = re.search(rf"^\s*PIN {re.escape(args.pin)}\s*$.*?^\s*END {re.escape(args.pin)}\s*$", text, re.M | re.S)
    if not pin:
        sys.exit(f"shift_pin: {args.lef} has no pin {args.pin}")

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return (f"RECT {x1 + args.dx:.3f} {y1 + args.dy:.3f} {x2 + args.dx:.3f} {y2 + args.dy:.3f} ;")

    body, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", move, pin.group(0))
    if not count:
        sys.exit(f"shift_pin: pin {args.pin} has no rectangle")
    Path(args.out).write_text(text[:pin.start()] + body + text[pin.end():])
    print(f"shift_pin: {count} rectangles of {args.pin} moved by {args.dx} {args.dy} um")


if __name__ == "__main__":
    main()
