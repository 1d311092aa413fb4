#!/usr/bin/env python3
"""Hold the block's LEF abstract to its layout: size, pins and layers against the GDS and the DEF."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


class CannotRun(Exception):
    pass


def read_layer_map(technology):
    numbers = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(\w+) : (\d+)/(\d+)'", Path(technology).read_text()):
        numbers[(name, purpose)] = (int(layer), int(datatype))
    for name in ROUTING_LAYERS:
        for purpose in ("drawing", "pin", "label"):
            if (name, purpose) not in numbers:
                raise CannotRun(f"{technology} maps no {name}.{purpose}")
    return numbers


def read_spacing(tech_lef, layer):
    text = Path(tech_lef).read_text()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    found = body and (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
                      or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+0\s+([\d.]+)", body.group(1)))
    if not found:
        raise CannotRun(f"{tech_lef} gives no spacing for {layer}")
    return float(found.group(1))


def to_box(values, scale):
    x1, y1, x2, y2 = (round(float(value) * scale) for value in values)
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(path, scale):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CannotRun(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path} gives no size")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise CannotRun(f"{path} has its origin away from the lower left corner, which is not read")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes_of(pin_body, scale, f"pin {pin}")}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1), scale, "OBS") if obstruction else set()
    properties = dict(re.findall(r"^\s*PROPERTY (\S+) \"([^\"]*)\" ;", body, re.M))
    return name, to_box((0, 0, size.group(1), size.group(2)), scale), pins, obstructions, properties


def shapes_of(body, scale, owner):
    shapes, layer = set(), None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif re.match(r"\s*(RECT|POLYGON|PATH)\b", line):
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not rect or layer is None:
                raise CannotRun(f"{owner} has a shape that is not read: {line.strip()}")
            shapes.add((layer, to_box(rect.groups(), scale)))
    return shapes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path} has no units, die area or pins")
    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET (.*?);\s*$", section.group(1), re.M | re.S):
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        shapes = set()
        for port in re.split(r"\+ PORT\b", body):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            rects = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                continue
            if not place or place.group(3) != "N":
                raise CannotRun(f"pin {name} of the DEF is not placed in orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *values in rects:
                x1, y1, x2, y2 = (int(value) for value in values)
                shapes.add((layer, db.Box(x + x1, y + y1, x + x2, y + y2)))
        pins[unescape(name)] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    layer_blockages = {}
    for layer, *values in re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     blockages.group(1) if blockages else ""):
        layer_blockages.setdefault(layer, []).append(db.Box(*(int(value) for value in values)))
    return int(units.group(1)), db.Box(*(int(value) for value in die.groups())), pins, layer_blockages


def unescape(name):
    return name.replace("\\", "")


def read_gds(path, numbers):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    top = tops[0]
    pins, labels = {}, {}
    for name in ROUTING_LAYERS:
        index = layout.find_layer(*numbers[(name, "pin")])
        for shape in top.shapes(index).each() if index is not None else []:
            if shape.is_text():
                continue
            net = shape.property(1)
            if net is None or not shape.is_box():
                raise CannotRun(f"a {name} pin shape at {shape.bbox()} has no net name or is not a box")
            pins.setdefault(str(net), set()).add((name, shape.box))
        index = layout.find_layer(*numbers[(name, "label")])
        for shape in top.shapes(index).each() if index is not None else []:
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
    return layout, top, pins, labels


def describe(shape, scale):
    layer, box = shape
    return f"{layer} ({box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} {box.top / scale:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology with the kit's layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reserved-layer", default="met4")
    parser.add_argument("--reserved-width", type=float, default=0.3)
    args = parser.parse_args()

    try:
        for path in (args.lef, args.gds, args.def_file, args.layers, args.tech_lef):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        numbers = read_layer_map(args.layers)
        spacing = read_spacing(args.tech_lef, args.reserved_layer)
        scale, die, def_pins, blockages = read_def(args.def_file)
        name, size, lef_pins, obstructions, properties = read_abstract(args.lef, scale)
        layout, top, gds_pins, labels = read_gds(args.gds, numbers)
        if layout.dbu * scale != 1.0:
            raise CannotRun(f"the GDS has {layout.dbu} um per unit, the DEF {1 / scale}")
    except (OSError, ValueError, RuntimeError, CannotRun) as error:
        print(f"check_abstract: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    failures = []

    # size: the abstract, the DEF's die, the GDS's boundary and extent
    boundary = layout.find_layer(*numbers[("prBoundary", "boundary")]) if ("prBoundary", "boundary") in numbers \
        else None
    outline = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    for source, box in (("the DEF's die", die), ("the GDS's boundary", outline), ("the GDS's extent", top.bbox())):
        if box != size:
            failures.append(f"size: the abstract is {size.width() / scale:.3f} by {size.height() / scale:.3f} um, "
                            f"{source} {box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} "
                            f"{box.top / scale:.3f}")
    if top.name != name:
        failures.append(f"size: the abstract is macro {name}, the GDS's top cell {top.name}")
    print(f"size: {size.width() / scale:.3f} by {size.height() / scale:.3f} um")

    # pins: names, layers and rectangles in all three, the drawing copy and a label in the GDS
    names = set(lef_pins) | set(def_pins) | set(gds_pins)
    for pin in sorted(names):
        missing = [source for source, pins in (("abstract", lef_pins), ("DEF", def_pins), ("GDS", gds_pins))
                   if pin not in pins]
        if missing:
            failures.append(f"pin {pin} is missing from the {' and the '.join(missing)}")
            continue
        lef_shapes = lef_pins[pin]["shapes"]
        for source, shapes in (("DEF", def_pins[pin]["shapes"]), ("GDS", gds_pins[pin])):
            for shape in sorted(lef_shapes - shapes, key=str):
                failures.append(f"pin {pin}: {describe(shape, scale)} of the abstract is not in the {source}")
            for shape in sorted(shapes - lef_shapes, key=str):
                failures.append(f"pin {pin}: {describe(shape, scale)} of the {source} is not in the abstract")
        for key in ("direction", "use"):
            if lef_pins[pin][key] != def_pins[pin][key]:
                failures.append(f"pin {pin}: {key} {lef_pins[pin][key]} in the abstract, {def_pins[pin][key]} in "
                                f"the DEF")
        for layer, box in gds_pins[pin]:
            index = layout.find_layer(*numbers[(layer, "drawing")])
            copy = db.Region(top.begin_shapes_rec_overlapping(index, box)) if index is not None else db.Region()
            if not (db.Region(box) - copy).is_empty():
                failures.append(f"pin {pin}: {describe((layer, box), scale)} has no copy on the drawing datatype")
        if not any(box.contains(position) for label_layer, position in labels.get(pin, [])
                   for layer, box in gds_pins[pin] if layer == label_layer):
            failures.append(f"pin {pin} has no label on its shapes in the GDS")
    print(f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF, {len(gds_pins)} in the GDS")

    # layers: every metal shape of the GDS lies under an obstruction or a pin of its layer
    covers = {layer: db.Region() for layer in ROUTING_LAYERS}
    for layer, box in obstructions | {shape for pin in lef_pins.values() for shape in pin["shapes"]}:
        if layer not in covers:
            failures.append(f"layers: the abstract names {layer}, which is no routing layer of the block")
            continue
        covers[layer].insert(box)
    for layer in ROUTING_LAYERS:
        index = layout.find_layer(*numbers[(layer, "drawing")])
        if index is None:
            continue
        open_area = db.Region(size) - covers[layer].merged()
        stray = db.Region(db.RecursiveShapeIterator(layout, top, index, open_area, True)) & open_area
        if not stray.is_empty():
            first = stray.bbox()
            failures.append(f"layers: {stray.count()} pieces of {layer} in the GDS lie outside the abstract's "
                            f"obstructions and pins, within {describe((layer, first), scale)}")
    print(f"layers: obstructions on {', '.join(sorted({layer for layer, _ in obstructions}))}")

    # The reserved tracks stay open unless metal of the block lies beside them, and the keep-out is marked.
    reserved = args.reserved_layer
    track_width = round(args.reserved_width * scale)
    gap = round(spacing * scale)
    tracks = [box for box in blockages.get(reserved, []) if box.width() == track_width]
    closed = db.Region()
    for layer, box in obstructions:
        if layer == reserved:
            closed.insert(box)
    index = layout.find_layer(*numbers[(reserved, "drawing")])
    shut = 0
    for box in tracks:
        if (closed & db.Region(box)).is_empty():
            continue
        slot = box.enlarged(gap, 0)
        if db.Region(db.RecursiveShapeIterator(layout, top, index, slot, True)).is_empty():
            failures.append(f"reserved track {describe((reserved, box), scale)} is closed in the abstract, but the "
                            f"block has no metal beside it")
        else:
            shut += 1
    if not tracks:
        failures.append(f"the DEF has no {reserved} blockage of the reserved track width")
    print(f"reserved tracks: {len(tracks)} pieces, {shut} closed by metal of the block")
    keepouts = set.intersection(*(set(blockages.get(layer, [])) for layer in ("met1", "met2", "met3", "met4")))
    marked = properties.get("fuse_bank_keepout", "")
    values = marked.split()
    if len(keepouts) != 1 or len(values) != 4 or to_box(values, scale) not in keepouts:
        failures.append(f"keep-out: the abstract marks '{marked}', the DEF blocks "
                        f"{', '.join(describe(('met1', box), scale) for box in keepouts) or 'nothing'} on met1 to met4")
    for keepout in keepouts:
        for layer in ROUTING_LAYERS[:-1]:
            closed = db.Region()
            for obstruction_layer, box in obstructions:
                if obstruction_layer == layer:
                    closed.insert(box)
            if (closed & db.Region(keepout)).is_empty():
                continue
            index = layout.find_layer(*numbers[(layer, "drawing")])
            if index is None or db.Region(db.RecursiveShapeIterator(layout, top, index, keepout, True)).is_empty():
                failures.append(f"keep-out: {layer} is obstructed there in the abstract, but the block has no metal "
                                f"there")
    if "chip_reserved_tracks" not in properties:
        failures.append("the abstract does not mark the reserved tracks")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_abstract: pass")


if __name__ == "__main__":
    main()
