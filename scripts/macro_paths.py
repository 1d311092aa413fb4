#!/usr/bin/env python3
"""Slack of the paths from and to the SRAM macros, apart from the rest, in each mode and at each corner."""

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CLASSES = ("all", "from_macro", "to_macro", "other")
MACRO_CLASSES = ("from_macro", "to_macro")
TITLES = {"from_macro": "from macros", "to_macro": "to macros", "other": "other"}
# slack is written to 1 ps, so the classes may differ from the whole by rounding
ROUNDING = 0.0015


def read_report(path, mode, corner):
    """The report's lines by check and class, or the reason why it can't be read."""
    if not path.is_file():
        return None, "no report"
    lines = path.read_text().splitlines()
    if not lines:
        return None, "the report is empty"
    if lines[:2] != [f"mode {mode}", f"corner {corner}"]:
        return None, "the report is of another mode or corner"
    if lines[-1] != "done":
        return None, "the report stops short"
    macros = lines[2].split() if len(lines) > 2 else []
    if len(macros) != 2 or macros[0] != "macros" or not macros[1].isdigit() or not int(macros[1]):
        return None, "the report counts no macros"
    found = {}
    for line in lines[3:-1]:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in CHECKS or fields[1] not in CLASSES:
            return None, f"unread line '{line}'"
        check, name, slack, failing, start, end = fields
        try:
            found[(check, name)] = {
                "slack": None if slack == "none" else float(slack),
                "failing": int(failing),
                "start": start,
                "end": end,
            }
        except ValueError:
            return None, f"unread figures in '{line}'"
    missing = [f"{check} {name}" for check in CHECKS for name in CLASSES if (check, name) not in found]
    if missing:
        return None, f"no line for {', '.join(missing)}"
    return found, None


def sums_differ(found, check):
    """The classes must together hold every path: their worst is the whole's, and their misses cover its misses."""
    whole = found[(check, "all")]
    parts = [found[(check, name)] for name in CLASSES[1:]]
    slacks = [part["slack"] for part in parts if part["slack"] is not None]
    if (whole["slack"] is None) != (not slacks):
        return "the classes and the whole disagree on whether there are paths"
    if slacks and abs(min(slacks) - whole["slack"]) > ROUNDING:
        return f"the classes' worst {min(slacks):.3f} is not the whole's {whole['slack']:.3f}"
    if whole["failing"] > sum(part["failing"] for part in parts):
        return f"the classes miss on fewer endpoints than the whole ({whole['failing']})"
    return None


def cell(entry):
    if entry["slack"] is None:
        return "none"
    return f"{entry['slack']:.3f} ({entry['failing']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the reports, MODE-CORNER.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-corners", nargs="*", default=[], help="corners with a setup target")
    parser.add_argument("--hold-corners", nargs="*", default=[], help="corners with a hold target")
    args = parser.parse_args()

    failures = []
    rows = []
    paths = []
    for mode in args.modes:
        for corner in args.corners:
            found, reason = read_report(Path(args.dir) / f"{mode}-{corner}.txt", mode, corner)
            if reason:
                failures.append(f"{mode} {corner}: {reason}")
                continue
            for check in CHECKS:
                reason = sums_differ(found, check)
                if reason:
                    failures.append(f"{mode} {corner} {check}: {reason}")
                rows.append([mode, corner, check] + [cell(found[(check, name)]) for name in CLASSES[1:]])
                targeted = corner in (args.setup_corners if check == "setup" else args.hold_corners)
                for name in MACRO_CLASSES:
                    entry = found[(check, name)]
                    if entry["slack"] is not None:
                        paths.append(f"{mode} {corner} {check} {TITLES[name]}: {entry['start']} to {entry['end']} "
                                     f"{entry['slack']:.3f}")
                    if targeted and (entry["failing"] or (entry["slack"] is not None and entry["slack"] < 0)):
                        failures.append(f"{mode} {corner} {check} {name} {entry['slack']:.3f} ns, "
                                        f"{entry['failing']} endpoints")

    header = ["mode", "corner", "check"] + [TITLES[name] for name in CLASSES[1:]]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print("worst slack in ns (failing endpoints)")
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    print("worst paths through the macros")
    for line in paths:
        print(f"  {line}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"MACRO PATHS FAIL: {len(failures)}")
        return 1
    print("MACRO PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
