#!/usr/bin/env python3
"""Late and early derates of the SRAM macros from the kit's views, and the constraints held to them."""

import argparse
import bisect
import fnmatch
import math
import re
import sys
from pathlib import Path

CELL_ARCS = (("sky130_fd_sc_hd__buf_4", "X", "A"), ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"))
CHECKED_PINS = ("addr0", "din0", "csb0", "web0", "wmask0")
SLOW_VOLTAGE = 1.60
FAST_VOLTAGE = 1.95
# The macros' own derate replaces the design's 5% for their cells, so it carries that variation too.
VARIATION = 0.05
VIEW_NAME = re.compile(r"_(SS|FF|TT)_(\d)p(\d)V_(\d+)C\.lib$")


def fail(message):
    sys.exit(f"sram_margin: {message}")


# liberty

def group(text, keyword, name=None, start=0):
    """Body of the first group KEYWORD (NAME) at or after START, and the index where it ends."""
    label = rf"\"?{re.escape(name)}\"?(\[[^\]]*\])?\s*" if name else r"[^)]*"
    pattern = rf"(?<![\w]){keyword}\s*\(\s*{label}\)\s*\{{"
    match = re.compile(pattern).search(text, start)
    if not match:
        return None, -1
    depth = 1
    index = match.end()
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            fail(f"group {keyword} {name} is not closed")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return text[match.end():index - 1], index


def groups(text, keyword):
    start = 0
    while True:
        body, start = group(text, keyword, start=start)
        if body is None:
            return
        yield body


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def table(body, name):
    found, _ = group(body, name)
    if found is None:
        return None
    rows = re.search(r"values\s*\((.*?)\)\s*;", found, re.S)
    index = [re.search(rf"index_{axis}\s*\(\s*\"([^\"]*)\"", found) for axis in (1, 2)]
    return {
        "index": [numbers(axis.group(1)) if axis else None for axis in index],
        "rows": [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows.group(1))],
    }


def timing_tables(pin_body, related, kind, name):
    found = []
    for timing in groups(pin_body, "timing"):
        if not re.search(rf"related_pin\s*:\s*\"?{related}\"?\s*;", timing):
            continue
        if kind and not re.search(rf"timing_type\s*:\s*\"?{kind}\"?\s*;", timing):
            continue
        values = table(timing, name)
        if values:
            found.append(values)
    return found


def pin_body(cell_body, pin):
    body, _ = group(cell_body, "bus", pin)
    if body is not None:
        body, _ = group(body, "pin", pin)
    else:
        body, _ = group(cell_body, "pin", pin)
    if body is None:
        fail(f"no pin {pin}")
    return body


def cell_body(text, cell, path):
    body, _ = group(text, "cell", cell)
    if body is None:
        fail(f"{path} holds no cell {cell}")
    return body


def interpolate(values, slew, load):
    """Bilinear in the table, with both variables held inside its index."""
    result = []
    for variable, axis in ((slew, values["index"][0]), (load, values["index"][1])):
        variable = min(max(variable, axis[0]), axis[-1])
        low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, variable) - 1))
        result.append((low, (variable - axis[low]) / (axis[low + 1] - axis[low])))
    (row, row_weight), (column, column_weight) = result
    rows = values["rows"]
    return (rows[row][column] * (1 - row_weight) * (1 - column_weight)
            + rows[row + 1][column] * row_weight * (1 - column_weight)
            + rows[row][column + 1] * (1 - row_weight) * column_weight
            + rows[row + 1][column + 1] * row_weight * column_weight)


# macro views

def read_macro(path):
    text = Path(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cell or not library:
        fail(f"{path} names no library or cell")
    body = cell_body(text, cell.group(1), path)
    arcs = timing_tables(pin_body(body, "dout0"), "clk0", "falling_edge", "cell_rise")
    arcs += timing_tables(pin_body(body, "dout0"), "clk0", "falling_edge", "cell_fall")
    if len(arcs) != 2:
        fail(f"{path}: no clk0 to dout0 arcs")
    checks = {"setup": [], "hold": []}
    for pin in CHECKED_PINS:
        for kind in checks:
            found = timing_tables(pin_body(body, pin), "clk0", f"{kind}_rising", "rise_constraint")
            found += timing_tables(pin_body(body, pin), "clk0", f"{kind}_rising", "fall_constraint")
            if not found:
                fail(f"{path}: no {kind} check on {pin}")
            checks[kind] += [value for values in found for row in values["rows"] for value in row]
    clocks = [name for name, pin in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body)
              if re.search(r"clock\s*:\s*true", pin)]
    width = re.search(r"min_pulse_width.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
    template, _ = group(text, "lu_table_template", "CELL_TABLE")
    return {
        "library": library.group(1),
        "cell": cell.group(1),
        "arc": [value for values in arcs for row in values["rows"] for value in row],
        "setup": checks["setup"],
        "hold": checks["hold"],
        "pulse": float(width.group(1)) if width else None,
        "clocks": clocks,
        "slews": numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", template).group(1)) if template else None,
        "loads": numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", template).group(1)) if template else None,
    }


def read_kit_views(paths):
    views = {}
    for path in paths:
        name = VIEW_NAME.search(path)
        if not name:
            fail(f"{path}: no corner in the file name")
        process, volts, tenths, celsius = name.groups()
        view = read_macro(path)
        voltage = float(f"{volts}.{tenths}")
        conditions, _ = group(Path(path).read_text(), "operating_conditions")
        for key, value in (("voltage", voltage), ("temperature", int(celsius))):
            stated = re.search(rf"{key}\s*:\s*(-?[\d.]+)", conditions or "")
            if not stated or abs(float(stated.group(1)) - value) > 1e-6:
                fail(f"{path}: operating {key} differs from the file name")
        views[(process, voltage, int(celsius))] = view
    if ("TT", 1.8, 25) not in views:
        fail("no TT 1.8 V 25 C view among the kit's views")
    return views


def ratios(view, reference, key):
    return [value / base for value, base in zip(view[key], reference[key], strict=True)]


# standard cells

def cell_ratios(paths, slews, loads):
    """Delay of each cell arc in each view over the first view's, across the macros' own slew and load range."""
    texts = [Path(path).read_text() for path in paths]
    found = [[] for _ in paths[1:]]
    for cell, pin, related in CELL_ARCS:
        for edge in ("cell_rise", "cell_fall"):
            views = []
            for path, text in zip(paths, texts):
                tables = timing_tables(pin_body(cell_body(text, cell, path), pin), related, None, edge)
                if len(tables) != 1:
                    fail(f"{path}: {cell} has {len(tables)} {edge} tables from {related}")
                views.append(tables[0])
            for slew in slews:
                for load in loads:
                    base = interpolate(views[0], slew, load)
                    for index, values in enumerate(views[1:]):
                        found[index].append(interpolate(values, slew, load) / base)
    return [(min(values), max(values)) for values in found]


# constraints

def read_derates(path, macros):
    """The derate that reaches each macro cell: a lib-cell derate wins over a design-wide one, a later over an
    earlier."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    chosen = {}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = {word for word in words if word.startswith("-")}
        value = next((float(word) for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)), None)
        if value is None:
            fail(f"{path}: no factor in '{line.strip()}'")
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        kinds = [kind for kind in ("cell_delay", "cell_check") if f"-{kind}" in flags]
        if not kinds and "-net_delay" not in flags:
            kinds = ["cell_delay", "cell_check"]
        objects = re.search(r"\[\s*get_lib_cells\s+\{?([^\]}]*)\}?\s*\]", line)
        if objects:
            patterns = objects.group(1).split()
            targets = [macro for macro in macros if any(
                fnmatch.fnmatchcase(macro["cell"], pattern.split("/")[-1])
                and ("/" not in pattern or fnmatch.fnmatchcase(macro["library"], pattern.split("/")[0]))
                for pattern in patterns)]
            rank = 1
        elif "[" in line:
            continue
        else:
            targets = macros
            rank = 0
        for macro in targets:
            for side in sides:
                for kind in kinds:
                    key = (macro["cell"], side, kind)
                    if rank >= chosen.get(key, (0, None))[0]:
                        chosen[key] = (rank, value)
    return {key: value for key, (_, value) in chosen.items()}


def read_uncertainty(path, macros):
    """Setup and hold uncertainty of the clocks, and each set_clock_uncertainty on the macros' clock pins alone.

    Returns the clocks' {"setup": value, "hold": value} and a list of (line, {"setup": value or None, "hold": value
    or None}) for the pins, in the file's order. A command with neither -setup nor -hold sets both."""
    clock_pins = {pin for macro in macros for pin in macro["clocks"]}
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    clocks, pins = {"setup": 0.0, "hold": 0.0}, []
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_clock_uncertainty":
            continue
        # -setup and -hold are flags; the value is the first word that is a number
        value = next((word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?|\.\d+", word)), None)
        if value is None:
            fail(f"{path}: no value in: {line.strip()}")
        roles = [role for role in ("setup", "hold") if f"-{role}" in words] or ["setup", "hold"]
        given = {role: float(value) for role in roles}
        objects = re.search(r"\[\s*get_pins\s+\{?([^\]}]*)\}?\s*\]", line)
        if objects:
            if all(pattern.rpartition("/")[2] in clock_pins for pattern in objects.group(1).split()):
                pins.append((line.strip(), {role: given.get(role) for role in ("setup", "hold")}))
        elif re.search(r"\[\s*(all_clocks|get_clocks)\b", line):
            clocks.update(given)
    return clocks, pins


def read_period(paths):
    periods = []
    for path in paths:
        periods += [float(value) for value in re.findall(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)",
                                                          Path(path).read_text())]
    return min(periods) if periods else None


def outward(value, late):
    return math.ceil(value * 100 - 1e-9) / 100 if late else math.floor(value * 100 + 1e-9) / 100


def spread(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-typical", required=True, help="standard cells at tt_025C_1v80")
    parser.add_argument("--cell-slow", required=True, help="standard cells at ss_100C_1v60")
    parser.add_argument("--cell-fast", required=True, help="standard cells at ff_n40C_1v95")
    parser.add_argument("--cell-hot", required=True, help="standard cells at tt_100C_1v80")
    parser.add_argument("--kit-views", nargs="+", required=True, help="the characterized 32x256 macro's views")
    parser.add_argument("--macros", nargs="+", required=True, help="the design's macros' typical views")
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    views = read_kit_views(args.kit_views)
    typical = views[("TT", 1.8, 25)]
    macros = [read_macro(path) for path in args.macros]

    # figures of the characterized macro
    print("characterized 32x256 macro, each view against TT 1.8 V 25 C")
    print(f"{'view':<18}{'clk0 to dout0 (ns)':>22}{'factor':>20}{'setup (ns)':>12}{'hold (ns)':>11}"
          f"{'pulse width':>13}")
    for (process, voltage, celsius), view in sorted(views.items()):
        pulse = f"{view['pulse'] / typical['pulse']:.3f}" if view["pulse"] and typical["pulse"] else "-"
        print(f"{process} {voltage:.1f} V {celsius:>3} C{'':<5}{spread(view['arc']):>22}"
              f"{spread(ratios(view, typical, 'arc')):>20}{spread(view['setup']):>12}{spread(view['hold']):>11}"
              f"{pulse:>13}")

    def factor(key, late):
        if key not in views:
            fail(f"no view {key[0]} {key[1]:.1f} V {key[2]} C")
        values = ratios(views[key], typical, "arc")
        return max(values) if late else min(values)

    process = {"late": factor(("SS", 1.8, 25), True), "early": factor(("FF", 1.8, 25), False)}
    per_step = {"late": factor(("TT", 1.7, 25), True), "early": factor(("TT", 1.9, 25), False)}
    voltage = {"late": per_step["late"] ** ((1.8 - SLOW_VOLTAGE) / 0.1),
               "early": per_step["early"] ** ((FAST_VOLTAGE - 1.8) / 0.1)}
    hot = factor(("TT", 1.8, 100), True)
    cold = factor(("TT", 1.8, 0), False)

    # standard cells over the macros' own slew and load range
    slews, loads = typical["slews"], typical["loads"]
    if not slews or not loads:
        fail("the typical view has no CELL_TABLE template")
    (slow_low, slow_high), (fast_low, fast_high), (hot_low, hot_high) = cell_ratios(
        [args.cell_typical, args.cell_slow, args.cell_fast, args.cell_hot], slews, loads)
    print()
    print(f"standard cells (buf_4 A to X, dfxtp_1 CLK to Q) against tt_025C_1v80, at {slews[0]:g} to {slews[-1]:g} ns "
          f"of slew (at least the cells' first index) and {loads[0]:g} to {loads[-1]:g} pF of load")
    print(f"  ss_100C_1v60  {slow_low:.3f} to {slow_high:.3f}")
    print(f"  ff_n40C_1v95  {fast_low:.3f} to {fast_high:.3f}")
    print(f"  tt_100C_1v80  {hot_low:.3f} to {hot_high:.3f}")

    own = {"late": process["late"] * voltage["late"] * hot_high,
           "early": process["early"] * voltage["early"] * hot_low}
    cells = {"late": slow_high, "early": fast_low}
    corner = {"late": max(own["late"], cells["late"]), "early": min(own["early"], cells["early"])}
    derate = {"late": outward(corner["late"] * (1 + VARIATION), True),
              "early": outward(corner["early"] * (1 - VARIATION), False)}
    face_value = process["late"] * voltage["late"] * hot * (1 + VARIATION)

    print()
    print(f"{'factor':<64}{'late (ss)':>10}{'early (ff)':>11}")
    rows = [
        ("macro, process (SS or FF view)", process["late"], process["early"]),
        (f"macro, voltage ({SLOW_VOLTAGE:.2f} or {FAST_VOLTAGE:.2f} V, from 1.7 and 1.9 V per 0.1 V)",
         voltage["late"], voltage["early"]),
        ("standard cells, 25 to 100 C at 1.8 V, either way", hot_high, hot_low),
        ("macro, process and voltage, with the cells' temperature", own["late"], own["early"]),
        ("standard cells, whole corner", cells["late"], cells["early"]),
        ("chosen corner factor (the more pessimistic)", corner["late"], corner["early"]),
        (f"with {VARIATION:.0%} on-chip variation, rounded outward", derate["late"], derate["early"]),
    ]
    for label, late, early in rows:
        print(f"{label:<64}{late:>10.3f}{early:>11.3f}")
    print(f"not used: the macro's 0 C view ({cold:.3f} for 25 C cooler) and 100 C view ({hot:.3f} for 75 C hotter), "
          f"where the cells move by {hot_low:.3f} to {hot_high:.3f} for 75 C")
    period = read_period(args.sdc)
    if period:
        print(f"the 100 C view taken at face value gives a late derate of {face_value:.2f}:")
        for macro in macros:
            print(f"  {macro['cell']} clk0 to dout0 at least {min(macro['arc']) * face_value:.3f} ns, "
                  f"of {period / 2:.3f} ns from the falling edge to the next rising one")

    print()
    print(f"{'design macro':<36}{'clk0 to dout0 (ns)':>20}{'at ss':>16}{'setup at ss':>13}{'hold at ff':>12}")
    for macro in macros:
        print(f"{macro['cell']:<36}{spread(macro['arc']):>20}"
              f"{spread([value * derate['late'] for value in macro['arc']]):>16}"
              f"{max(macro['setup']) * derate['late']:>13.3f}{max(macro['hold']) * derate['early']:>12.3f}")

    # the constraints against the derived derates
    print()
    failures = 0
    for path in args.sdc:
        found = read_derates(path, macros)
        clocks, pins = read_uncertainty(path, macros)
        holds = [given["hold"] for _, given in pins if given["hold"] is not None]
        extra = max(holds) - clocks["hold"] if holds else 0.0

        # Uncertainty on the macros' clock pins gives both setup and hold, the setup value at least the clocks',
        # so that a timer that takes a pin's value in place of its clock's finds the same setup margin there.
        if pins:
            given = {role: [value[role] for _, value in pins if value[role] is not None] for role in ("setup", "hold")}
            missing = [role for role in ("setup", "hold") if not given[role]]
            if missing:
                print(f"FAIL {path}: uncertainty on the macros' clock pins gives -{missing[0]} nowhere, only "
                      f"-{'hold' if missing[0] == 'setup' else 'setup'}: give both: {pins[0][0]}")
                failures += 1
            elif max(given["setup"]) < clocks["setup"] - 1e-9:
                print(f"FAIL {path}: setup uncertainty {max(given['setup']):.3f} ns on the macros' clock pins, below "
                      f"the clocks' {clocks['setup']:.3f}")
                failures += 1
            else:
                print(f"PASS {path}: uncertainty on the macros' clock pins: setup {max(given['setup']):.3f} ns "
                      f"against the clocks' {clocks['setup']:.3f}, hold {max(given['hold']):.3f}")
        for macro in macros:
            for side, kind in (("late", "cell_delay"), ("late", "cell_check"), ("early", "cell_delay")):
                value = found.get((macro["cell"], side, kind), 1.0)
                short = value < derate[side] - 1e-9 if side == "late" else value > derate[side] + 1e-9
                word = "FAIL" if short else "PASS"
                relation = ("below" if side == "late" else "above") if short else "against"
                print(f"{word} {path}: {macro['cell']} {side} {kind} {value:.2f} {relation} {derate[side]:.2f}")
                failures += short

            # The hold checks are negative, so the fast corner's factor moves them toward zero. More hold
            # uncertainty on the macros' clock pins does the same.
            factor = found.get((macro["cell"], "early", "cell_check"), 1.0)

            def target(value):
                return value * derate["early"] if value < 0 else value

            hold = min(macro["hold"], key=lambda value: value * factor + extra - target(value))
            held = hold * factor + extra
            wanted = target(hold)
            short = held < wanted - 1e-9
            word = "FAIL" if short else "PASS"
            relation = "below" if short else "against"
            print(f"{word} {path}: {macro['cell']} hold {hold:.3f} ns, early cell_check {factor:.2f} and "
                  f"{extra:.3f} ns more uncertainty on its clock pins, {held:.3f} {relation} {wanted:.3f}")
            failures += short
    if failures:
        print(f"SRAM MARGIN FAIL: {failures} failures")
        return 1
    print("SRAM MARGIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
