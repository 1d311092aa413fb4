#!/usr/bin/env python3
"""Digests of a layout, mask by mask, and their comparison.

A GDS layer's digest covers every shape that the layer has in the top cell's tree: each cell's own shapes on the
layer, and each placement of a cell whose tree holds the layer, with its transformation. Dates and cell order in
the file do not enter it, so two streams of the same layout give the same digests. The DEF's digest is that of its
text. 'write' puts the digests into a file, 'check' compares a layout with such a file, and 'compare' lists the
layers in which two layouts differ, as merged geometry where their shapes differ, and fails if any lies outside
the allowed layers."""

import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as db

# sky130 layers by GDS number, drawing, pin and label purposes
LAYER_NAMES = {
    64: "nwell", 65: "diff", 66: "poly", 67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5",
    81: "areaid", 78: "hvi", 93: "nsdm", 94: "psdm", 95: "npc", 125: "hvntm", 236: "prbndry", 235: "boundary",
    122: "pwell label", 22: "cellname", 83: "text",
}
CUTS = {(66, 44): "licon", (67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4"}
# the masks a change in metal alone may touch: mcon, met1 to met4 and the vias between them
def metal_only(key):
    number, datatype = key
    return key == (67, 44) or number in (68, 69, 70) or number == 71 and datatype != 44


def layer_name(number, datatype):
    if (number, datatype) in CUTS:
        return CUTS[(number, datatype)]
    base = LAYER_NAMES.get(number, str(number))
    purpose = {20: "", 16: ".pin", 5: ".label"}.get(datatype, f"/{datatype}")
    return f"{base}{purpose}"


def gds_digests(path):
    if not Path(path).is_file():
        sys.exit(f"layer_digests: {path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_digests: {path} has {len(tops)} top cells")
    top = tops[0]
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        memo = {}

        def cell_digest(cell_index):
            if cell_index in memo:
                return memo[cell_index]
            cell = layout.cell(cell_index)
            lines = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path()
                               else shape) for shape in cell.shapes(index).each())
            placements = []
            for instance in cell.each_inst():
                inner = cell_digest(instance.cell_index)
                if inner is None:
                    continue
                array = instance.cell_inst
                placements.append(f"{inner} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
            placements.sort()
            if not lines and not placements:
                memo[cell_index] = None
                return None
            digest = hashlib.sha256("\n".join(lines + ["--"] + placements).encode()).hexdigest()
            memo[cell_index] = digest
            return digest

        digest = cell_digest(top.cell_index())
        if digest is not None:
            digests[(info.layer, info.datatype)] = digest
    return digests


LOADED = {}


def mask_equal(first_path, second_path, key):
    regions = []
    for path in (first_path, second_path):
        # each layout is read once and stays alive while its regions are compared
        if path not in LOADED:
            layout = db.Layout()
            layout.read(str(path))
            LOADED[path] = (layout, db.DeepShapeStore())
        layout, store = LOADED[path]
        top = layout.top_cells()[0]
        index = layout.find_layer(*key)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    return (regions[0] ^ regions[1]).is_empty()


def def_digest(path):
    if not Path(path).is_file():
        sys.exit(f"layer_digests: {path} is missing")
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_digests(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in ("def", "gds"):
            sys.exit(f"layer_digests: {path}:{number}: cannot read '{line}'")
        if words[0] == "def":
            found["def"] = words[2]
        else:
            number_text, datatype_text = words[1].split("/")
            found[(int(number_text), int(datatype_text))] = words[2]
    if "def" not in found or len(found) < 2:
        sys.exit(f"layer_digests: {path} holds no DEF or no GDS digest")
    return found


def differences(first, second):
    keys = sorted(set(first) | set(second), key=str)
    return [key for key in keys if first.get(key) != second.get(key)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--gds", required=True)
    write.add_argument("--title", required=True, help="first line of the file, after '# '")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--digests", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--base", required=True, help="GDS of the release")
    compare.add_argument("--changed", required=True, help="GDS of the change")
    args = parser.parse_args()

    if args.command == "write":
        digests = gds_digests(args.gds)
        lines = [f"# {args.title}", f"def {Path(args.def_path).name} {def_digest(args.def_path)}"]
        lines += [f"gds {number}/{datatype} {digest}" for (number, datatype), digest in sorted(digests.items())]
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"{len(digests)} GDS layers and the DEF written to {args.out}")
        return 0

    if args.command == "check":
        committed = read_digests(args.digests)
        built = gds_digests(args.gds)
        built["def"] = def_digest(args.def_path)
        changed = differences(committed, built)
        for key in changed:
            what = "the DEF" if key == "def" else f"GDS layer {key[0]}/{key[1]} ({layer_name(*key)})"
            print(f"FAIL {what} differs from the committed digest")
        if changed:
            print(f"DIGEST FAIL: the layout is not the one whose digests are committed ({len(changed)} differ)")
            return 1
        print(f"DIGEST PASS: the DEF and {len(built) - 1} GDS layers equal the committed digests")
        return 0

    base = gds_digests(args.base)
    changed_layout = gds_digests(args.changed)
    differing = differences(base, changed_layout)
    # A layer outside the allowed ones whose shapes differ may still draw the same mask, as where a new contact's
    # li1 square lies inside the pin that it lands on: such a layer is compared as merged geometry.
    same_mask = [key for key in differing if not metal_only(key) and mask_equal(args.base, args.changed, key)]
    changed = [key for key in differing if key not in same_mask]
    for key in same_mask:
        print(f"same mask {key[0]}/{key[1]} {layer_name(*key)}: other shapes, equal when merged")
    outside = [key for key in changed if not metal_only(key)]
    print(f"{len(base)} layers in the release, {len(changed_layout)} in the change; {len(changed)} differ")
    for key in changed:
        where = "" if metal_only(key) else "  (outside mcon to met4)"
        print(f"changed {key[0]}/{key[1]} {layer_name(*key)}{where}")
    if outside:
        print(f"MASKS FAIL: {len(outside)} changed layers lie outside mcon, met1 to met4 and their vias")
        return 1
    print(f"MASKS PASS: the change costs {len(changed)} layers: "
          + ", ".join(layer_name(*key) for key in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
