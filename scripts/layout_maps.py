#!/usr/bin/env python3
"""Placement density and global-route overflow of a placed design, as two small PNG pictures."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

NOT_CELL = re.compile(r"__(tap|fill|decap)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and current and current not in sizes:
                sizes[current] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("layout_maps: no macro in the LEF files")
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        sys.exit("layout_maps: the DEF has no components")
    cells, blocks = [], []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                           body.group(1), re.M):
        if master not in sizes:
            sys.exit(f"layout_maps: no LEF for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if master.startswith("sky130_fd_sc"):
            if not NOT_CELL.search(master):
                cells.append(box)
        else:
            blocks.append(box)
    keepouts = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for line in section.group(1).split(";"):
            if "PLACEMENT" in line and "SOFT" not in line:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if box:
                    keepouts.append(tuple(int(v) / scale for v in box.groups()))
    return die, cells, blocks, keepouts


def read_overflow(path):
    """The overflowing gcell edges that the router lists, up to its own limit on the count."""
    text = Path(path).read_text()
    entries = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"layout_maps: {path} has entries that are not read")
    return [(float(x1), float(y1), float(x2), float(y2), int(over)) for _, _, over, x1, y1, x2, y2 in entries]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(values, top):
    # white through yellow and red to black at the top of the scale
    stops = np.array([[255, 255, 255], [255, 220, 60], [220, 40, 0], [60, 0, 0]], dtype=float)
    position = np.clip(values / top, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return stops[low] * (1 - fraction) + stops[low + 1] * fraction


def paint(bin_size, values, top, blocks, keepouts, path, zoom):
    pixels = colour(values, top)
    for box, shade in [(b, (70, 100, 180)) for b in blocks] + [(k, (140, 140, 140)) for k in keepouts]:
        x1, y1, x2, y2 = (int(round(v / bin_size)) for v in box)
        pixels[y1:y2, x1:x2] = pixels[y1:y2, x1:x2] * 0.5 + np.array(shade) * 0.5
    pixels = np.repeat(np.repeat(pixels[::-1], zoom, axis=0), zoom, axis=1)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--density-png", required=True)
    parser.add_argument("--overflow-png", required=True)
    parser.add_argument("--bin", type=float, default=6.9, help="bin in um; the router's gcell by default")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    die, cells, blocks, keepouts = read_def(args.def_file, read_sizes(args.lef))
    if not cells:
        sys.exit("layout_maps: no placed standard cell")
    columns, rows = int(np.ceil(die[2] / args.bin)), int(np.ceil(die[3] / args.bin))

    area = np.zeros((rows, columns))
    for x1, y1, x2, y2 in cells:
        area[min(int((y1 + y2) / 2 / args.bin), rows - 1), min(int((x1 + x2) / 2 / args.bin), columns - 1)] += \
            (x2 - x1) * (y2 - y1)
    paint(args.bin, area / args.bin ** 2, 1.0, blocks, keepouts, args.density_png, args.zoom)

    overflow = np.zeros((rows, columns))
    for x1, y1, x2, y2, over in read_overflow(args.congestion):
        overflow[min(int((y1 + y2) / 2 / args.bin), rows - 1), min(int((x1 + x2) / 2 / args.bin), columns - 1)] += over
    paint(args.bin, overflow, 20.0, blocks, keepouts, args.overflow_png, args.zoom)
    print(f"layout_maps: {len(cells)} cells, {int(overflow.sum())} tracks of overflow listed")


if __name__ == "__main__":
    main()
