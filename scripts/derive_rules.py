#!/usr/bin/env python3
"""Derive the block's three manufacturability rules from the kit's views.

Writes a Tcl include that every layout step sources, and the same facts as JSON for the checks.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PADDED_INPUTS = 5
RESERVED_LAYER = "met4"
RESERVED_PERIOD = 4
CLOCK_LAYER_COUNT = 2


def fail(message):
    sys.exit(f"derive_rules: {message}")


def routing_layers(tech_lef):
    """Routing layers bottom up, each with direction, pitch, offset and width."""
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1", tech_lef, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            continue
        fields = {}
        for key in ("DIRECTION", "PITCH", "OFFSET", "WIDTH"):
            found = re.search(rf"^\s*{key}\s+([^;]+);", body, re.M)
            if not found:
                fail(f"layer {name} has no {key}")
            fields[key.lower()] = found.group(1).split()
        layers.append({
            "name": name,
            "direction": fields["direction"][0].lower(),
            "pitch": float(fields["pitch"][-1]),
            "offset": float(fields["offset"][-1]),
            "width": float(fields["width"][0]),
        })
    if not layers:
        fail("no routing layer in the technology LEF")
    return layers


def core_masters(cell_lef):
    """Core cells of the LEF with their signal inputs and width."""
    masters = {}
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", cell_lef, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*CLASS CORE\s*;", body, re.M):
            continue
        inputs = []
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.M | re.S):
            pin_name, pin_body = pin.groups()
            use = re.search(r"USE (\w+)", pin_body)
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction and direction.group(1) == "INPUT":
                inputs.append(pin_name)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        masters[name] = {"inputs": sorted(inputs), "width": float(size.group(1)) if size else None}
    if not masters:
        fail("no core cell in the cell LEF")
    return masters


def liberty_inputs(liberty):
    """Signal inputs of each Liberty cell (pg_pin groups are not pins)."""
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', liberty, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(liberty)
        body = liberty[start:end]
        inputs = []
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body, re.M):
            window = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', window)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
        cells[name] = sorted(set(inputs))
    if not cells:
        fail("no cell in the Liberty file")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, for the top signal layer")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        tech = Path(args.tech_lef).read_text()
        cells = Path(args.cell_lef).read_text()
        liberty = Path(args.liberty).read_text()
        limits = tomllib.loads(Path(args.limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    layers = routing_layers(tech)
    names = [layer["name"] for layer in layers]
    top_signal = limits.get("routing", {}).get("top_layer")
    if top_signal not in names:
        fail(f"the limits' top signal layer {top_signal!r} is not a routing layer of the LEF")

    # signals run on the metal layers up to the top signal layer; the clock trunk takes the top two of them,
    # one of each direction
    signal_layers = [name for name in names[: names.index(top_signal) + 1] if name.startswith("met")]
    clock_layers = signal_layers[-CLOCK_LAYER_COUNT:]
    directions = {layer["name"]: layer["direction"] for layer in layers}
    if len({directions[name] for name in clock_layers}) != CLOCK_LAYER_COUNT:
        fail(f"clock layers {clock_layers} do not cross each other")

    # padding: every 4:1 multiplexer and every cell with five or more inputs
    masters = core_masters(cells)
    lib_cells = liberty_inputs(liberty)
    padded = []
    for name, master in sorted(masters.items()):
        count = len(master["inputs"])
        if name in lib_cells and len(lib_cells[name]) != count:
            fail(f"{name} has {count} inputs in the LEF and {len(lib_cells[name])} in Liberty")
        if count >= PADDED_INPUTS or re.search(r"__mux4_", name):
            padded.append(name)
    if not any("__mux4_" in name for name in padded):
        fail("no 4:1 multiplexer found among the core cells")

    # reserved tracks: one met4 track in four, counted from the layer's first track
    reserved = next(layer for layer in layers if layer["name"] == RESERVED_LAYER)
    if reserved["direction"] != "vertical":
        fail(f"{RESERVED_LAYER} is expected to run vertically")
    if RESERVED_LAYER not in signal_layers:
        fail(f"{RESERVED_LAYER} carries no block signals, so nothing is reserved on it")
    site = re.search(r"^SITE unithd\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", tech, re.M | re.S)
    if not site:
        fail("no unithd site in the technology LEF")

    rules = {
        "padded_masters": padded,
        "padding_sites": 1,
        "site_width": float(site.group(1)),
        "reserved_layer": RESERVED_LAYER,
        "reserved_offset": reserved["offset"],
        "reserved_step": round(reserved["pitch"] * RESERVED_PERIOD, 4),
        "reserved_pitch": reserved["pitch"],
        "reserved_width": reserved["width"],
        "signal_layers": signal_layers,
        "clock_layers": clock_layers,
    }

    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(rules, indent=1) + "\n")
    lines = [
        f"set padded_masters {{{' '.join(padded)}}}",
        f"set padding_sites {rules['padding_sites']}",
        f"set reserved_layer {RESERVED_LAYER}",
        f"set reserved_offset {rules['reserved_offset']}",
        f"set reserved_step {rules['reserved_step']}",
        f"set reserved_width {rules['reserved_width']}",
        f"set signal_layers {{{' '.join(signal_layers)}}}",
        f"set clock_layers {{{' '.join(clock_layers)}}}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"derive_rules: {len(padded)} padded masters, {RESERVED_LAYER} tracks reserved every "
          f"{rules['reserved_step']} um from {rules['reserved_offset']} um, clocks on {' '.join(clock_layers)}")


if __name__ == "__main__":
    main()
