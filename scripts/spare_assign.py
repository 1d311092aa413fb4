#!/usr/bin/env python3
"""Assign a functional patch to the spare cells of a routed layout, for a change in metal alone.

Each cell that the patch adds is decomposed onto the spare functions and its parts are taken from the free spare
cells nearest to where the cell's connections pull it (a cell that closes a register's own loop beside that
register), the cells that reach the most changed registers first, then those of the longest paths. New loads far
from the net of the layout that they read take a spare buffer beside that net, long connections take spare
buffers on the way, and places that an earlier route of the change found too far from their drivers (--cuts)
take the usable buffer nearest them. Constant inputs of a decomposition stay on their group's tie net (0) or join
the tie cell's high output (1). A spare input whose tie branch runs on li1, or that the tie net reaches without a
contact from met1, cannot be freed in metal alone and its cell is left out. The result is the edit of the layout
(pins moved to nets) and a report; the script fails when the patch does not fit the spares within reach of where
its cells belong."""

import argparse
import itertools
import json
import re
import sys
from collections import Counter, defaultdict

import metal_def
import metal_edit
import spare_map
from spare_map import FUNCTIONS, OUTPUT_PINS, REGISTER, InputError, checked_decompositions, function_of

RELAXATION_ROUNDS = 40
# Spare types that serve as a buffer, with the input that takes the signal while the others stay tied low, and the
# um by which each counts as farther: a delay cell is slow, and serves only where nothing else is left.
BUFFER_TYPES = (("buf", "A", 0.0), ("mux2", "A0", 0.0), ("dlygate4sd3", "A", 150.0))
OUTPUT_OF = {"inv": "Y", "nand2": "Y", "nor2": "Y", "a21oi": "Y", "buf": "X", "dlygate4sd3": "X", "xor2": "X",
             "mux2": "X"}


def escaped(name):
    """A name as the DEF writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0].isdigit():
            chains[words[1].split("$", 1)[0]] = int(words[0])
    return chains


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch in JSON, from the functional ECO flow")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with spare groups")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for cell sizes")
    parser.add_argument("--chains", required=True, help="scan chain report of the layout")
    parser.add_argument("--reach", type=float, required=True, help="farthest a spare cell may stand from where its "
                        "patch cell belongs, in um (Manhattan)")
    parser.add_argument("--prefix", required=True, help="prefix of new net names")
    parser.add_argument("--window", type=float, default=15.0, help="half width in um of the square round a group "
                        "in which its wire is counted")
    parser.add_argument("--crowded", type=float, default=3500.0, help="um of met1 to met4 wire in the square above "
                        "which a group is crowded")
    parser.add_argument("--penalty", type=float, default=150.0, help="um by which a crowded group counts as farther")
    parser.add_argument("--leave-out", help="spares to leave out, one a line with its reason")
    parser.add_argument("--per-group", type=int, required=True, help="spare cells of one group that the patch may "
                        "use, so that its new wires do not crowd one place")
    parser.add_argument("--longest", type=float, required=True, help="longest wire in um that a connection of the "
                        "change may need before a spare buffer takes its far loads (Manhattan, cell centres)")
    parser.add_argument("--buffer-at", type=float, help="length in um above which a connection of the change takes "
                        "a spare buffer where one shortens its longest piece (Manhattan, cell centres); a connection "
                        "over --longest that no buffer shortens fails the assignment. Default: --longest")
    parser.add_argument("--part-cost", type=float, default=0.0, help="um of distance that a decomposition's "
                        "each further part costs, against the farthest part's distance from where the cell belongs")
    parser.add_argument("--tap-at", type=float, help="a new load of a net of the layout that lies farther than this "
                        "many um from the net's own pins is fed by a spare buffer near them (default: none)")
    parser.add_argument("--cuts", help="places on the routed wires of an earlier route of this change where a spare "
                        "buffer takes the loads beyond (from metal_cuts.py), in JSON")
    parser.add_argument("--cut-reach", type=float, default=80.0, help="farthest in um that a cut's buffer may stand "
                        "from its place")
    parser.add_argument("--edit", required=True, help="edit of the layout, in JSON")
    parser.add_argument("--unrouted", action="store_true", help="a layout before routing: the tie nets have no "
                        "wires, and whether an input can be freed is not checked")
    args = parser.parse_args()

    try:
        table = checked_decompositions()
        patch = json.load(open(args.patch))
        components, nets, units = spare_map.read_def(args.def_file)
        groups = spare_map.find_groups(components, nets, units)
        sizes = read_sizes(args.lef)
        chains = read_chains(args.chains)
    except (InputError, ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"spare_assign: cannot run: {error}", file=sys.stderr)
        return 2
    if not groups:
        print("SPARE ASSIGNMENT FAIL: the layout has no spare groups")
        return 1

    def centre(name):
        master, place = components[name]
        if place is None:
            raise InputError(f"{name} is not placed")
        width, height = sizes.get(master, (0.0, 0.0))
        return (place[0] / units + width / 2, place[1] / units + height / 2)

    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net

    # Spares that can be freed: the branch of the tie net to their inputs can be cut back to its junction with no
    # li1 wire cut or left at the junction, and the rest of the tie net still joins the group.
    if not args.unrouted:
        try:
            design = metal_def.Def(args.def_file)
            geometry = metal_def.Geometry(metal_def.Lef(args.lef, design.dbu), design)
        except metal_def.DefError as error:
            print(f"spare_assign: cannot run: {error}", file=sys.stderr)
            return 2

    def freeing_refused(group_name, lost):
        low_net = f"spare_{group_name}_lo"
        net = design.nets[low_net]
        kept = [connection for connection in net["connections"] if connection not in lost]
        try:
            metal_edit.trim(low_net, net, lost, kept, geometry)
        except metal_edit.Refused as error:
            return str(error)
        return None

    # Met1 around the spares, to find a place for a new contact on each pin that the change may use: the contact's
    # met1 pad, with the met1 spacing round it, must clear every other shape on met1.
    bucket = 5000
    met1 = defaultdict(list)
    spare_window = set()
    if not args.unrouted:
        for name, (master, location, orient) in design.components.items():
            if name.startswith("spare_g") and location is not None:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        spare_window.add((location[0] // bucket + dx, location[1] // bucket + dy))

    def build_met1():
        def add_shape(rect, owner):
            for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
                for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                    if (bx, by) in spare_window:
                        met1[(bx, by)].append((rect, owner))

        for net_name, net in design.nets.items():
            for piece in net["pieces"]:
                if piece[0] == "wire" and piece[1] != "met1":
                    continue
                for layer, rect in geometry.shapes(piece):
                    if layer == "met1":
                        add_shape(rect, (net_name, piece))
        for name, (master, location, orient) in design.components.items():
            if location is None or (location[0] // bucket, location[1] // bucket) not in spare_window:
                continue
            for pin_name in geometry.lef.masters.get(master, {}).get("pins", {}):
                for layer, rect in geometry.pin_shapes(name, pin_name):
                    if layer == "met1":
                        add_shape(rect, (name, pin_name))
            for layer, rect in geometry.obstruction_shapes(name):
                if layer == "met1":
                    add_shape(rect, (name, None))

    if not args.unrouted:
        build_met1()
    via_cut = geometry.lef.vias["L1M1_PR"]["mcon"][0] if not args.unrouted else None
    via_pads = [geometry.lef.vias["L1M1_PR"]["met1"][0]] if not args.unrouted else []
    via_pads += [(pad[1], pad[0], pad[3], pad[2]) for pad in via_pads]
    spacing = geometry.lef.units(0.14) if not args.unrouted else 0

    def blockers(inst, pin, ignored):
        """Nets whose met1 covers every place for a contact on the pin."""
        found = set()
        for layer, rect in geometry.pin_shapes(inst, pin):
            if layer != "li1":
                continue
            grown = (rect[0] - 2 * spacing - 300, rect[1] - 2 * spacing - 300, rect[2] + 2 * spacing + 300,
                     rect[3] + 2 * spacing + 300)
            for bx in range(grown[0] // bucket, grown[2] // bucket + 1):
                for by in range(grown[1] // bucket, grown[3] // bucket + 1):
                    for shape, owner in met1.get((bx, by), []):
                        if owner not in ignored and owner[0] in design.nets and metal_def.overlap(grown, shape):
                            found.add(owner[0])
        return sorted(found)

    def access_pads(inst, pin, ignored, first_only=False, extra=()):
        """Met1 pads of contacts on the pin that clear every other met1 shape by the spacing."""
        candidates = [rect for layer, rect in geometry.pin_shapes(inst, pin) if layer == "li1"]
        nearby = list(extra)
        for rect in candidates:
            for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
                for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                    nearby += [shape for shape, owner in met1.get((bx, by), [])
                               if owner not in ignored and owner != (inst, pin)]
        step = 5
        found = []
        for x1, y1, x2, y2 in candidates:
            for x in range(x1 - via_cut[0], x2 - via_cut[2] + 1, step):
                for y in range(y1 - via_cut[1], y2 - via_cut[3] + 1, step):
                    for a, b, c, d in via_pads:
                        pad = (x + a - spacing + 1, y + b - spacing + 1, x + c + spacing - 1, y + d + spacing - 1)
                        if not any(metal_def.overlap(pad, shape) for shape in nearby):
                            found.append((x + a, y + b, x + c, y + d))
                            if first_only:
                                return found
        return found

    def has_access(inst, pin, ignored, extra=()):
        return bool(access_pads(inst, pin, ignored, first_only=True, extra=extra))

    # Whether a spare serves with the given inputs taken off its tie and the rest left on it: the tie's branches to
    # them can be cut, and each of them and the output has a place for a contact beside what is left of the tie.
    usable_cache = {}

    def usable(spare, freed):
        if args.unrouted:
            return True
        key = (spare, frozenset(freed))
        if key in usable_cache:
            return usable_cache[key]
        low_net = f"spare_{spare.split('_')[1]}_lo"
        tie = design.nets[low_net]
        lost = [(spare, pin) for pin in freed]
        kept = [connection for connection in tie["connections"] if connection not in lost]
        result = True
        left = tie["pieces"]
        if lost:
            try:
                left, _ = metal_edit.trim(low_net, tie, lost, kept, geometry)
            except metal_edit.Refused:
                result = False
        if result:
            whole_tie = {(low_net, piece) for piece in tie["pieces"]}
            extra = [rect for piece in left for layer, rect in geometry.shapes(piece) if layer == "met1"]
            output = OUTPUT_OF.get(function_of(design.components[spare][0]))
            result = all(has_access(spare, pin, whole_tie, extra) for pin in list(freed) + ([output] if output else []))
        usable_cache[key] = result
        return result

    # spares that an earlier held-wire route could not reach, each with the route's reason
    left_out = {}
    if args.leave_out:
        for number, line in enumerate(open(args.leave_out).read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if name not in components or not reason.strip():
                print(f"spare_assign: cannot run: {args.leave_out}:{number}: no spare {name}, or no reason",
                      file=sys.stderr)
                return 2
            left_out[name] = reason.strip()
    free = defaultdict(list)
    for group_name, group in sorted(groups.items()):
        low_net = f"spare_{group_name}_lo"
        for cell in group["cells"]:
            name = cell["name"]
            if not cell["free"] or name in left_out:
                continue
            if not args.unrouted and not REGISTER.match(cell["function"]):
                inputs = [(name, pin) for pin, net in pins_of[name].items() if net == low_net]
                reason = freeing_refused(group_name, inputs)
                if reason:
                    left_out[name] = reason
                    continue
                if not usable(name, [pin for _, pin in inputs]):
                    left_out[name] = f"no place for a contact from met1 on a pin, with every input freed"
                    continue
            free[cell["function"]].append(name)
    spare_places = {name: centre(name) for names in free.values() for name in names}

    # patch cells and the places that pull them: the pins of the nets that they read and drive
    added = patch["add"]
    by_name = {cell["name"]: cell for cell in added}
    driver_of = {}
    loads_of = defaultdict(list)
    for cell in added:
        function = function_of(cell["master"])
        if function not in table:
            print(f"spare_assign: cannot run: no decomposition of {cell['master']} ({cell['name']})",
                  file=sys.stderr)
            return 2
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver_of[net] = cell["name"]
            else:
                loads_of[net].append(cell["name"])
    moved = defaultdict(list)
    for change in patch["reconnect"]:
        moved[change["net"]].append((change["instance"], change["pin"]))

    # a net of the layout pulls by its driver, a net of the patch by the pins moved onto it
    fixed_points = {}
    for net in set(loads_of) | set(driver_of) | set(moved):
        points = [centre(inst) for inst, pin in nets.get(net, []) if inst in components and pin in OUTPUT_PINS]
        points += [centre(inst) for inst, _ in moved.get(net, []) if inst in components]
        fixed_points[net] = points
    place = {}
    for cell in added:
        points = [point for net in cell["pins"].values() for point in fixed_points.get(net, [])]
        place[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else None
    # A cell that reads a register's output and drives the same register's input closes that register's own loop:
    # it belongs beside the register, so that only its other inputs come from afar.
    pinned = {}
    for cell in added:
        output = next(net for pin, net in cell["pins"].items() if pin in OUTPUT_PINS)
        for inst, pin in moved.get(output, []):
            if inst in components and any(net in cell["pins"].values() for output_pin, net in pins_of[inst].items()
                                          if output_pin in ("Q", "Q_N")):
                pinned[cell["name"]] = centre(inst)
    place.update(pinned)
    for _ in range(RELAXATION_ROUNDS):
        for cell in added:
            if cell["name"] in pinned:
                continue
            points = []
            for net in cell["pins"].values():
                points += fixed_points.get(net, [])
                points += [place[other] for other in loads_of.get(net, []) + [driver_of.get(net)]
                           if other and other != cell["name"] and place.get(other)]
            if points:
                place[cell["name"]] = (sum(x for x, _ in points) / len(points),
                                       sum(y for _, y in points) / len(points))
    if any(point is None for point in place.values()):
        print("spare_assign: cannot run: a patch cell has no connection to the layout", file=sys.stderr)
        return 2

    # depth of the longest path through each cell, so that long paths take the nearest spares
    def depth(name, seen=()):
        cell = by_name[name]
        inputs = [driver_of.get(net) for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
        return 1 + max([depth(other, seen + (name,)) for other in inputs if other and other not in seen] or [0])

    def height(name, seen=()):
        output = next(net for pin, net in by_name[name]["pins"].items() if pin in OUTPUT_PINS)
        return 1 + max([height(other, seen + (name,)) for other in loads_of.get(output, []) if other not in seen]
                       or [0])

    # Cells whose output reaches the most changed register inputs go first, since a slow control net, such as the
    # select of a group of registers, delays all of them; then the cells of the longest paths.
    moved_of = defaultdict(set)
    for change in patch["reconnect"]:
        moved_of[change["net"]].add((change["instance"], change["pin"]))

    def sinks_reached(name, seen=()):
        output = next(net for pin, net in by_name[name]["pins"].items() if pin in OUTPUT_PINS)
        found = set(moved_of.get(output, set()))
        for other in loads_of.get(output, []):
            if other not in seen:
                found |= sinks_reached(other, seen + (name,))
        return found

    order = sorted(added, key=lambda cell: (-len(sinks_reached(cell["name"])),
                                            -(depth(cell["name"]) + height(cell["name"])), cell["name"]))

    # The held-wire route detoured round the groups whose neighbourhood is full of wire, so such a group counts as
    # farther by the crowding penalty: a square of twice the window's half width round the group's centre with more
    # than the crowding limit of met1 to met4 wire.
    crowding = Counter()
    if not args.unrouted:
        window = args.window * design.dbu
        centres = {}
        for group_name in groups:
            places = [design.components[name][1] for name in design.components
                      if name.startswith(f"spare_{group_name}_") and design.components[name][1]]
            centres[group_name] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        wire = Counter()
        for net in design.nets.values():
            for piece in net["pieces"]:
                if piece[0] != "wire" or piece[1] not in ("met1", "met2", "met3", "met4"):
                    continue
                x, y = (piece[2] + piece[4]) / 2, (piece[3] + piece[5]) / 2
                for group_name, (cx, cy) in centres.items():
                    if abs(x - cx) < window and abs(y - cy) < window:
                        wire[group_name] += metal_def.piece_length(piece) / design.dbu
        for group_name in groups:
            if wire[group_name] > args.crowded:
                crowding[group_name] = args.penalty

    # decomposition and spare of each patch cell
    taken = set()
    group_use = Counter()
    counter = [0]
    moves = []
    used = []
    highs = {}
    failures = []

    def new_net():
        counter[0] += 1
        return f"{args.prefix}spare_{counter[0]}"

    for cell in order:
        function = function_of(cell["master"])
        target = place[cell["name"]]
        best = None
        for text, parts in table[function]:
            tree = spare_map.parse_tree(text)
            nodes = []

            def walk(node):
                function_name, arguments = node
                freed = [pin for pin, argument in zip(FUNCTIONS[function_name][0], arguments) if argument != "0"]
                nodes.append((function_name, freed))
                for argument in arguments:
                    if isinstance(argument, tuple):
                        walk(argument)

            walk(tree)
            picks = defaultdict(list)
            chosen = set()
            cost = 0.0
            farthest = 0.0
            # the first part goes nearest where the cell belongs, and the rest nearest the first, so that the
            # decomposition's own connections stay short
            anchor = target
            for function_name, freed in nodes:
                options = sorted((manhattan(spare_places[name], anchor) + crowding[name.split("_")[1]], name)
                                 for name in free.get(function_name, []) if name not in taken and name not in chosen
                                 and group_use[name.split("_")[1]] + sum(1 for other in chosen if other.split("_")[1]
                                                                        == name.split("_")[1]) < args.per_group
                                 and manhattan(spare_places[name], target) <= args.reach)
                pick = next((name for _, name in options if usable(name, freed)), None)
                if pick is None:
                    break
                chosen.add(pick)
                picks[function_name].append(pick)
                cost += manhattan(spare_places[pick], anchor)
                farthest = max(farthest, manhattan(spare_places[pick], anchor) + (
                    manhattan(anchor, target) if anchor is not target else 0.0))
                if anchor is target:
                    anchor = spare_places[pick]
            else:
                ones = text.count("1")
                # a part more costs a gate's delay, counted as part_cost um of wire; the farthest part counts
                key = (farthest + args.part_cost * (len(parts) - 1), len(parts), ones, cost)
                if best is None or key < best[0]:
                    best = (key, text, picks)
        if best is None:
            failures.append(cell)
            continue
        _, text, picks = best
        tree = spare_map.parse_tree(text)
        input_pins = FUNCTIONS[function][0]
        renamed = {pin: net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS}
        if set(renamed) != set(input_pins):
            print(f"spare_assign: cannot run: {cell['name']} has pins {sorted(renamed)}, not those of {function}",
                  file=sys.stderr)
            return 2
        output_net = next(net for pin, net in cell["pins"].items() if pin in OUTPUT_PINS)

        def build(node, net):
            function_name, arguments = node
            spare = picks[function_name].pop(0)
            taken.add(spare)
            group_use[spare.split("_")[1]] += 1
            master = components[spare][0]
            order_pins = FUNCTIONS[function_name][0]
            output_pin = OUTPUT_OF[function_name]
            moves.append({"inst": spare, "pin": output_pin, "net": net})
            group = spare.split("_")[1]
            for pin, argument in zip(order_pins, arguments):
                if isinstance(argument, tuple):
                    inner = new_net()
                    build(argument, inner)
                    moves.append({"inst": spare, "pin": pin, "net": inner})
                elif argument == "0":
                    continue
                elif argument == "1":
                    high = highs.setdefault(group, f"{args.prefix}high_{group}")
                    moves.append({"inst": spare, "pin": pin, "net": high})
                else:
                    moves.append({"inst": spare, "pin": pin, "net": renamed[argument]})
            used.append({"spare": spare, "master": master, "function": function_name, "cell": cell["name"],
                         "net": net})

        build(tree, output_net)

    if failures:
        print(f"spares left out: {len(left_out)}" + "".join(f"\n  {name}: {reason}"
                                                          for name, reason in sorted(left_out.items())))
        names = ", ".join(f"{cell['name']} ({function_of(cell['master'])})" for cell in failures)
        print(f"SPARE ASSIGNMENT FAIL: {len(failures)} of {len(added)} patch cells find no spares within "
              f"{args.reach:.0f} um: {names}")
        return 1

    # A moved pin of a gate of the design may be shut in by the wires of its neighbours: the fewest of them are
    # released and routed again with the changed nets. The window of met1 shapes is widened to those gates.
    released = []
    if not args.unrouted:
        for change in patch["reconnect"]:
            inst = change["instance"]
            if inst.startswith("spare_g"):
                continue
            location = design.components[escaped(inst)][1]
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    spare_window.add((location[0] // bucket + dx, location[1] // bucket + dy))
        met1.clear()
        build_met1()
        lost_by_net = defaultdict(list)
        for change in patch["reconnect"]:
            lost_by_net[escaped(change["was"])].append((escaped(change["instance"]), change["pin"]))
        cut_pieces = {}
        for net_name, lost in lost_by_net.items():
            net = design.nets[net_name]
            kept = [connection for connection in net["connections"] if connection not in lost]
            left, _ = metal_edit.trim(net_name, net, lost, kept, geometry)
            cut_pieces[net_name] = {(net_name, piece) for piece in net["pieces"] if piece not in left}
        for change in patch["reconnect"]:
            inst, pin, old_net = escaped(change["instance"]), change["pin"], escaped(change["was"])
            if inst.startswith("spare_g"):
                continue
            ignored = cut_pieces.get(old_net, set())
            if has_access(inst, pin, ignored):
                continue
            options = blockers(inst, pin, ignored)
            chosen = next(([net] for net in options if has_access(inst, pin, ignored | {
                (net, piece) for piece in design.nets[net]["pieces"]})), None)
            if chosen is None:
                chosen = next((list(pair) for pair in itertools.combinations(options, 2) if has_access(
                    inst, pin, ignored | {(net, piece) for net in pair for piece in design.nets[net]["pieces"]})),
                    None)
            if chosen is None:
                print(f"SPARE ASSIGNMENT FAIL: {inst} {pin} has no place for a contact, even with two "
                      f"neighbouring nets released")
                return 1
            for net in chosen:
                if metal_def.clock_net(design.nets[net], design, geometry.lef):
                    print(f"SPARE ASSIGNMENT FAIL: {inst} {pin} is shut in by clock net {net}")
                    return 1
            released += [(net, f"{inst} {pin}") for net in chosen if net not in [name for name, _ in released]]

    # every group's inputs freed together
    if not args.unrouted:
        freed = defaultdict(list)
        for move in moves:
            group = move["inst"].split("_")[1] if move["inst"].startswith("spare_g") else None
            if group and move["pin"] not in OUTPUT_PINS and pins_of[move["inst"]].get(move["pin"]) == \
                    f"spare_{group}_lo":
                freed[group].append((move["inst"], move["pin"]))
        for new_name, spare in patch.get("spare_registers", {}).items():
            freed[spare.split("_")[1]].append((spare, "D"))
        for group, lost in sorted(freed.items()):
            reason = freeing_refused(group, lost)
            if reason:
                print(f"SPARE ASSIGNMENT FAIL: the inputs freed in group {group} cannot leave its tie net: {reason}")
                return 1

    # the tie cells' high outputs that decompositions read
    for group, net in sorted(highs.items()):
        moves.append({"inst": f"spare_{group}_tie", "pin": "HI", "net": net})

    # the patch's own reconnections, and the outputs of the gates that it replaces
    for change in patch["reconnect"]:
        moves.append({"inst": change["instance"], "pin": change["pin"], "net": change["net"]})
    replaced = []
    for name in patch["remove"]:
        if name not in components:
            print(f"spare_assign: cannot run: replaced gate {name} is not in the layout", file=sys.stderr)
            return 2
        for pin, net in pins_of[name].items():
            if pin in OUTPUT_PINS:
                moves.append({"inst": name, "pin": pin, "net": None})
                replaced.append((name, components[name][0], pin, net))

    # Spare buffers on the long connections that the change makes: where a net's driver lies farther than the
    # longest-wire rule from loads that the change gave it, those loads move to a spare buffer halfway.
    moved_pins = {(move["inst"], move["pin"]) for move in moves if move["net"]}
    buffered = []

    def buffer_options(points, anchor_points):
        """Usable spare buffers (a buffer, or a multiplexer with its select and other input tied low), by the
        longest of the pieces from the nearest anchor point to the buffer and from the buffer to the points."""
        options = []
        for function, input_pin, penalty in BUFFER_TYPES:
            for name in free.get(function, []):
                if name in taken:
                    continue
                place = spare_places[name]
                near = min(manhattan(anchor, place) for anchor in anchor_points) + penalty
                options.append((near, max(manhattan(place, point) for point in points), input_pin, name))
        return sorted(options)

    # A new load far from every pin of a net of the layout would load that net's driver, which was sized for its
    # own loads, with the whole new wire: such loads take a spare buffer as near the net's pins as serves.
    isolated = []
    if args.tap_at is not None:
        gained = defaultdict(list)
        for move in moves:
            if move["net"] in nets and move["pin"] not in OUTPUT_PINS and move["net"] not in highs.values():
                gained[move["net"]].append((move["inst"], move["pin"]))
        for net, taps in sorted(gained.items()):
            own = [centre(inst) for inst, pin in nets[net] if inst in components and (inst, pin) not in taps]
            if not own:
                continue
            far = [(inst, pin) for inst, pin in taps if min(manhattan(centre(inst), point) for point in own)
                   > args.tap_at]
            if not far:
                continue
            points = [centre(inst) for inst, _ in far]
            span = max(min(manhattan(point, place) for place in own) for point in points)
            choice = next((entry for entry in buffer_options(points, own)
                           if entry[0] <= args.tap_at and entry[1] < span
                           and usable(entry[3], [entry[2]])), None)
            if choice is None:
                continue
            buffer = choice[3]
            input_pin = choice[2]
            taken.add(buffer)
            counter[0] += 1
            buffered_net = f"{args.prefix}buffer_{counter[0]}"
            moves.append({"inst": buffer, "pin": input_pin, "net": net})
            moves.append({"inst": buffer, "pin": "X", "net": buffered_net})
            for inst, pin in far:
                moves[:] = [move for move in moves if (move["inst"], move["pin"]) != (inst, pin)]
                moves.append({"inst": inst, "pin": pin, "net": buffered_net})
            moved_pins |= {(buffer, input_pin), (buffer, "X")} | set(far)
            used.append({"spare": buffer, "master": components[buffer][0],
                         "function": function_of(components[buffer][0]), "cell": "(tap)",
                         "net": buffered_net})
            isolated.append((buffer, net, len(far), choice[0]))
    buffer_at = args.buffer_at if args.buffer_at is not None else args.longest
    unshortened = {}
    for _ in range(8):
        final = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                final[(inst, pin)] = net
        for move in moves:
            final[(move["inst"], move["pin"])] = move["net"]
        by_net = defaultdict(list)
        for (inst, pin), net in final.items():
            if net and inst in components and not pin.startswith(("VP", "VG", "VN")):
                by_net[net].append((inst, pin))
        inserted = 0

        def reach(item):
            pins = item[1]
            drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS]
            if len(drivers) != 1:
                return 0.0
            return max([manhattan(centre(drivers[0]), centre(inst)) for inst, pin in pins if pin not in OUTPUT_PINS]
                       or [0.0])

        # the longest connections first, so that they take the buffers that lie best
        for net, pins in sorted(by_net.items(), key=lambda item: (-reach(item), item[0])):
            drivers = [(inst, pin) for inst, pin in pins if pin in OUTPUT_PINS]
            if len(drivers) != 1:
                continue
            origin = centre(drivers[0][0])
            new_driver = drivers[0] in moved_pins
            far = [(inst, pin) for inst, pin in pins if pin not in OUTPUT_PINS
                   and (new_driver or (inst, pin) in moved_pins) and manhattan(origin, centre(inst)) > buffer_at]
            if not far or net in unshortened:
                continue
            over_rule = any(manhattan(origin, centre(inst)) > args.longest for inst, _ in far)
            points = [centre(inst) for inst, _ in far]
            # A buffer, or else a multiplexer whose select and other input stay tied low, that splits the way into
            # two pieces, the longer of them as short as can be; a piece still over the rule is split again.
            end = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            choice = sorted((max([manhattan(origin, spare_places[name])]
                                 + [manhattan(spare_places[name], point) for point in points])
                             + crowding[name.split("_")[1]] + penalty,
                             manhattan(origin, spare_places[name]) + manhattan(spare_places[name], end),
                             input_pin, name, penalty)
                            for function, input_pin, penalty in BUFFER_TYPES for name in free.get(function, [])
                            if name not in taken)
            choice = [entry for entry in choice if usable(entry[3], [entry[2]])]
            # below the rule, a buffer must take a fifth off the longest piece to be worth its delay
            longest_now = max(manhattan(origin, point) for point in points)
            if not choice or choice[0][0] - crowding[choice[0][3].split("_")[1]] - choice[0][4] >= longest_now * (
                    1.0 if over_rule else 0.8):
                if over_rule:
                    print(f"SPARE ASSIGNMENT FAIL: no spare buffer shortens the way from the driver of {net} "
                          f"({drivers[0][0]}) to its loads over {args.longest:.0f} um: "
                          + ", ".join(f"{inst} {manhattan(origin, centre(inst)):.0f} um" for inst, _ in far))
                    return 1
                unshortened[net] = max(manhattan(origin, point) for point in points)
                continue
            buffer = choice[0][3]
            input_pin = choice[0][2]
            taken.add(buffer)
            counter[0] += 1
            buffered_net = f"{args.prefix}buffer_{counter[0]}"
            moves.append({"inst": buffer, "pin": input_pin, "net": net})
            moves.append({"inst": buffer, "pin": "X", "net": buffered_net})
            for inst, pin in far:
                moves[:] = [move for move in moves if (move["inst"], move["pin"]) != (inst, pin)]
                moves.append({"inst": inst, "pin": pin, "net": buffered_net})
            moved_pins |= {(buffer, input_pin), (buffer, "X")} | set(far)
            used.append({"spare": buffer, "master": components[buffer][0],
                         "function": function_of(components[buffer][0]), "cell": "(repair)",
                         "net": buffered_net})
            buffered.append((buffer, net, len(far), manhattan(origin, spare_places[buffer])))
            inserted += 1
        if not inserted:
            break
    else:
        print(f"SPARE ASSIGNMENT FAIL: loads still lie over {buffer_at:.0f} um from their drivers after eight rounds "
              "of spare buffers")
        return 1

    # Buffers at the places where an earlier route of the change ran too far: the nearest usable buffer to each
    # place takes the loads beyond it.
    cut_report = []
    if args.cuts:
        try:
            cuts = json.load(open(args.cuts))
        except (OSError, json.JSONDecodeError) as error:
            print(f"spare_assign: cannot run: {args.cuts}: {error}", file=sys.stderr)
            return 2
        for cut in cuts:
            final = {}
            for net, pins in nets.items():
                for inst, pin in pins:
                    final[(inst, pin)] = net
            for move in moves:
                final[(move["inst"], move["pin"])] = move["net"]
            loads = [tuple(load) for load in cut["loads"]]
            current = {final.get(load) for load in loads}
            if len(current) != 1 or None in current:
                cut_report.append(f"{cut['net']} at {cut['at'][0]:.0f} {cut['at'][1]:.0f}: its loads are no longer "
                                  "on one net")
                continue
            net = current.pop()
            place = tuple(cut["at"])
            options = sorted((manhattan(spare_places[name], place) + penalty, input_pin, name)
                             for function, input_pin, penalty in BUFFER_TYPES for name in free.get(function, [])
                             if name not in taken and manhattan(spare_places[name], place) <= args.cut_reach)
            choice = next((entry for entry in options if usable(entry[2], [entry[1]])), None)
            if choice is None:
                cut_report.append(f"{cut['net']} at {cut['at'][0]:.0f} {cut['at'][1]:.0f}: no usable spare buffer "
                                  f"within {args.cut_reach:.0f} um")
                continue
            _, input_pin, buffer = choice
            taken.add(buffer)
            counter[0] += 1
            buffered_net = f"{args.prefix}cut_{counter[0]}"
            moves.append({"inst": buffer, "pin": input_pin, "net": net})
            moves.append({"inst": buffer, "pin": "X", "net": buffered_net})
            for inst, pin in loads:
                moves[:] = [move for move in moves if (move["inst"], move["pin"]) != (inst, pin)]
                moves.append({"inst": inst, "pin": pin, "net": buffered_net})
            used.append({"spare": buffer, "master": components[buffer][0],
                         "function": function_of(components[buffer][0]), "cell": "(cut)",
                         "net": buffered_net})
            cut_report.append(f"{cut['net']} at {cut['at'][0]:.0f} {cut['at'][1]:.0f}: {buffer}, "
                              f"{manhattan(spare_places[buffer], place):.0f} um away, for {len(loads)} loads")

    new_nets = sorted({move["net"] for move in moves if move["net"] and move["net"] not in nets})

    written = [{"inst": escaped(move["inst"]), "pin": move["pin"],
                "net": escaped(move["net"]) if move["net"] in nets else move["net"]} for move in moves]
    edit = {"base": args.def_file, "moves": written, "new_nets": new_nets,
            "release": [escaped(net) for net, _ in released]}
    with open(args.edit, "w") as handle:
        json.dump(edit, handle, indent=1)
        handle.write("\n")

    # report
    net_points = defaultdict(list)
    for net, pins in nets.items():
        net_points[net] = [(inst, pin) for inst, pin in pins]
    final = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            final[(inst, pin)] = net
    for move in moves:
        final[(move["inst"], move["pin"])] = move["net"]
    loads = defaultdict(list)
    for (inst, pin), net in final.items():
        if net and pin not in OUTPUT_PINS and not pin.startswith("VP") and not pin.startswith("VG"):
            loads[net].append(inst)

    print(f"patch: {len(added)} cells, {len(patch['reconnect'])} pins reconnected, {len(patch['remove'])} gates "
          f"replaced; spare cells used: {len(used)}")
    print(f"{'spare':<18}{'function':<13}{'patch cell':<12}{'farthest load um':>17}  drives")
    farthest = 0.0
    for entry in sorted(used, key=lambda entry: entry["spare"]):
        spare_at = centre(entry["spare"])
        targets = [inst for inst in loads.get(entry["net"], []) if inst != entry["spare"]]
        span = max((manhattan(spare_at, centre(inst)) for inst in targets if inst in components), default=0.0)
        farthest = max(farthest, span)
        shown = " ".join(sorted(targets)[:3]) + (" ..." if len(targets) > 3 else "")
        print(f"{entry['spare']:<18}{entry['function']:<13}{entry['cell']:<12}{span:>17.1f}  {shown}")
    print(f"farthest load of a spare output: {farthest:.1f} um (Manhattan, between cell centres)")
    for new_name, spare in sorted(patch.get("spare_registers", {}).items()):
        print(f"register {new_name} is spare flip-flop {spare}, scan chain {chains.get(spare, 'none')}")
        if spare not in chains:
            print(f"SPARE ASSIGNMENT FAIL: spare flip-flop {spare} is in no scan chain")
            return 1
    print("replaced gates, outputs disconnected: " + ", ".join(f"{name} ({master.split('__')[-1]}) {pin} {net}"
                                                                for name, master, pin, net in replaced))
    left = Counter()
    for function, names in free.items():
        for name in names:
            if name not in taken and not name in patch.get("spare_registers", {}).values():
                left[function] += 1
    print("spares left: " + ", ".join(f"{function} {count}" for function, count in sorted(left.items())))
    if args.unrouted:
        print("the layout is not routed: the freeing of spare inputs was not checked")
    print(f"spares left out: {len(left_out)}" + "".join(f"\n  {name}: {reason}"
                                                      for name, reason in sorted(left_out.items())))
    print("spare buffers on long connections: " + (", ".join(
        f"{buffer} on {net} for {count} loads, {span:.0f} um from its driver" for buffer, net, count, span in buffered)
        or "none"))
    print("spare buffers on taps of the layout's nets: " + (", ".join(
        f"{buffer} on {net} for {count} loads, {near:.0f} um from its pins" for buffer, net, count, near in isolated)
        or "none"))
    print(f"connections over {buffer_at:.0f} um that no spare buffer shortens: " + (", ".join(
        f"{net} ({span:.0f} um)" for net, span in sorted(unshortened.items())) or "none"))
    if args.cuts:
        print("spare buffers at the cuts of an earlier route:" + "".join(f"\n  {line}" for line in cut_report))
    print("neighbouring nets released: " + (", ".join(f"{net} (for {pin})" for net, pin in released) or "none"))
    print("crowded groups, counted " + f"{args.penalty:.0f} um farther: " + (" ".join(sorted(crowding)) or "none"))
    print(f"SPARE ASSIGNMENT PASS: {len(used)} spare cells and {len(patch.get('spare_registers', {}))} spare "
          f"flip-flops in {len({entry['spare'].split('_')[1] for entry in used})} groups, "
          f"{len(new_nets)} new nets, {len(moves)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
