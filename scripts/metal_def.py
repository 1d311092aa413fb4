"""Reading and writing of routed DEF for the metal-only change: the kit's LEF views, the sections of a DEF, the
wiring of a net as pieces (wire segments, vias and patches) with their shapes, the pins' shapes, and the wiring of a
net written back. Anything in a net's wiring that this module does not know stops the caller with an error."""

import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}


class DefError(Exception):
    pass


def fail(message):
    sys.exit(f"error: {message}")


BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "SITE", "UNITS", "PROPERTYDEFINITIONS",
          "SPACING", "NONDEFAULTRULE", "BEGINEXT"}


def statements(text):
    """The LEF statements of a text as token lists, split at semicolons, at END lines and after the lines that
    open a block."""
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words = line.replace(";", " ; ").split()
        if words and not tokens and words[0] in BLOCKS and ";" not in words:
            yield words
            continue
        if words[:1] == ["END"]:
            if tokens:
                yield tokens
                tokens = []
            yield words
            continue
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        yield tokens


class Lef:
    """Routing layers with their default widths, cut layers, vias and cell masters, in database units."""

    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layers = {}
        self.order = []
        self.vias = {}
        self.masters = {}
        for path in paths:
            self.read(Path(path))

    def units(self, value):
        return round(float(value) * self.dbu)

    def read(self, path):
        if not path.is_file():
            fail(f"LEF {path} is missing")
        stack = []
        layer = via = master = pin = None
        shape_layer = None
        for words in statements(path.read_text()):
            if not words:
                continue
            key = words[0]
            if key == "END":
                if stack:
                    kind = stack.pop()
                    if kind == "PIN":
                        pin = None
                    elif kind == "MACRO":
                        master = None
                    elif kind in ("LAYER", "VIA"):
                        layer = via = None
                continue
            if not stack and key == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "width": None}
                self.layers[words[1]] = layer
                self.order.append(words[1])
                stack.append("LAYER")
            elif not stack and key == "VIA" and len(words) >= 2:
                via = defaultdict(list)
                self.vias[words[1]] = via
                shape_layer = None
                stack.append("VIA")
            elif not stack and key == "VIARULE":
                stack.append("VIARULE")
            elif not stack and key == "MACRO":
                master = {"size": (0, 0), "origin": (0, 0), "pins": {}}
                self.masters[words[1]] = master
                stack.append("MACRO")
            elif not stack and key in ("SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                stack.append(key)
            elif stack == ["LAYER"] and key == "TYPE":
                layer["type"] = words[1]
            elif stack == ["LAYER"] and key == "WIDTH" and len(words) == 2:
                layer["width"] = self.units(words[1])
            elif stack == ["VIA"] and key == "LAYER":
                shape_layer = words[1]
            elif stack == ["VIA"] and key == "RECT":
                via[shape_layer].append(tuple(self.units(value) for value in words[1:5]))
            elif stack == ["MACRO"] and key == "SIZE":
                master["size"] = (self.units(words[1]), self.units(words[3]))
            elif stack == ["MACRO"] and key == "ORIGIN":
                master["origin"] = (self.units(words[1]), self.units(words[2]))
            elif stack == ["MACRO"] and key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                master["pins"][words[1]] = pin
                stack.append("PIN")
            elif stack == ["MACRO"] and key == "OBS":
                stack.append("OBS")
                master.setdefault("obstructions", [])
            elif stack == ["MACRO", "OBS"] and key == "LAYER":
                shape_layer = words[1]
            elif stack == ["MACRO", "OBS"] and key == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                master["obstructions"].append((shape_layer, tuple(self.units(value) for value in values)))
            elif stack == ["MACRO", "PIN"] and key == "DIRECTION":
                pin["direction"] = words[1]
            elif stack == ["MACRO", "PIN"] and key == "USE":
                pin["use"] = words[1]
            elif stack == ["MACRO", "PIN"] and key == "PORT":
                stack.append("PORT")
            elif stack == ["MACRO", "PIN", "PORT"] and key == "LAYER":
                shape_layer = words[1]
            elif stack == ["MACRO", "PIN", "PORT"] and key == "RECT":
                values = [value for value in words[1:] if value != "MASK"]
                if words[1] == "MASK":
                    values = words[3:7]
                pin["shapes"].append((shape_layer, tuple(self.units(value) for value in values[:4])))
            elif stack == ["MACRO", "PIN", "PORT"] and key == "POLYGON":
                # a polygon's box stands in for it, which only widens the overlap tests
                xs = [self.units(value) for value in words[1::2]]
                ys = [self.units(value) for value in words[2::2]]
                pin["shapes"].append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))

    def width(self, layer):
        found = self.layers.get(layer)
        if not found or found["type"] != "ROUTING" or not found["width"]:
            raise DefError(f"layer {layer} is no routing layer with a width")
        return found["width"]


def orient_point(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    corners = [orient_point(x + ox, y + oy, orient[1], *size) for x, y in ((x1, y1), (x2, y2))]
    (ax, ay), (bx, by) = corners
    return (orient[0][0] + min(ax, bx), orient[0][1] + min(ay, by), orient[0][0] + max(ax, bx),
            orient[0][1] + max(ay, by))


class Def:
    """A DEF as its text lines, with its sections located and its components, pins, vias and nets read."""

    SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"DEF {path} is missing")
        self.lines = self.path.read_text().splitlines()
        self.dbu = 1000
        self.bounds = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            if words and words[0] in self.SECTIONS and words[0] not in self.bounds and len(words) >= 2:
                self.bounds[words[0]] = [number, None]
            if len(words) == 2 and words[0] == "END" and words[1] in self.bounds:
                self.bounds[words[1]][1] = number
        for name in ("COMPONENTS", "NETS"):
            if name not in self.bounds or self.bounds[name][1] is None:
                fail(f"{path} has no complete {name} section")
        self.via_lines = self.section("VIAS")
        self.vias = {}
        for text in self.records("VIAS"):
            name, shapes = via_definition(text)
            self.vias[name] = (text, shapes)
        self.components = {}
        for text in self.records("COMPONENTS"):
            words = text.split()
            status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not status:
                self.components[words[1]] = (words[2], None, None)
                continue
            at = status[0]
            self.components[words[1]] = (words[2], (int(words[at + 2]), int(words[at + 3])), words[at + 5])
        self.nets = {}
        self.net_order = []
        for text in self.records("NETS"):
            net = parse_net(text)
            self.nets[net["name"]] = net
            self.net_order.append(net["name"])

    def section(self, name):
        if name not in self.bounds:
            return []
        start, end = self.bounds[name]
        return self.lines[start + 1:end]

    def records(self, name):
        """The statements of a section, each from its leading dash to its semicolon, as one text."""
        found = []
        current = []
        for line in self.section(name):
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("- ") and current:
                raise DefError(f"{self.path}: a statement of {name} does not end: {current[0][:80]}")
            current.append(line)
            if stripped.endswith(";"):
                found.append("\n".join(current))
                current = []
        if current:
            raise DefError(f"{self.path}: the last statement of {name} does not end")
        return found

    def ports(self):
        """Each port's shapes, by port name."""
        found = defaultdict(list)
        for text in self.records("PINS"):
            words = text.replace("(", " ").replace(")", " ").split()
            port = words[1]
            index = 0
            layers = []
            while index < len(words):
                if words[index] == "LAYER":
                    layers.append((words[index + 1], tuple(int(value) for value in words[index + 2:index + 6])))
                    index += 6
                    continue
                if words[index] in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                    for layer, rect in layers:
                        x1, y1 = orient_point(rect[0], rect[1], orient, 0, 0)
                        x2, y2 = orient_point(rect[2], rect[3], orient, 0, 0)
                        found[port].append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2),
                                                   y + max(y1, y2))))
                    layers = []
                index += 1
        return found


def via_definition(text):
    words = text.replace("(", " ").replace(")", " ").split()
    name = words[1]
    shapes = defaultdict(list)
    if "VIARULE" in words:
        value = lambda key, count: [int(item) for item in words[words.index(key) + 1:words.index(key) + 1 + count]]
        cut_x, cut_y = value("CUTSIZE", 2)
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        space_x, space_y = value("CUTSPACING", 2)
        enclosures = value("ENCLOSURE", 4)
        rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        offset = value("OFFSET", 4) if "OFFSET" in words else [0, 0, 0, 0]
        if "ORIGIN" in words or "PATTERN" in words:
            raise DefError(f"via {name}: ORIGIN and PATTERN are not read")
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut_x + space_x)
                y = -height // 2 + row * (cut_y + space_y)
                shapes[cut].append((x, y, x + cut_x, y + cut_y))
        shapes[bottom].append((-width // 2 - enclosures[0] + offset[0], -height // 2 - enclosures[1] + offset[1],
                               width // 2 + enclosures[0] + offset[0], height // 2 + enclosures[1] + offset[1]))
        shapes[top].append((-width // 2 - enclosures[2] + offset[2], -height // 2 - enclosures[3] + offset[3],
                            width // 2 + enclosures[2] + offset[2], height // 2 + enclosures[3] + offset[3]))
        return name, shapes
    index = 2
    while index < len(words):
        if words[index] == "RECT":
            layer = words[index + 1]
            shapes[layer].append(tuple(int(item) for item in words[index + 2:index + 6]))
            index += 6
        elif words[index] in ("+", ";"):
            index += 1
        else:
            raise DefError(f"via {name}: {words[index]} is not read")
    return name, shapes


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def parse_net(text):
    """A net's name, connections, properties and wiring pieces from its statement in NETS."""
    lines = text.splitlines()
    head = []
    wiring = []
    for line in lines:
        stripped = line.strip().rstrip(";").strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or wiring and not stripped.startswith("+"):
            wiring.append(stripped)
        else:
            head.append(stripped)
    head_text = " ".join(head)
    match = re.match(r"-\s+(\S+)(.*)$", head_text)
    if not match:
        raise DefError(f"net statement not read: {head_text[:80]}")
    name, rest = match.groups()
    connections = []
    position = 0
    for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
        connections.append((found.group(1), found.group(2)))
        position = found.end()
    properties = rest[position:].split()
    if properties and properties[0] != "+":
        raise DefError(f"net {name}: {' '.join(properties[:4])} is not read")
    allowed = {"USE"}
    for index, word in enumerate(properties):
        if word == "+" and properties[index + 1] not in allowed:
            raise DefError(f"net {name}: + {properties[index + 1]} is not read")
    use = properties[properties.index("USE") + 1] if "USE" in properties else "SIGNAL"
    pieces = []
    for statement in wiring:
        pieces.extend(parse_wiring(name, statement))
    return {"name": name, "connections": connections, "use": use, "pieces": pieces, "text": text,
            "routed": bool(wiring)}


def parse_wiring(net, statement):
    """One + ROUTED or NEW statement of regular wiring as pieces:
    ('wire', layer, x1, y1, x2, y2, ext1, ext2), ('via', name, x, y) and ('rect', layer, x, y, dx1, dy1, dx2, dy2);
    an extension of None is the default of half the width."""
    words = statement.split(None, 1)
    if words[0] == "+":
        words = words[1].split(None, 1)
    if words[0] not in ("ROUTED", "NEW") or len(words) < 2:
        raise DefError(f"net {net}: wiring not read: {statement}")
    layer, rest = words[1].split(None, 1)
    pieces = []
    x = y = None
    extension = None
    position = 0
    while position < len(rest):
        if rest[position].isspace():
            position += 1
            continue
        point = POINT.match(rest, position)
        if point:
            px = x if point.group(1) == "*" else int(point.group(1))
            py = y if point.group(2) == "*" else int(point.group(2))
            if px is None or py is None:
                raise DefError(f"net {net}: a point repeats no earlier point: {statement}")
            ext = int(point.group(3)) if point.group(3) is not None else None
            if x is not None:
                if px != x and py != y:
                    raise DefError(f"net {net}: a diagonal wire: {statement}")
                pieces.append(wire_piece(layer, x, y, px, py, extension, ext))
            x, y, extension = px, py, ext
            position = point.end()
            continue
        rect = re.compile(r"RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)").match(rest, position)
        if rect:
            if x is None:
                raise DefError(f"net {net}: a patch without a point: {statement}")
            pieces.append(("rect", layer, x, y) + tuple(int(value) for value in rect.groups()))
            position = rect.end()
            continue
        word = rest[position:].split(None, 1)[0]
        if word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise DefError(f"net {net}: {word} in wiring is not read: {statement}")
        if x is None:
            raise DefError(f"net {net}: a via without a point: {statement}")
        pieces.append(("via", word, x, y))
        layer = None
        position += len(word)
    return pieces


def wire_piece(layer, x1, y1, x2, y2, ext1, ext2):
    if (x2, y2) < (x1, y1):
        x1, y1, x2, y2, ext1, ext2 = x2, y2, x1, y1, ext2, ext1
    return ("wire", layer, x1, y1, x2, y2, ext1, ext2)


class Geometry:
    """Shapes of pieces and pins, by layer, with the vias of the LEF and of the DEF."""

    def __init__(self, lef, design):
        self.lef = lef
        self.design = design
        self.ports = None
        self.vias = dict(lef.vias)
        for name, (text, shapes) in design.vias.items():
            self.vias[name] = shapes

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
        return list(self.vias[name])

    def shapes(self, piece):
        kind = piece[0]
        if kind == "wire":
            _, layer, x1, y1, x2, y2, ext1, ext2 = piece
            half = self.lef.width(layer) // 2
            ext1 = half if ext1 is None else ext1
            ext2 = half if ext2 is None else ext2
            if y1 == y2:
                return [(layer, (x1 - ext1, y1 - half, x2 + ext2, y1 + half))]
            return [(layer, (x1 - half, y1 - ext1, x1 + half, y2 + ext2))]
        if kind == "via":
            _, name, x, y = piece
            return [(layer, (x + a, y + b, x + c, y + d)) for layer in self.via_layers(name)
                    for a, b, c, d in self.vias[name][layer]]
        _, layer, x, y, a, b, c, d = piece
        return [(layer, (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d)))]

    def ends(self, piece):
        """The places where a piece must meet something for it to be needed: a wire's two end squares, a via's
        bottom and top shapes, and a patch itself."""
        kind = piece[0]
        if kind == "wire":
            _, layer, x1, y1, x2, y2, ext1, ext2 = piece
            half = self.lef.width(layer) // 2
            return [[(layer, (x - half, y - half, x + half, y + half))] for x, y in ((x1, y1), (x2, y2))]
        if kind == "via":
            _, name, x, y = piece
            routing = [layer for layer in self.via_layers(name) if self.layer_type(layer) == "ROUTING"]
            return [[(layer, (x + a, y + b, x + c, y + d)) for a, b, c, d in self.vias[name][layer]]
                    for layer in routing]
        return [self.shapes(piece)]

    def layer_type(self, layer):
        found = self.lef.layers.get(layer)
        if not found:
            raise DefError(f"layer {layer} is not in the LEF")
        return found["type"]

    def pin_shapes(self, inst, pin):
        if inst == "PIN":
            if self.ports is None:
                self.ports = self.design.ports()
            return list(self.ports.get(pin, []))
        if inst not in self.design.components:
            raise DefError(f"instance {inst} is not in the DEF")
        master_name, location, orient = self.design.components[inst]
        master = self.lef.masters.get(master_name)
        if master is None:
            raise DefError(f"master {master_name} of {inst} is not in the LEF")
        if pin not in master["pins"]:
            raise DefError(f"{master_name} has no pin {pin}")
        if location is None:
            raise DefError(f"instance {inst} is not placed")
        return [(layer, place_rect(rect, master["origin"], (location, orient), master["size"]))
                for layer, rect in master["pins"][pin]["shapes"]]

    def obstruction_shapes(self, inst):
        master_name, location, orient = self.design.components[inst]
        master = self.lef.masters.get(master_name)
        if master is None or location is None:
            return []
        return [(layer, place_rect(rect, master["origin"], (location, orient), master["size"]))
                for layer, rect in master.get("obstructions", [])]

    def pin_info(self, inst, pin):
        master_name = self.design.components[inst][0]
        return self.lef.masters[master_name]["pins"][pin]


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def touches(shapes, others):
    return any(layer == other_layer and overlap(rect, other_rect)
               for layer, rect in shapes for other_layer, other_rect in others)


def split_wires(pieces):
    """Wires split wherever another piece's point lies inside them on their own layer, so that a branch can be cut
    at its junction."""
    points = defaultdict(set)
    for piece in pieces:
        if piece[0] == "wire":
            points[piece[1]].update({(piece[2], piece[3]), (piece[4], piece[5])})
        elif piece[0] == "rect":
            points[piece[1]].add((piece[2], piece[3]))
    via_points = set((piece[2], piece[3]) for piece in pieces if piece[0] == "via")
    result = []
    for piece in pieces:
        if piece[0] != "wire":
            result.append(piece)
            continue
        _, layer, x1, y1, x2, y2, ext1, ext2 = piece
        inside = set()
        for x, y in points[layer] | via_points:
            if y1 == y2 == y and x1 < x < x2 or x1 == x2 == x and y1 < y < y2:
                inside.add((x, y))
        if not inside:
            result.append(piece)
            continue
        cuts = [(x1, y1)] + sorted(inside) + [(x2, y2)]
        for index in range(len(cuts) - 1):
            first_ext = ext1 if index == 0 else None
            last_ext = ext2 if index == len(cuts) - 2 else None
            result.append(("wire", layer) + cuts[index] + cuts[index + 1] + (first_ext, last_ext))
    return result


def piece_length(piece):
    if piece[0] != "wire":
        return 0
    return abs(piece[4] - piece[2]) + abs(piece[5] - piece[3])


def write_piece(piece, geometry):
    kind = piece[0]
    if kind == "wire":
        _, layer, x1, y1, x2, y2, ext1, ext2 = piece
        first = f"( {x1} {y1} )" if ext1 is None else f"( {x1} {y1} {ext1} )"
        second = f"( {x2} {y2} )" if ext2 is None else f"( {x2} {y2} {ext2} )"
        return f"{layer} {first} {second}"
    if kind == "via":
        _, name, x, y = piece
        routing = [layer for layer in geometry.via_layers(name) if geometry.layer_type(layer) == "ROUTING"]
        bottom = min(routing, key=geometry.lef.order.index)
        return f"{bottom} ( {x} {y} ) {name}"
    _, layer, x, y, a, b, c, d = piece
    return f"{layer} ( {x} {y} ) RECT ( {a} {b} {c} {d} )"


def net_text(name, connections, use, pieces, geometry):
    """A net's statement for NETS."""
    parts = [f"( {inst} {pin} )" for inst, pin in connections]
    lines = []
    line = f"    - {name}"
    for part in parts:
        if len(line) + len(part) > 120:
            lines.append(line)
            line = "     "
        line += " " + part
    line += f" + USE {use}"
    lines.append(line)
    for index, piece in enumerate(pieces):
        lead = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {lead} {write_piece(piece, geometry)}")
    lines[-1] += " ;"
    return "\n".join(lines)


def clock_net(net, design, lef):
    """A net of the clock trees: marked as clock, or reaching a clock pin of a cell or macro. The repairs also use
    clock buffers on data nets, so the driver's kind does not decide."""
    if net["use"] == "CLOCK":
        return True
    for inst, pin in net["connections"]:
        if inst == "PIN" or inst not in design.components:
            continue
        master = design.components[inst][0]
        info = lef.masters.get(master, {}).get("pins", {}).get(pin)
        if info and info["direction"] == "INPUT" and pin in CLOCK_PINS:
            return True
    return False
