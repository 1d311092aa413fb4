#!/usr/bin/env python3
"""Places on the routed wires of a metal-only change where a spare buffer should take the far loads of a long net.

Each changed net's wiring is read as a graph (wires split where another wire or a via meets them, vias joining
their layers, pins joined where a contact or wire lands on them), and the routed length from the driver to each
load is measured along it. Where it exceeds the length given, the net is cut at the point of its routed path,
no farther than that length from the driver, that lies nearest a free spare buffer, and the loads beyond the point
go to the buffer; the part behind the buffer is measured again from the buffer. The cuts are written as JSON for
the spare assignment, which takes for each the usable buffer nearest the point."""

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

from metal_def import Def, DefError, Geometry, Lef

BUFFER_MASTERS = re.compile(r"__(buf|mux2|dlygate4sd3)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def unescaped(name):
    return name.replace("\\", "")


def wiring_graph(net, geometry, step):
    """Nodes (layer, x, y) and edges with lengths in database units, with points every step along the wires."""
    wires = []
    nodes = set()
    edges = defaultdict(list)
    for piece in net["pieces"]:
        if piece[0] == "wire":
            _, layer, x1, y1, x2, y2, _, _ = piece
            wires.append((layer, x1, y1, x2, y2))
            nodes.add((layer, x1, y1))
            nodes.add((layer, x2, y2))
        elif piece[0] == "via":
            _, name, x, y = piece
            layers = [layer for layer in geometry.via_layers(name) if geometry.layer_type(layer) == "ROUTING"]
            for lower, upper in zip(layers, layers[1:]):
                edges[(lower, x, y)].append(((upper, x, y), 0))
                edges[(upper, x, y)].append(((lower, x, y), 0))
                nodes.add((lower, x, y))
                nodes.add((upper, x, y))
        else:
            _, layer, x, y = piece[:4]
            nodes.add((layer, x, y))
    by_layer = defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node)
    for layer, x1, y1, x2, y2 in wires:
        on = sorted(node for node in by_layer[layer]
                    if min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2)
                    and (node[1] == x1 == x2 or node[2] == y1 == y2))
        for first, second in zip(on, on[1:]):
            # points every step along a long wire, so that a cut may fall inside it
            length = abs(first[1] - second[1]) + abs(first[2] - second[2])
            count = max(1, length // step)
            points = [first] + [(layer, first[1] + (second[1] - first[1]) * index // count,
                                 first[2] + (second[2] - first[2]) * index // count) for index in range(1, count)] \
                + [second]
            for a, b in zip(points, points[1:]):
                piece = abs(a[1] - b[1]) + abs(a[2] - b[2])
                edges[a].append((b, piece))
                edges[b].append((a, piece))
    return nodes, edges


def pin_nodes(nodes, shapes, slack):
    found = []
    for node in nodes:
        for layer, rect in shapes:
            if node[0] == layer and rect[0] - slack <= node[1] <= rect[2] + slack \
                    and rect[1] - slack <= node[2] <= rect[3] + slack:
                found.append(node)
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="nets that the change routed, one a line")
    parser.add_argument("--length", type=float, required=True, help="longest routed way in um from a driver to its "
                        "loads before a buffer")
    parser.add_argument("--report", help="the spare assignment's report, whose left-out spares are not counted")
    parser.add_argument("--out", required=True, help="cuts in JSON")
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        lef = Lef(args.lef, design.dbu)
        geometry = Geometry(lef, design)
        changed = open(args.changed).read().split()
    except (DefError, OSError) as error:
        print(f"metal_cuts: cannot run: {error}", file=sys.stderr)
        return 2
    dbu = design.dbu
    limit = args.length * dbu

    left_out = set()
    if args.report:
        try:
            text = open(args.report).read()
        except OSError as error:
            print(f"metal_cuts: cannot run: {error}", file=sys.stderr)
            return 2
        left_out = set(re.findall(r"^  (spare_g\w+): ", text, re.M))
    # free spare buffers: no net on their output
    connected = set()
    for net in design.nets.values():
        for inst, pin in net["connections"]:
            connected.add((inst, pin))
    spares = []
    for name, (master, location, orient) in design.components.items():
        if name.startswith("spare_g") and BUFFER_MASTERS.search(master) and location is not None \
                and (name, "X") not in connected and name not in left_out:
            width, height = lef.masters[master]["size"]
            spares.append((location[0] + width // 2, location[1] + height // 2))

    def spare_distance(node):
        return min(abs(node[1] - x) + abs(node[2] - y) for x, y in spares) if spares else float("inf")

    cuts = []
    unread = []
    for name in changed:
        net = design.nets.get(name)
        if net is None or not net["pieces"]:
            continue
        nodes, edges = wiring_graph(net, geometry, round(10 * dbu))
        pins = {}
        driver = None
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            shapes = [(layer, rect) for layer, rect in geometry.pin_shapes(inst, pin)]
            found = pin_nodes(nodes, shapes, 0) or pin_nodes(nodes, shapes, round(0.5 * dbu))
            if not found:
                unread.append(f"{unescaped(name)}: {unescaped(inst)} {pin}")
                continue
            pins[(inst, pin)] = found
            if pin in OUTPUT_PINS and not inst.startswith("PIN"):
                master = design.components[inst][0]
                if lef.masters[master]["pins"][pin].get("direction", "OUTPUT") != "INPUT":
                    driver = (inst, pin)
        if driver is None:
            continue
        # distances from the driver, and the tree of shortest ways
        distance = {node: 0 for node in pins[driver]}
        parent = {node: None for node in pins[driver]}
        queue = [(0, node) for node in pins[driver]]
        heapq.heapify(queue)
        while queue:
            length, node = heapq.heappop(queue)
            if length > distance.get(node, float("inf")):
                continue
            for other, step in edges.get(node, []):
                if length + step < distance.get(other, float("inf")):
                    distance[other] = length + step
                    parent[other] = node
                    heapq.heappush(queue, (length + step, other))
        loads = {}
        for connection, found in pins.items():
            if connection == driver:
                continue
            reached = [node for node in found if node in distance]
            if not reached:
                unread.append(f"{unescaped(name)}: {unescaped(connection[0])} {connection[1]} is not reached")
                continue
            loads[connection] = min(reached, key=lambda node: distance[node])

        def path(node):
            way = []
            while node is not None:
                way.append(node)
                node = parent[node]
            return way[::-1]

        # cut again and again from the last cut, farthest load first
        start = 0
        behind = dict(loads)
        while behind:
            farthest = max(behind, key=lambda connection: distance[behind[connection]])
            if distance[behind[farthest]] - start <= limit:
                break
            way = [node for node in path(behind[farthest]) if start < distance[node] <= start + limit]
            if not way:
                break
            # at least half the length on from the last cut, where a spare is nearest
            onward = [node for node in way if distance[node] - start >= limit / 2] or way
            point = min(onward, key=lambda node: (spare_distance(node), -distance[node], node))
            ways = {connection: path(node) for connection, node in behind.items()}
            beyond = {connection: node for connection, node in behind.items() if point in ways[connection]}
            if not beyond:
                break
            cuts.append({"net": unescaped(name), "at": [point[1] / dbu, point[2] / dbu],
                         "from_driver_um": round((distance[point] - start) / dbu, 1),
                         "beyond_um": round((distance[behind[farthest]] - distance[point]) / dbu, 1),
                         "loads": [[unescaped(inst), pin] for inst, pin in sorted(beyond)]})
            start = distance[point]
            behind = beyond
    if unread:
        print("metal_cuts: cannot run: pins not found on their net's wiring: " + "; ".join(unread[:8]),
              file=sys.stderr)
        return 2
    with open(args.out, "w") as handle:
        json.dump(cuts, handle, indent=1)
        handle.write("\n")
    for cut in cuts:
        print(f"{cut['net']}: cut at {cut['at'][0]:.1f} {cut['at'][1]:.1f}, {cut['from_driver_um']:.0f} um from "
              f"the driver or last cut, {cut['beyond_um']:.0f} um beyond, {len(cut['loads'])} loads")
    print(f"{len(cuts)} cuts on {len({cut['net'] for cut in cuts})} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
