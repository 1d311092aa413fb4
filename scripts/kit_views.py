#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow, under the build folder."""

import argparse
import re
import sys
from pathlib import Path

GATE_AREA = "0.06"
# the inset keeps the pins' own access clear
OBSTRUCTION_INSET = 2.0
OBSTRUCTED_LAYERS = ("met3", "met4")


def liberty_copy(text, name, pin_limit):
    # The 0.04 ns limit on address and mask pins stops the repair of every net into them, so the pins take the
    # constraints' limit, as sign-off holds them. Without a limit of their own they would take the library's
    # default of 0.5 ns, and the repairs would buffer the sift's address paths against it.
    result, count = re.subn(r"^(\s*)max_transition\s*:\s*0\.04\s*;", rf"\g<1>max_transition : {pin_limit} ;", text,
                            flags=re.M)
    if not count:
        sys.exit(f"kit_views: {name} has no 0.04 ns pin limit to replace")
    return result


def lef_copy(text, name):
    # the kit's LEF has no antenna figures, so nets into the macro pass the router's antenna check and fail in the
    # GDS; a gate area on every input lets the flow repair them
    count = 0

    def add_area(match):
        nonlocal count
        body = match.group(0)
        if re.search(r"DIRECTION INPUT", body) and "ANTENNAGATEAREA" not in body:
            count += 1
            body = re.sub(r"(DIRECTION INPUT\s*;)", rf"\1\n      ANTENNAGATEAREA {GATE_AREA} ;", body, count=1)
        return body

    result = re.sub(r"^\s*PIN (\S+).*?^\s*END \1\s*$", add_area, text, flags=re.M | re.S)
    if not count:
        sys.exit(f"kit_views: {name} has no input pin")

    # The kit's obstructions on met3 and met4 leave gaps over metal that the macro's layout does hold, and wires
    # routed through them short to it, so one rectangle over the whole macro closes those layers.
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", result, flags=re.M)
    obstruction = re.search(r"^(\s*)OBS\s*$", result, flags=re.M)
    if not size or not obstruction:
        sys.exit(f"kit_views: {name} has no SIZE or OBS")
    width, height = float(size.group(1)), float(size.group(2))
    box = f"{OBSTRUCTION_INSET:.3f} {OBSTRUCTION_INSET:.3f} {width - OBSTRUCTION_INSET:.3f} {height - OBSTRUCTION_INSET:.3f}"
    cover = "".join(f"\n      LAYER {layer} ;\n         RECT {box} ;" for layer in OBSTRUCTED_LAYERS)
    return result[:obstruction.end()] + cover + result[obstruction.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--pin-limit", required=True, help="transition limit of the constraints, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in map(Path, args.lef):
        (out / path.name).write_text(lef_copy(path.read_text(), path.name))
    for path in map(Path, args.liberty):
        (out / path.name).write_text(liberty_copy(path.read_text(), path.name, args.pin_limit))


if __name__ == "__main__":
    main()
