#!/usr/bin/env python3
"""Fails on a layout log that lacks its closing line or holds a constraint that matched nothing."""
import re
import sys
from pathlib import Path

PATTERNS = [
    (re.compile(r"STA-0(366|363|364|365|367|368|369|471)\b"), "a constraint names an object that does not exist"),
    (re.compile(r"There (is|are) \d+ unconstrained endpoints?"), "unconstrained endpoints"),
    (re.compile(r"There (is|are) \d+ unclocked register"), "unclocked registers"),
    (re.compile(r"There (is|are) \d+ combinational loops?"), "combinational loops"),
    (re.compile(r"\[(ERROR|CRITICAL)"), "an error"),
    (re.compile(r"PSM-0\d+\].*(unconnected|not connected|floating)", re.I), "an unconnected supply"),
]

path = Path(sys.argv[1])
closing = sys.argv[2]
if not path.is_file():
    sys.exit(f"FAIL {path}: no log")
text = path.read_text(errors="replace")
failures = 0
for line in text.splitlines():
    for pattern, reason in PATTERNS:
        if pattern.search(line):
            print(f"FAIL {reason}: {line.strip()}")
            failures += 1
if closing not in text:
    print(f"FAIL {path}: the closing line '{closing}' is missing")
    failures += 1
if failures:
    sys.exit(1)
print(f"{path}: clean")
