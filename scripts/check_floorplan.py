#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan, spare cell and scan targets."""

import argparse
import json
import math
import re
import sys
import tkinter
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
TURNED = {"W", "E", "FW", "FE"}
DRIVE = re.compile(r"_\d+$")
SCAN_TWIN = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__se?df")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal|sdlclkp|dlclkp)")
NOT_CELL_AREA = re.compile(r"__(tap|fill|decap|diode)")
EMPTY_CELL = re.compile(r"__(fill|decap)")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)")
SPARE = re.compile(r"^spare_g(\d+)_([a-z]+\d*)$")
CORE_LEAF = re.compile(r"^clkbuf_clk_leaf_\d+$")


class CheckError(Exception):
    pass


def cannot_run(message):
    print(f"check_floorplan: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    interp = tkinter.Tcl()
    try:
        interp.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise CheckError(f"{path}: {error}")
    settings = {}
    for name in interp.eval("info vars").split():
        if interp.eval(f"array exists {name}") == "1":
            continue
        settings[name] = interp.eval(f"set {name}")
    settings["_split"] = interp.splitlist
    return settings


def read_lef(paths):
    masters = {}
    grid = None
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
        if found:
            grid = float(found.group(1))
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(\s+\w+)?\s*;", body)
            outputs, inputs = set(), set()
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
                elif re.search(r"DIRECTION INPUT", pin.group(2)):
                    inputs.add(pin.group(1))
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).strip() if kind else "",
                "outputs": outputs, "inputs": inputs,
            }
        for match in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters[f"SITE {match.group(1)}"] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                                 "class": "SITE", "outputs": set(), "inputs": set()}
    if not masters:
        raise CheckError("no macro in the LEF files")
    if grid is None:
        raise CheckError("no manufacturing grid in the LEF files")
    return masters, grid


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    rows = re.findall(r"^ROW (\S+) (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise CheckError("the DEF has no rows")
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError("the DEF has rows that are not horizontal rows of one site height")
    design["site"] = rows[0][1]
    design["rows"] = [{"name": name, "x1": int(x) / scale, "y": int(y) / scale,
                       "x2": (int(x) + int(count) * int(step)) / scale} for name, _, x, y, count, step in rows]
    design["tracks"] = set(re.findall(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section(text, "PINS"), re.M | re.S):
        name, _, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        pins[unescape(name)] = {
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
        }
    design["pins"] = pins

    placement, routing = [], []
    for line in section(text, "BLOCKAGES").splitlines():
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not box:
            continue
        rect = [int(v) / scale for v in box.groups()]
        if "PLACEMENT" in line:
            placement.append((rect, "SOFT" in line))
        layer = re.search(r"- LAYER (\S+)", line)
        if layer:
            routing.append((layer.group(1), rect))
    design["placement_blockages"] = placement
    design["routing_blockages"] = routing

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name, body = match.groups()
        # the connections come before the first property, ahead of any routed points
        connections = re.split(r"\s\+ (?!SYNTHESIZED)", body, maxsplit=1)[0]
        nets[unescape(name)] = [(unescape(a), b) for a, b in
                                re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)]
    design["nets"] = nets

    special = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)",
                                               match.group(2)):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            half = int(width) / 2
            x = y = None
            path = []
            for cx, cy in coordinates:
                x = x if cx == "*" else int(cx)
                y = y if cy == "*" else int(cy)
                path.append((x, y))
            # special wires end at their points; only their width spreads across
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                spread_x = half if x1 == x2 else 0
                spread_y = half if y1 == y2 else 0
                special.append((layer, [(min(x1, x2) - spread_x) / scale, (min(y1, y2) - spread_y) / scale,
                                        (max(x1, x2) + spread_x) / scale, (max(y1, y2) + spread_y) / scale]))
    design["special"] = special
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the outline")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used-spares", help="edit of a change in metal alone: the spare pins that it moved are "
                        "held to the edit, not to their tie")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
        return condition

    try:
        settings = read_settings(args.settings)
        split = settings["_split"]
        rules = json.loads(Path(args.rules).read_text())
        masters, manufacturing_grid = read_lef(args.lef)
        design = read_def(args.def_file)
        netlist = Path(args.netlist).read_text()
    except (OSError, json.JSONDecodeError, CheckError) as error:
        cannot_run(f"{error}")
    needed = ["utilization", "outline_growth", "outline_cell_area", "placed_utilization_max", "aspect", "core_margin_sites",
              "core_margin_rows", "keepout_width", "keepout_height", "keepout_layers", "macro_roles", "macro_places",
              "channel_rows_min", "min_row_length", "tap_distance", "gcell_pitch", "macro_top_offset", "west_streams",
              "west_pin_span", "east_pin_span", "east_links", "south_gaps", "supply_nets", "signal_layer_range",
              "clock_layer_range", "scan_chains", "scan_bus_chain", "synchronizer_first", "tie_master",
              "spare_radius", "spare_groups_budget", "spare_group_cells"]
    absent = [name for name in needed if name not in settings]
    if absent:
        cannot_run(f"{args.settings} sets no {', '.join(absent)}")

    components = design["components"]
    missing = {c["master"] for c in components.values()} - set(masters)
    if missing:
        cannot_run(f"no LEF for {', '.join(sorted(missing)[:5])}")

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    def extent(c):
        width, height = masters[c["master"]]["width"], masters[c["master"]]["height"]
        if c["orient"] in TURNED:
            width, height = height, width
        return [c["x"], c["y"], c["x"] + width, c["y"] + height]

    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    die = design["die"]
    if f"SITE {design['site']}" not in masters:
        cannot_run(f"no LEF for site {design['site']}")
    site_width = masters[f"SITE {design['site']}"]["width"]
    row_height = masters[f"SITE {design['site']}"]["height"]
    margin_x = int(settings["core_margin_sites"]) * site_width
    margin_y = int(settings["core_margin_rows"]) * row_height
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area(c["master"]) for c in macros.values())
    keepout_width = float(settings["keepout_width"])
    keepout_height = float(settings["keepout_height"])
    keepout_area = keepout_width * keepout_height
    free_area = core_area - macro_area - keepout_area

    # cells entering placement
    entering = 0.0
    for master, _ in INSTANCE.findall(netlist):
        if master == "module":
            continue
        if master not in masters:
            cannot_run(f"{master} of the netlist has no LEF")
        if masters[master]["class"].startswith("BLOCK"):
            continue
        twin = SCAN_TWIN.sub(r"\1s\2", master)
        if twin not in masters:
            cannot_run(f"{master} of the netlist has no scan twin {twin} in the LEF")
        entering += area(twin)
    if entering == 0:
        cannot_run("no standard cell in the synthesized netlist")

    # outline, as the floorplan derives it from the cell area that it is sized for, which the cells entering
    # placement must not exceed
    sizing_area = float(settings["outline_cell_area"])
    check(entering <= sizing_area, f"the cells entering placement take {entering:.0f} um2, over the "
          f"{sizing_area:.0f} um2 that the outline is sized for")
    aspect_goal = float(settings["aspect"])
    goal_core = float(settings["outline_growth"]) * (macro_area + keepout_area
                                                     + sizing_area / float(settings["utilization"]))
    linear = 2 * margin_x + 2 * aspect_goal * margin_y
    unsnapped = (linear + math.sqrt(linear ** 2 - 4 * aspect_goal * (4 * margin_x * margin_y - goal_core))) \
        / (2 * aspect_goal)
    goal_width = round((aspect_goal * unsnapped - 2 * margin_x) / site_width) * site_width + 2 * margin_x
    goal_height = round((unsnapped - 2 * margin_y) / row_height) * row_height + 2 * margin_y
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, aspect {aspect:.4f}; "
          f"the outline's cell area ({sizing_area:.0f} um2) gives {goal_width:.2f} x {goal_height:.2f} um; "
          f"{entering:.0f} um2 of cells enter placement")
    check(abs(aspect - aspect_goal) <= (site_width + aspect_goal * row_height) / die_height,
          f"outline aspect {aspect:.3f}, not {settings['aspect']}")
    check(abs(die_width - goal_width) <= site_width + 1e-6 and abs(die_height - goal_height) <= row_height + 1e-6,
          f"the die is {die_width:.2f} x {die_height:.2f} um, not the {goal_width:.2f} x {goal_height:.2f} um "
          f"that the outline's cell area gives")

    # utilization, as the project and as sign-off read it
    placed = sum(area(c["master"]) for c in components.values()
                 if masters[c["master"]]["class"].startswith("CORE") and not NOT_CELL_AREA.search(c["master"]))
    taps = sum(area(c["master"]) for c in components.values() if masters[c["master"]]["class"] == "CORE WELLTAP")
    ceiling = float(settings["placed_utilization_max"])
    check(placed / free_area <= ceiling, f"placed utilization {placed / free_area:.2%} is over {ceiling:.0%}")
    print(f"utilization: {entering / free_area:.2%} entering placement, {placed / free_area:.2%} placed, of "
          f"{free_area:.0f} um2 (core less macros and keep-out); as sign-off counts it, "
          f"{(placed + taps + macro_area) / core_area:.2%} placed with taps and macros, of {core_area:.0f} um2 (core)")

    # keep-out at the core's north-east corner, present and empty
    keepout = [core[2] - keepout_width, core[3] - keepout_height, core[2], core[3]]
    hard = [rect for rect, soft in design["placement_blockages"] if not soft]
    check(any(all(abs(a - b) < 0.01 for a, b in zip(rect, keepout)) for rect in hard),
          f"no placement blockage of {keepout_width:g} x {keepout_height:g} um at the north-east corner")
    for layer in split(settings["keepout_layers"]):
        check(any(name == layer and rect[0] <= keepout[0] + 0.01 and rect[1] <= keepout[1] + 0.01
                  and rect[2] >= keepout[2] - 0.01 and rect[3] >= keepout[3] - 0.01
                  for name, rect in design["routing_blockages"]),
              f"the keep-out has no routing blockage on {layer}")
    inside = [name for name, c in components.items() if c["x"] is not None and overlaps(extent(c), keepout)]
    check(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    supply = [layer for layer, rect in design["special"]
              if layer in split(settings["keepout_layers"]) and overlaps(rect, keepout)]
    check(not supply, f"{len(supply)} supply shapes on signal layers in the keep-out")

    # macros by role
    roles = dict(zip(split(settings["macro_roles"])[0::2], split(settings["macro_roles"])[1::2]))
    found = {}
    for role, match in roles.items():
        master, pattern = split(match)
        hits = [name for name, c in macros.items() if c["master"] == master and fnmatchcase(name, pattern)]
        if check(len(hits) == 1, f"macro role {role} matches {len(hits)} instances"):
            found[role] = hits[0]
    check(len(found) == len(macros), f"{len(macros) - len(found)} macros have no role")
    places = split(settings["macro_places"])
    places = {role: (orientation, split(across), split(up))
              for role, orientation, across, up in zip(places[0::4], places[1::4], places[2::4], places[3::4])}
    check(set(places) == set(roles), f"macro places and roles differ: {sorted(set(places) ^ set(roles))}")
    for role, (orientation, _, _) in places.items():
        if orientation not in ORIENTS:
            cannot_run(f"{role} has an unknown orientation {orientation}")
    box = {role: extent(components[name]) for role, name in found.items() if components[name]["x"] is not None}
    gcell = float(settings["gcell_pitch"])
    offset = float(settings["macro_top_offset"])

    def on_grid(value):
        return abs(value / manufacturing_grid - round(value / manufacturing_grid)) < 1e-3

    # each macro fixed, turned as stated, in the core, on the grids and clear of the keep-out
    for role, (orientation, _, _) in places.items():
        if role not in found:
            continue
        c = components[found[role]]
        if not check(role in box, f"{role} has no place"):
            continue
        check(c["status"] in ("FIXED", "FIRM"), f"{role} is not fixed")
        check(c["orient"] == ORIENTS[orientation], f"{role} is {c['orient']}, not {orientation}")
        edges = box[role]
        check(core[0] <= edges[0] and core[1] <= edges[1] and edges[2] <= core[2] and edges[3] <= core[3],
              f"{role} lies outside the core")
        check(on_grid(edges[0]) and on_grid(edges[1]), f"{role} is off the manufacturing grid")
        top = (edges[3] - offset) / gcell
        check(abs(top - round(top)) * gcell < 0.02, f"{role}'s top edge is not {offset} um above a gcell line")
        check(not overlaps(edges, keepout), f"{role} reaches into the keep-out")
    names = list(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if components[first]["x"] is not None and components[second]["x"] is not None:
                check(not overlaps(extent(components[first]), extent(components[second])),
                      f"macros {first} and {second} overlap")

    # Each macro against its rules. Across, the floorplan shifts a macro by up to one period of the reserved
    # tracks away from its anchor, so only that window is held; up, the place is exact.
    def top_above(y):
        return math.ceil((y - offset) / gcell - 1e-9) * gcell + offset

    def top_below(y):
        return math.floor((y - offset) / gcell + 1e-9) * gcell + offset

    ups = {role: up for role, (_, _, up) in places.items()}
    low_band = max([core[1]] + [box[r][3] for r, up in ups.items() if up[0] == "south" and r in box])
    high_band = min([core[3]] + [box[r][1] for r, up in ups.items() if up[0] == "north" and r in box])
    tallest = max([box[r][3] - box[r][1] for r, up in ups.items() if up[0] == "middle" and r in box], default=0.0)
    for role, (_, across, up) in places.items():
        if role not in box:
            continue
        x1, y1, x2, y2 = box[role]
        kind, *values = across
        anchor = None
        if kind == "west":
            anchor, direction = core[0] + float(values[0]), 1
        elif kind == "east":
            anchor, direction = core[2] - float(values[0]) - (x2 - x1), -1
        elif kind == "after" and values[0] in box:
            anchor, direction = box[values[0]][2] + float(values[1]), 1
        elif kind == "before" and values[0] in box:
            anchor, direction = box[values[0]][0] - float(values[1]) - (x2 - x1), -1
        elif kind not in ("after", "before"):
            cannot_run(f"{role} has an unknown rule across: {kind}")
        if anchor is not None:
            shift = (x1 - anchor) * direction
            check(-site_width / 2 - 1e-6 <= shift <= rules["reserved_step"] + site_width / 2 + 1e-6,
                  f"{role} stands {shift:.2f} um from its place across ({' '.join(across)})")

        kind, *values = up
        expected = None
        if kind == "south":
            expected = top_above(core[1] + float(values[0]) + y2 - y1)
        elif kind == "north":
            expected = top_below(core[3] - float(values[0]))
        elif kind == "middle":
            expected = top_above((low_band + high_band - tallest) / 2 + y2 - y1)
        elif kind == "above" and values[0] in box:
            expected = top_above(box[values[0]][3] + float(values[1]) + y2 - y1)
        elif kind == "below" and values[0] in box:
            expected = top_below(box[values[0]][1] - float(values[1]))
        elif kind not in ("above", "below"):
            cannot_run(f"{role} has an unknown rule up: {kind}")
        if expected is not None:
            check(abs(y2 - expected) < 0.01,
                  f"{role}'s top edge is at {y2:.2f} um, not {expected:.2f} um ({' '.join(up)})")

    # A band above or below a macro, to another macro, the keep-out or the core's edge, narrower than
    # channel_rows_min holds no rows or at least six.
    channel_min = float(settings["channel_rows_min"])
    channels = []
    for role, (x1, y1, x2, y2) in box.items():
        facing = [edges for other, edges in box.items() if other != role] + [keepout]
        facing += [[core[2], y1, core[2], y2], [core[0], y1, core[0], y2],
                   [x1, core[3], x2, core[3]], [x1, core[1], x2, core[1]]]
        for fx1, fy1, fx2, fy2 in facing:
            low, high = max(y1, fy1), min(y2, fy2)
            if high > low:
                if 0 <= fx1 - x2 < channel_min:
                    channels.append((role, "east", [x2, low, fx1, high]))
                if 0 <= x1 - fx2 < channel_min:
                    channels.append((role, "west", [fx2, low, x1, high]))
            low, high = max(x1, fx1), min(x2, fx2)
            if high > low:
                if 0 <= fy1 - y2 < channel_min:
                    channels.append((role, "north", [low, y2, high, fy1]))
                if 0 <= y1 - fy2 < channel_min:
                    channels.append((role, "south", [low, fy2, high, y1]))
    crowded = {}
    for role, side, (cx1, cy1, cx2, cy2) in channels:
        if side not in ("north", "south"):
            continue
        heights = {row["y"] for row in design["rows"]
                   if overlaps([row["x1"], row["y"], row["x2"], row["y"] + row_height],
                               [cx1 + 0.005, cy1 + 0.005, cx2 - 0.005, cy2 - 0.005])}
        if 0 < len(heights) < 6:
            crowded[f"{side} of {role}"] = len(heights)
    check(not crowded, f"{len(crowded)} bands narrower than {channel_min:g} um beside a macro hold one to five "
          f"rows, such as {list(crowded.items())[:3]}")

    # Every row piece must hold a tap, and no stretch of it longer than twice the tap distance may go without one.
    # Tap insertion leaves a short piece beside a macro untapped instead of removing it.
    outside = [row["name"] for row in design["rows"] if row["x1"] < core[0] - 1e-6 or row["x2"] > core[2] + 1e-6
               or row["y"] < core[1] - 1e-6 or row["y"] + row_height > core[3] + 1e-6]
    check(not outside, f"{len(outside)} rows reach outside the core, such as {outside[:3]}")
    shortest = float(settings["min_row_length"])
    short = [row["name"] for row in design["rows"] if row["x2"] - row["x1"] < shortest - 1e-6]
    check(not short, f"{len(short)} row pieces are shorter than {shortest:g} um, such as {short[:3]}")
    tap_reach = 2 * float(settings["tap_distance"])
    taps_by_height = defaultdict(list)
    for c in components.values():
        if masters[c["master"]]["class"] == "CORE WELLTAP" and c["x"] is not None:
            taps_by_height[round(c["y"], 3)].append(extent(c))
    untapped, sparse = [], []
    for row in design["rows"]:
        spans = sorted((x1, x2) for x1, _, x2, _ in taps_by_height[round(row["y"], 3)]
                       if row["x1"] - 1e-6 <= x1 and x2 <= row["x2"] + 1e-6)
        where = f"{row['name']} ({row['x1']:.2f} to {row['x2']:.2f} um at {row['y']:.2f} um)"
        if not spans:
            untapped.append(where)
            continue
        edges = [row["x1"]] + [x for span in spans for x in span] + [row["x2"]]
        if max(b - a for a, b in zip(edges[0::2], edges[1::2])) > tap_reach + 1e-6:
            sparse.append(where)
    check(not untapped, f"{len(untapped)} row pieces hold no tap, such as {untapped[:3]}")
    check(not sparse, f"{len(sparse)} row pieces run more than {tap_reach:g} um without a tap, such as {sparse[:3]}")
    narrow = {tuple(round(v, 2) for v in rect) for _, _, rect in channels}
    print(f"rows: {len(design['rows'])} pieces, {sum(len(t) for t in taps_by_height.values())} taps, "
          f"{len(narrow)} channels narrower than {channel_min:g} um beside the macros")

    # pin sides and the west edge's order
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check(not unplaced, f"{len(unplaced)} ports have no place, such as {unplaced[:3]}")

    def side(pin):
        gaps = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                "north": die[3] - pin["y"]}
        return min(gaps, key=gaps.get)

    def bus(prefix):
        bits = sorted((int(m.group(1)), name) for name in pins
                      if (m := re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)))
        return [name for _, name in bits]

    streams = split(settings["west_streams"])
    west = [f"{stream}_{name}" for stream in streams for name in ("valid", "ready")]
    data = [list(reversed(bus(f"{stream}_data"))) for stream in streams]
    west += [name for bits in zip(*data) for name in bits]
    links = split(settings["east_links"])
    east = [name for name in pins if any(name.startswith(f"{link}_") for link in links)]
    check(len(west) == 776, f"the west edge carries {len(west)} header ports, not 776")
    for name in pins:
        if pins[name]["x"] is None or name in split(settings["supply_nets"]):
            continue
        wanted = "west" if name.startswith("hdr_") else "east" if name in east else "south"
        check(side(pins[name]) == wanted, f"port {name} is on the {side(pins[name])} edge, not the {wanted}")
    heights = [pins[name]["y"] for name in west if name in pins and pins[name]["y"] is not None]
    check(all(a > b for a, b in zip(heights, heights[1:])), "the west edge's ports are not in the written order")

    # west and east spans, from macro edges or shares of the core
    def edge_height(rule):
        kind, what, distance = split(rule)
        if kind == "top":
            edges = [box[role][3] for role in split(what) if role in box]
        elif kind == "bottom":
            edges = [box[role][1] for role in split(what) if role in box]
        elif kind == "core":
            edges = [core[1] + float(what) * (core[3] - core[1])]
        else:
            cannot_run(f"unknown pin span end {rule}")
        if not edges:
            return None
        return (max(edges) if kind == "top" else min(edges)) + float(distance)

    for edge, names in (("west", west), ("east", east)):
        ends = [edge_height(rule) for rule in split(settings[f"{edge}_pin_span"])]
        if None in ends:
            continue
        low, high = min(ends) - 1.0, max(ends) + 1.0
        astray = [name for name in names if name in pins and pins[name]["y"] is not None
                  and not low <= pins[name]["y"] <= high]
        check(not astray, f"{len(astray)} {edge} ports lie outside {low + 1:.2f} to {high - 1:.2f} um, "
                          f"such as {astray[:3]}")

    # south groups, each in the gap after its macro
    groups = split(settings["south_gaps"])
    for role, names in zip(groups[0::2], groups[1::2]):
        if role not in box:
            continue
        x1, y1, x2, y2 = box[role]
        following = [edges[0] for other, edges in box.items() if edges[0] >= x2 and edges[1] < y2 and y1 < edges[3]]
        low, high = x2, min(following, default=core[2])
        ports = [port for name in split(names) for port in ([name] if name in pins else bus(name))]
        check(ports, f"the gap after {role} names no port")
        astray = [port for port in ports if pins[port]["x"] is not None and not low <= pins[port]["x"] <= high]
        check(not astray, f"{len(astray)} ports lie outside the south gap after {role}, such as {astray[:3]}")

    # routing layers
    signal_layers = rules["signal_layers"]
    clock_layers = rules["clock_layers"]
    check(settings["signal_layer_range"] == f"{signal_layers[0]}-{signal_layers[-1]}",
          f"signals route on {settings['signal_layer_range']}, not {signal_layers[0]}-{signal_layers[-1]}")
    check(settings["clock_layer_range"] == f"{clock_layers[0]}-{clock_layers[-1]}",
          f"clocks route on {settings['clock_layer_range']}, not {clock_layers[0]}-{clock_layers[-1]}")
    check(set(signal_layers) <= design["tracks"], "a signal layer has no tracks")
    reserved = [rect for layer, rect in design["routing_blockages"] if layer == rules["reserved_layer"]
                and rect[2] - rect[0] <= rules["reserved_width"] + 1e-6]
    on_track = [rect for rect in reserved if abs(((rect[0] + rect[2]) / 2 - rules["reserved_offset"])
                                                  / rules["reserved_step"] % 1 - 0.5) > 0.5 - 1e-4]
    if check(reserved, f"no {rules['reserved_layer']} blockage holds a reserved track"):
        check(len(on_track) == len(reserved), f"{len(reserved) - len(on_track)} of {len(reserved)} "
              f"{rules['reserved_layer']} blockages miss the reserved tracks")
    covered = {round(((rect[0] + rect[2]) / 2 - rules["reserved_offset"]) / rules["reserved_step"]) for rect in on_track}
    expected = math.floor((die[2] - rules["reserved_offset"]) / rules["reserved_step"]) + 1
    check(len(covered) >= expected - 1, f"{expected - len(covered)} reserved tracks have no blockage")

    # Along each reserved track, its blockages, the macros and the keep-out's blockage must cover the die's height,
    # but for the pin access that the floorplan leaves open beside a macro's edge.
    half = rules["reserved_width"] / 2
    access = float(settings["pin_access"])
    wide = [rect for layer, rect in design["routing_blockages"] if layer == rules["reserved_layer"]
            and rect[2] - rect[0] > rules["reserved_width"] + 1e-6]
    for c in macros.values():
        if c["x"] is not None:
            x1, y1, x2, y2 = extent(c)
            wide.append([x1, y1 - access - 1e-3, x2, y2 + access + 1e-3])
    by_track = defaultdict(list)
    for rect in on_track:
        by_track[round(((rect[0] + rect[2]) / 2 - rules["reserved_offset"]) / rules["reserved_step"])].append(rect)
    open_tracks = []
    for index in range(expected):
        x = rules["reserved_offset"] + index * rules["reserved_step"]
        if x + half > die[2] + 1e-6:
            continue
        spans = sorted((rect[1], rect[3]) for rect in by_track[index] + wide
                       if rect[0] <= x - half + 1e-6 and rect[2] >= x + half - 1e-6)
        reach, gaps = die[1], []
        for y1, y2 in spans:
            if y1 > reach + 0.01:
                gaps.append((reach, y1))
            reach = max(reach, y2)
        if reach < die[3] - 0.01:
            gaps.append((reach, die[3]))
        if gaps:
            open_tracks.append(f"x {x:.2f} um from {gaps[0][0]:.2f} to {gaps[0][1]:.2f} um")
    check(not open_tracks, f"{len(open_tracks)} reserved tracks are open in places, such as {open_tracks[:3]}")

    # scan chains
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in masters[components[inst]["master"]]["outputs"]:
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "CLK_N"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = components[source[0]]["master"]
            if not PASS_THROUGH.search(cell):
                return None
            net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
        return None

    def next_stage(net):
        """The scan register or scan output that a chain net reaches, through buffers and inverters."""
        frontier, seen_nets = [net], {net}
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return ("PIN", pin)
                    if inst != "PIN" and pin == "SCD" and SCAN_CELL.search(components[inst]["master"]):
                        return (inst, pin)
                for inst, pin in nets.get(current, []):
                    if inst != "PIN" and pin == "A" and PASS_THROUGH.search(components[inst]["master"]):
                        out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                        if out and out not in seen_nets:
                            seen_nets.add(out)
                            following.append(out)
            if not following:
                return None
            frontier = following
        return None

    registers = {name for name, c in components.items() if SCAN_CELL.search(c["master"])}
    plain = [name for name, c in components.items() if re.search(r"__e?df", c["master"])]
    check(not plain, f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[:3]}")
    chains = int(settings["scan_chains"])
    bus_chain = int(settings["scan_bus_chain"])
    first_stages = split(settings["synchronizer_first"])
    seen = set()
    lengths = []
    chain_members = {}
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        stage = next_stage(net) if net else None
        while stage and stage[0] != "PIN" and stage[0] not in seen and len(members) <= len(registers):
            seen.add(stage[0])
            members.append(stage[0])
            out = pin_net.get((stage[0], "Q")) or pin_net.get((stage[0], "Q_N"))
            stage = next_stage(out) if out else None
        chain_members[index] = members
        if not check(stage == ("PIN", f"scan_out[{index}]"), f"chain {index} does not reach scan_out[{index}]"):
            lengths.append(len(members))
            continue
        clock = "apb_pclk" if index == bus_chain else "clk"
        foreign = [m for m in members if clock_of(m) != clock]
        check(not foreign, f"chain {index} holds {len(foreign)} registers not on {clock}, such as {foreign[:3]}")
        check(members and not any(fnmatchcase(members[-1], p) for p in first_stages),
              f"chain {index} ends on a synchronizer's first stage")
        lengths.append(len(members))
    unchained = registers - seen
    check(not unchained, f"{len(unchained)} scan registers are in no chain, such as {sorted(unchained)[:3]}")
    core_lengths = [n for i, n in enumerate(lengths) if i != bus_chain]
    check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"core chains are not balanced: {core_lengths}")
    bus_registers = {name for name in registers if clock_of(name) == "apb_pclk"}
    astray = bus_registers - set(chain_members.get(bus_chain, []))
    check(not astray, f"{len(astray)} registers of apb_pclk are not in chain {bus_chain}, such as {sorted(astray)[:3]}")
    print(f"scan: {len(lengths)} chains of {', '.join(map(str, lengths))} registers")

    # Once the tree stands, the registers of one leaf follow each other in a chain, apart from the chain's first
    # and last register, which stay beside its ports.
    tree_built = any(CORE_LEAF.match(name) for name in components)
    if tree_built:
        def leaf(inst):
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "CLK_N"))
            source = driver(net) if net else None
            return source[0] if source else None

        links = same_leaf = 0
        for index, members in sorted(chain_members.items()):
            leaves = [leaf(m) for m in members]
            links += max(len(leaves) - 1, 0)
            same_leaf += sum(a == b for a, b in zip(leaves, leaves[1:]))
            inner = leaves[1:-1]
            runs = Counter(name for k, name in enumerate(inner) if k == 0 or inner[k - 1] != name)
            broken = [f"{name} ({count} runs)" for name, count in runs.most_common() if count > 1]
            if broken:
                more = f", and {len(broken) - 1} more leaves" if len(broken) > 1 else ""
                failures.append(f"chain {index} does not keep the registers of leaf {broken[0]} together{more}")
        print(f"scan order: {same_leaf} of {links} links join two registers of one leaf")
    else:
        print("scan order: no clock tree yet, leaf order not checked")

    # spare groups, each the roles of spare_group_cells and a tie
    tie_master = settings["tie_master"]
    group_cells = split(settings["spare_group_cells"])
    roles = dict(zip(group_cells[0::2], group_cells[1::2]))
    roles["tie"] = tie_master
    spare_groups = defaultdict(dict)
    for name in components:
        match = SPARE.match(name)
        if match:
            spare_groups[match.group(1)][match.group(2)] = name
    spares = {name for group in spare_groups.values() for name in group.values()}
    incomplete, miscast, unplaced = [], [], []
    for number, group in sorted(spare_groups.items()):
        lacking = [role for role in roles if role not in group]
        if lacking:
            incomplete.append(f"g{number} lacks {','.join(lacking)}")
        for role, name in group.items():
            if role not in roles:
                incomplete.append(f"{name} has no role")
            elif components[name]["master"] != roles[role] and not (
                    role.startswith("dff") and DRIVE.sub("", components[name]["master"]) == DRIVE.sub("", roles[role])):
                # the repairs may size a spare flip-flop, which stays on the clock tree and in a chain
                miscast.append(f"{name} is {components[name]['master']}")
            if components[name]["x"] is None:
                unplaced.append(name)
    check(spare_groups, "no spare groups in the layout")
    check(not incomplete, f"{len(incomplete)} spare groups are incomplete, such as {incomplete[:3]}")
    check(not miscast, f"{len(miscast)} spare cells are not their role's master, such as {miscast[:3]}")
    check(not unplaced, f"{len(unplaced)} spare cells have no place, such as {unplaced[:3]}")

    def centre(c):
        x1, y1, x2, y2 = extent(c)
        return (x1 + x2) / 2, (y1 + y2) / 2

    # every register within spare_radius of a group's centre, and none far beyond
    radius = float(settings["spare_radius"])
    positions = []
    for group in spare_groups.values():
        places = [centre(components[name]) for name in group.values() if components[name]["x"] is not None]
        if places:
            positions.append((sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)))
    farthest, farthest_name, beyond = 0.0, None, 0
    if positions:
        for name in sorted(registers - spares):
            if components[name]["x"] is None:
                continue
            x, y = centre(components[name])
            distance = min(math.hypot(x - gx, y - gy) for gx, gy in positions)
            beyond += distance > radius
            if distance > farthest:
                farthest, farthest_name = distance, name
        check(farthest <= 1.1 * radius, f"{beyond} registers lie over {radius:g} um from every spare group, the "
              f"farthest {farthest_name} at {farthest:.1f} um")

    # ties: every spare input on its group's low net, driven by the group's tie alone, and no spare output loaded,
    # but for the pins that a change in metal alone moved, which must be on the nets of its edit
    moved = {}
    if args.used_spares:
        for move in json.load(open(args.used_spares))["moves"]:
            moved[(move["inst"].replace("\\", ""), move["pin"])] = move["net"].replace("\\", "") \
                if move["net"] else None
    misplaced = [f"{name} {pin}" for (name, pin), net in sorted(moved.items()) if name.startswith("spare_g")
                 and pin_net.get((name, pin)) != net]
    check(not misplaced, f"{len(misplaced)} spare pins are not on the nets of the edit, such as {misplaced[:3]}")
    untied, loaded, tie_faults = [], [], []
    for number, group in sorted(spare_groups.items()):
        low_net = f"spare_g{number}_lo"
        tie = group.get("tie")
        if tie is None:
            continue
        if pin_net.get((tie, "LO")) != low_net:
            tie_faults.append(f"{tie} LO is on {pin_net.get((tie, 'LO'))}, not {low_net}")
        terms = nets.get(low_net, [])
        sources = [term for term in terms if term[0] == "PIN"
                   or term[1] in masters[components[term[0]]["master"]]["outputs"]]
        if sources != [(tie, "LO")]:
            tie_faults.append(f"{low_net} is driven by {sources}")
        outside = [term for term in terms if term[0] not in group.values()]
        if (tie, "HI") in moved:
            sources = [term for term in sources if term != (tie, "HI")]
        if outside:
            tie_faults.append(f"{low_net} reaches {outside[:2]} outside the group")
        for role, name in group.items():
            master = components[name]["master"]
            if role == "tie":
                continue
            if SCAN_CELL.search(master):
                tied = ["D"]
            else:
                tied = sorted(masters[master]["inputs"])
                for pin in masters[master]["outputs"]:
                    net = pin_net.get((name, pin))
                    if net and len(nets[net]) > 1 and (name, pin) not in moved:
                        loaded.append(f"{name} {pin}")
            untied += [f"{name} {pin}" for pin in tied if pin_net.get((name, pin)) != low_net
                       and (name, pin) not in moved]
    check(not tie_faults, f"{len(tie_faults)} faults of the spare ties, such as {tie_faults[:3]}")
    check(not untied, f"{len(untied)} spare inputs are not on their group's tie net, such as {untied[:3]}")
    check(not loaded, f"{len(loaded)} spare outputs drive a net, such as {loaded[:3]}")

    # Spare flip-flops: clock from an ungated leaf of the core clock (the port before the tree), reset and scan
    # enable from the trees of the core clock's registers, and a place in a chain. The repair buffers those trees
    # after the spares join them, so a spare is held to the source above its net and the polarity below it, not to
    # a net that it shares with a register.
    def tree_source(net):
        inverted = False
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or not PASS_THROUGH.search(components[source[0]]["master"]) \
                    or CLOCK_GATE.search(components[source[0]]["master"]):
                return source, inverted
            inverted ^= source[1] == "Y"
            net = pin_net.get((source[0], "A"))
        return None, inverted

    core_registers = {name for name in registers - spares if clock_of(name) == "clk"}
    core_sources = {pin: {tree_source(pin_net.get((name, pin))) for name in core_registers}
                    for pin in ("RESET_B", "SCE")}
    clock_port_net = pin_net.get(("PIN", "clk"))
    flops = sorted(name for name in spares if SCAN_CELL.search(components[name]["master"]))
    flop_faults = []
    for name in flops:
        clock_net = pin_net.get((name, "CLK"))
        if tree_built:
            source = driver(clock_net) if clock_net else None
            if not (source and CORE_LEAF.match(source[0])
                    and tree_source(pin_net.get((source[0], "A")))[0] == ("PIN", "clk")):
                flop_faults.append(f"{name} CLK is on {clock_net}, not on an ungated leaf of clk")
        elif clock_net is None or clock_net != clock_port_net:
            flop_faults.append(f"{name} CLK is on {clock_net}, not on the clk port")
        for pin in ("RESET_B", "SCE"):
            net = pin_net.get((name, pin))
            source = tree_source(net)
            if not net or source[0] is None or source not in core_sources[pin]:
                flop_faults.append(f"{name} {pin} is on {net}, not on the tree of a {pin} of the core clock")
        if name not in seen:
            flop_faults.append(f"{name} is in no chain")
    check(not flop_faults, f"{len(flop_faults)} faults of the spare flip-flops, such as {flop_faults[:3]}")

    # Padded spares, the tie among them, have a free site or fill on each side. A tap counts as a neighbour, as in
    # the rule report.
    padded = set(rules["padded_masters"]) | {tie_master}
    pad = rules["padding_sites"] * site_width
    cells_by_row = defaultdict(list)
    for name, c in components.items():
        if c["x"] is not None and masters[c["master"]]["class"].startswith("CORE") \
                and not EMPTY_CELL.search(c["master"]):
            x1, y1, x2, _ = extent(c)
            cells_by_row[round(y1, 3)].append((x1, x2, name))
    unpadded = []
    for row in cells_by_row.values():
        row.sort()
        for index, (x1, x2, name) in enumerate(row):
            if name not in spares or components[name]["master"] not in padded:
                continue
            left = row[index - 1][1] if index > 0 else -math.inf
            right = row[index + 1][0] if index + 1 < len(row) else math.inf
            if x1 - left < pad - 1e-6 or right - x2 < pad - 1e-6:
                unpadded.append(f"{name} ({x1 - left:.2f} um left, {right - x2:.2f} um right)")
    padded_spares = sum(components[name]["master"] in padded for name in spares)
    check(not unpadded, f"{len(unpadded)} padded spare cells have a neighbour within {pad:g} um, "
          f"such as {unpadded[:3]}")

    ties = sum("tie" in group for group in spare_groups.values())
    others = sum(1 for name, c in components.items() if name not in spares and c["x"] is not None
                 and masters[c["master"]]["class"].startswith("CORE") and not NOT_CELL_AREA.search(c["master"]))
    share = 100.0 / others if others else 0.0
    print(f"spares: {len(spare_groups)} groups (budget {settings['spare_groups_budget']}), "
          f"{len(spares) - ties} cells ({(len(spares) - ties) * share:.2f}%) and {ties} ties ({ties * share:.2f}%) "
          f"beside {others} other placed cells; {len(flops)} flip-flops, {padded_spares} padded cells")
    if positions:
        print(f"spare reach: farthest register {farthest:.1f} um from a group, {beyond} beyond {radius:g} um")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
