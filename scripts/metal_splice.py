#!/usr/bin/env python3
"""Splice the router's wiring of the changed nets into the edited DEF of a change made in metal alone, and check the
patched DEF against the release's DEF. The check fails when a component, port, blockage or supply net differs, when
a held net's wiring or pins differ from the release's other than by the cut branches that the edit listed, when a
clock net is touched, when wiring on li1, met5 or via4 is added or removed, or when a changed net runs longer than
twice its span. The span is the half perimeter of the box round its pins' centres, and at least the floor, so that
a net whose pins nearly coincide may still take a short way round. The rerouted nets are listed with their
lengths."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

from metal_def import Def, DefError, Geometry, Lef, clock_net, net_text, piece_length, split_wires, write_piece

FROZEN_LAYERS = {"li1", "met5", "via4"}


def frozen_pieces(name, pieces, geometry):
    """A net's pieces on the layers that may not change: li1 wires, and anything on met5 or via4."""
    found = []
    for piece in pieces:
        if piece[0] == "via":
            if set(geometry.via_layers(piece[1])) & {"met5", "via4"}:
                found.append((name, piece))
        elif piece[1] in FROZEN_LAYERS:
            found.append((name, piece))
    return found


def span(net, geometry, dbu):
    xs = []
    ys = []
    for inst, pin in net["connections"]:
        shapes = geometry.pin_shapes(inst, pin)
        if not shapes:
            raise DefError(f"pin {inst} {pin} has no shapes")
        x1 = min(rect[0] for layer, rect in shapes)
        y1 = min(rect[1] for layer, rect in shapes)
        x2 = max(rect[2] for layer, rect in shapes)
        y2 = max(rect[3] for layer, rect in shapes)
        xs.append((x1 + x2) / 2)
        ys.append((y1 + y2) / 2)
    if len(xs) < 2:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def splice(edited, routed, changed, geometry, out):
    """The edited DEF with the changed nets' routed wiring and any new via definitions."""
    extra = sorted(set(name for name, net in routed.nets.items() if net["routed"]) - set(changed))
    if extra:
        raise DefError(f"the router's NETS hold wiring of nets that are not changed: {' '.join(extra[:5])}")
    renamed = {}
    new_vias = []
    for name, (text, shapes) in routed.vias.items():
        if name in edited.vias:
            if " ".join(edited.vias[name][0].split()) != " ".join(text.split()):
                new_name = f"{name}_metal"
                renamed[name] = new_name
                new_vias.append(text.replace(f"- {name} ", f"- {new_name} ", 1))
                geometry.vias[new_name] = shapes
            continue
        if name in geometry.lef.vias:
            raise DefError(f"the router defines via {name}, which the LEF defines too")
        new_vias.append(text)
        geometry.vias[name] = shapes
    wiring = {}
    for name in changed:
        if name not in routed.nets:
            raise DefError(f"changed net {name} is missing from the router's DEF")
        net = routed.nets[name]
        if sorted(net["connections"]) != sorted(edited.nets[name]["connections"]):
            raise DefError(f"changed net {name} has other pins in the router's DEF")
        pieces = [("via", renamed.get(piece[1], piece[1])) + piece[2:] if piece[0] == "via" else piece
                  for piece in net["pieces"]]
        wiring[name] = pieces

    lines = list(edited.lines)
    net_start, net_end = edited.bounds["NETS"]
    texts = []
    for name in edited.net_order:
        net = edited.nets[name]
        if name in wiring:
            texts.append(net_text(name, net["connections"], net["use"], wiring[name], geometry))
        else:
            texts.append(net["text"])
    lines[net_start:net_end] = [lines[net_start]] + texts
    if new_vias:
        if "VIAS" in edited.bounds:
            start, end = edited.bounds["VIAS"]
            count = len(edited.vias) + len(new_vias)
            lines[start:end] = [f"VIAS {count} ;"] + lines[start + 1:end] + new_vias
        else:
            start = edited.bounds["COMPONENTS"][0]
            lines[start:start] = [f"VIAS {len(new_vias)} ;"] + new_vias + ["END VIAS"]
    Path(out).write_text("\n".join(lines) + "\n")
    return len(new_vias)


def check(base, patched, report, geometry, floor, open_rows):
    problems = []
    notes = []
    long_nets = []
    for section in ("PINS", "BLOCKAGES", "SPECIALNETS"):
        if base.section(section) != patched.section(section):
            problems.append(f"section {section} differs from the release's")
    if base.section("COMPONENTS") != patched.section("COMPONENTS"):
        moved = [name for name in base.components if base.components[name] != patched.components.get(name)]
        added = [name for name in patched.components if name not in base.components]
        problems.append(f"components changed: {len(moved)} moved, resized or removed, {len(added)} added "
                        f"({' '.join((moved + added)[:5])})")

    changed = set(report["changed"])
    trimmed = report["trimmed"]
    dbu = base.dbu
    frozen_base = []
    frozen_patched = []
    rerouted = []
    for name in sorted(set(base.nets) | set(patched.nets)):
        old = base.nets.get(name)
        new = patched.nets.get(name)
        if new is None:
            problems.append(f"net {name} is missing")
            continue
        if old is not None:
            frozen_base.extend(frozen_pieces(name, old["pieces"], geometry))
        frozen_patched.extend(frozen_pieces(name, new["pieces"], geometry))
        touched = name in changed or name in trimmed
        if old is not None and touched and clock_net(old, base, geometry.lef):
            problems.append(f"clock net {name} is touched")
        if name in changed:
            length = sum(piece_length(piece) for piece in new["pieces"]) / dbu
            net_span = span(new, geometry, dbu)
            limit = 2 * max(net_span, floor)
            if length > limit:
                long_nets.append(name)
                text = (f"changed net {name} runs {length:.2f} um, over twice its span ({net_span:.2f} um, floor "
                        f"{floor:g})")
                if name in open_rows:
                    notes.append(f"{text}: open ({open_rows[name]})")
                else:
                    problems.append(text)
            if len(new["connections"]) > 1 and not new["pieces"]:
                problems.append(f"changed net {name} has no wiring")
            same_pins = old is not None and sorted(old["connections"]) == sorted(new["connections"])
            rerouted.append({"net": name, "reason": "released" if same_pins else "changed",
                             "pins": len(new["connections"]),
                             "span": round(net_span, 2), "length": round(length, 2),
                             "release_length": round(sum(piece_length(piece) for piece in old["pieces"]) / dbu, 2)
                             if old else None})
            continue
        if old is None:
            problems.append(f"net {name} is new but not among the changed nets")
            continue
        if name in trimmed:
            lost = set(tuple(pin.split(" ", 1)) for pin in trimmed[name]["pins"])
            if new["connections"] != [pin for pin in old["connections"] if pin not in lost]:
                problems.append(f"trimmed net {name} has other pins than the release's less those it lost")
            old_pieces = Counter(split_wires(old["pieces"]))
            new_pieces = Counter(new["pieces"])
            if new_pieces - old_pieces:
                extra = next(iter(new_pieces - old_pieces))
                problems.append(f"trimmed net {name} has wiring that the release's lacks: "
                                f"{write_piece(extra, geometry)}")
            cut = sorted(write_piece(piece, geometry) for piece in (old_pieces - new_pieces).elements())
            if cut != sorted(trimmed[name]["removed"]):
                problems.append(f"trimmed net {name} lost other wiring than its cut branches")
            rerouted.append({"net": name, "reason": "trimmed", "pins": len(new["connections"]),
                             "length": round(sum(piece_length(piece) for piece in new["pieces"]) / dbu, 2),
                             "release_length": round(sum(piece_length(piece) for piece in old["pieces"]) / dbu, 2)})
            continue
        if new["connections"] != old["connections"]:
            problems.append(f"held net {name} has other pins than the release's")
        if Counter(new["pieces"]) != Counter(old["pieces"]):
            problems.append(f"held net {name} has other wiring than the release's")
    added = Counter(frozen_patched) - Counter(frozen_base)
    removed = Counter(frozen_base) - Counter(frozen_patched)
    for (name, piece), count in added.items():
        problems.append(f"net {name}: {write_piece(piece, geometry)} added on a frozen layer")
    for (name, piece), count in removed.items():
        problems.append(f"net {name}: {write_piece(piece, geometry)} removed from a frozen layer")
    for name in sorted(set(open_rows) - set(long_nets)):
        problems.append(f"the open row of net {name} stands, but the net no longer runs over twice its span")
    return problems, rerouted, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="the release's routed DEF")
    parser.add_argument("--edit-report", required=True, help="changed and trimmed nets of the edit (JSON)")
    parser.add_argument("--edited", help="edited DEF to splice into")
    parser.add_argument("--routed", help="the router's DEF of the changed nets")
    parser.add_argument("--nets", nargs="*", help="nets to splice, by default the edit's changed nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patched DEF, written by a splice and checked")
    parser.add_argument("--summary", required=True, help="rerouted nets and check result (JSON)")
    parser.add_argument("--floor", type=float, default=10.0, help="smallest span in um for the length check")
    parser.add_argument("--pending", help="open rows: metal:wire_span:NET with its reason, for nets left over twice "
                        "their span after the attempts that the run record gives")
    args = parser.parse_args()

    report_path = Path(args.edit_report)
    if not report_path.is_file():
        sys.exit(f"error: edit report {args.edit_report} is missing")
    report = json.loads(report_path.read_text())
    try:
        base = Def(args.base)
        lef = Lef(args.lef, base.dbu)
        new_vias = 0
        if args.routed:
            edited = Def(args.edited)
            routed = Def(args.routed)
            geometry = Geometry(lef, edited)
            nets = report["changed"] if args.nets is None else args.nets
            new_vias = splice(edited, routed, nets, geometry, args.out)
        patched = Def(args.out)
        geometry = Geometry(lef, patched)
        open_rows = {}
        if args.pending:
            for line in Path(args.pending).read_text().splitlines():
                key, _, reason = line.partition(" ")
                if key.startswith("metal:wire_span:"):
                    open_rows[key.split(":", 2)[2]] = reason.strip()
        problems, rerouted, notes = check(base, patched, report, geometry, args.floor, open_rows)
    except DefError as error:
        sys.exit(f"metal splice failed: {error}")

    summary = {"rerouted": rerouted, "new_vias": new_vias, "floor_um": args.floor, "problems": problems,
               "open": notes}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    counts = Counter(entry["reason"] for entry in rerouted)
    print(f"rerouted nets: {len(rerouted)} ({counts['changed']} changed, {counts['released']} released, "
          f"{counts['trimmed']} trimmed); new via definitions: {new_vias}")
    for entry in rerouted:
        if entry["reason"] in ("changed", "released"):
            print(f"  {entry['reason']} {entry['net']}: {entry['pins']} pins, {entry['length']:.2f} um routed, "
                  f"span {entry['span']:.2f} um, release {entry['release_length']} um")
        else:
            print(f"  trimmed {entry['net']}: {entry['length']:.2f} um left of {entry['release_length']:.2f} um")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        sys.exit(f"metal splice check failed: {len(problems)} problems")
    print("metal splice check passed")


if __name__ == "__main__":
    main()
