#!/usr/bin/env python3
"""Write the chain lengths of the layout's scan report as a SystemVerilog include."""

import argparse
import re
import sys
from pathlib import Path


def read_chains(report):
    chains = {}
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"scan_chains.py: {report}:{number}: unreadable line '{line}'")
        chains.setdefault(int(fields[0]), []).append(fields[1].strip())
    return chains


def scan_width(netlist):
    widths = re.findall(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", Path(netlist).read_text(), re.MULTILINE)
    if len(widths) != 1:
        sys.exit(f"scan_chains.py: {netlist} has no scan_in bus")
    return int(widths[0]) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="scan_chains.txt of the placement")
    parser.add_argument("--netlist", required=True, help="netlist whose scan_in pins start the chains")
    parser.add_argument("--out", required=True, help="include to write")
    arguments = parser.parse_args()

    count = scan_width(arguments.netlist)
    chains = read_chains(arguments.report)
    if sorted(chains) != list(range(count)):
        found = ", ".join(str(index) for index in sorted(chains)) or "none"
        sys.exit(f"scan_chains.py: {arguments.report} lists chains {found}, not 0 to {count - 1}")
    for index, registers in chains.items():
        repeated = len(registers) - len(set(registers))
        if repeated:
            sys.exit(f"scan_chains.py: chain {index} lists {repeated} registers twice")

    lengths = [len(chains[index]) for index in range(count)]
    # a function rather than an array parameter, which some simulators can't take
    cases = "".join(f"    {index}: return {length};\n" for index, length in enumerate(lengths))
    Path(arguments.out).write_text(
        f"localparam int CHAIN_COUNT = {count};\n\n"
        "function automatic int chain_length(input int chain);\n"
        "  case (chain)\n"
        f"{cases}"
        "    default: return 0;\n"
        "  endcase\n"
        "endfunction\n"
    )
    print(f"scan chains: {' '.join(str(length) for length in lengths)} registers")


if __name__ == "__main__":
    main()
