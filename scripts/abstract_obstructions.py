#!/usr/bin/env python3
"""Replaces the obstructions of the block's LEF abstract with the layers as the chip must see them."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True, help="the derived rules (JSON)")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the keep-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    obstruction = re.search(r"^\s*OBS\b.*?^\s*END\s*$", text, flags=re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"abstract_obstructions: {args.lef} has no SIZE or OBS")
    width, height = float(size.group(1)), float(size.group(2))
    rules = json.loads(Path(args.rules).read_text())
    try:
        offset = float(rules["reserved_offset"])
        step = float(rules["reserved_step"])
        track_width = float(rules.get("reserved_width", 0.3))
    except KeyError as missing:
        sys.exit(f"abstract_obstructions: {args.rules} has no {missing}")

    # The keep-out is the block's largest met1 blockage, widened to the die's edge beyond the core margin.
    layout = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, flags=re.M)
    keepouts = [tuple(int(v) for v in match.groups())
                for match in re.finditer(r"- LAYER met1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)]
    if not units or not keepouts:
        sys.exit(f"abstract_obstructions: {args.def_file} has no units or no met1 blockage")
    x1, y1, x2, y2 = max(keepouts, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    keepout_x = x1 / int(units.group(1))
    keepout_y = y1 / int(units.group(1))

    # The keep-out stays open on every layer for the chip's fuse bank, and so does every reserved met4 track.
    boxes = {layer: [] for layer in ("met1", "met2", "met3", "met4")}
    for layer in ("met1", "met2", "met3"):
        boxes[layer] += [(0, 0, width, keepout_y), (0, keepout_y, keepout_x, height)]
    left = 0.0
    track = offset
    while left < width:
        right = min(track - track_width / 2 - 0.3, width) if track < width else width
        if right > left:
            top = height if right <= keepout_x else keepout_y
            if left < keepout_x < right:
                boxes["met4"] += [(left, 0, keepout_x, height), (keepout_x, 0, right, keepout_y)]
            else:
                boxes["met4"].append((left, 0, right, top))
        left = track + track_width / 2 + 0.3
        track += step

    lines = ["   OBS"]
    for layer, rects in boxes.items():
        lines.append(f"      LAYER {layer} ;")
        lines += [f"         RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rects]
    lines.append("   END")
    Path(args.out).write_text(text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():])
    print(f"abstract_obstructions: {len(boxes['met4'])} met4 obstructions between reserved tracks")


if __name__ == "__main__":
    main()
