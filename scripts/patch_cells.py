#!/usr/bin/env python3
"""List the cells that a functional ECO placed and the registers whose data input it changed."""

import argparse
import json
import re
import sys
from collections import deque

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK"}
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd|tap|diode|fakediode)")
SEQUENTIAL_CELL = re.compile(r"__(s?df|s?dl|edf|sed|dlx|dlr|sdlclkp|dlclkp)|sram")


def fail(message):
    print(f"patch_cells: {message}", file=sys.stderr)
    sys.exit(2)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, with_nets):
    components = {}
    nets = {}
    section = None
    statement = []
    net_name = None
    net_pins = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") and with_nets:
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                if not with_nets:
                    break
                continue
            if stripped.startswith("END NETS"):
                break

            if section == "components":
                statement.extend(stripped.split())
                if statement and statement[-1] == ";":
                    if statement[0] == "-":
                        components[unescape(statement[1])] = statement[2]
                    statement = []
            elif section == "nets":
                if stripped.startswith("- "):
                    net_name = unescape(stripped.split()[1])
                    net_pins = []
                    nets[net_name] = net_pins
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if collecting:
                    cut = stripped.find("+")
                    part = stripped if cut < 0 else stripped[:cut]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                        net_pins.append((unescape(inst), pin))
                    if cut >= 0 or stripped.endswith(";"):
                        collecting = False

    if not components:
        fail(f"{path} has no COMPONENTS section")
    if with_nets and not nets:
        fail(f"{path} has no NETS section")
    return components, nets


def base_name(name):
    return name.split("$", 1)[0]


def trace_sinks(start, components, nets, pin_nets, sinks, limit=5000):
    """Registers of the sink list whose data input lies in the fan-out of start, through combinational cells."""
    reached = set()
    seen = {start}
    queue = deque([start])
    while queue and len(seen) < limit:
        inst = queue.popleft()
        for pin, net in pin_nets.get(inst, []):
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in nets.get(net, []):
                if load == inst or load == "PIN" or load_pin in OUTPUT_PINS:
                    continue
                master = components.get(load, "")
                if SEQUENTIAL_CELL.search(master):
                    if base_name(load) in sinks:
                        reached.add(base_name(load))
                    continue
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
    return sorted(reached, key=natural_key)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="routed DEF of the ECO")
    parser.add_argument("--patch", required=True, help="patch.json of the ECO (its changed sinks)")
    parser.add_argument("--source", default="release 1.3's layouts: release 1.2's routed layout and revision 2's "
                        "ECO layout, built at commit 7b7c6da by make rev2-eco",
                        help="where the layouts came from, for the header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.patch) as handle:
            changed = json.load(handle)["changed"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the changed sinks of {args.patch}: {error}")
    sinks = sorted({base_name(pin.rsplit("/", 1)[0]) for pin in changed}, key=natural_key)
    if not sinks:
        fail(f"{args.patch} lists no changed sink")

    before, _ = read_def(args.before, with_nets=False)
    after, nets = read_def(args.after, with_nets=True)

    added = sorted((name for name, master in after.items()
                    if name not in before and not PHYSICAL_CELL.search(master)), key=natural_key)
    if not added:
        fail("the two layouts hold the same logic cells")

    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets.setdefault(inst, []).append((pin, net))

    registers = {base_name(name) for name, master in after.items() if SEQUENTIAL_CELL.search(master)}
    missing = [sink for sink in sinks if sink not in registers]
    if missing:
        fail(f"{len(missing)} changed sinks are not registers of {args.after}: {' '.join(missing[:5])}")

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/patch_cells.py from {args.source}.\n")
        out.write("# The cells of the ECO layout that the layout before it lacks, without fill, decap, tap and "
                  "diode cells,\n# and the registers whose data input the patch changed.\n")
        out.write("# sink REGISTER\n# cell NAME MASTER REGISTER,... (the sinks in its fan-out)\n")
        for sink in sinks:
            out.write(f"sink {sink}\n")
        for name in added:
            reached = trace_sinks(name, after, nets, pin_nets, set(sinks))
            out.write(f"cell {name} {after[name]} {','.join(reached) if reached else '-'}\n")

    print(f"patch_cells: {len(added)} cells, {len(sinks)} sinks written to {args.output}")


if __name__ == "__main__":
    main()
