#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut: the middle register of the chain takes its scan input from a tie low."""

import argparse
import re
import sys
from pathlib import Path


def netlist_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.txt of the placement")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    registers = []
    for line in Path(arguments.report).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if len(fields) == 2 and fields[0] == str(arguments.chain):
            registers.append(fields[1].strip())
    if len(registers) < 2:
        sys.exit(f"break_chain.py: chain {arguments.chain} has {len(registers)} registers in {arguments.report}")
    middle = len(registers) // 2
    victim = registers[middle]

    # the register's instance
    text = Path(arguments.netlist).read_text()
    start = [match.start() for match in re.finditer(
        r"^\s*\S+\s+" + re.escape(netlist_name(victim)) + r"\s*\(", text, re.MULTILINE)]
    if len(start) != 1:
        sys.exit(f"break_chain.py: {len(start)} instances named {victim} in {arguments.netlist}")
    end = text.index(");", start[0])
    instance, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", ".SCD(1'b0)", text[start[0]:end])
    if count != 1:
        sys.exit(f"break_chain.py: {victim} has {count} SCD connections")

    Path(arguments.out).write_text(text[:start[0]] + instance + text[end:])
    print(f"chain {arguments.chain} cut at register {middle} of {len(registers)}: {victim}")


if __name__ == "__main__":
    main()
