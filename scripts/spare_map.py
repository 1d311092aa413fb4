#!/usr/bin/env python3
"""Map a functional patch onto the spare cells of the groups near its sinks."""

import argparse
import itertools
import math
import re
import sys
import tkinter
from collections import Counter

# Cell functions by the name of the master without its library prefix and drive, with the input pins in the
# order in which a decomposition lists them.
FUNCTIONS = {
    "buf": (("A",), lambda a: a),
    "dlygate4sd3": (("A",), lambda a: a),
    "inv": (("A",), lambda a: not a),
    "and2": (("A", "B"), lambda a, b: a and b),
    "or2": (("A", "B"), lambda a, b: a or b),
    "nand2": (("A", "B"), lambda a, b: not (a and b)),
    "nor2": (("A", "B"), lambda a, b: not (a or b)),
    "xor2": (("A", "B"), lambda a, b: a != b),
    "xnor2": (("A", "B"), lambda a, b: a == b),
    "and3": (("A", "B", "C"), lambda a, b, c: a and b and c),
    "or3": (("A", "B", "C"), lambda a, b, c: a or b or c),
    "nand3": (("A", "B", "C"), lambda a, b, c: not (a and b and c)),
    "nor3": (("A", "B", "C"), lambda a, b, c: not (a or b or c)),
    "and4": (("A", "B", "C", "D"), lambda a, b, c, d: a and b and c and d),
    "or4": (("A", "B", "C", "D"), lambda a, b, c, d: a or b or c or d),
    "nand4": (("A", "B", "C", "D"), lambda a, b, c, d: not (a and b and c and d)),
    "mux2": (("A0", "A1", "S"), lambda a0, a1, s: a1 if s else a0),
    "a21oi": (("A1", "A2", "B1"), lambda a1, a2, b1: not ((a1 and a2) or b1)),
    "o21ai": (("A1", "A2", "B1"), lambda a1, a2, b1: not ((a1 or a2) and b1)),
    "a22o": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: (a1 and a2) or (b1 and b2)),
    "nor4": (("A", "B", "C", "D"), lambda a, b, c, d: not (a or b or c or d)),
    "a21o": (("A1", "A2", "B1"), lambda a1, a2, b1: (a1 and a2) or b1),
    "a31o": (("A1", "A2", "A3", "B1"), lambda a1, a2, a3, b1: (a1 and a2 and a3) or b1),
    "a32oi": (("A1", "A2", "A3", "B1", "B2"), lambda a1, a2, a3, b1, b2: not ((a1 and a2 and a3) or (b1 and b2))),
    "o22ai": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 or a2) and (b1 or b2))),
    "o2bb2ai": (("A1_N", "A2_N", "B1", "B2"), lambda a1, a2, b1, b2: (a1 and a2) or not (b1 or b2)),
}
ALIASES = {"clkbuf": "buf", "clkinv": "inv"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
REGISTER = re.compile(r"^s?df")
TIE = "conb"

# Each patch function as trees of spare cells, fewest cells first and, among equals, the most natural first.
# Arguments follow the pin order of FUNCTIONS. The constants 0 and 1 come from the LO and HI outputs of the
# group's tie cell, and a pin of the patch cell may drive several inputs.
DECOMPOSITIONS = {
    "buf": [
        "buf(A)", "dlygate4sd3(A)", "mux2(A, A, 0)", "xor2(A, 0)",
        "inv(inv(A))", "inv(nand2(A, A))", "inv(nor2(A, A))", "inv(a21oi(A, A, A))",
    ],
    "dlygate4sd3": ["dlygate4sd3(A)", "buf(A)", "mux2(A, A, 0)", "xor2(A, 0)", "inv(inv(A))"],
    "inv": ["inv(A)", "nand2(A, A)", "nor2(A, A)", "xor2(A, 1)", "a21oi(A, A, A)", "mux2(1, 0, A)"],
    "and2": [
        "mux2(0, B, A)", "inv(nand2(A, B))", "inv(a21oi(A, B, 0))", "xor2(nand2(A, B), 1)", "nor2(inv(A), inv(B))",
    ],
    "or2": [
        "mux2(B, 1, A)", "inv(nor2(A, B))", "inv(a21oi(A, A, B))", "xor2(nor2(A, B), 1)", "nand2(inv(A), inv(B))",
    ],
    "nand2": ["nand2(A, B)", "a21oi(A, B, 0)", "inv(mux2(0, B, A))", "xor2(mux2(0, B, A), 1)"],
    "nor2": ["nor2(A, B)", "a21oi(A, A, B)", "inv(mux2(B, 1, A))", "xor2(mux2(B, 1, A), 1)"],
    "xor2": [
        "xor2(A, B)", "mux2(A, inv(A), B)", "a21oi(A, B, nor2(A, B))", "mux2(A, nand2(A, A), B)",
        "mux2(A, nor2(A, A), B)",
    ],
    "xnor2": [
        "inv(xor2(A, B))", "xor2(inv(A), B)", "mux2(inv(A), A, B)", "nand2(xor2(A, B), 1)", "nor2(xor2(A, B), 0)",
        "mux2(nand2(A, A), A, B)", "mux2(nor2(A, A), A, B)", "inv(a21oi(A, B, nor2(A, B)))",
    ],
    "and3": ["mux2(0, mux2(0, B, A), C)", "nor2(nand2(A, B), inv(C))", "inv(nand2(mux2(0, B, A), C))"],
    "or3": ["mux2(mux2(B, 1, A), 1, C)", "nand2(nor2(A, B), inv(C))", "inv(nor2(mux2(B, 1, A), C))"],
    "nand3": ["nand2(mux2(0, B, A), C)", "a21oi(mux2(0, B, A), C, 0)", "inv(mux2(0, mux2(0, B, A), C))"],
    "nor3": ["nor2(mux2(B, 1, A), C)", "mux2(nor2(B, C), 0, A)", "a21oi(mux2(C, 1, B), 1, A)"],
    "and4": [
        "nor2(nand2(A, B), nand2(C, D))", "mux2(0, mux2(0, B, A), mux2(0, D, C))",
        "nor2(a21oi(A, B, 0), nand2(C, D))", "nor2(a21oi(A, B, 0), a21oi(C, D, 0))",
        "mux2(0, mux2(0, B, A), inv(nand2(C, D)))",
        "inv(nand2(mux2(0, B, A), mux2(0, D, C)))",
    ],
    "or4": [
        "nand2(nor2(A, B), nor2(C, D))", "mux2(mux2(D, 1, C), 1, mux2(B, 1, A))",
        "mux2(1, mux2(D, 1, C), nor2(A, B))", "a21oi(nor2(A, B), nor2(C, D), 0)",
        "nand2(nor2(A, B), a21oi(C, C, D))", "nand2(inv(mux2(B, 1, A)), nor2(C, D))",
    ],
    "nand4": [
        "nand2(mux2(0, B, A), mux2(0, D, C))", "nand2(A, mux2(B, 0, nand2(C, D)))",
        "mux2(1, nand2(C, D), mux2(0, B, A))", "a21oi(mux2(0, B, A), mux2(0, D, C), 0)",
        "nand2(A, mux2(B, 0, a21oi(C, D, 0)))", "nand2(inv(nand2(A, B)), inv(nand2(C, D)))",
    ],
    "nor4": [
        "mux2(0, nor2(C, D), nor2(A, B))", "nor2(mux2(B, 1, A), mux2(D, 1, C))", "inv(nand2(nor2(A, B), nor2(C, D)))",
        "a21oi(mux2(B, 1, A), 1, mux2(D, 1, C))",
    ],
    "a21o": [
        "inv(a21oi(A1, A2, B1))", "mux2(mux2(0, A2, A1), 1, B1)", "nand2(nand2(A1, A2), inv(B1))",
        "mux2(1, mux2(0, A2, A1), nor2(B1, B1))",
    ],
    "a31o": [
        "mux2(mux2(0, mux2(0, A2, A1), A3), 1, B1)", "inv(a21oi(mux2(0, A2, A1), A3, B1))",
        "nand2(nand2(mux2(0, A2, A1), A3), inv(B1))", "inv(a21oi(inv(nand2(A1, A2)), A3, B1))",
    ],
    "a32oi": [
        "a21oi(B1, B2, mux2(0, mux2(0, A2, A1), A3))", "nor2(mux2(0, mux2(0, A2, A1), A3), mux2(0, B2, B1))",
        "a21oi(B1, B2, inv(nand2(mux2(0, A2, A1), A3)))", "nor2(inv(nand2(mux2(0, A2, A1), A3)), inv(nand2(B1, B2)))",
    ],
    "mux2": ["mux2(A0, A1, S)", "nand2(nand2(A0, inv(S)), nand2(A1, S))", "a21oi(nand2(A0, inv(S)), nand2(A1, S), 0)"],
    "a21oi": [
        "a21oi(A1, A2, B1)", "nor2(mux2(0, A2, A1), B1)", "mux2(nand2(A1, A2), 0, B1)", "nor2(inv(nand2(A1, A2)), B1)",
    ],
    "o21ai": [
        "nand2(mux2(A2, 1, A1), B1)", "mux2(1, nor2(A1, A2), B1)", "a21oi(mux2(A2, 1, A1), B1, 0)",
        "mux2(1, a21oi(A1, A1, A2), B1)", "nand2(inv(nor2(A1, A2)), B1)",
    ],
    "a22o": [
        "nand2(nand2(A1, A2), nand2(B1, B2))", "inv(a21oi(A1, A2, mux2(0, B2, B1)))",
        "mux2(1, mux2(0, B2, B1), nand2(A1, A2))", "nor2(a21oi(A1, A2, B1), a21oi(A1, A2, B2))",
        "nand2(a21oi(A1, A2, 0), nand2(B1, B2))", "mux2(mux2(0, B2, B1), 1, mux2(0, A2, A1))",
    ],
    "o22ai": [
        "mux2(nor2(A1, A2), 1, nor2(B1, B2))", "nand2(mux2(A2, 1, A1), mux2(B2, 1, B1))",
        "mux2(1, nor2(A1, A2), mux2(B2, 1, B1))", "a21oi(mux2(A2, 1, A1), mux2(B2, 1, B1), 0)",
        "mux2(a21oi(A1, A1, A2), 1, nor2(B1, B2))", "mux2(a21oi(A1, A1, A2), 1, a21oi(B1, B1, B2))",
        "nand2(inv(nor2(A1, A2)), inv(nor2(B1, B2)))",
    ],
    "o2bb2ai": [
        "inv(a21oi(A1_N, A2_N, nor2(B1, B2)))", "nand2(nand2(A1_N, A2_N), mux2(B2, 1, B1))",
        "mux2(1, nor2(B1, B2), nand2(A1_N, A2_N))", "mux2(nor2(B1, B2), 1, mux2(0, A2_N, A1_N))",
        "xor2(a21oi(A1_N, A2_N, nor2(B1, B2)), 1)", "nand2(a21oi(A1_N, A2_N, 0), mux2(B2, 1, B1))",
        "mux2(nor2(B1, B2), 1, inv(nand2(A1_N, A2_N)))",
    ],
}


class InputError(Exception):
    pass


def function_of(master):
    name = re.sub(r"_\d+$", "", re.sub(r"^sky130_fd_sc_\w+?__", "", master))
    return ALIASES.get(name, name)


# decomposition trees: (function, [argument trees]) with a pin name or "0"/"1" at the leaves
def parse_tree(text):
    tokens = re.findall(r"\w+|[(),]", text)
    position = 0

    def node():
        nonlocal position
        word = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "(":
            position += 1
            arguments = [node()]
            while tokens[position] == ",":
                position += 1
                arguments.append(node())
            if tokens[position] != ")":
                raise ValueError(f"')' expected in {text}")
            position += 1
            return (word, arguments)
        return word

    try:
        tree = node()
    except IndexError:
        raise ValueError(f"{text} ends early")
    if position != len(tokens):
        raise ValueError(f"text after the tree in {text}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        return {"0": False, "1": True}[tree] if tree in ("0", "1") else values[tree]
    function, arguments = tree
    return FUNCTIONS[function][1](*(evaluate(argument, values) for argument in arguments))


def tree_cells(tree):
    if isinstance(tree, str):
        return []
    return [cell for argument in tree[1] for cell in tree_cells(argument)] + [tree[0]]


def check_tree(tree, pins, text):
    if isinstance(tree, str):
        if tree not in pins and tree not in ("0", "1"):
            raise ValueError(f"{text}: {tree} is not a pin")
        return
    function, arguments = tree
    if function not in FUNCTIONS:
        raise ValueError(f"{text}: no function for {function}")
    if len(arguments) != len(FUNCTIONS[function][0]):
        raise ValueError(f"{text}: {function} takes {len(FUNCTIONS[function][0])} inputs")
    for argument in arguments:
        check_tree(argument, pins, text)


def checked_decompositions():
    """Every decomposition, proven equal to its function on all input values."""
    table = {}
    for function, texts in DECOMPOSITIONS.items():
        pins, reference = FUNCTIONS[function]
        table[function] = []
        for text in texts:
            tree = parse_tree(text)
            check_tree(tree, pins, text)
            for bits in itertools.product((False, True), repeat=len(pins)):
                if evaluate(tree, dict(zip(pins, bits))) != bool(reference(*bits)):
                    values = " ".join(f"{pin}={int(bit)}" for pin, bit in zip(pins, bits))
                    raise ValueError(f"{function} as {text} differs at {values}")
            table[function].append((text, tree_cells(tree)))
        table[function].sort(key=lambda entry: len(entry[1]))
    return table


def read_settings(path):
    interp = tkinter.Tcl()
    try:
        interp.eval(f"source {{{path}}}")
        radius = float(interp.eval("set spare_radius"))
        cells = interp.splitlist(interp.eval("set spare_group_cells"))
    except (tkinter.TclError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if not cells or len(cells) % 2:
        raise InputError(f"{path}: spare_group_cells is not a list of roles and masters")
    return radius, dict(zip(cells[0::2], cells[1::2]))


def read_patch(path):
    sinks = []
    cells = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "sink" and len(fields) == 2:
            sinks.append(fields[1])
        elif fields[0] == "cell" and len(fields) == 4:
            cell_sinks = [] if fields[3] == "-" else fields[3].split(",")
            cells.append((fields[1], fields[2], cell_sinks))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not cells or not sinks:
        raise InputError(f"{path}: no cells or no sinks")
    return sinks, cells


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Placed components, and the pins of every net."""
    components = {}
    nets = {}
    units = None
    section = None
    statement = []
    net_pins = None
    collecting = False
    seen_nets = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            elif stripped.startswith("NETS "):
                section = "nets"
                seen_nets = True
                continue
            elif stripped.startswith("END "):
                section = None
                continue

            if section == "components":
                statement.extend(stripped.split())
                if not statement or statement[-1] != ";":
                    continue
                if statement[0] == "-":
                    name = unescape(statement[1])
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index + 1] == "(":
                            place = (float(statement[index + 2]), float(statement[index + 3]))
                    components[name] = (statement[2], place)
                statement = []
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net_pins = nets.setdefault(unescape(words[1]), [])
                    collecting = True
                    stripped = words[2] if len(words) > 2 else ""
                if collecting:
                    cut = stripped.find("+")
                    part = stripped if cut < 0 else stripped[:cut]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                        net_pins.append((unescape(inst), pin))
                    if cut >= 0 or stripped.endswith(";"):
                        collecting = False
    if units is None or not components:
        raise InputError(f"{path}: no UNITS or no COMPONENTS")
    if not seen_nets:
        raise InputError(f"{path}: no NETS section")
    return components, nets, units


def find_groups(components, nets, units):
    """Spare groups: position, tie and every spare cell with its function and whether it is still unused."""
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_g"):
                pin_nets.setdefault(inst, {})[pin] = net
    groups = {}
    for name, (master, place) in components.items():
        found = re.match(r"^spare_g(\d+)_(\w+)$", name)
        if not found:
            continue
        if place is None:
            raise InputError(f"spare cell {name} is not placed")
        group = groups.setdefault(f"g{found.group(1)}", {"places": [], "cells": [], "tie": None})
        group["places"].append(place)
        role = found.group(2)
        function = function_of(master)
        connected = pin_nets.get(name, {})
        if function == TIE:
            group["tie"] = name
            continue
        low_net = f"spare_{name.split('_')[1]}_lo"
        if REGISTER.match(function):
            free = connected.get("D") in (None, low_net)
        else:
            inputs_low = all(net == low_net for pin, net in connected.items() if pin not in OUTPUT_PINS)
            output = next((net for pin, net in connected.items() if pin in OUTPUT_PINS), None)
            loaded = output is not None and any(inst != name for inst, pin in nets[output])
            free = inputs_low and not loaded
        group["cells"].append({"name": name, "role": role, "master": master, "function": function, "free": free})
    for group in groups.values():
        xs = [x for x, _ in group["places"]]
        ys = [y for _, y in group["places"]]
        group["position"] = (sum(xs) / len(xs) / units, sum(ys) / len(ys) / units)
    return groups


def sink_places(components, units, sinks):
    by_base = {}
    for name, (_, place) in components.items():
        if place is not None:
            by_base.setdefault(name.split("$", 1)[0], []).append((place[0] / units, place[1] / units))
    return {sink: by_base[sink] for sink in sinks if sink in by_base}


def distance(place, points):
    return min(math.hypot(place[0] - x, place[1] - y) for x, y in points)


def choose(options, available, node_limit=1000000):
    """Pick a decomposition for every patch cell, so that the fewest spare cells are missing.

    Returns the indices into options, the number of spare cells missing, and whether no mapping lacks fewer.
    The search lets a budget of missing cells stand in for any spare function and raises the budget from a lower
    bound until the cells fit, so that the first fit is the least short. Cells with the same options take them in
    non-decreasing order, and a state that failed once is not tried again.

    The lower bound weighs each spare function by 0, 1/2 or 1. Whatever the mapping, the cells missing are at
    least the weighted cells that the remaining patch cells need at the least, less the weighted cells left. Nodes
    take it for weights of 0 and 1 (every set of functions) and for the weights that were best at the start."""
    kinds = sorted({kind for cell in options for option in cell for kind in option})
    vectors = [[tuple(option[kind] for kind in kinds) for option in cell] for cell in options]
    order = sorted(range(len(options)), key=lambda index: (len(options[index]), -total(options[index][0])))
    masks = range(1, 1 << len(kinds))
    stock = [available.get(kind, 0) for kind in kinds]

    def weighed(vector, weights):
        return sum(count * weight for count, weight in zip(vector, weights))

    # weights doubled, to stay with integers
    classes = Counter(tuple(cell) for cell in vectors)
    best_weights = max(itertools.product((0, 1, 2), repeat=len(kinds)), key=lambda weights: sum(
        number * min(weighed(vector, weights) for vector in cell) for cell, number in classes.items())
        - weighed(stock, weights))
    need_weighed = [0]
    for index in reversed(order):
        need_weighed.insert(0, need_weighed[0] + min(weighed(vector, best_weights) for vector in vectors[index]))

    def in_mask(vector, mask):
        return sum(count for bit, count in enumerate(vector) if mask >> bit & 1)

    def mask_sums(left):
        sums = [0] * (1 << len(kinds))
        for mask in masks:
            low = mask & -mask
            sums[mask] = sums[mask ^ low] + left[low.bit_length() - 1]
        return sums

    need_after = [[0] * (1 << len(kinds))]
    for index in reversed(order):
        following = need_after[0]
        need_after.insert(0, [0] + [following[mask] + min(in_mask(vector, mask) for vector in vectors[index])
                                    for mask in masks])

    def bound(position, left):
        sums = mask_sums(left)
        by_set = max(need_after[position][mask] - sums[mask] for mask in masks)
        by_weight = -(-(need_weighed[position] - weighed(left, best_weights)) // 2)
        return max(0, by_set, by_weight)

    failed = set()
    nodes = 0
    choice = [0] * len(options)

    def search(position, left, first, budget):
        nonlocal nodes
        if position == len(order):
            return True
        nodes += 1
        if nodes > node_limit:
            return False
        key = (position, tuple(left), first, budget)
        if key in failed:
            return False
        if bound(position, left) > budget:
            failed.add(key)
            return False
        index = order[position]
        following = order[position + 1] if position + 1 < len(order) else None
        same = following is not None and options[following] == options[index]
        for alternative in range(first, len(options[index])):
            vector = vectors[index][alternative]
            missing = sum(max(0, count - spare) for spare, count in zip(left, vector))
            if missing > budget:
                continue
            choice[index] = alternative
            rest = [max(0, spare - count) for spare, count in zip(left, vector)]
            if search(position + 1, rest, alternative if same else 0, budget - missing):
                return True
        failed.add(key)
        return False

    # a budget whose search stops at the node limit is passed over, and the result is then not proven least
    budget = bound(0, stock)
    proven = True
    while True:
        nodes = 0
        if search(0, stock, 0, budget):
            return choice, budget, proven
        proven = proven and nodes <= node_limit
        budget += 1


def total(use):
    return sum(use.values())


def assign(patch, groups, counted, sink_at):
    """Spare cells for each patch cell's decomposition, from one group if one holds them all, nearest first."""
    free = {name: [cell for cell in groups[name]["cells"] if cell["free"]] for name in counted}
    all_sinks = [place for places in sink_at.values() for place in places]
    result = []
    for entry in patch:
        targets = [place for sink in entry["sinks"] for place in sink_at.get(sink, [])] or all_sinks
        nearest = sorted(counted, key=lambda name: distance(groups[name]["position"], targets))
        need = Counter(entry["cells"])
        whole = [name for name in nearest
                 if not need - Counter(cell["function"] for cell in free[name])]
        taken = []
        for function in entry["cells"]:
            for name in whole[:1] or nearest:
                cell = next((cell for cell in free[name] if cell["function"] == function), None)
                if cell:
                    free[name].remove(cell)
                    taken.append(cell["name"])
                    break
            else:
                taken.append(f"({function} missing)")
        result.append(taken)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch case: its cells and sink registers")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout with spare groups")
    parser.add_argument("--settings", required=True, help="flow settings with spare_radius and spare_group_cells")
    args = parser.parse_args()

    try:
        table = checked_decompositions()
        radius, roles = read_settings(args.settings)
        sinks, patch_cells = read_patch(args.patch)
        components, nets, units = read_def(args.def_file)
        groups = find_groups(components, nets, units)
    except (InputError, ValueError) as error:
        print(f"spare_map: cannot run: {error}", file=sys.stderr)
        return 2

    patch = []
    for name, master, cell_sinks in patch_cells:
        function = function_of(master)
        if function not in table:
            print(f"spare_map: cannot run: no decomposition of {master} ({name})", file=sys.stderr)
            return 2
        patch.append({"name": name, "master": master, "function": function, "sinks": cell_sinks})

    spare_functions = {}
    for role, master in roles.items():
        spare_functions.setdefault(function_of(master), master)
    sink_at = sink_places(components, units, sinks)
    missing = [sink for sink in sinks if sink not in sink_at]
    all_sinks = [place for places in sink_at.values() for place in places]

    print(f"spare groups within {radius:.1f} um of a sink register (Euclidean distance from the mean of the "
          f"group's cell origins to the register's origin)")
    counted = []
    if all_sinks:
        near = sorted((distance(group["position"], all_sinks), name) for name, group in groups.items())
        for span, name in near:
            if span <= radius and groups[name]["tie"]:
                counted.append(name)
        print(f"{'group':<7}{'x_um':>9}{'y_um':>9}{'sink_um':>9}  cells")
        for span, name in near:
            if name in counted:
                group = groups[name]
                print(f"{name:<7}{group['position'][0]:>9.1f}{group['position'][1]:>9.1f}{span:>9.1f}  "
                      f"{len(group['cells'])} and tie")
        untied = [name for span, name in near if span <= radius and not groups[name]["tie"]]
        if untied:
            print(f"left out, without a tie cell: {' '.join(untied)}")
    lacking = Counter(role for name in counted
                      for role in set(roles) - {cell["role"] for cell in groups[name]["cells"]})
    if lacking:
        print("roles of spare_group_cells that counted groups lack: "
              + ", ".join(f"{role} ({number} groups)" for role, number in sorted(lacking.items())))
    print(f"{len(counted)} of {len(groups)} groups counted; {len(sinks) - len(missing)} of {len(sinks)} sink "
          f"registers found in the layout")
    print()

    available = Counter()
    for name in counted:
        available.update(cell["function"] for cell in groups[name]["cells"] if cell["free"])
    options = []
    for entry in patch:
        options.append([Counter(cells) for _, cells in table[entry["function"]]])
    choice, missing_cells, proven = choose(options, available)
    for entry, alternative in zip(patch, choice):
        entry["decomposition"], entry["cells"] = table[entry["function"]][alternative]
    taken = assign(patch, groups, counted, sink_at)

    width = max(len(entry["name"]) for entry in patch)
    master_width = max(len(entry["master"]) for entry in patch)
    print(f"{'patch cell':<{width}}  {'master':<{master_width}}  decomposition -> spare cells")
    for entry, cells in zip(patch, taken):
        print(f"{entry['name']:<{width}}  {entry['master']:<{master_width}}  {entry['decomposition']} -> "
              f"{' '.join(cells)}")
    print()

    needed = Counter(cell for entry in patch for cell in entry["cells"])
    logic = sum(count for kind, count in available.items() if not REGISTER.match(kind))
    kinds = list(spare_functions) + sorted((set(needed) | set(available)) - set(spare_functions))
    print(f"{'spare type':<32}{'needed':>7}{'available':>10}{'left':>6}")
    short = []
    for kind in kinds:
        master = spare_functions.get(kind, kind + " (not a spare)")
        left = available[kind] - needed[kind]
        print(f"{master:<32}{needed[kind]:>7}{available[kind]:>10}{left:>6}")
        if left < 0:
            short.append(f"{kind} {-left}")
    used = sum(needed.values())
    print(f"{'logic cells':<32}{used:>7}{logic:>10}{logic - used:>6}")
    print()

    if missing:
        print(f"sink registers not in the layout: {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    if missing_cells == 0 and not missing:
        print(f"SPARE MAP PASS: {len(patch)} patch cells on {used} spare cells of {len(counted)} groups")
        return 0
    reasons = []
    if missing:
        reasons.append(f"{len(missing)} of {len(sinks)} sink registers missing from the layout")
    if not groups:
        reasons.append("no spare group in the layout")
    elif not counted:
        reasons.append(f"no spare group within {radius:.1f} um of a sink")
    cells = f"{missing_cells} cell{'s' if missing_cells != 1 else ''}"
    if short and proven:
        reasons.append(f"short of {', '.join(short)} ({cells}, the fewest that any mapping lacks)")
    elif short:
        reasons.append(f"short of {', '.join(short)} ({cells}; the search stopped at its node limit, so fewer may do)")
    print(f"SPARE MAP FAIL: {len(patch)} patch cells need {used} spare cells; " + "; ".join(reasons))
    return 1


if __name__ == "__main__":
    sys.exit(main())
