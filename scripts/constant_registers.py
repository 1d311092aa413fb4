#!/usr/bin/env python3
"""Lists the flip-flops of a flat gate-level netlist whose next state in functional mode is a constant or their own
output, and holds them to an allow-list of registers with the reason that each is kept."""

import argparse
import itertools
import os
import re
import sys
from pathlib import Path

DEFAULT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SCAN_ENABLE_PINS = ("SCE",)
SPARE_PREFIX = "spare_g"
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
MAX_VARIABLES = 10


class Unreadable(Exception):
    pass


# boolean functions of the library

def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&|^*+]", text)
    position = 0
    size = 1 << len(pins)
    full = (1 << size) - 1

    def pin_mask(index):
        return sum(1 << row for row in range(size) if row >> index & 1)

    masks = {pin: pin_mask(index) for index, pin in enumerate(pins)}

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced function '{text}'")
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in masks:
            value = masks[token]
        else:
            raise Unreadable(f"function '{text}' names {token}")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    value = disjunction()
    if position != len(tokens):
        raise Unreadable(f"function '{text}' has trailing tokens")
    return value


def groups(text, keyword):
    for match in re.finditer(rf"(?<![\w]){keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            closing = text.find("}", index)
            opening = text.find("{", index)
            if closing < 0:
                raise Unreadable(f"{keyword} {match.group(1)} is not closed")
            if 0 <= opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def attribute(body, name):
    outer = re.sub(r"\{[^{}]*\}", "", body)
    while "{" in outer:
        outer = re.sub(r"\{[^{}]*\}", "", outer)
    found = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", outer)
    return found.group(1).strip() if found else None


def read_liberty(path):
    cells = {}
    text = Path(path).read_text(errors="replace")
    for name, body in groups(text, "cell"):
        inputs = []
        outputs = {}
        for pin, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            function = attribute(pin_body, "function")
            if direction == "input":
                inputs.append(pin)
            elif direction == "output" and function is not None:
                outputs[pin] = function
        cell = {"inputs": inputs, "outputs": {}, "flop": None}
        flops = list(groups(body, "ff"))
        if flops:
            names, flop_body = flops[0]
            state, state_complement = [word.strip(' "') for word in names.split(",")]
            next_state = attribute(flop_body, "next_state")
            clear = attribute(flop_body, "clear")
            preset = attribute(flop_body, "preset")
            if not next_state:
                raise Unreadable(f"{name} has a flip-flop without next_state")
            variables = inputs + [state]
            cell["flop"] = {
                "pins": variables,
                "next": parse_function(next_state, variables),
                "clear": parse_function(clear, inputs) if clear else 0,
                "preset": parse_function(preset, inputs) if preset else 0,
            }
            for pin, function in outputs.items():
                if function in (state, f"!{state}", state_complement, f"!{state_complement}"):
                    cell["outputs"][pin] = ("state", function in (f"!{state}", state_complement))
            cells[name] = cell
            continue
        if list(groups(body, "latch")) or list(groups(body, "statetable")):
            continue
        try:
            cell["outputs"] = {pin: ("logic", parse_function(function, inputs)) for pin, function in outputs.items()}
        except Unreadable:
            continue
        cells[name] = cell
    if not cells:
        raise Unreadable(f"{path} holds no cells")
    return cells


# netlist

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, number, name, digits, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif number is not None:
            yield ("number", number)
        elif name is not None:
            yield ("name", name)
        elif digits is not None:
            yield ("digits", digits)
        else:
            yield ("symbol", symbol)


def constant_bits(literal):
    width, _, value = literal.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            return [None] * int(width or 32)
        digits = bin(int(digits))[2:]
        base = "b"
    bits_per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([None] * bits_per_digit)
        else:
            bits.extend(int(bit) for bit in format(int(digit, 16), f"0{bits_per_digit}b"))
    width = int(width) if width else len(bits)
    bits = [0] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self, path):
        self.instances = []
        self.assigns = []
        self.buses = {}
        tokens = list(tokenize(Path(path).read_text(errors="replace")))
        self.tokens = tokens
        self.position = 0
        modules = 0
        ends = 0
        while self.position < len(tokens):
            kind, word = self.take()
            if word == "module":
                modules += 1
                self.skip_statement()
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word == "endmodule":
                ends += 1
            elif kind == "name":
                self.instance(word)
            else:
                raise Unreadable(f"unexpected '{word}' at token {self.position}")
        if modules != 1 or ends != 1:
            raise Unreadable(f"{modules} modules and {ends} ends, expected one flat module")
        del self.tokens

    def take(self):
        if self.position >= len(self.tokens):
            raise Unreadable("the netlist ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, symbol):
        kind, word = self.take()
        if word != symbol:
            raise Unreadable(f"expected '{symbol}', found '{word}' at token {self.position}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def declaration(self):
        words = []
        while True:
            kind, word = self.take()
            if word == ";":
                break
            words.append(word)
        text = " ".join(words)
        bounds = re.match(r"\[ (\d+) : (\d+) \] (.*)", text)
        if bounds:
            high, low = int(bounds.group(1)), int(bounds.group(2))
            for name in bounds.group(3).split(" , "):
                self.buses[name.strip()] = (high, low)

    # bits of one expression, most significant first
    def bits(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.bits())
                kind, word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise Unreadable(f"expected ',' in a concatenation, found '{word}'")
        if kind == "number":
            return [("constant", bit) for bit in constant_bits(word)]
        if kind == "digits":
            return [("constant", bit) for bit in constant_bits(f"32'd{word}")]
        if kind != "name":
            raise Unreadable(f"unexpected '{word}' in an expression")
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [("net", f"{word}[{index}]") for index in range(high, low + step, step)]
        if word in self.buses:
            high, low = self.buses[word]
            step = -1 if high >= low else 1
            return [("net", f"{word}[{index}]") for index in range(high, low + step, step)]
        return [("net", word)]

    def assignment(self):
        left = self.bits()
        self.expect("=")
        right = self.bits()
        self.expect(";")
        if len(left) != len(right):
            right = [("constant", 0)] * (len(left) - len(right)) + right if len(right) < len(left) \
                else right[-len(left):]
        for target, source in zip(left, right):
            if target[0] == "net":
                self.assigns.append((target[1], source))

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        kind, name = self.take()
        if kind != "name":
            raise Unreadable(f"instance of {cell} has no name")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = self.bits() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


# constant propagation

# a net's value is a constant or a literal of one variable, which is a net or the state of a register
class Value:
    __slots__ = ("constant", "variable", "inverted", "source")

    def __init__(self, constant=None, variable=None, inverted=False, source=None):
        self.constant = constant
        self.variable = variable
        self.inverted = inverted
        self.source = source


def evaluate(table, pins, values, output_variable):
    variables = []
    for pin in pins:
        value = values[pin]
        if value.constant is None and value.variable not in variables:
            variables.append(value.variable)
    if len(variables) > MAX_VARIABLES:
        return Value(variable=output_variable)
    results = []
    for assignment in itertools.product((0, 1), repeat=len(variables)):
        state = dict(zip(variables, assignment))
        row = 0
        for index, pin in enumerate(pins):
            value = values[pin]
            bit = value.constant if value.constant is not None else state[value.variable] ^ value.inverted
            row |= bit << index
        results.append(table >> row & 1)
    if all(result == results[0] for result in results):
        return Value(constant=results[0])
    for position, variable in enumerate(variables):
        column = [assignment[position] for assignment in itertools.product((0, 1), repeat=len(variables))]
        if results == column:
            return Value(variable=variable)
        if results == [1 - bit for bit in column]:
            return Value(variable=variable, inverted=True)
    return Value(variable=output_variable)


def constant_source(pins, inputs):
    if not pins:
        return "tie"
    if len(pins) == 1 and inputs[pins[0]].constant is not None:
        return inputs[pins[0]].source
    return "logic"


class Cones:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.registers = []
        for index, (cell_name, name, pins) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                if re.search(r"__s?df", cell_name):
                    raise Unreadable(f"{name}: the library has no flip-flop {cell_name}")
                continue
            for pin, bits in pins.items():
                if pin in cell["outputs"] and len(bits) == 1 and bits[0][0] == "net":
                    self.drivers[bits[0][1]] = index
            if cell["flop"]:
                self.registers.append(index)
        for target, source in netlist.assigns:
            self.drivers.setdefault(target, ("assign", source))
        self.hold({})

    def hold(self, held):
        self.held = held
        self.values = {}

    def state(self, name, inverted=False):
        if name in self.held:
            return Value(constant=self.held[name] ^ inverted, source="held register")
        return Value(variable=("state", name), inverted=inverted)

    def connection(self, bits, unconnected):
        if len(bits) != 1:
            return Value(variable=unconnected)
        kind, item = bits[0]
        if kind == "constant":
            return Value(constant=item, source="constant net") if item is not None else Value(variable=unconnected)
        return item

    # depth first without recursion, since cones can be hundreds of cells deep
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if self.values.get(current) is not None:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = Value(variable=current)
                stack.pop()
                continue

            if isinstance(driver, tuple):
                source = self.connection([driver[1]], current)
                if isinstance(source, Value):
                    self.values[current] = source
                elif source in self.values:
                    self.values[current] = self.values[source] or Value(variable=source)
                else:
                    self.values[current] = None
                    stack.append(source)
                    continue
                stack.pop()
                continue

            cell_name, name, pins = self.netlist.instances[driver]
            cell = self.cells[cell_name]
            inputs = {}
            pending = []
            for pin in [] if cell["flop"] else cell["inputs"]:
                source = self.connection(pins.get(pin, []), (name, pin))
                if isinstance(source, Value):
                    inputs[pin] = source
                elif self.values.get(source) is not None:
                    inputs[pin] = self.values[source]
                elif source in self.values:
                    inputs[pin] = Value(variable=source)
                else:
                    pending.append(source)
            if pending:
                self.values[current] = None
                stack.extend(pending)
                continue

            for pin, bits in pins.items():
                if pin not in cell["outputs"] or len(bits) != 1 or bits[0][0] != "net":
                    continue
                output = bits[0][1]
                kind, detail = cell["outputs"][pin]
                if kind == "state":
                    self.values[output] = self.state(name, detail)
                    continue
                result = evaluate(detail, cell["inputs"], inputs, output)
                if result.constant is not None:
                    result.source = constant_source(cell["inputs"], inputs)
                self.values[output] = result
            stack.pop()
        return self.values[net]

    # next state, data input and reset value of one flip-flop, scan enable off
    def register(self, index):
        cell_name, name, pins = self.netlist.instances[index]
        flop = self.cells[cell_name]["flop"]
        inputs = {}
        for pin in flop["pins"][:-1]:
            source = self.connection(pins.get(pin, []), (name, pin))
            if pin in SCAN_ENABLE_PINS:
                inputs[pin] = Value(constant=0)
            elif isinstance(source, Value):
                inputs[pin] = source
            else:
                inputs[pin] = self.value(source)
        inputs[flop["pins"][-1]] = self.state(name)
        next_state = evaluate(flop["next"], flop["pins"], inputs, None)
        clear = evaluate(flop["clear"], flop["pins"][:-1], inputs, None)
        preset = evaluate(flop["preset"], flop["pins"][:-1], inputs, None)
        reset_value = None
        if clear.constant != 0 and preset.constant == 0:
            reset_value = 0
        elif preset.constant != 0 and clear.constant == 0:
            reset_value = 1
        return name, next_state, inputs.get("D"), reset_value


def constant_registers(netlist, cells):
    cones = Cones(netlist, cells)
    found = {}
    resets = {}
    for index in cones.registers:
        name, next_state, data, reset_value = cones.register(index)
        resets[name] = reset_value
        if next_state.constant is not None:
            how = data.source if data is not None and data.constant is not None and data.source else "logic"
            found[name] = (str(next_state.constant), how)
        elif next_state.variable == ("state", name) and not next_state.inverted:
            found[name] = ("x" if reset_value is None else str(reset_value), "own output")

    # every register starts held at its reset value, and those that would load another value are dropped until
    # none is; the rest never leave their reset value
    held = {name: resets[name] for name in resets if resets[name] is not None and name not in found}
    held.update({name: int(value) for name, (value, how) in found.items()
                 if value != "x" and resets[name] in (None, int(value))})
    while True:
        cones.hold(held)
        kept = {}
        for index in cones.registers:
            name, next_state, data, reset_value = cones.register(index)
            if name in held and next_state.constant == held[name]:
                kept[name] = held[name]
        if kept == held:
            break
        held = kept

    # one that keeps its reset value by itself, such as a register that only ever loads that value, holds its
    # own output
    indices = {netlist.instances[index][1]: index for index in cones.registers}
    for name, value in held.items():
        if name in found:
            continue
        cones.hold({name: value})
        next_state = cones.register(indices[name])[1]
        found[name] = (str(value), "own output" if next_state.constant == value else "held at reset")
    return found, [netlist.instances[index][1] for index in cones.registers]


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def read_allow_list(path):
    allowed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise Unreadable(f"{path}:{number}: {fields[0]} has no reason")
        allowed[fields[0]] = fields[1]
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="cell library (default: the kit's slow corner under PDK_ROOT)")
    parser.add_argument("--allow", help="registers that may stay constant, one a line with the reason")
    args = parser.parse_args()

    liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DEFAULT_LIBERTY)
    try:
        allowed = read_allow_list(args.allow) if args.allow else None
        cells = read_liberty(liberty)
        netlist = Netlist(args.netlist)
        found, registers = constant_registers(netlist, cells)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"constant_registers: {error}", file=sys.stderr)
        sys.exit(2)
    if not registers:
        print(f"constant_registers: {args.netlist} holds no flip-flops", file=sys.stderr)
        sys.exit(2)

    spares = {name for name in registers if register_name(name).startswith(SPARE_PREFIX)}
    found = sorted((register_name(name), value, how) for name, (value, how) in found.items() if name not in spares)
    width = max([len(name) for name, _, _ in found] + [8])
    failures = 0
    for name, value, how in found:
        status = ""
        if allowed is not None and name not in allowed:
            status = "  FAIL not in the allow-list"
            failures += 1
        print(f"{name:<{width}}  {value}  {how}{status}")
    print(f"{len(found)} of {len(registers) - len(spares)} registers have a constant next state "
          f"({len(spares)} spare registers not checked)")

    if allowed is not None:
        for name in sorted(set(allowed) - {name for name, _, _ in found}):
            print(f"FAIL {name} is in the allow-list but its next state is no longer constant")
            failures += 1
        if failures:
            sys.exit(1)
    sys.exit(0)


if __name__ == "__main__":
    main()
