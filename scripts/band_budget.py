#!/usr/bin/env python3
"""Band budget of a macro arrangement: nets that must cross each cut against the routing tracks it offers."""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import networkx

# signal layers by direction, with their pitches (um)
HORIZONTAL = {"met1": 0.34, "met3": 0.68}
VERTICAL = {"met2": 0.46, "met4": 0.92}
# share of a layer's tracks left for signals over rows with cells (rails and pin access on met1, pin access on
# met2), and over rows that the placement keeps empty (rails only)
ROW_SHARE = {"met1": 0.5, "met2": 0.7, "met3": 1.0, "met4": 1.0}
EMPTY_ROW_SHARE = {"met1": 0.8, "met2": 0.95, "met3": 1.0, "met4": 1.0}
ROW_HEIGHT = 2.72
# nets with more pins than this (clocks, resets, scan enable) are built as trees and left out
FANOUT_LIMIT = 40
GRID = 20.0
# a span against the core edge narrower than this is a channel along the edge
EDGE_CHANNEL = 100.0


def fail(message):
    print(f"band budget: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, flags=re.S):
                rect = re.search(r"LAYER (\S+) ;\s*RECT ([-\d. ]+) ;", pin_body)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.group(2).split())
                    pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        fail(f"no macro in {' '.join(paths)}")
    return macros


def transform(orientation, width, height, x, y):
    """A point of a macro's own frame in a placed instance, from its lower-left corner, and the placed size."""
    table = {
        "N": (x, y, width, height), "S": (width - x, height - y, width, height),
        "FN": (width - x, y, width, height), "FS": (x, height - y, width, height),
        "W": (height - y, x, height, width), "E": (y, width - x, height, width),
        "FW": (y, x, height, width), "FE": (height - y, width - x, height, width),
    }
    if orientation not in table:
        fail(f"unknown orientation {orientation}")
    return table[orientation]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, flags=re.M):
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    components = {}
    for line in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", line, flags=re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[unescape(match.group(1))] = (match.group(2), location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    pins = {}
    for block in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            pins[unescape(name.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        elif name:
            fail(f"pin {name.group(1)} has no place")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S).group(1)
    nets = {}
    for block in section.split(";\n"):
        name = re.match(r"\s*- (\S+)", block)
        if name:
            nets[unescape(name.group(1))] = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", block)]
    if not rows or not components or not nets:
        fail(f"{path} lacks rows, components or nets")
    return rows, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with macros and pins placed")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF, for the areas of the groups")
    parser.add_argument("--arrangement", required=True, help="JSON of the arrangement that the floorplan wrote")
    parser.add_argument("--density", type=float, default=0.6, help="placement density of the logic")
    parser.add_argument("--limit", type=float, default=0.70)
    parser.add_argument("--step", type=float, default=10.0, help="spacing of the cuts (um)")
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    arrangement = json.loads(Path(args.arrangement).read_text())
    lef = read_lef(args.lef)
    cell_size = {name: (width, height) for name, (width, height, _) in read_lef([args.cell_lef]).items()}
    rows, components, io_pins, nets = read_def(args.def_file)
    core = arrangement["core"]
    keepout = arrangement["keepout"]
    reserved_share = 1.0 - 1.0 / arrangement["reserved_every"]
    stripe_share = 1.0 - arrangement["stripe_blocked"] / arrangement["stripe_pitch"]

    # macros and the place of every macro pin
    macros = {}
    pin_place = {}
    for name, (master, location) in components.items():
        if master not in lef:
            continue
        if location is None:
            fail(f"macro {name} is not placed")
        width, height, pins = lef[master]
        x0, y0, orientation = location
        for pin, (px, py) in pins.items():
            dx, dy, _, _ = transform(orientation, width, height, px, py)
            pin_place[(name, pin)] = (x0 + dx, y0 + dy)
        _, _, placed_width, placed_height = transform(orientation, width, height, 0, 0)
        macros[name] = (x0, y0, x0 + placed_width, y0 + placed_height)
    if len(macros) != arrangement["macro_count"]:
        fail(f"{len(macros)} macros placed, {arrangement['macro_count']} expected")

    def macro_label(inst):
        parts = inst.split(".")
        return ".".join(parts[:-2]) if len(parts) > 2 else inst

    def edge_side(inst, point):
        x1, y1, x2, y2 = macros[inst]
        distances = {"west": point[0] - x1, "east": x2 - point[0], "south": point[1] - y1, "north": y2 - point[1]}
        return min(distances, key=distances.get)

    # logic groups: named cells by the longest pattern they match, the rest by their neighbours
    patterns = [(pattern, group["name"]) for group in arrangement["groups"] for pattern in group["patterns"]]
    group_of = {}
    for name, (master, location) in components.items():
        if name in macros or "tapvpwrvgnd" in master:
            continue
        if master not in cell_size:
            fail(f"no size for {master}")
        matched = [(len(pattern), group) for pattern, group in patterns if fnmatch.fnmatchcase(name, pattern)]
        group_of[name] = max(matched)[1] if matched else None
    regions = arrangement["regions"]
    region_of_group = {group["name"]: group["region"] for group in arrangement["groups"]}
    for group in set(g for g in group_of.values() if g):
        if group not in region_of_group or region_of_group[group] not in regions:
            fail(f"group {group} has no region")

    # Cells without a name go to a region by minimum cut: the fewest nets between the named cells of one region
    # and those of the others, with every macro pin held by the region of its macro's group and every port by the
    # region nearest it. That many nets at least join the regions however the placer arranges the logic.
    def nearest_region(point):
        def gap(box):
            return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))
        return min(regions, key=lambda name: gap(regions[name]))

    region_of = {name: region_of_group[group] for name, group in group_of.items() if group}

    # a macro's pins are held by the region of the group its name falls in
    macro_region = {}
    for inst in macros:
        matched = [(len(pattern), group) for pattern, group in patterns if fnmatch.fnmatchcase(inst, pattern)]
        if not matched:
            fail(f"macro {inst} is in no group")
        macro_region[inst] = region_of_group[max(matched)[1]]
    anchors = defaultdict(set)
    for name, region in region_of.items():
        anchors[region].add(name)
    small = {net: terms for net, terms in nets.items() if 2 <= len(terms) <= FANOUT_LIMIT}
    for net, terms in small.items():
        for inst, pin in terms:
            if inst == "PIN" and pin in io_pins:
                anchors[nearest_region(io_pins[pin])].add(("port", pin))
            elif (inst, pin) in pin_place:
                anchors[macro_region[inst]].add((inst, pin))
    claims = defaultdict(list)
    for region in regions:
        graph = networkx.DiGraph()
        for net, terms in small.items():
            graph.add_edge(("in", net), ("out", net), capacity=1)
            for inst, pin in terms:
                node = ("port", pin) if inst == "PIN" else (inst, pin) if (inst, pin) in pin_place else inst
                graph.add_edge(node, ("in", net))
                graph.add_edge(("out", net), node)
        for other, members in anchors.items():
            for member in members:
                if graph.has_node(member):
                    if other == region:
                        graph.add_edge("source", member)
                    else:
                        graph.add_edge(member, "sink")
        _, (reached, _) = networkx.minimum_cut(graph, "source", "sink")
        for name in group_of:
            if name not in region_of and name in reached:
                claims[name].append(region)
    cell_nets = defaultdict(list)
    for net, terms in small.items():
        for inst, _ in terms:
            if inst in group_of:
                cell_nets[inst].append(net)
    for name, claimed in claims.items():
        if len(claimed) == 1:
            region_of[name] = claimed[0]
    for _ in range(100):
        found = {}
        for name in [n for n in group_of if n not in region_of]:
            votes = Counter(region_of[inst] for net in cell_nets[name] for inst, _ in nets[net] if inst in region_of)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        region_of.update(found)
    loose = [n for n in group_of if n not in region_of]
    for name in loose:
        del group_of[name]
    for name in group_of:
        if group_of[name] is None:
            group_of[name] = f"unnamed, {region_of[name]}"
            region_of_group[group_of[name]] = region_of[name]
    groups = sorted(set(group_of.values()))
    loose_set = set(loose)
    area = Counter()
    for name, group in group_of.items():
        width, height = cell_size[components[name][0]]
        area[group] += width * height

    # nets by their ends: macro pins and ports as points, logic as groups
    net_ends = []
    for net, terms in nets.items():
        if len(terms) > FANOUT_LIMIT:
            continue
        points = []
        members = set()
        labels = set()
        macro_pins = []
        ports = []
        for inst, pin in terms:
            if inst == "PIN":
                if pin not in io_pins:
                    fail(f"net {net} reaches unknown port {pin}")
                points.append(io_pins[pin])
                ports.append(io_pins[pin])
                labels.add("port " + re.sub(r"\[\d+\]$", "", pin))
            elif (inst, pin) in pin_place:
                place = pin_place[(inst, pin)]
                points.append(place)
                side = edge_side(inst, place)
                macro_pins.append((inst, side, place))
                labels.add(f"{macro_label(inst)} {side}")
            elif inst in group_of:
                members.add(group_of[inst])
            elif inst not in loose_set:
                fail(f"net {net} reaches unknown {inst}")
        labels |= members
        if len(points) + len(members) >= 2:
            net_ends.append({"points": points, "members": sorted(members), "macro_pins": macro_pins,
                             "ports": ports, "kind": " - ".join(sorted(labels))})

    # Room for logic on a grid: the rows at the placement density. Each group stands in the square window of its
    # own area, nearest the mean of what its nets reach, among the windows whose rows can hold it; its cells fill
    # the window's rows evenly. Groups may share room, so this is the best case for each.
    columns = int(math.ceil((core[2] - core[0]) / GRID))
    lines = int(math.ceil((core[3] - core[1]) / GRID))
    room = defaultdict(float)
    for rx1, ry, rx2 in rows:
        j = int((ry + ROW_HEIGHT / 2 - core[1]) // GRID)
        for i in range(int((rx1 - core[0]) // GRID), int((rx2 - core[0]) // GRID) + 1):
            x1 = max(rx1, core[0] + i * GRID)
            x2 = min(rx2, core[0] + (i + 1) * GRID)
            if x2 > x1:
                room[(i, j)] += (x2 - x1) * ROW_HEIGHT * args.density
    def square_centre(i, j):
        return core[0] + (i + 0.5) * GRID, core[1] + (j + 0.5) * GRID

    # A group stands at the middle of its region's rows, and a net crosses a cut when it has ends on both sides.
    # A region whose rows can't hold its groups' cells fails.
    region_room = {}
    region_need = Counter()
    overfull = []
    if sum(room.values()) < sum(area.values()):
        overfull.append(f"the rows hold {sum(room.values()):.0f} um2 of cells at {args.density:.0%}, the logic "
                        f"needs {sum(area.values()):.0f}")
    for group in groups:
        region_need[region_of_group[group]] += area[group]
    for name, (x1, y1, x2, y2) in regions.items():
        inside = {key: value for key, value in room.items() if x1 <= square_centre(*key)[0] <= x2
                  and y1 <= square_centre(*key)[1] <= y2}
        region_room[name] = inside
        if sum(inside.values()) < region_need[name]:
            overfull.append(f"region {name} holds {sum(inside.values()):.0f} um2 of cells at {args.density:.0%}, "
                            f"its groups need {region_need[name]:.0f}")
    taken_by = {}
    centre = {}
    for group in groups:
        inside = region_room[region_of_group[group]]
        total = sum(inside.values())
        if not total:
            fail(f"region {region_of_group[group]} holds no rows")
        taken_by[group] = {key: value * area[group] / total for key, value in inside.items()}
        centre[group] = (sum(square_centre(*k)[0] * v for k, v in inside.items()) / total,
                         sum(square_centre(*k)[1] * v for k, v in inside.items()) / total)

    def spans(position, vertical):
        """Free spans along a cut, with the rows they hold and their tracks."""
        low, high = (core[1], core[3]) if vertical else (core[0], core[2])
        free = [(low, high)]
        for x1, y1, x2, y2 in list(macros.values()) + [tuple(keepout)]:
            if vertical:
                if not x1 < position < x2:
                    continue
                a, b = y1, y2
            else:
                if not y1 < position < y2:
                    continue
                a, b = x1, x2
            kept = []
            for s, e in free:
                if b <= s or a >= e:
                    kept.append((s, e))
                    continue
                if a > s:
                    kept.append((s, a))
                if b < e:
                    kept.append((b, e))
            free = kept
        result = []
        for s, e in free:
            if e - s < 0.5:
                continue
            if vertical:
                row_length = sum(min(e, ry + ROW_HEIGHT) - max(s, ry) for rx1, ry, rx2 in rows
                                 if rx1 <= position <= rx2 and ry + ROW_HEIGHT > s and ry < e)
            else:
                row_length = sum(min(e, rx2) - max(s, rx1) for rx1, ry, rx2 in rows
                                 if ry <= position <= ry + ROW_HEIGHT and rx2 > s and rx1 < e)
            # a band between stacked macros no higher than routing_band_max is kept free of logic
            kept = vertical and low < s and e < high and e - s - 2 * arrangement["macro_halo"] <= \
                arrangement["routing_band_max"]
            tracks = 0.0
            for layer, pitch in (HORIZONTAL if vertical else VERTICAL).items():
                share = reserved_share * stripe_share if layer == "met4" else 1.0
                row_share = EMPTY_ROW_SHARE[layer] if kept else ROW_SHARE[layer]
                tracks += (row_length * row_share + (e - s - row_length)) / pitch * share
            result.append({"from": s, "to": e, "rows": row_length, "tracks": tracks, "local": 0.0})
        return result

    def cut(position, vertical):
        axis = 0 if vertical else 1
        shares = {group: 1.0 if centre[group][axis] < position else 0.0 for group in groups}
        free = spans(position, vertical)
        demand = 0.0
        kinds = Counter()
        # the chance that a net's ends lie on both sides
        for end in net_ends:
            below = [1.0 if p[axis] < position else 0.0 for p in end["points"]] + [shares[m] for m in end["members"]]
            chance = 1.0 - math.prod(below) - math.prod(1.0 - b for b in below)
            if chance <= 1e-6:
                continue
            demand += chance
            kinds[end["kind"]] += chance

            # A macro pin fixes the span its net takes: the band its edge faces or, where the cut runs through its
            # own macro and the edge faces along the cut, the span beside that macro's nearer end.
            for inst, side, place in end["macro_pins"]:
                facing = (vertical and side in ("north", "south")) or (not vertical and side in ("east", "west"))
                if facing:
                    along = place[1 - axis] + (1.0 if side in ("north", "east") else -1.0)
                else:
                    box = macros[inst]
                    if not box[axis] < position < box[axis + 2]:
                        continue
                    others = [p[1 - axis] for p in end["points"] if p is not place] + \
                             [centre[m][1 - axis] for m in end["members"]]
                    middle = (box[1 - axis] + box[3 - axis]) / 2
                    above = others and sum(others) / len(others) > middle
                    along = box[3 - axis] + 1.0 if above else box[1 - axis] - 1.0
                span = next((s for s in free if s["from"] <= along <= s["to"]), None)
                if span is not None:
                    span["local"] += chance
                    break
            else:
                # A port that lies beside a macro the cut runs through, in the channel between that macro and
                # the core's edge, can only leave along that channel.
                for place in end["ports"]:
                    along = min(max(place[1 - axis], core[1 - axis]), core[3 - axis])
                    span = next((s for s in free if s["from"] <= along <= s["to"]), None)
                    if span is None or span["to"] - span["from"] >= EDGE_CHANNEL or not \
                            (span["from"] <= core[1 - axis] + 1.0 or span["to"] >= core[3 - axis] - 1.0):
                        continue
                    beside = [box for box in macros.values() if box[axis] < position < box[axis + 2]
                              and (abs(box[3 - axis] - span["from"]) < 1.0 or abs(box[1 - axis] - span["to"]) < 1.0)
                              and box[axis] <= place[axis] <= box[axis + 2]]
                    if beside:
                        span["local"] += chance
                        break
        # The nets free to take any span fill the spans to one level of use, as a router would even them out.
        capacity = sum(span["tracks"] for span in free)
        rest = max(0.0, demand - sum(span["local"] for span in free))
        low, high = 0.0, 100.0
        for _ in range(60):
            level = (low + high) / 2
            if sum(max(0.0, level * span["tracks"] - span["local"]) for span in free) < rest:
                low = level
            else:
                high = level
        for span in free:
            span["share"] = max(0.0, high * span["tracks"] - span["local"])
            span["use"] = (span["local"] + span["share"]) / span["tracks"] if span["tracks"] > 0 else math.inf
        use = demand / capacity if capacity > 0 else math.inf
        return {"position": position, "vertical": vertical, "nets": demand, "tracks": capacity, "use": use,
                "spans": free, "kinds": kinds, "worst": max([use] + [s["use"] for s in free])}

    def positions(low, high):
        count = int((high - low) / args.step)
        return [low + (i + 0.5) * (high - low) / count for i in range(count)]

    vertical_cuts = [cut(x, True) for x in positions(core[0], core[2])]
    horizontal_cuts = [cut(y, False) for y in positions(core[1], core[3])]

    # the stretch: where the most macros stand above one another
    def stacked(x):
        return sum(1 for b in macros.values() if b[0] < x < b[2])

    most = max(stacked(c["position"]) for c in vertical_cuts)
    stretch = [c for c in vertical_cuts if stacked(c["position"]) == most]
    stretch_worst = max(stretch, key=lambda c: c["worst"])

    out = [f"arrangement {arrangement['name']}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
           f"{len(net_ends)} nets between groups, macros and ports, limit {args.limit:.0%}", ""]
    out.append(f"{len(loose)} cells joined to no group are left out")
    out.append(f"{'group':<22}{'cells':>7}{'area (um2)':>12}  {'region':<12}{'centre (um)':>18}")
    sizes = Counter(group_of.values())
    for group in groups:
        out.append(f"{group:<22}{sizes[group]:>7}{area[group]:12.0f}  {region_of_group[group]:<12}{centre[group][0]:9.0f}"
                   f"{centre[group][1]:9.0f}")
    out.append("")
    for name, box in regions.items():
        out.append(f"region {name:<12} {box[0]:7.1f} {box[1]:7.1f} to {box[2]:7.1f} {box[3]:7.1f} um, rows for "
                   f"{sum(region_room[name].values()):7.0f} um2 of cells, groups {region_need[name]:7.0f}")
    out.extend(overfull)

    def describe(title, item):
        kind = "x" if item["vertical"] else "y"
        out.append("")
        out.append(f"{title}: {kind} = {item['position']:.1f} um, {item['nets']:.0f} nets on {item['tracks']:.0f} "
                   f"tracks, {item['use']:.0%}")
        out.append(f"    {'span (um)':<22}{'rows':>8}{'tracks':>8}{'local':>7}{'share':>8}{'use':>7}")
        for span in item["spans"]:
            flag = "  over" if span["use"] > args.limit else ""
            out.append(f"    {span['from']:8.1f} to {span['to']:8.1f}{span['rows']:8.1f}{span['tracks']:8.0f}"
                       f"{span['local']:7.0f}{span['share']:8.1f}{span['use']:7.0%}{flag}")
        out.append("    nets by what they join:")
        for label, count in item["kinds"].most_common(8):
            out.append(f"    {count:7.0f}  {label}")

    describe(f"stretch of {most} macros, x {stretch[0]['position']:.0f} to {stretch[-1]['position']:.0f} um, "
             f"worst cut", stretch_worst)
    for title, items in (("vertical cut", vertical_cuts), ("horizontal cut", horizontal_cuts)):
        for item in sorted(items, key=lambda c: -c["worst"])[:2]:
            describe(title, item)
    every = vertical_cuts + horizontal_cuts
    over = [c for c in every if c["worst"] > args.limit] + overfull
    out.append("")
    out.append(f"cuts over {args.limit:.0%}: {len(over) - len(overfull)} of {len(every)}; worst "
               f"{max(c['worst'] for c in every):.0%}; rows or regions over full: {len(overfull)}")
    out.append(f"BUDGET {arrangement['name']} {'fits' if not over else 'does not fit'}")
    text = "\n".join(out)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    sys.exit(0 if not over else 1)


if __name__ == "__main__":
    main()
