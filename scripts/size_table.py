#!/usr/bin/env python3
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
depths = sys.argv[2:]
print(f"{'depth':>5} {'cells':>8} {'flip-flops':>10} {'cell area um2':>14}")
for depth in depths:
    report = folder / f"depth{depth}" / "cells.rpt"
    rows = re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", report.read_text(), re.M)
    total = [row for row in rows if row[2] == "cells"]
    if not total:
        sys.exit(f"{report}: no cell total found")
    macros = [row for row in rows if row[2].startswith("sky130_sram_")]
    cells = int(total[0][0]) - sum(int(row[0]) for row in macros)
    area = float(total[0][1]) - sum(float(row[1]) for row in macros)
    flops = sum(int(row[0]) for row in rows if re.match(r"sky130_fd_sc_hd__s?df", row[2]))
    print(f"{depth:>5} {cells:>8} {flops:>10} {area:>14.0f}")
