#!/usr/bin/env python3
"""Write a top module that holds the block as one instance of its timing model, with the block's own ports."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--top", required=True, help="the block's module")
    parser.add_argument("--wrapper", required=True, help="name of the new top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(rf"^module {re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"view_wrapper: {args.netlist} has no module {args.top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(2), re.M)
    ports = [name.strip() for name in module.group(1).split(",")]
    declared = {name for _, _, name in declarations}
    if not ports or set(ports) != declared:
        sys.exit(f"view_wrapper: the ports of {args.top} and their declarations differ")

    lines = [f"module {args.wrapper} ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {args.top} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
