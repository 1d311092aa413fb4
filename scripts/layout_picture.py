#!/usr/bin/env python3
"""Small picture of the final layout, drawn from its DEF and the LEF files."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

from layout_maps import write_png

NOT_CELL = re.compile(r"__(tap|fill|decap)")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
SPARE = re.compile(r"^(spare_g\d+)_")
FLOP = re.compile(r"__\w*df")
ROLES = [(re.compile(r"u_pipe\.g_word\\?\[(\d+)\\?\]\.u_sram"), "CONTEXT{}"),
         (re.compile(r"u_heap\.u_level(\d+)"), "HEAP{}"),
         (re.compile(r"u_heap\.u_position"), "POSITION")]

# 5 x 7 glyphs, one hex byte per row from the top, bit 4 at the left
FONT = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e",
    "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "-": "0000001f000000", "/": "00010204081000", ".": "00000000000c0c", " ": "00000000000000",
}

INK = (20, 20, 20)
DIE_FILL = (228, 228, 228)
CORE_FILL = (255, 255, 255)
CORE_EDGE = (90, 90, 90)
CELL_DARK = (80, 90, 110)
FLOP_SHADE = (20, 140, 70)
CLOCK_SHADE = (230, 40, 30)
MACRO_FILL = (60, 95, 160)
MACRO_EDGE = (15, 30, 70)
KEEPOUT_FILL = (250, 215, 200)
KEEPOUT_HATCH = (200, 60, 30)
PIN_SHADE = (150, 30, 150)
SPARE_SHADE = (20, 150, 60)
CHANGE_SHADE = (240, 120, 0)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:MACRO|SITE) (\S+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and current and current not in sizes:
                sizes[current] = (float(match.group(1)), float(match.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, sizes):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = [int(v) / scale for v in die_area.groups()]

    # core: the extent of the rows
    rows = []
    row_pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)"
    for site, x, y, count, step in re.findall(row_pattern, text, re.M):
        x, y = int(x) / scale, int(y) / scale
        rows.append((x, y, x + int(count) * int(step) / scale, y + sizes[site][1]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)) \
        if rows else None

    macros, cells, flops, clock = [], [], [], []
    spares = defaultdict(list)
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                            section(text, "COMPONENTS"), re.M)
    if not components:
        sys.exit(f"layout_picture: {path} has no placed components")
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        centre = (x + width / 2, y + height / 2)
        if not master.startswith("sky130_fd_sc"):
            macros.append((name, (x, y, x + width, y + height)))
        elif SPARE.match(name):
            spares[SPARE.match(name).group(1)].append(centre)
        elif name.startswith(("clkbuf_", "cts")) or CLOCK_GATE.search(master):
            clock.append(centre)
        elif FLOP.search(master):
            flops.append(centre)
        elif not NOT_CELL.search(master):
            cells.append(centre)

    # The keep-out is a hard placement blockage over the core corner and routing blockages out to the die edge.
    # The reserved met4 tracks are routing blockages too, so only boxes wider and taller than 10 um count.
    keepouts = []
    for entry in section(text, "BLOCKAGES").split(";"):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box or "SOFT" in entry or "PARTIAL" in entry:
            continue
        x1, y1, x2, y2 = (int(v) / scale for v in box.groups())
        if x2 - x1 > 10 and y2 - y1 > 10:
            keepouts.append((x1, y1, x2, y2))

    # signal pins only, since the supply pins sit at the middle of their straps
    pins = []
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        if not re.search(r"USE (POWER|GROUND)", entry):
            pins += [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)]
    groups = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
              for places in spares.values()]
    return die, core, macros, cells, flops, clock, keepouts, pins, groups


def role(name):
    for pattern, label in ROLES:
        match = pattern.search(name)
        if match:
            return label.format(*match.groups())
    return ""


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(pixels, text, left, top, size, shade):
    for index, char in enumerate(text.upper()):
        rows = bytes.fromhex(FONT.get(char, FONT[" "]))
        glyph = np.array([[(row >> (4 - bit)) & 1 for bit in range(5)] for row in rows], dtype=bool)
        glyph = np.repeat(np.repeat(glyph, size, axis=0), size, axis=1)
        x = left + index * 6 * size
        pixels[top:top + 7 * size, x:x + 5 * size][glyph] = shade


def frame(pixels, box, shade, thickness=1):
    x1, y1, x2, y2 = box
    pixels[y1:y1 + thickness, x1:x2] = shade
    pixels[y2 - thickness:y2, x1:x2] = shade
    pixels[y1:y2, x1:x1 + thickness] = shade
    pixels[y1:y2, x2 - thickness:x2] = shade


def hatch(pixels, box):
    x1, y1, x2, y2 = box
    rows, columns = np.mgrid[y1:y2, x1:x2]
    pixels[y1:y2, x1:x2] = np.where(((rows + columns) % 8 < 2)[..., None], KEEPOUT_HATCH, KEEPOUT_FILL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--bin", type=int, default=4, help="density bin in pixels")
    parser.add_argument("--nets", help="nets whose wires are drawn over the picture, one a line (a change's nets)")
    args = parser.parse_args()

    die, core, macros, cells, flops, clock, keepouts, pins, groups = read_def(args.def_file, read_sizes(args.lef))
    if not macros:
        sys.exit(f"layout_picture: {args.def_file} has no macro")
    if not cells or core is None:
        sys.exit(f"layout_picture: {args.def_file} has no standard cells or no rows")

    margin, legend_height = 14, 62 + (26 if args.nets else 0)
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_height = int(round((die[3] - die[1]) * scale))
    height = die_height + 2 * margin + legend_height
    pixels = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def to_pixel(x, y):
        return int(round(margin + (x - die[0]) * scale)), int(round(margin + die_height - (y - die[1]) * scale))

    def to_box(box):
        (x1, y2), (x2, y1) = to_pixel(box[0], box[1]), to_pixel(box[2], box[3])
        return x1, y1, x2, y2

    die_box, core_box = to_box(die), to_box(core)
    pixels[die_box[1]:die_box[3], die_box[0]:die_box[2]] = DIE_FILL
    pixels[core_box[1]:core_box[3], core_box[0]:core_box[2]] = CORE_FILL

    # cells per bin, shaded from white to slate, and towards green where flip-flops make up the bin
    def binned(points):
        counts = np.zeros((height // args.bin + 1, args.width // args.bin + 1))
        for x, y in points:
            column, row = to_pixel(x, y)
            counts[row // args.bin, column // args.bin] += 1
        return counts

    all_cells = cells + flops + clock
    counts, flop_counts = binned(all_cells), binned(flops)
    level = np.clip(counts / np.percentile(counts[counts > 0], 95), 0, 1)[..., None]
    share = (flop_counts / np.maximum(counts, 1))[..., None]
    tint = np.array(CELL_DARK) * (1 - share) + np.array(FLOP_SHADE) * share
    density = (255 * (1 - level) + tint * level).astype(np.uint8)
    density = np.repeat(np.repeat(density, args.bin, axis=0), args.bin, axis=1)[:height, :args.width]
    occupied = np.repeat(np.repeat(counts > 0, args.bin, axis=0), args.bin, axis=1)[:height, :args.width]
    pixels[occupied] = density[occupied]

    for box in keepouts:
        hatch(pixels, to_box(box))
    for box in keepouts:
        frame(pixels, to_box(box), KEEPOUT_HATCH)
    for x, y in clock:
        column, row = to_pixel(x, y)
        pixels[row - 1:row + 1, column - 1:column + 1] = CLOCK_SHADE

    for x, y in groups:
        column, row = to_pixel(x, y)
        frame(pixels, (column - 5, row - 5, column + 5, row + 5), SPARE_SHADE, 2)

    for name, box in macros:
        x1, y1, x2, y2 = to_box(box)
        pixels[y1:y2, x1:x2] = MACRO_FILL
        frame(pixels, (x1, y1, x2, y2), MACRO_EDGE, 2)
        label = role(name)
        size = 2 if text_width(label, 2) < x2 - x1 - 8 else 1
        draw_text(pixels, label, (x1 + x2 - text_width(label, size)) // 2, (y1 + y2 - 7 * size) // 2, size,
                  (255, 255, 255))

    frame(pixels, core_box, CORE_EDGE)
    frame(pixels, die_box, INK, 2)

    # the wires of the nets given, as lines two pixels wide
    drawn = 0
    if args.nets:
        names = set(Path(args.nets).read_text().split())
        whole = Path(args.def_file).read_text()
        scale_def = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", whole, re.M).group(1))
        text = section(whole, "NETS")
        for block in re.split(r"^\s*- ", text, flags=re.M)[1:]:
            name = block.split(None, 1)[0]
            if name not in names:
                continue
            drawn += 1
            for statement in re.findall(r"(?:ROUTED|NEW) \S+ ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", block):
                points = []
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", statement):
                    px = points[-1][0] if x == "*" else int(x) / scale_def
                    py = points[-1][1] if y == "*" else int(y) / scale_def
                    points.append((px, py))
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    (c1, r1), (c2, r2) = to_pixel(ax, ay), to_pixel(bx, by)
                    pixels[min(r1, r2):max(r1, r2) + 2, min(c1, c2):max(c1, c2) + 2] = CHANGE_SHADE

    # pins as ticks out from the nearest die edge
    x1, y1, x2, y2 = die_box
    for x, y in pins:
        column, row = to_pixel(x, y)
        edge = min((column - x1, "W"), (x2 - column, "E"), (row - y1, "N"), (y2 - row, "S"))[1]
        if edge == "W":
            pixels[row, x1 - 6:x1] = PIN_SHADE
        elif edge == "E":
            pixels[row, x2:x2 + 6] = PIN_SHADE
        elif edge == "N":
            pixels[y1 - 6:y1, column] = PIN_SHADE
        else:
            pixels[y2:y2 + 6, column] = PIN_SHADE

    # legend
    entries = [("fill", MACRO_FILL, "SRAM MACRO"), ("hatch", KEEPOUT_HATCH, "KEEP-OUT"),
               ("fill", CELL_DARK, "CELL DENSITY"), ("fill", FLOP_SHADE, "FLIP-FLOP SHARE"),
               ("fill", CLOCK_SHADE, "CLOCK BUFFER OR GATE"), ("outline", SPARE_SHADE, "SPARE GROUP"),
               ("fill", PIN_SHADE, "PIN")] + ([("fill", CHANGE_SHADE, "CHANGED WIRES")] if drawn else []) + [
               ("outline", CORE_EDGE, "CORE"),
               ("outline", INK, f"DIE {die[2] - die[0]:.0f} X {die[3] - die[1]:.0f} UM")]
    left, top = margin, die_height + 2 * margin + 8
    for kind, shade, label in entries:
        if left + 20 + text_width(label, 2) > args.width - margin:
            left, top = margin, top + 26
        swatch = (left, top, left + 14, top + 14)
        if kind == "hatch":
            hatch(pixels, swatch)
        elif kind == "fill":
            pixels[top:top + 14, left:left + 14] = shade
        frame(pixels, swatch, shade if kind == "outline" else INK, 2 if kind == "outline" else 1)
        draw_text(pixels, label, left + 20, top, 2, INK)
        left += 20 + text_width(label, 2) + 24

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, pixels)
    print(f"layout_picture: {len(macros)} macros, {len(all_cells)} cells ({len(flops)} flip-flops, "
          f"{len(clock)} clock buffers and gates), {len(groups)} spare groups, {len(pins)} pins, "
          f"{len(keepouts)} keep-out boxes" + (f", wires of {drawn} nets" if args.nets else ""))


if __name__ == "__main__":
    main()
