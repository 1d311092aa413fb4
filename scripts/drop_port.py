#!/usr/bin/env python3
"""Copy a flat netlist without one output port, so that a checker compares the rest (scan outputs, say)."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST COPY")
    port, source, target = sys.argv[1:]
    text = Path(source).read_text()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_port.py: {source} has no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port.py: {port} is not in the port list of {source}")
    head = text[:header.start(1)] + ", ".join(name for name in ports if name != port) + text[header.end(1):header.end()]
    body = text[header.end():]

    # the port becomes a wire of the same width, and whatever drove it drives that wire
    declaration = re.compile(rf"^(\s*)output\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;", re.M)
    body, found = declaration.subn(rf"\1wire \2{port}_dropped;", body)
    if found != 1:
        sys.exit(f"drop_port.py: {source} declares output {port} {found} times")
    body = re.sub(rf"(?<![\w\\$.]){re.escape(port)}(?![\w$])", f"{port}_dropped", body)
    body = body.replace(f"wire {port}_dropped_dropped", f"wire {port}_dropped")
    Path(target).write_text(head + body)


if __name__ == "__main__":
    main()
