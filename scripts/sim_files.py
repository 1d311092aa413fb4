#!/usr/bin/env python3
"""Print the source list of design.json for a simulator command line."""

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = "sky130A/libs.ref/sky130_sram_macros/verilog"
CELL_MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="store_true", help="add the testbench files")
    parser.add_argument("--models", action="store_true", help="add the SRAM and clock gate models")
    parser.add_argument("--relative", action="store_true", help="paths relative to the repository")
    parser.add_argument("--design", default="design.json", help="design description, relative to the repository")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    files = list(design["files"])
    if arguments.models:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            sys.exit("sim_files.py: PDK_ROOT is not set")
        for macro in design["macros"]:
            model = Path(pdk_root) / SRAM_MODELS / f"{macro}.v"
            if not model.is_file():
                sys.exit(f"sim_files.py: no model for {macro} at {model}")
            files.append(str(model))
        files.extend(CELL_MODELS)
    if arguments.bench:
        files.extend(design["bench"]["files"])

    for name in files:
        path = Path(name) if Path(name).is_absolute() else ROOT / name
        if not path.is_file():
            sys.exit(f"sim_files.py: {name} is missing")
        print(name if arguments.relative and not Path(name).is_absolute() else path)


if __name__ == "__main__":
    main()
