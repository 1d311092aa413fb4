#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import re
import sys
import tkinter
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__se?df")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal|sdlclkp|dlclkp)")
NOT_CELL_AREA = re.compile(r"__(tap|fill|decap|diode)")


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
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(\s+\w+)?\s*;", body)
            outputs = set()
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).strip() if kind else "",
                "outputs": outputs,
            }
        for match in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters[f"SITE {match.group(1)}"] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                                 "class": "SITE", "outputs": set()}
    if not masters:
        raise CheckError("no macro in the LEF files")
    return masters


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

    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise CheckError("the DEF has no rows")
    design["site"] = rows[0][0]
    rows = [row[1:] for row in rows]
    design["core"] = [
        min(int(r[0]) for r in rows) / scale, min(int(r[1]) for r in rows) / scale,
        max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / scale, max(int(r[1]) for r in rows) / scale]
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
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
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
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the utilization target")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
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
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        netlist = Path(args.netlist).read_text()
    except (OSError, json.JSONDecodeError, CheckError) as error:
        cannot_run(f"{error}")

    components = design["components"]
    missing = {c["master"] for c in components.values()} - set(masters)
    if missing:
        cannot_run(f"no LEF for {', '.join(sorted(missing)[:5])}")

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    die = design["die"]
    core = design["core"]
    if f"SITE {design['site']}" not in masters:
        cannot_run(f"no LEF for site {design['site']}")
    core[3] += masters[f"SITE {design['site']}"]["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area(c["master"]) for c in macros.values())
    keepout_width = float(settings["keepout_width"])
    keepout_height = float(settings["keepout_height"])
    keepout_area = keepout_width * keepout_height
    free_area = core_area - macro_area - keepout_area

    # outline and utilization
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(aspect / float(settings["aspect"]) - 1) < 0.01,
          f"outline aspect {aspect:.3f}, not {settings['aspect']}")
    synthesized = 0.0
    for master, _ in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(", netlist, re.M):
        if master not in masters:
            cannot_run(f"{master} of the netlist has no LEF")
        synthesized += area(master)
    if synthesized == 0:
        cannot_run("no standard cell in the synthesized netlist")
    target = float(settings["utilization"])
    start = synthesized / free_area
    check(abs(start - target) < 0.005,
          f"the outline gives the synthesized cells {start:.2%} of the free core, not {target:.0%}")
    placed = sum(area(c["master"]) for c in components.values()
                 if masters[c["master"]]["class"].startswith("CORE") and not NOT_CELL_AREA.search(c["master"]))
    taps = sum(area(c["master"]) for c in components.values() if masters[c["master"]]["class"] == "CORE WELLTAP")
    ceiling = float(settings["placed_utilization_max"])
    check(placed / free_area <= ceiling, f"placed utilization {placed / free_area:.2%} is over {ceiling:.0%}")
    print(f"utilization: {start:.2%} synthesized, {placed / free_area:.2%} placed, of {free_area:.0f} um2 "
          f"(core less macros and keep-out); with macros and taps {(placed + taps + macro_area) / core_area:.2%}")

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
    inside = [name for name, c in components.items() if c["x"] is not None and overlaps(
        [c["x"], c["y"], c["x"] + masters[c["master"]]["width"], c["y"] + masters[c["master"]]["height"]], keepout)]
    check(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    supply = [layer for layer, rect in design["special"]
              if layer in split(settings["keepout_layers"]) and overlaps(rect, keepout)]
    check(not supply, f"{len(supply)} supply shapes on signal layers in the keep-out")

    # macros: roles, rows, orientation, grid
    roles = dict(zip(split(settings["macro_roles"])[0::2], split(settings["macro_roles"])[1::2]))
    found = {}
    for role, match in roles.items():
        master, pattern = split(match)
        hits = [name for name, c in macros.items() if c["master"] == master and fnmatchcase(name, pattern)]
        if check(len(hits) == 1, f"macro role {role} matches {len(hits)} instances"):
            found[role] = hits[0]
    check(len(found) == len(macros), f"{len(macros) - len(found)} macros have no role")
    rows = split(settings["macro_rows"])
    previous_top = core[1]
    gcell = float(settings["gcell_pitch"])
    offset = float(settings["macro_top_offset"])
    for row, edge, _, members in zip(rows[0::4], rows[1::4], rows[2::4], rows[3::4]):
        entries = split(members)
        roles_in_row = list(zip(entries[0::3], entries[1::3]))
        previous_edge = core[0] if edge == "west" else core[2]
        bottoms, tops = [], []
        for role, orientation in roles_in_row:
            if role not in found:
                continue
            c = components[found[role]]
            size = masters[c["master"]]
            check(c["status"] in ("FIXED", "FIRM"), f"{role} is not fixed")
            check(c["orient"] == ORIENTS[orientation], f"{role} is {c['orient']}, not {orientation}")
            if edge == "west":
                check(c["x"] >= previous_edge, f"{role} is not east of its row's previous macro")
                previous_edge = c["x"] + size["width"]
            else:
                check(c["x"] + size["width"] <= previous_edge, f"{role} is not west of its row's previous macro")
                previous_edge = c["x"]
            box = [c["x"], c["y"], c["x"] + size["width"], c["y"] + size["height"]]
            check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                  f"{role} lies outside the core")
            check(all(abs(v * 1000 - round(v * 1000 / 5) * 5) < 1e-3 for v in box[:2]),
                  f"{role} is off the manufacturing grid")
            top = (box[3] - offset) / gcell
            check(abs(top - round(top)) * gcell < 0.02, f"{role}'s top edge is not {offset} um above a gcell line")
            check(not overlaps(box, keepout), f"{role} reaches into the keep-out")
            bottoms.append(box[1])
            tops.append(box[3])
        if bottoms:
            check(min(bottoms) >= previous_top, f"row {row} is not north of the row below")
            previous_top = max(tops)
    names = list(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            boxes = [[components[n]["x"], components[n]["y"],
                      components[n]["x"] + masters[components[n]["master"]]["width"],
                      components[n]["y"] + masters[components[n]["master"]]["height"]] for n in (a, b)]
            check(not overlaps(*boxes), f"macros {a} and {b} overlap")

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
    east = [name for name in pins if re.match(r"(cmd|res|evt)_", name)]
    check(len(west) == 776, f"the west edge carries {len(west)} header ports, not 776")
    for name in pins:
        if pins[name]["x"] is None or name in split(settings["supply_nets"]):
            continue
        wanted = "west" if name.startswith("hdr_") else "east" if name in east else "south"
        check(side(pins[name]) == wanted, f"port {name} is on the {side(pins[name])} edge, not the {wanted}")
    heights = [pins[name]["y"] for name in west if name in pins and pins[name]["y"] is not None]
    check(all(a > b for a, b in zip(heights, heights[1:])), "the west edge's ports are not in the written order")
    middle = (core[1] + core[3]) / 2
    high = [name for name in east if pins[name]["y"] is not None and pins[name]["y"] > middle]
    check(not high, f"{len(high)} host, result and event ports lie in the northern half")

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
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        stage = next_stage(net) if net else None
        while stage and stage[0] != "PIN" and stage[0] not in seen and len(members) <= len(registers):
            seen.add(stage[0])
            members.append(stage[0])
            out = pin_net.get((stage[0], "Q")) or pin_net.get((stage[0], "Q_N"))
            stage = next_stage(out) if out else None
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
    print(f"scan: {len(lengths)} chains of {', '.join(map(str, lengths))} registers")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
