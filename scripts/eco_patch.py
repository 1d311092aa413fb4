#!/usr/bin/env python3
"""Compute a functional patch of a routed netlist from a new synthesized netlist of the changed RTL.

Registers, macros and ports keep their names between the two netlists, while gate and net names do not. Every net
of both netlists is simulated from the same random values of the registers, macro outputs and inputs (scan and test
inputs held at 0). A register, macro or output port whose data input differs is a changed sink. The new netlist's
fan-in cone of each changed sink is copied, and the copy stops at every net that has the same values as a net of the
routed netlist, which it then reads; a register far from the rest of its logic (--local-output) keeps its own output
out of the copy. Gates of the routed netlist left without loads are removed. The patch is a
JSON file of cells to add, pins to reconnect and cells to remove. The equivalence check of the patched layout with
the new netlist is the proof: the simulation only chooses the nets to reuse."""

import argparse
import fnmatch
import itertools
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# The patterns come in blocks. In the first blocks every source has the same bias, from even to nearly always 0
# or 1, so that wide fields take all-zero and all-one values; in the rest each source draws a bias of its own, so
# that decodes of a field (an address, say) and rare controls are also seen true together.
SHARED_BLOCK = 2048
SHARED_BIASES = [(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
MIXED_BLOCK = 64
MIXED_BLOCKS = 512
MIXED_BIASES = [(6, 0), (1, 0), (6, 1)]
MIXED_BLOCK_MASK = (1 << MIXED_BLOCK) - 1
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1", "CLK_N"}
SCAN_PINS = {"SCD", "SCE"}

cell_re = re.compile(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
pin_re = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
instance_re = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);', re.S | re.M)
connection_re = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
port_re = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)


def plain(name):
    return name.strip().lstrip("\\").strip()


# cell views: pin directions, functions of outputs, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in cell_re.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or "clock_gating_integrated_cell" in body
            pins = {}
            pin_starts = [(match.start(), match.group(1)) for match in pin_re.finditer(body)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b1\b', "ONE", re.sub(r'\b0\b', "ZERO", expression))
    if re.search(r'[A-Za-z0-9_\])]\s+[A-Za-z(~]', expression):
        sys.exit(f"eco_patch.py: function '{text}' joins terms without an operator")
    names = set(re.findall(r'[A-Za-z_]\w*', expression))
    unknown = names - set(inputs) - {"ONE", "ZERO"}
    if unknown:
        sys.exit(f"eco_patch.py: function '{text}' reads {sorted(unknown)}, which are not inputs")
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.inputs = []
        self.outputs = []
        for direction, msb, lsb, name in port_re.findall(text):
            name = plain(name)
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in
                                             range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for master, name, body in instance_re.findall(text):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: plain(net) for pin, net in connection_re.findall(body) if net.strip()}
            if master not in cells:
                if pins:
                    sys.exit(f"eco_patch.py: {path} uses {master}, which no Liberty file gives")
                continue
            self.instances[plain(name)] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def rename(self, old, new):
        master, pins = self.instances.pop(old)
        self.instances[new] = (master, pins)
        for pin, net in pins.items():
            if self.driver.get(net) == (old, pin):
                self.driver[net] = (new, pin)
            self.loads[net] = [(new if instance == old else instance, load_pin) for instance, load_pin in self.loads[net]]

    def is_state(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not any(function for _, function in cell["pins"].values()) and any(
            direction == "output" for direction, _ in cell["pins"].values())

    def simulate(self, values):
        """Values of every net driven by logic, from the values of the sources."""
        order = []
        state = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values or state.get(current) == 2:
                    stack.pop()
                    continue
                instance, _ = self.driver.get(current, (None, None))
                if instance is None or self.is_state(instance):
                    stack.pop()
                    continue
                if state.get(current) == 1:
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    continue
                state[current] = 1
                master, pins = self.instances[instance]
                for pin, input_net in pins.items():
                    if self.cells[master]["pins"].get(pin, ("input",))[0] != "output" and state.get(input_net) != 2 \
                            and input_net not in values:
                        if state.get(input_net) == 1:
                            sys.exit(f"eco_patch.py: a loop through {input_net}")
                        stack.append(input_net)
        mask = values["__mask__"]
        for net in order:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                values[net] = 0
                continue
            code = self.cells[master].setdefault("code", {}).get(pin)
            if code is None:
                inputs = [name for name, (direction, _) in self.cells[master]["pins"].items() if direction != "output"]
                code = compile_function(function, inputs)
                self.cells[master]["code"][pin] = code
            scope = {name: values.get(pins.get(name), 0) for name in re.findall(r'[A-Za-z_]\w*', function)}
            scope["ONE"] = mask
            scope["ZERO"] = 0
            values[net] = eval(code, {}, scope) & mask
        return values


def sources(netlist):
    """Nets whose values are drawn: inputs and the outputs of registers, clock gates and macros, by name."""
    named = {}
    for port in netlist.inputs:
        named[port] = ("port", port)
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_state(name):
            for pin, net in pins.items():
                if netlist.cells[master]["pins"].get(pin, ("input",))[0] == "output":
                    named[net] = ("cell", f"{name}/{pin}")
    return named


def biased_bits(generator, width, depth, high):
    bits = (1 << width) - 1
    for _ in range(depth):
        bits &= generator.getrandbits(width)
    return bits ^ ((1 << width) - 1) if high else bits


def random_values(keys, seed):
    generator = random.Random(seed)
    mixed = [[MIXED_BIASES[generator.randrange(len(MIXED_BIASES))] for _ in range(MIXED_BLOCKS)]
             for _ in sorted(keys)]
    total = SHARED_BLOCK * len(SHARED_BIASES) + MIXED_BLOCK * MIXED_BLOCKS
    values = {}
    for index, key in enumerate(sorted(keys)):
        word = 0
        shift = 0
        for depth, high in SHARED_BIASES:
            word |= biased_bits(generator, SHARED_BLOCK, depth, high) << shift
            shift += SHARED_BLOCK
        for depth, high in mixed[index]:
            word |= biased_bits(generator, MIXED_BLOCK, depth, high) << shift
            shift += MIXED_BLOCK
        values[key] = word
    return values, (1 << total) - 1


def net_values(netlist, drawn, mask):
    values = {"__mask__": mask}
    for net, key in sources(netlist).items():
        if key[0] == "port" and key[1] in HELD_INPUTS:
            values[net] = mask if HELD_INPUTS[key[1]] else 0
        else:
            values[net] = drawn[key]
    return netlist.simulate(values)


def justify(netlist, net, want, assign, sources_of, budget):
    """Values of sources that give a net the wanted value, found by trying each gate's input values in turn."""
    budget[0] -= 1
    if budget[0] < 0:
        return False
    if net in sources_of:
        key = sources_of[net]
        if key in assign:
            return assign[key] == want
        assign[key] = want
        return True
    instance, pin = netlist.driver.get(net, (None, None))
    if instance is None:
        return False
    master, pins = netlist.instances[instance]
    function = netlist.cells[master]["pins"][pin][1]
    if function is None:
        return False
    code = netlist.cells[master].setdefault("code", {}).get(pin)
    if code is None:
        inputs = [name for name, (direction, _) in netlist.cells[master]["pins"].items() if direction != "output"]
        code = compile_function(function, inputs)
        netlist.cells[master]["code"][pin] = code
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', function)) - {"ONE", "ZERO"})
    for combination in itertools.product((0, 1), repeat=len(names)):
        scope = dict(zip(names, combination), ONE=1, ZERO=0)
        if eval(code, {}, scope) & 1 != want:
            continue
        saved = dict(assign)
        if all(justify(netlist, pins.get(name), value, assign, sources_of, budget)
               for name, value in zip(names, combination)):
            return True
        assign.clear()
        assign.update(saved)
        if budget[0] < 0:
            return False
    return False


def rare_patterns(netlist, sinks, values, mask):
    """Source values that set, one at a time, the nets of the sinks' cones that no pattern has changed."""
    sources_of = {net: key for net, key in sources(netlist).items()}
    cone = set()
    stack = list(sinks)
    while stack and len(cone) < 20000:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None or netlist.is_state(instance):
            continue
        master, pins = netlist.instances[instance]
        stack.extend(input_net for input_pin, input_net in pins.items()
                     if netlist.cells[master]["pins"].get(input_pin, ("input",))[0] != "output")
    found = []
    for net in sorted(cone):
        if net in sources_of or values.get(net) not in (0, mask):
            continue
        assign = {("port", port): value for port, value in HELD_INPUTS.items()}
        if justify(netlist, net, 0 if values[net] == mask else 1, assign, sources_of, [4000]):
            found.append(assign)
    return found


def add_patterns(drawn, mask, assignments, seed):
    """Blocks of patterns in which each assignment's sources are held and the rest are drawn evenly."""
    generator = random.Random(seed)
    shift = mask.bit_length()
    for assign in assignments:
        for key in drawn:
            if key in assign:
                bits = MIXED_BLOCK_MASK if assign[key] else 0
            else:
                bits = generator.getrandbits(MIXED_BLOCK)
            drawn[key] |= bits << shift
        shift += MIXED_BLOCK
    return drawn, (1 << shift) - 1


def sink_pins(netlist):
    """Data inputs of registers, clock gates and macros, and output ports, by name."""
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_state(name):
            continue
        for pin, net in pins.items():
            direction = netlist.cells[master]["pins"].get(pin, ("input",))[0]
            if direction == "output" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            sinks[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        sinks[f"port/{port}"] = port
    return sinks


def read_places(path):
    places = {}
    inside = False
    for line in Path(path).read_text().split("\n"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r'\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def buffer_like(master):
    return bool(re.search(r'__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)', master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that layout added or rewired (patterns)")
    parser.add_argument("--placed", help="DEF of the routed layout, for the places of its cells")
    parser.add_argument("--register", action="append", default=[], metavar="NEW=ROUTED",
                        help="a register of the new netlist that a spare flip-flop of the routed netlist becomes")
    parser.add_argument("--local-output", action="append", default=[], metavar="REGISTER",
                        help="a register far from the rest of its new logic, whose own output is to feed no new "
                        "logic: its next state is the old one joined with a cone that does not read the output, or "
                        "two such cones selected by the output beside it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch in JSON")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists, for the layout step")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    new = Netlist(arguments.new, cells)
    spare_names = {}
    for pair in arguments.register:
        new_name, _, routed_name = pair.partition("=")
        # synthesis may add a suffix after a dollar sign to a register's name
        named = [name for name in new.instances if name == new_name or name.startswith(new_name + "$")]
        new_name = named[0] if len(named) == 1 else new_name
        if new_name not in new.instances or not new.is_state(new_name):
            sys.exit(f"eco_patch.py: the new netlist has no register {new_name}")
        if routed_name not in routed.instances or not routed.is_state(routed_name):
            sys.exit(f"eco_patch.py: the routed netlist has no register {routed_name}")
        routed.rename(routed_name, new_name)
        spare_names[new_name] = routed_name

    # the same drawn values for the sources of both netlists
    routed_sources = sources(routed)
    new_sources = sources(new)
    keys = set(routed_sources.values()) | set(new_sources.values())
    drawn, mask = random_values(keys, arguments.seed)
    routed_values = net_values(routed, drawn, mask)
    new_values = net_values(new, drawn, mask)

    # Rare conditions, such as a write to one register (a request, a write and one address of twelve bits), are set
    # on purpose: every net of the new netlist's cones of the sinks seen to change, and of the sinks of the modules
    # that hold them, that no pattern changed gets a block of patterns that changes it.
    for _ in range(2):
        new_sink_nets = sink_pins(new)
        routed_sink_nets = sink_pins(routed)
        seen_changed = [sink for sink, net in new_sink_nets.items() if sink in routed_sink_nets
                        and new_values.get(net) != routed_values.get(routed_sink_nets[sink])]
        modules = {sink.split(".")[0] for sink in seen_changed}
        watched = [net for sink, net in new_sink_nets.items() if sink.split(".")[0] in modules]
        assignments = rare_patterns(new, watched, new_values, mask)
        if not assignments:
            break
        drawn, mask = add_patterns(drawn, mask, assignments, arguments.seed + 1)
        routed_values = net_values(routed, drawn, mask)
        new_values = net_values(new, drawn, mask)
        print(f"eco_patch: {len(assignments)} blocks of patterns set rare nets, {mask.bit_length()} patterns")

    # registers and ports must match by name
    routed_state = {name for name in routed.instances if routed.is_state(name)}
    new_state = {name for name in new.instances if new.is_state(name)}
    # Synthesis may keep a different few of the registers whose values no output can see (header bits that no
    # check reads), so only those that a copied cone reads must exist in the routed netlist.
    missing = sorted(new_state - routed_state)
    if set(new.inputs) != set(routed.inputs) or set(new.outputs) != set(routed.outputs):
        extra = sorted(set(new.inputs) ^ set(routed.inputs)) + sorted(set(new.outputs) ^ set(routed.outputs))
        sys.exit(f"eco_patch.py: the ports differ: {extra[:10]}")

    # changed sinks
    routed_sinks = sink_pins(routed)
    new_sinks = sink_pins(new)
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in routed_sinks:
            continue
        if sink.startswith("port/") and any(fnmatch.fnmatchcase(sink[5:], pattern) for pattern in arguments.inserted):
            continue
        if new_values.get(net) != routed_values.get(routed_sinks[sink]):
            changed.append(sink)
    dropped = sorted(name for name in routed_state - new_state if not routed.instances[name][0].endswith(
        ("sdlclkp_1", "sdlclkp_2", "sdlclkp_4")))

    # nets of the routed netlist by value, preferring the nearest to the source
    def rank(net):
        instance, _ = routed.driver.get(net, (None, None))
        if instance is None:
            return (0, net)
        master = routed.instances[instance][0]
        if "clkbuf" in master or net.startswith("clknet"):
            return None
        if routed.is_state(instance):
            return (0, net)
        return (2 if buffer_like(master) else 1, net)

    by_value = {}
    for net, value in routed_values.items():
        if net == "__mask__" or value in (0, mask):
            continue
        order = rank(net)
        if order is None:
            continue
        by_value.setdefault(value, []).append(net)

    # Of the nets that carry a value, a new pin takes the one that passes nearest to where it is needed.
    places = read_places(arguments.placed) if arguments.placed else {}

    def pin_places(net):
        found = []
        driver = routed.driver.get(net)
        for instance, _ in ([driver] if driver else []) + routed.loads.get(net, []):
            if instance in places:
                found.append(places[instance])
        return found

    def nearest(nets, anchor):
        def distance(net):
            points = pin_places(net)
            if anchor is None or not points:
                return (0, rank(net))
            return (min(abs(x - anchor[0]) + abs(y - anchor[1]) for x, y in points), rank(net))
        return min(nets, key=distance)

    def anchor_of(instances):
        points = [places[instance] for instance in instances if instance in places]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    ties = {}
    for name, (master, pins) in routed.instances.items():
        if "conb" in master and not name.startswith("spare_"):
            for pin, net in pins.items():
                ties.setdefault(pin, net)

    # the copied cones
    added = []
    mapped = {}
    counter = [0]

    def map_net(net, anchor=None):
        cache = mapped
        if net in cache:
            return cache[net]
        value = new_values.get(net)
        instance, pin = new.driver.get(net, (None, None))
        if net in new.inputs:
            result = net
        elif value is not None and value not in (0, mask) and value in by_value:
            result = nearest(by_value[value], anchor)
        elif instance is not None and new.is_state(instance):
            if instance not in routed.instances:
                sys.exit(f"eco_patch.py: a changed cone reads {instance}, which the routed netlist lacks")
            result = routed.instances[instance][1].get(pin)
            if result is None:
                sys.exit(f"eco_patch.py: {instance}/{pin} has no net in the routed netlist")
        elif instance is not None and "conb" in new.instances[instance][0]:
            if pin not in ties:
                sys.exit(f"eco_patch.py: the routed netlist has no tie cell for {pin}")
            result = ties[pin]
        elif instance is None:
            sys.exit(f"eco_patch.py: net {net} of the new netlist has no driver")
        else:
            counter[0] += 1
            result = f"{arguments.prefix}net_{counter[0]}"
            cache[net] = result
            master, pins = new.instances[instance]
            name = f"{arguments.prefix}{counter[0]}"
            connections = {}
            for input_pin, input_net in sorted(pins.items()):
                if cells[master]["pins"].get(input_pin, ("input",))[0] == "output":
                    if input_pin == pin:
                        connections[input_pin] = result
                    continue
                connections[input_pin] = map_net(input_net, anchor)
            added.append({"name": name, "master": master, "pins": connections, "from": instance})
            created_values[result] = value
            return result
        cache[net] = result
        return result


    created_values = {}
    rewired = {}

    def value_of(net):
        if net in created_values:
            return created_values[net]
        return routed_values.get(net, 0)

    # Where the change of a sink's function equals a net of the routed netlist, or a gate of two of the nets in the
    # sink's old cone, the sink reads its old net through an XOR with that difference, and the old cone stays.
    def old_cone(net, limit=600):
        found = []
        stack = [net]
        seen = set()
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            instance, _ = routed.driver.get(current, (None, None))
            if instance is None or routed.is_state(instance):
                continue
            master, pins = routed.instances[instance]
            for input_pin, input_net in pins.items():
                if cells[master]["pins"].get(input_pin, ("input",))[0] != "output":
                    stack.append(input_net)
        return found

    gates = [("and2", lambda a, b: a & b, ("A", "B")), ("and2b", lambda a, b: ~a & b & mask, ("A_N", "B")),
             ("nor2", lambda a, b: ~(a | b) & mask, ("A", "B")), ("or2", lambda a, b: a | b, ("A", "B")),
             ("nand2", lambda a, b: ~(a & b) & mask, ("A", "B"))]
    differences = {}

    def new_cell(master, pins, output_pin, source, value):
        counter[0] += 1
        net = f"{arguments.prefix}net_{counter[0]}"
        added.append({"name": f"{arguments.prefix}{counter[0]}", "master": f"sky130_fd_sc_hd__{master}_1",
                      "pins": dict(pins, **{output_pin: net}), "from": source})
        created_values[net] = value
        return net

    def difference_patch(sink):
        old = routed_sinks[sink]
        target = new_values[new_sinks[sink]]
        difference = target ^ current_value(old)
        for flip, master in ((0, "xor2"), (mask, "xnor2")):
            wanted = difference ^ flip
            if wanted in differences:
                return new_cell(master, {"A": old, "B": differences[wanted]}, "X" if master == "xor2" else "Y",
                                sink, target)
            if wanted in by_value:
                tap = nearest(by_value[wanted], anchor_of([sink.split("/")[0]]))
                return new_cell(master, {"A": old, "B": tap}, "X" if master == "xor2" else "Y", sink, target)
        # the old cones of the sink's siblings hold the decodes that a new constant bit reads (a new ID value, say)
        stem = sink.split("[")[0]
        siblings = [other for other in routed_sinks if other != sink and other.split("[")[0] == stem]
        nets = set(old_cone(old))
        for other in siblings[:8]:
            nets.update(old_cone(routed_sinks[other], limit=150))
        candidates = sorted({net for net in nets if net in routed_values
                             and routed_values[net] not in (0, mask) and rank(net) is not None})
        for first in candidates:
            for second in candidates:
                if first == second:
                    continue
                for master, function, (pin_a, pin_b) in gates:
                    value = function(routed_values[first], routed_values[second])
                    for flip, combine in ((0, "xor2"), (mask, "xnor2")):
                        if value == difference ^ flip:
                            control = new_cell(master, {pin_a: first, pin_b: second},
                                               "Y" if master.startswith("n") else "X", sink, value)
                            differences[difference ^ flip] = control
                            return new_cell(combine, {"A": old, "B": control}, "X" if combine == "xor2" else "Y",
                                            sink, target)
        return None

    # A register named by --local-output stands far from the rest of its new logic, so its own output is to feed
    # none of it. Where its new next state differs from the old one only in one direction (new = old OR h, or new =
    # old AND h), the old cone stays and one gate joins it with h, the new cone with the register's output held at
    # the value that makes h exact; otherwise the new cones with the output held at 0 and at 1 are selected by a
    # multiplexer that the output drives beside the register. Gates of the copies that read the held value are
    # reduced to library cells of their remaining inputs.
    functions_by_inputs = {}

    def library_match(table, count):
        """A single-output combinational cell of the given number of inputs whose output has the truth table, and
        the order of its input pins, or None."""
        if count not in functions_by_inputs:
            found = []
            for master in sorted(cells):
                cell = cells[master]
                if cell["sequential"] or not master.startswith("sky130_fd_sc_hd__") or not master.endswith("_1"):
                    continue
                outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
                           if direction == "output"]
                inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
                if len(outputs) != 1 or outputs[0][1] is None or len(inputs) != count:
                    continue
                found.append((master, outputs[0][0], inputs, compile_function(outputs[0][1], inputs)))
            functions_by_inputs[count] = found
        rows = 1 << count
        full = (1 << rows) - 1
        columns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
        for master, output_pin, inputs, code in functions_by_inputs[count]:
            for order in itertools.permutations(range(count)):
                scope = {"ONE": full, "ZERO": 0}
                for pin_index, pin in enumerate(inputs):
                    scope[pin] = columns[order[pin_index]]
                if eval(code, {}, scope) & full == table:
                    return master, output_pin, [(inputs[pin_index], order[pin_index]) for pin_index in range(count)]
        return None

    def self_patch(sink):
        owner = sink.split("/", 1)[0]
        if owner not in new.instances or sink not in routed_sinks:
            return None
        master, pins = new.instances[owner]
        outputs = {net for output_pin, net in pins.items() if is_output(master, output_pin)}
        sink_net = new_sinks[sink]
        if not outputs & new_cone(sink_net, limit=100000):
            return None
        old = routed_sinks[sink]
        old_value = current_value(old)
        new_value = new_values[sink_net]
        keys = [key for net, key in new_sources.items() if net in outputs]
        held_sets = {}
        for held in (0, mask):
            held_drawn = dict(drawn)
            for key in keys:
                held_drawn[key] = held if "Q_N" not in key[1] else held ^ mask
            held_sets[held] = net_values(new, held_drawn, mask)

        def copier(held_values):
            copied = {}

            def copy(net):
                """The held cone's net: a net of the patch or layout, or a constant 0 or 1."""
                if net in copied:
                    return copied[net]
                if net in outputs:
                    result = ("const", held_values[net] and 1)
                elif held_values.get(net) == new_values.get(net):
                    result = ("net", map_net(net, anchor_of([owner])))
                else:
                    instance, out_pin = new.driver.get(net, (None, None))
                    if instance is None or new.is_state(instance):
                        return None
                    gate_master, gate_pins = new.instances[instance]
                    function = cells[gate_master]["pins"][out_pin][1]
                    inputs = [name for name, (direction, _) in cells[gate_master]["pins"].items()
                              if direction == "input"]
                    mapped_inputs = {}
                    for name in inputs:
                        mapped_inputs[name] = copy(gate_pins.get(name))
                        if mapped_inputs[name] is None:
                            return None
                    free = [name for name in inputs if mapped_inputs[name][0] == "net"]
                    rows = 1 << len(free)
                    full = (1 << rows) - 1
                    scope = {"ONE": full, "ZERO": 0}
                    for name in inputs:
                        if mapped_inputs[name][0] == "const":
                            scope[name] = full if mapped_inputs[name][1] else 0
                        else:
                            index = free.index(name)
                            scope[name] = sum(1 << row for row in range(rows) if row >> index & 1)
                    table = eval(compile_function(function, inputs), {}, scope) & full
                    # inputs that the reduced function no longer reads are dropped
                    for name in list(free):
                        index = free.index(name)
                        low_rows = [row for row in range(rows) if not row >> index & 1]
                        if all((table >> row & 1) == (table >> (row | 1 << index) & 1) for row in low_rows) \
                                and len(free) > 1:
                            kept = [row for row in low_rows]
                            table = sum((table >> row & 1) << position for position, row in enumerate(kept))
                            free.remove(name)
                            mapped_inputs[name] = ("const", 0)
                            rows = 1 << len(free)
                            full = (1 << rows) - 1
                    value = held_values[net]
                    if table in (0, full):
                        result = ("const", 1 if table else 0)
                    elif len(free) == len(inputs):
                        counter[0] += 1
                        name = f"{arguments.prefix}net_{counter[0]}"
                        connections = {pin_name: mapped_inputs[pin_name][1] for pin_name in inputs}
                        connections[out_pin] = name
                        added.append({"name": f"{arguments.prefix}{counter[0]}", "master": gate_master,
                                      "pins": connections, "from": instance})
                        created_values[name] = value
                        result = ("net", name)
                    else:
                        columns = [sum(1 << row for row in range(rows) if row >> index & 1)
                                   for index in range(len(free))]
                        same = next((name for name, column in zip(free, columns) if column == table), None)
                        if same is not None:
                            result = mapped_inputs[same]
                        else:
                            match = library_match(table, len(free))
                            if match is None:
                                return None
                            cell_master, cell_output, order = match
                            counter[0] += 1
                            name = f"{arguments.prefix}net_{counter[0]}"
                            connections = {pin_name: mapped_inputs[free[index]][1] for pin_name, index in order}
                            connections[cell_output] = name
                            added.append({"name": f"{arguments.prefix}{counter[0]}", "master": cell_master,
                                          "pins": connections, "from": instance})
                            created_values[name] = value
                            result = ("net", name)
                copied[net] = result
                return result

            return copy

        def attempt(build):
            added_before = len(added)
            counter_before = counter[0]
            mapped_before = dict(mapped)
            created_before = dict(created_values)
            result = build()
            if result is None:
                del added[added_before:]
                counter[0] = counter_before
                mapped.clear()
                mapped.update(mapped_before)
                created_values.clear()
                created_values.update(created_before)
            return result

        # the old next state joined with one held cone
        for held, gate, joins in ((0, "or2", lambda a, b: a | b), (mask, "and2", lambda a, b: a & b)):
            if (joins(old_value, new_value) ^ new_value) & mask:
                continue
            if joins(old_value, held_sets[held][sink_net]) != new_value:
                continue

            def joined():
                held_net = copier(held_sets[held])(sink_net)
                if held_net is None or held_net[0] == "const":
                    return None
                return new_cell(gate, {"A": old, "B": held_net[1]}, "X", sink, new_value)

            result = attempt(joined)
            if result is not None:
                return result

        # otherwise both held cones, selected by the register's own output beside it
        def selected():
            low = copier(held_sets[0])(sink_net)
            high = copier(held_sets[mask])(sink_net)
            if low is None or high is None:
                return None
            q_routed = routed.instances[owner][1].get("Q") if owner in routed.instances else None
            if q_routed is None:
                return None
            if low[0] == "net" and high[0] == "net":
                counter[0] += 1
                name = f"{arguments.prefix}net_{counter[0]}"
                added.append({"name": f"{arguments.prefix}{counter[0]}", "master": "sky130_fd_sc_hd__mux2_1",
                              "pins": {"A0": low[1], "A1": high[1], "S": q_routed, "X": name}, "from": sink})
                created_values[name] = new_value
                return name
            inputs = [q_routed] + [side[1] for side in (low, high) if side[0] == "net"]
            rows = 1 << len(inputs)
            table = 0
            for row in range(rows):
                q = row & 1
                other = row >> 1 & 1
                side = high if q else low
                bit = side[1] if side[0] == "const" else other
                table |= (bit & 1) << row
            if table in (0, (1 << rows) - 1):
                return None
            match = library_match(table, len(inputs))
            if match is None:
                return None
            cell_master, cell_output, order = match
            counter[0] += 1
            name = f"{arguments.prefix}net_{counter[0]}"
            connections = {pin_name: inputs[index] for pin_name, index in order}
            connections[cell_output] = name
            added.append({"name": f"{arguments.prefix}{counter[0]}", "master": cell_master, "pins": connections,
                          "from": sink})
            created_values[name] = new_value
            return name

        return attempt(selected)

    # A net of the old cones whose loads reach changed sinks only may take a new function that rights all of them
    # at once (the enable of a group of registers, say). Such a net is tried first, from the one that reaches the
    # most sinks, and its loads in the old cones read the new function, which is a net of the routed netlist or a
    # copied cone of the new one that agrees with it wherever it matters.
    def is_output(master, pin):
        return cells[master]["pins"].get(pin, ("input",))[0] == "output"

    cone_gates = set()
    for sink in changed:
        for net in old_cone(routed_sinks[sink], limit=100000):
            instance, _ = routed.driver.get(net, (None, None))
            if instance is not None and not routed.is_state(instance):
                cone_gates.add(instance)
    changed_pins = {tuple(sink.split("/", 1)) for sink in changed}

    def reaches_only_changed(gate, limit=3000):
        stack = [gate]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return False
            master, pins = routed.instances[current]
            for pin, net in pins.items():
                if not is_output(master, pin):
                    continue
                if net in routed.outputs:
                    return False
                for load, load_pin in routed.loads.get(net, []):
                    if "__diode" in routed.instances[load][0]:
                        continue
                    if routed.is_state(load):
                        if (load, load_pin) not in changed_pins:
                            return False
                    else:
                        stack.append(load)
        return True

    exclusive = {gate for gate in cone_gates if reaches_only_changed(gate)}

    def evaluate(net, forced, memo):
        """Value of a net of the old cones with the rewired pins, and the exclusive loads of forced nets forced."""
        if net in memo:
            return memo[net]
        instance, pin = routed.driver.get(net, (None, None))
        if instance is None or instance not in exclusive:
            return routed_values.get(net, 0)
        master, pins = routed.instances[instance]
        function = cells[master]["pins"][pin][1]
        scope = {"ONE": mask, "ZERO": 0}
        for name in re.findall(r'[A-Za-z_]\w*', function):
            if name in ("ONE", "ZERO"):
                continue
            input_net = pins.get(name)
            if (instance, name) in rewired:
                scope[name] = value_of(rewired[(instance, name)])
            elif input_net in forced:
                scope[name] = forced[input_net]
            else:
                scope[name] = evaluate(input_net, forced, memo)
        value = eval(cells[master]["code"][pin], {}, scope) & mask
        memo[net] = value
        return value

    def current_value(net):
        return evaluate(net, {}, {})

    def fixed_sinks(net, group):
        results = {}
        for forced in (0, mask):
            memo = {}
            results[forced] = {sink: ~(evaluate(routed_sinks[sink], {net: forced}, memo)
                                       ^ new_values[new_sinks[sink]]) & mask for sink in group}
        return results

    def rectify(candidates, pending):
        for net in candidates:
            loads = [(load, pin) for load, pin in routed.loads.get(net, [])
                     if load in exclusive and (load, pin) not in rewired]
            if not loads:
                continue
            group = [sink for sink in pending if net in old_cone(routed_sinks[sink], limit=100000)]
            if len(group) < 2:
                continue
            results = fixed_sinks(net, group)
            group = [sink for sink in group if results[0][sink] | results[mask][sink] == mask]
            if len(group) < 2:
                continue
            low = mask
            high = mask
            for sink in group:
                low &= results[0][sink]
                high &= results[mask][sink]
            if low | high != mask:
                continue
            care = low ^ high
            required = high & care
            anchor = anchor_of([load for load, _ in loads])
            compatible = [candidate for value, nets in by_value.items() if value & care == required
                          for candidate in nets]
            source = nearest(compatible, anchor) if compatible else None
            if source is None:
                for candidate, value in new_values.items():
                    if candidate != "__mask__" and value & care == required and value not in (0, mask):
                        source = map_net(candidate, anchor)
                        break
            if source is None:
                continue
            return net, loads, source, group
        return None

    # Where no single net rights a group, two nets may: the select and the hold of a group of multiplexed
    # registers, say. Their loads read a function of the routed or the new netlist that agrees wherever it matters.
    def new_cone(net, limit=3000):
        found = set()
        stack = [net]
        while stack and len(found) < limit:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            instance, _ = new.driver.get(current, (None, None))
            if instance is None or new.is_state(instance):
                continue
            master, pins = new.instances[instance]
            for input_pin, input_net in pins.items():
                if cells[master]["pins"].get(input_pin, ("input",))[0] != "output":
                    stack.append(input_net)
        return found

    def matching_net(required, care, anchor, new_nets):
        existing = [net for value, nets in by_value.items() if (value ^ required) & care == 0 for net in nets]
        if existing:
            return nearest(existing, anchor)
        for net in sorted(new_nets):
            value = new_values.get(net)
            if value is not None and value not in (0, mask) and (value ^ required) & care == 0:
                return map_net(net, anchor)
        return None

    def rectify_pair(candidates, pending, top=12):
        for first, second in itertools.combinations(candidates[:top], 2):
            loads = {}
            for net in (first, second):
                loads[net] = [(load, pin) for load, pin in routed.loads.get(net, [])
                              if load in exclusive and (load, pin) not in rewired]
            if not loads[first] or not loads[second]:
                continue
            group = [sink for sink in pending if first in old_cone(routed_sinks[sink], limit=100000)
                     and second in old_cone(routed_sinks[sink], limit=100000)]
            if len(group) < 2:
                continue
            rights = {}
            for forced in itertools.product((0, mask), repeat=2):
                memo = {}
                for sink in group:
                    rights[(forced, sink)] = ~(evaluate(routed_sinks[sink], dict(zip((first, second), forced)), memo)
                                               ^ new_values[new_sinks[sink]]) & mask
            group = [sink for sink in group if rights[((0, 0), sink)] | rights[((0, mask), sink)]
                     | rights[((mask, 0), sink)] | rights[((mask, mask), sink)] == mask]
            if len(group) < 2:
                continue
            fixed = {}
            for forced in itertools.product((0, mask), repeat=2):
                fixed[forced] = mask
                for sink in group:
                    fixed[forced] &= rights[(forced, sink)]
            if fixed[(0, 0)] | fixed[(0, mask)] | fixed[(mask, 0)] | fixed[(mask, mask)] != mask:
                continue
            new_nets = set()
            for sink in group:
                new_nets |= new_cone(new_sinks[sink])
            options = sorted({value for value in by_value} | {new_values[net] for net in new_nets
                                                              if new_values.get(net) not in (None, 0, mask)})
            anchor = anchor_of([load for load, _ in loads[first] + loads[second]])
            for value in options:
                second_low = (~value & fixed[(0, 0)]) | (value & fixed[(mask, 0)])
                second_high = (~value & fixed[(0, mask)]) | (value & fixed[(mask, mask)])
                if (second_low | second_high) & mask != mask:
                    continue
                care = (second_low ^ second_high) & mask
                if care == 0:
                    continue
                first_source = matching_net(value, mask, anchor, new_nets)
                if first_source is None:
                    continue
                second_source = matching_net(second_high & care, care, anchor, new_nets)
                if second_source is None:
                    continue
                return [(first, loads[first], first_source), (second, loads[second], second_source)], group
        return None

    reconnect = []
    pending = list(changed)
    nets_by_reach = sorted({net for gate in exclusive for net in routed.instances[gate][1].values()
                            if net in routed_values},
                           key=lambda net: (-sum(1 for sink in pending
                                                 if net in old_cone(routed_sinks[sink], limit=100000)), net))
    rectified = []
    while True:
        found = rectify(nets_by_reach, pending)
        if found is None:
            break
        net, loads, source, group = found
        for load, pin in loads:
            reconnect.append({"instance": load, "pin": pin, "net": source, "was": net})
            rewired[(load, pin)] = source
        rectified.append({"net": net, "source": source, "sinks": group, "loads": len(loads)})
        pending = [sink for sink in pending if sink not in group]
        nets_by_reach.remove(net)
    while True:
        found = rectify_pair(nets_by_reach, pending)
        if found is None:
            break
        pairs, group = found
        for net, loads, source in pairs:
            for load, pin in loads:
                reconnect.append({"instance": load, "pin": pin, "net": source, "was": net})
                rewired[(load, pin)] = source
            rectified.append({"net": net, "source": source, "sinks": group, "loads": len(loads)})
            nets_by_reach.remove(net)
        pending = [sink for sink in pending if sink not in group]

    for sink in pending:
        owner, pin = sink.split("/", 1)
        target = difference_patch(sink) if owner != "port" else None
        if target is None and any(owner == name or owner.startswith(name + "$") for name in arguments.local_output):
            target = self_patch(sink)
            if target is None:
                sys.exit(f"eco_patch.py: no patch of {sink} keeps its register's output out of the new logic")
        if target is None:
            target = map_net(new_sinks[sink])
        if owner == "port":
            reconnect.append({"port": pin, "net": target})
        else:
            reconnect.append({"instance": owner, "pin": pin, "net": target, "was": routed_sinks[sink]})

    # every changed sink against the new netlist, on the simulated values
    final = {}
    for change in reconnect:
        if (change["instance"] + "/" + change["pin"]) in new_sinks:
            final[change["instance"] + "/" + change["pin"]] = change["net"]
    wrong = []
    for sink in changed:
        value = value_of(final[sink]) if sink in final else current_value(routed_sinks[sink])
        if value != new_values[new_sinks[sink]]:
            wrong.append(sink)
    if wrong:
        sys.exit(f"eco_patch.py: the patch leaves {len(wrong)} sinks wrong on the simulated values: {wrong[:6]}")

    # cells of the routed netlist that lose every load
    load_count = defaultdict(int)
    for net, loads in routed.loads.items():
        for instance, pin in loads:
            if "__diode" not in routed.instances[instance][0]:
                load_count[net] += 1
    for port in routed.outputs:
        load_count[port] += 1
    for change in reconnect:
        if "instance" in change:
            load_count[change["was"]] -= 1
            load_count[change["net"]] += 1
        else:
            sys.exit(f"eco_patch.py: output {change['port']} changes, which this patch does not handle")
    for cell in added:
        for pin, net in cell["pins"].items():
            if cells[cell["master"]]["pins"].get(pin, ("input",))[0] != "output":
                load_count[net] += 1
    removed = set()
    work = [routed.driver[change["was"]][0] for change in reconnect if change["was"] in routed.driver]
    while work:
        instance = work.pop()
        if instance in removed or routed.is_state(instance):
            continue
        master, pins = routed.instances[instance]
        outputs = [net for pin, net in pins.items() if cells[master]["pins"].get(pin, ("input",))[0] == "output"]
        if any(load_count[net] > 0 for net in outputs):
            continue
        removed.add(instance)
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("input",))[0] != "output":
                net = rewired.get((instance, pin), net)
                load_count[net] -= 1
                if load_count[net] <= 0 and net in routed.driver:
                    work.append(routed.driver[net][0])
    reconnect = [change for change in reconnect if change["instance"] not in removed]
    dead_nets = set()
    for instance in removed:
        master, pins = routed.instances[instance]
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("input",))[0] == "output":
                dead_nets.add(net)
    for net in dead_nets:
        for instance, pin in routed.loads.get(net, []):
            if "__diode" in routed.instances[instance][0]:
                removed.add(instance)

    # nets that the layout routes again: new nets, nets that gain or lose a pin, and none that goes with its cells
    routed_again = set()
    for cell in added:
        routed_again.update(cell["pins"].values())
    for change in reconnect:
        routed_again.update((change["net"], change["was"]))
    for instance in removed:
        routed_again.update(routed.instances[instance][1].values())
    routed_again -= dead_nets
    routed_again -= {net for net in routed_again if net.startswith(arguments.prefix) and net not in created_values
                     and not any(net in cell["pins"].values() for cell in added)}

    for change in reconnect:
        change["instance"] = spare_names.get(change["instance"], change["instance"])
    changed = [spare_names.get(sink.split("/")[0], sink.split("/")[0]) + "/" + sink.split("/", 1)[1]
               if "/" in sink else sink for sink in changed]
    patch = {
        "spare_registers": spare_names,
        "changed": changed,
        "registers_only_routed": dropped,
        "registers_only_new": missing,
        "reconnect": reconnect,
        "add": added,
        "remove": sorted(removed),
        "rectified": rectified,
        "reused_nets": sorted({net for cell in added for net in cell["pins"].values()
                               if not net.startswith(arguments.prefix)}),
        "patterns": mask.bit_length(),
    }
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    lines = ["# written by scripts/eco_patch.py"]
    lines.append("set eco_remove {" + " ".join(f"{{{name}}}" for name in patch["remove"]) + "}")
    lines.append("set eco_add {")
    for cell in added:
        pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in cell["pins"].items())
        lines.append(f"    {{{{{cell['name']}}} {{{cell['master']}}} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for change in reconnect:
        lines.append(f"    {{{{{change['instance']}}} {{{change['pin']}}} {{{change['net']}}}}}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(added)} cells to add, {len(removed)} to remove, "
          f"{len(patch['reused_nets'])} nets of the routed netlist read by new cells, {len(routed_again)} nets "
          f"to route again")
    for sink in changed:
        print(f"changed {sink}")
    for point in rectified:
        print(f"net {point['net']} reads {point['source']} at {point['loads']} pins, which rights "
              f"{len(point['sinks'])} changed sinks")
    print(f"registers only in the routed netlist: {len(dropped)}, only in the new one: {len(missing)}")


if __name__ == "__main__":
    main()
