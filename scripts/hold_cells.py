#!/usr/bin/env python3
"""Counts the hold-repair cells of a layout and the chains of them that end on scan inputs."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = NET.match(line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    line = line[match.end():]
                if current is not None:
                    # wiring follows the first property; only the connections come before it
                    head = line.split("+", 1)[0]
                    nets[current].extend(PIN.findall(head))
                    if "+" in line or ";" in line:
                        current = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold-repair cells")
    args = parser.parse_args()
    try:
        masters, nets = read_def(args.def_file)
    except OSError as error:
        print(f"hold_cells: {error}")
        return 2
    if not masters or not nets:
        print(f"hold_cells: {args.def_file} has no components or nets")
        return 2

    hold = {name for name in masters if re.fullmatch(rf"{re.escape(args.prefix)}\d+", name)}
    driven = defaultdict(list)
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if inst in hold and pin in ("X", "Y")]
        for driver in drivers:
            driven[driver].extend((inst, pin) for inst, pin in pins if inst != driver)

    # a chain's head is a hold cell that no hold cell drives; it ends where its loads leave the hold cells
    fed_by_hold = {inst for loads in driven.values() for inst, _ in loads if inst in hold}
    heads = sorted(hold - fed_by_hold)
    ends = defaultdict(int)
    for head in heads:
        stack = [head]
        seen = set()
        kinds = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for inst, pin in driven[cell]:
                if inst in hold:
                    stack.append(inst)
                else:
                    kinds.add("SCD" if pin == "SCD" else "other")
        ends["scan input" if kinds == {"SCD"} else "data or mixed"] += 1
    print(f"hold-repair cells: {len(hold)}")
    print(f"hold chains: {len(heads)}, {ends['scan input']} ending on scan inputs alone, "
          f"{ends['data or mixed']} on data inputs or both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
