#!/usr/bin/env python3
"""Rule report on a routed layout: clock trunks on their layers, padding of the padded cells, reserved tracks free."""

import argparse
import bisect
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|sdlclkp|dlclkp)")
EMPTY_CELL = re.compile(r"__(fill|decap)")
# lower-layer wire of a clock trunk counts as pin access within this distance of a cell that it connects
ACCESS_MARGIN = 2.0
# the reserved tracks stop this far from a macro, as the floorplan's blockages do, for the macros' own pins
MACRO_ACCESS = 1.5


class CannotRun(Exception):
    pass


def read_lef(paths):
    layers, vias, masters, sites = {}, {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if kind and kind.group(1) == "ROUTING":
                if not width:
                    raise CannotRun(f"layer {name} has no width")
                layers[name] = float(width.group(1))
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.M | re.S):
            vias[name] = via_rects(body)
        for name, body in re.findall(r"^SITE (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sites[name] = float(size.group(1))
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size:
                raise CannotRun(f"macro {name} has no size")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not layers or not masters:
        raise CannotRun("the LEF files hold no routing layer or no macro")
    return layers, vias, masters, sites


def via_rects(body):
    rects, layer = [], None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found and layer:
            rects.append((layer, tuple(float(v) for v in found.groups())))
    return rects


def generated_via(body, scale):
    """Rectangles of a via that the DEF describes by its rule's parameters."""
    rule = {key: value for key, value in re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)"
                                                      r" ([^+;]+)", body)}
    rects = [(layer, tuple(float(v) / scale for v in box)) for layer, box in
             re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    if rects:
        return rects
    if "CUTSIZE" not in rule or "LAYERS" not in rule:
        raise CannotRun(f"a via of the DEF has a form that is not read: {body.strip()[:80]}")
    cut_x, cut_y = (float(v) / scale for v in rule["CUTSIZE"].split())
    bottom, _, top = rule["LAYERS"].split()
    space_x, space_y = (float(v) / scale for v in rule["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = (float(v) / scale for v in rule["ENCLOSURE"].split())
    rows, columns = (int(v) for v in rule.get("ROWCOL", "1 1").split())
    if "ORIGIN" in rule or "OFFSET" in rule:
        raise CannotRun("a via of the DEF has an origin or offset, which is not read")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    return [(bottom, (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
            (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise CannotRun(f"the DEF has no {name} section")
    return found.group(1)


def wire_rects(routing, scale, widths, vias, special):
    """Rectangles of one net's routing, as (layer, box) in microns."""
    rects = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", routing)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = None
        if special:
            width = float(tokens[1]) / scale
            index = 2
        points, x, y = [], None, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = x if values[0] == "*" else int(values[0]) / scale
                y = y if values[1] == "*" else int(values[1]) / scale
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                # a patch's offsets come as one group of four or as two points
                end = tokens.index(")", index + 1)
                if end - index == 4:
                    end = tokens.index(")", end + 1)
                values = [v for v in tokens[index + 1:end + 1] if v not in "()"]
                if len(values) != 4:
                    raise CannotRun(f"a patch of the DEF has a form that is not read: {' '.join(tokens[index:end + 1])}")
                dx1, dy1, dx2, dy2 = (int(v) / scale for v in values)
                rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index = end + 1
            elif token in vias:
                for via_layer, (a, b, c, d) in vias[token]:
                    rects.append((via_layer, (x + a, y + b, x + c, y + d)))
                index += 1
            elif token in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "VIRTUAL") or token.isupper():
                index += 1
            elif re.fullmatch(r"-?\d+", token):
                index += 1
            else:
                raise CannotRun(f"a wire of the DEF has a token that is not read: {token}")
        half = (width if width is not None else widths.get(layer, 0.0)) / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    args = parser.parse_args()

    try:
        rules = json.loads(Path(args.rules).read_text())
        widths, vias, masters, sites = read_lef(args.lef)
        text = Path(args.def_file).read_text()
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "VIAS"), re.M | re.S) \
                if re.search(r"^VIAS \d+", text, re.M) else []:
            vias[name] = generated_via(body, scale)

        pins = {}
        if re.search(r"^PINS \d+", text, re.M):
            for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "PINS"), re.M | re.S):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
                shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                if place:
                    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                    reach = max(abs(int(v)) for v in shape.groups()) / scale if shape else 0.0
                    pins[name] = (x - reach, y - reach, x + reach, y + reach)

        components = {}
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"),
                                             re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if master not in masters:
                raise CannotRun(f"no LEF for {master}")
            if not place:
                raise CannotRun(f"{name} is not placed")
            width, height, kind = masters[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            components[name] = (master, (x, y, x + width, y + height), kind)

        nets = []
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
            connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            use = re.search(r"\+ USE (\w+)", body)
            routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
            nets.append((name, connections, use.group(1) if use else "SIGNAL",
                         wire_rects(routing, scale, widths, vias, special=False)))
        special = []
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
            routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
            special.append((name, wire_rects(routing, scale, widths, vias, special=True)))
    except (OSError, KeyError, ValueError, AttributeError, json.JSONDecodeError, CannotRun) as error:
        print(f"rule_report: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    failures = []

    # Clock trunks: the clock nets that drive the tree's own cells, from the port to the last buffer stage. The tree
    # builder's dummy loads match the cell names too, but drive nothing, so a net into one alone is a leaf net.
    clock_layers = set(rules["clock_layers"])
    drivers = {inst for _, connections, _, _ in nets for inst, pin in connections if pin in ("X", "Y", "GCLK")}
    trunks, trunk_faults = 0, set()
    for name, connections, use, rects in nets:
        if use != "CLOCK":
            continue
        loads = [inst for inst, pin in connections if inst != "PIN" and pin not in ("X", "Y", "GCLK")]
        if not any(CLOCK_CELL.search(components[inst][0]) and inst in drivers for inst in loads):
            continue
        trunks += 1
        zones = [components[inst][1] if inst != "PIN" else pins.get(pin, (math.inf,) * 4)
                 for inst, pin in connections]
        stray = defaultdict(float)
        for layer, (x1, y1, x2, y2) in rects:
            if layer not in widths or layer in clock_layers:
                continue
            if any(x1 >= z[0] - ACCESS_MARGIN and y1 >= z[1] - ACCESS_MARGIN and x2 <= z[2] + ACCESS_MARGIN
                   and y2 <= z[3] + ACCESS_MARGIN for z in zones):
                continue
            stray[layer] += max(x2 - x1, y2 - y1)
        for layer, length in sorted(stray.items()):
            failures.append(f"clock trunk {name} has {length:.1f} um on {layer}")
            trunk_faults.add(name)
    if trunks == 0:
        failures.append("no clock trunk found: the layout has no clock tree")
    print(f"clock trunks: {trunks} nets, {len(trunk_faults)} with wire below {min(clock_layers)} beyond pin access")

    # padding: one site of free space, or fill, on each side of every padded cell
    padded = set(rules["padded_masters"])
    pad = rules["padding_sites"] * next(iter(sites.values()))
    rows = defaultdict(list)
    for name, (master, box, kind) in components.items():
        if kind == "CORE" and not EMPTY_CELL.search(master):
            rows[round(box[1], 3)].append((box[0], box[2], name, master))
    checked = 0
    for row in rows.values():
        row.sort()
        for index, (x1, x2, name, master) in enumerate(row):
            if master not in padded:
                continue
            checked += 1
            left = row[index - 1][1] if index > 0 else -math.inf
            right = row[index + 1][0] if index + 1 < len(row) else math.inf
            if x1 - left < pad - 1e-6 or right - x2 < pad - 1e-6:
                failures.append(f"{name} ({master}) has no padding: {x1 - left:.2f} um left, {right - x2:.2f} um right")
    print(f"padding: {checked} padded cells")

    # reserved tracks: no wire, via or stripe of the block on them, outside the macros' pin access
    layer = rules["reserved_layer"]
    offset, step, half = rules["reserved_offset"], rules["reserved_step"], rules["reserved_width"] / 2
    macros = sorted(box for master, box, kind in components.values() if kind == "BLOCK")
    macro_starts = [box[0] for box in macros]
    on_track = defaultdict(int)
    shapes = 0
    for name, rects in [(n, r) for n, _, _, r in nets] + special:
        for rect_layer, (x1, y1, x2, y2) in rects:
            if rect_layer != layer:
                continue
            shapes += 1
            first = math.ceil((x1 - half - offset) / step - 1e-9)
            last = math.floor((x2 + half - offset) / step + 1e-9)
            for track in range(first, last + 1):
                center = offset + track * step
                if not (x1 < center + half - 1e-6 and x2 > center - half + 1e-6):
                    continue
                near = bisect.bisect_right(macro_starts, x2 + MACRO_ACCESS)
                if any(x1 >= m[0] - MACRO_ACCESS and x2 <= m[2] + MACRO_ACCESS and y1 >= m[1] - MACRO_ACCESS
                       and y2 <= m[3] + MACRO_ACCESS for m in macros[:near]):
                    continue
                on_track[name] += 1
    for name, count in sorted(on_track.items()):
        failures.append(f"{name} has {count} shapes on a reserved {layer} track")
    print(f"reserved tracks: {shapes} {layer} shapes")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("rule_report: pass")


if __name__ == "__main__":
    main()
