#!/usr/bin/env python3
"""Lay the obstructions of the block's LEF abstract anew, open over the keep-out and the chip's reserved tracks."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

OBSTRUCTED_LAYERS = ("li1", "met1", "met2", "met3", "met4")


def fail(message):
    sys.exit(f"abstract_obstructions: {message}")


def layer_numbers(technology):
    text = Path(technology).read_text()
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'(\w+)\.drawing : (\d+)/(\d+)'", text)}
    missing = [name for name in OBSTRUCTED_LAYERS if name not in numbers]
    if missing:
        fail(f"{technology} maps no drawing layer for {', '.join(missing)}")
    return numbers


def layer_spacing(tech_lef):
    spacing = {}
    text = Path(tech_lef).read_text()
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+0\s+([\d.]+)", body)
        if plain or table:
            spacing[name] = float((plain or table).group(1))
    missing = [name for name in OBSTRUCTED_LAYERS if name not in spacing]
    if missing:
        fail(f"{tech_lef} gives no spacing for {', '.join(missing)}")
    return spacing


def read_blockages(def_file):
    text = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{def_file} has no units, die area or blockages")
    blockages = {}
    for layer, *box in re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                  section.group(1)):
        blockages.setdefault(layer, []).append(db.Box(*(int(value) for value in box)))
    return int(units.group(1)), db.Box(*(int(value) for value in die.groups())), blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--gds", required=True, help="the merged layout of the same DEF")
    parser.add_argument("--layers", required=True, help="KLayout technology with the kit's layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="the derived rules (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.gds, args.layers, args.tech_lef, args.rules):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    text = Path(args.lef).read_text()
    rules = json.loads(Path(args.rules).read_text())
    reserved_layer = rules.get("reserved_layer")
    reserved_width = rules.get("reserved_width")
    if reserved_layer not in OBSTRUCTED_LAYERS or not reserved_width:
        fail(f"{args.rules} names no reserved layer of {', '.join(OBSTRUCTED_LAYERS)} or no track width")
    numbers = layer_numbers(args.layers)
    spacing = layer_spacing(args.tech_lef)
    units, die, blockages = read_blockages(args.def_file)

    # The keep-out is the one blockage that every signal layer carries. The reserved tracks are the blockages of
    # track width on their layer.
    common = set.intersection(*(set(blockages.get(layer, [])) for layer in OBSTRUCTED_LAYERS[1:]))
    if len(common) != 1:
        fail(f"{args.def_file} has {len(common)} blockages on every layer from met1 to met4, not one keep-out")
    keepout = common.pop()
    track_width = round(reserved_width * units)
    tracks = [box for box in blockages.get(reserved_layer, []) if box.width() == track_width]
    if not tracks:
        fail(f"{args.def_file} has no {reserved_layer} blockage of the reserved track width")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if layout.dbu * units != 1.0:
        fail(f"the GDS has {layout.dbu} um per unit, the DEF {1 / units}")

    lines = []
    closed = 0
    for layer in OBSTRUCTED_LAYERS:
        gap = round(spacing[layer] * units)
        free = db.Region(keepout)
        if layer == reserved_layer:
            # a track keeps its spacing free on both sides, so that a wire of the chip centred on it is clean
            for box in tracks:
                free.insert(box.enlarged(gap, 0))
        free.merge()

        # metal of the block inside the free areas closes them again, with its spacing
        index = layout.find_layer(*numbers[layer])
        metal = db.Region()
        if index is not None:
            metal = db.Region(db.RecursiveShapeIterator(layout, top, index, free, True)) & free
        if layer == reserved_layer:
            closed = sum(1 for box in tracks if not (metal & db.Region(box.enlarged(gap, 0))).is_empty())
        covered = ((db.Region(die) - free) + metal.sized(gap)) & db.Region(die)
        covered.merge()
        lines.append(f"      LAYER {layer} ;")
        for polygon in covered.each():
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    fail(f"an obstruction on {layer} is not rectangular at {box}")
                lines.append(f"         RECT {box.left / units:.3f} {box.bottom / units:.3f} "
                             f"{box.right / units:.3f} {box.top / units:.3f} ;")

    size = re.search(r"^(\s*)SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;\s*$", text, flags=re.M)
    obstruction = re.search(r"^\s*OBS\b.*?^\s*END\s*$\n?", text, flags=re.M | re.S)
    units_end = re.search(r"^END UNITS\s*$\n?", text, flags=re.M)
    macro = re.search(r"^MACRO (\S+)", text, flags=re.M)
    macro_end = macro and re.search(rf"^END {re.escape(macro.group(1))}\s*$", text, flags=re.M)
    if not size or not units_end or not macro_end:
        fail(f"{args.lef} has no SIZE, UNITS or macro")
    if abs(float(size.group(2)) * units - die.width()) > 1 or abs(float(size.group(3)) * units - die.height()) > 1:
        fail(f"{args.lef} is {size.group(2)} by {size.group(3)} um, the DEF's die {die.width() / units} by "
             f"{die.height() / units} um")

    first = min(tracks, key=lambda box: box.center().x).center().x / units
    pitch = rules.get("reserved_step")
    keepout_text = (f"{keepout.left / units:.3f} {keepout.bottom / units:.3f} {keepout.right / units:.3f} "
                    f"{keepout.top / units:.3f}")
    tracks_text = (f"{reserved_layer} x {first:.3f} + {pitch} k width {reserved_width} : "
                   f"{len({box.center().x for box in tracks})} tracks in {len(tracks)} pieces")
    definitions = ("PROPERTYDEFINITIONS\n"
                   "  MACRO chip_reserved_tracks STRING ;\n"
                   "  MACRO fuse_bank_keepout STRING ;\n"
                   "END PROPERTYDEFINITIONS\n\n")
    indent = size.group(1)
    marks = (f"{indent}# The reserved {reserved_layer} tracks belong to the chip and are left open with their spacing,\n"
             f"{indent}# wherever the block holds no metal of its own on them.\n"
             f"{indent}PROPERTY chip_reserved_tracks \"{tracks_text}\" ;\n"
             f"{indent}# The keep-out holds the chip's fuse bank. The block places and routes nothing there below met5.\n"
             f"{indent}PROPERTY fuse_bank_keepout \"{keepout_text}\" ;\n")
    obstructions = "   OBS\n" + "\n".join(lines) + "\n   END\n"

    # pieces are cut from the back, so that the earlier offsets stay valid
    if obstruction:
        text = text[:obstruction.start()] + obstructions + text[obstruction.end():]
    else:
        text = text[:macro_end.start()] + obstructions + text[macro_end.start():]
    text = text[:size.end() + 1] + marks + text[size.end() + 1:]
    text = text[:units_end.end()] + "\n" + definitions + text[units_end.end():]
    Path(args.out).write_text(text)
    print(f"abstract_obstructions: {len(tracks)} open pieces of {reserved_layer} track, {closed} of them closed by "
          f"metal of the block; keep-out {keepout_text}")


if __name__ == "__main__":
    main()
