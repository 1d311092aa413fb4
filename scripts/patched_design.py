#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources: design.json with its RTL, bench, include and
model paths moved into the copy's folder. Paths that the copy does not hold stay as they are."""

import argparse
import json
import sys
from pathlib import Path


def moved(path, source):
    copy = Path(source) / path
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        if not copy.exists():
            sys.exit(f"patched_design.py: the copy has no {copy}")
        return str(copy)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the project")
    parser.add_argument("--src", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--plusargs", help="file of bench runs to add, one a line, such as '+test=name +seed=1'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    design["files"] = [moved(path, arguments.src) for path in design["files"]]
    design["inc"] = [moved(path, arguments.src) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.src) for path in bench["files"]]
    bench["inc"] = [moved(path, arguments.src) for path in bench.get("inc", [])]
    design["model"] = moved(design["model"], arguments.src)
    if arguments.plusargs:
        lines = Path(arguments.plusargs).read_text().splitlines()
        bench["plusargs"] += [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
