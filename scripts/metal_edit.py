#!/usr/bin/env python3
"""Apply an edit of connections to a routed DEF for a change made in metal alone. Each listed pin moves to its new
net, or leaves its net when the new net is null. A net that only loses pins keeps its wiring less the branch to each
lost pin: the pieces at the pin go, then every piece left with a free end, back to the junction with the rest of the
net. A net that gains a pin, and every new net, loses its wiring and is routed again. An edit is refused where it
touches a clock net, where a branch or its junction is an li1 wire, where a rerouted net has li1 wires, or where
the trimmed net would no longer join its pins or would still touch the lost pin. Besides the edited DEF, a held
DEF is written for the router, in which every net but the changed ones is special wiring with its shapes."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

from metal_def import (Def, DefError, Geometry, Lef, clock_net, net_text, overlap, piece_length, split_wires, touches,
                       write_piece)


class Refused(Exception):
    pass


def components(count, links):
    parent = list(range(count))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first, second in links:
        parent[find(first)] = find(second)
    return [find(item) for item in range(count)]


def joined(pieces, pins, geometry):
    """Whether the pieces join every pin, with the pieces' and pins' shapes overlapping on a layer."""
    if len(pins) < 2:
        return True
    shapes = [geometry.shapes(piece) for piece in pieces] + [pin_shapes for pin_shapes in pins.values()]
    links = []
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if touches(shapes[first], shapes[second]):
                links.append((first, second))
    roots = components(len(shapes), links)
    return len(set(roots[len(pieces):])) == 1


def trim(name, net, lost, kept, geometry):
    """The pieces left after the branches to the lost pins are cut, and the pieces cut."""
    pieces = split_wires(net["pieces"])
    kept_shapes = {pin: geometry.pin_shapes(*pin) for pin in kept}
    if not joined(pieces, kept_shapes | {pin: geometry.pin_shapes(*pin) for pin in lost}, geometry):
        raise Refused(f"net {name}: its wiring as read does not join its pins")
    shapes = [geometry.shapes(piece) for piece in pieces]
    alive = set(range(len(pieces)))
    removed = []

    def cut(index, reason):
        piece = pieces[index]
        if piece[0] == "wire" and piece[1] == "li1":
            raise Refused(f"net {name}: the branch to {reason} runs on li1 ({write_piece(piece, geometry)}), "
                          "and no li1 wire may be removed")
        alive.discard(index)
        removed.append(index)

    frontier = set()
    for pin in lost:
        pin_shapes = geometry.pin_shapes(*pin)
        at_pin = [index for index in alive if touches(shapes[index], pin_shapes)]
        if not at_pin:
            raise Refused(f"net {name}: no wiring reaches pin {pin[0]} {pin[1]}")
        for index in at_pin:
            cut(index, f"{pin[0]} {pin[1]}")
        frontier.update(at_pin)
    kept_all = [shape for pin_shapes in kept_shapes.values() for shape in pin_shapes]
    while frontier:
        neighbours = set()
        for index in frontier:
            neighbours.update(other for other in alive if touches(shapes[index], shapes[other]))
        frontier = set()
        for index in sorted(neighbours):
            if index not in alive:
                continue
            for end in geometry.ends(pieces[index]):
                anchored = touches(end, kept_all) or any(
                    other != index and touches(end, shapes[other]) for other in alive)
                if not anchored:
                    cut(index, "a lost pin")
                    frontier.add(index)
                    break
    # a patch that filled a notch beside a cut piece goes with it, or it is left as a sliver
    for index in list(removed):
        for other in sorted(alive):
            if pieces[other][0] == "rect" and touches(shapes[index], shapes[other]):
                alive.discard(other)
                removed.append(other)
    for index in removed:
        for other in alive:
            piece = pieces[other]
            if piece[0] == "wire" and piece[1] == "li1" and touches(shapes[index], shapes[other]):
                raise Refused(f"net {name}: the junction of a cut branch lies on li1 "
                              f"({write_piece(piece, geometry)}), and no li1 wire may change")
    left = [pieces[index] for index in sorted(alive)]
    for pin in lost:
        pin_shapes = geometry.pin_shapes(*pin)
        for index in alive:
            if touches(shapes[index], pin_shapes):
                raise Refused(f"net {name}: {write_piece(pieces[index], geometry)} still touches pin {pin[0]} "
                              f"{pin[1]} after the cut, because it also carries the net to other pins")
    if not joined(left, kept_shapes, geometry):
        raise Refused(f"net {name}: the cut leaves its remaining pins apart")
    # A lost pin with its own met1 was the net's until now, so the net's met1 could pass it closer than the spacing
    # between two nets.
    spacing = geometry.lef.units(0.14)
    for pin in lost:
        for layer, rect in geometry.pin_shapes(*pin):
            if layer != "met1":
                continue
            grown = (rect[0] - spacing + 1, rect[1] - spacing + 1, rect[2] + spacing - 1, rect[3] + spacing - 1)
            for index in alive:
                if any(other_layer == "met1" and overlap(grown, other) for other_layer, other in shapes[index]):
                    raise Refused(f"net {name}: {write_piece(pieces[index], geometry)} stays closer to the met1 of "
                                  f"pin {pin[0]} {pin[1]} than the met1 spacing")
    return left, [pieces[index] for index in sorted(removed)]


def even_rects(rect):
    """A rectangle as one or two overlapping ones with an even side each: the DEF reader takes a special net's
    rectangle as a path along its centre and refuses one whose sides are both odd."""
    x1, y1, x2, y2 = rect
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [rect]
    if x2 - x1 >= 3:
        return [(x1, y1, x2 - 1, y2), (x2 - 2, y1, x2, y2)]
    if y2 - y1 >= 3:
        return [(x1, y1, x2, y2 - 1), (x1, y2 - 2, x2, y2)]
    raise DefError(f"a shape of {x2 - x1} by {y2 - y1} database units cannot be held")


def special_text(name, net, geometry):
    """A held net as special wiring: each wire and patch as a rectangle, each via in place."""
    parts = [f"( {inst} {pin} )" for inst, pin in net["connections"]]
    lines = [f"    - {name} " + " ".join(parts) + f" + USE {net['use']}"]
    vias = []
    for piece in net["pieces"]:
        if piece[0] == "via":
            vias.append(piece)
            continue
        for layer, rect in geometry.shapes(piece):
            for x1, y1, x2, y2 in even_rects(rect):
                lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for index, piece in enumerate(vias):
        lead = "+ ROUTED" if index == 0 else "NEW"
        layer, rest = write_piece(piece, geometry).split(None, 1)
        lines.append(f"      {lead} {layer} 0 {rest}")
    lines[-1] += " ;"
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF to edit")
    parser.add_argument("--edit", help="edit file (JSON)")
    parser.add_argument("--reroute", nargs="*", default=[], help="nets to route again without a change of pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edited DEF")
    parser.add_argument("--held", required=True, help="DEF for the router, with every other net held")
    parser.add_argument("--report", required=True, help="changed and trimmed nets (JSON)")
    parser.add_argument("--changed-list", help="changed nets, one a line")
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        lef = Lef(args.lef, design.dbu)
        geometry = Geometry(lef, design)
        edit = {"moves": [], "new_nets": []}
        if args.edit:
            edit_path = Path(args.edit)
            if not edit_path.is_file():
                raise Refused(f"edit file {args.edit} is missing")
            edit = json.loads(edit_path.read_text())
        changes = apply(design, lef, geometry, edit, args.reroute + edit.get("release", []))
    except (Refused, DefError) as error:
        sys.exit(f"metal edit refused: {error}")

    write_outputs(design, geometry, changes, args)


def apply(design, lef, geometry, edit, reroute):
    nets = design.nets
    owner = {}
    for name, net in nets.items():
        for connection in net["connections"]:
            owner[connection] = name
    new_nets = list(edit.get("new_nets", []))
    for name in new_nets:
        if name in nets:
            raise Refused(f"new net {name} already exists")
    connections = {name: list(net["connections"]) for name, net in nets.items()}
    for name in new_nets:
        connections[name] = []
    gained = set(new_nets)
    lost = defaultdict(list)
    disconnected = []
    moved = set()
    for move in edit.get("moves", []):
        inst, pin, target = move["inst"], move["pin"], move.get("net")
        if inst not in design.components:
            raise Refused(f"instance {inst} is not in the DEF")
        master = lef.masters.get(design.components[inst][0])
        if master is None or pin not in master["pins"]:
            raise Refused(f"{inst} has no pin {pin}")
        if master["pins"][pin]["use"] in ("POWER", "GROUND"):
            raise Refused(f"{inst} {pin} is a supply pin")
        if (inst, pin) in moved:
            raise Refused(f"{inst} {pin} is moved twice")
        moved.add((inst, pin))
        if target is not None and target not in connections:
            raise Refused(f"net {target} of {inst} {pin} is neither in the DEF nor among the new nets")
        source = owner.get((inst, pin))
        if source == target:
            raise Refused(f"{inst} {pin} is on {target} already")
        if source is not None:
            connections[source].remove((inst, pin))
            lost[source].append((inst, pin))
        if target is None:
            disconnected.append(f"{inst} {pin}")
        else:
            connections[target].append((inst, pin))
            gained.add(target)
    for name in reroute:
        if name not in nets:
            raise Refused(f"net {name} to route again is not in the DEF")
        gained.add(name)

    for name in sorted(gained | set(lost)):
        if name in nets and clock_net(nets[name], design, lef):
            what = "gain" if name in gained else "lose"
            raise Refused(f"clock net {name} would {what} a pin and be routed again; a clock net is never touched")

    changed = sorted(gained)
    for name in changed:
        if name not in nets:
            continue
        for piece in nets[name]["pieces"]:
            layers = [piece[1]] if piece[0] != "via" else geometry.via_layers(piece[1])
            if piece[0] != "via" and piece[1] == "li1" or set(layers) & {"met5", "via4"}:
                raise Refused(f"net {name} is routed again but has {write_piece(piece, geometry)}, "
                              "which may not change")

    trimmed = {}
    for name in sorted(set(lost) - gained):
        net = nets[name]
        left, removed = trim(name, net, lost[name], connections[name], geometry)
        trimmed[name] = {"pins": [f"{inst} {pin}" for inst, pin in lost[name]], "left": left, "removed": removed}
    return {"connections": connections, "changed": changed, "trimmed": trimmed, "disconnected": disconnected,
            "new_nets": new_nets, "lost": lost}


def write_outputs(design, geometry, changes, args):
    nets = design.nets
    connections = changes["connections"]
    changed = set(changes["changed"])
    trimmed = changes["trimmed"]
    order = design.net_order + changes["new_nets"]
    net_start, net_end = design.bounds["NETS"]

    edited = []
    for name in order:
        net = nets.get(name, {"use": "SIGNAL", "pieces": [], "connections": []})
        if name in changed:
            edited.append(net_text(name, connections[name], net["use"], [], geometry))
        elif name in trimmed:
            edited.append(net_text(name, connections[name], net["use"], trimmed[name]["left"], geometry))
        elif name in changes["lost"] or connections[name] != net["connections"]:
            edited.append(net_text(name, connections[name], net["use"], net["pieces"], geometry))
        else:
            edited.append(net["text"])
    lines = design.lines[:net_start] + [f"NETS {len(order)} ;"] + edited + design.lines[net_end:]
    Path(args.out).write_text("\n".join(lines) + "\n")

    held = []
    for name in order:
        if name in changed:
            continue
        net = dict(nets[name])
        net["connections"] = connections[name]
        if name in trimmed:
            net["pieces"] = trimmed[name]["left"]
        held.append(special_text(name, net, geometry))
    routed = [net_text(name, connections[name], nets.get(name, {"use": "SIGNAL"})["use"], [], geometry)
              for name in order if name in changed]
    special_start, special_end = design.bounds["SPECIALNETS"]
    power = design.lines[special_start + 1:special_end]
    power_count = int(design.lines[special_start].split()[1])
    lines = (design.lines[:special_start] + [f"SPECIALNETS {power_count + len(held)} ;"] + power + held
             + design.lines[special_end:net_start] + [f"NETS {len(routed)} ;"] + routed + design.lines[net_end:])
    Path(args.held).write_text("\n".join(lines) + "\n")

    report = {
        "changed": sorted(changed),
        "new_nets": changes["new_nets"],
        "trimmed": {name: {"pins": entry["pins"],
                           "removed": [write_piece(piece, geometry) for piece in entry["removed"]],
                           "removed_length": sum(piece_length(piece) for piece in entry["removed"]) / design.dbu}
                    for name, entry in trimmed.items()},
        "disconnected": changes["disconnected"],
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    if args.changed_list:
        Path(args.changed_list).write_text("".join(f"{name}\n" for name in sorted(changed)))
    print(f"changed nets, routed again: {len(changed)}")
    for name in sorted(changed):
        pins = len(connections[name])
        print(f"  {name}: {pins} pins{' (new)' if name in changes['new_nets'] else ''}")
    print(f"trimmed nets, held less their cut branches: {len(trimmed)}")
    for name, entry in report["trimmed"].items():
        print(f"  {name}: lost {', '.join(entry['pins'])}; {len(entry['removed'])} pieces cut, "
              f"{entry['removed_length']:.2f} um of wire")
    print(f"disconnected pins: {len(changes['disconnected'])}")
    for pin in changes["disconnected"]:
        print(f"  {pin}")


if __name__ == "__main__":
    main()
