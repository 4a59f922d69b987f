#!/usr/bin/env python3
# ============================================================================
# mask_changes.py : changed GDS layers between a base and revision
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def names_of_properties(path):
    """Names of the layer properties file, as 'M1 drawing', by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if not source or not name:
            continue
        # The entries repeat the numbers ahead of the name ("19 / 0  M1 drawing")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        names.setdefault((int(source[1]), int(source[2])), name)
    return names


def names_of_technology(path):
    """Names of the LEF/DEF reader's layer map in a technology file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology {path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no LEF/DEF layer map in {path}")
    return names


def names_of_merge(technology, def_path):
    """Names that the GDS merge's DEF reader gave, unmapped layers included.

    Placement blockages and regions have no number in the layer map, so the
    reader numbers them itself. Reading the level's DEF again with the
    merge's own technology file gives the same numbers.
    """
    for path in (technology, def_path):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}: no such file")
    tech = db.Technology()
    layout = db.Layout()
    try:
        tech.load(technology)
        layout.read(def_path, tech.load_layout_options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {def_path}: {error}")
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name:
            names[(info.layer, info.datatype)] = info.name
    return names


def layer_names(properties, technology, merges):
    """Every name by (layer, datatype); a layer that two merges name apart fails."""
    names = names_of_technology(technology)
    found = {}
    for merge_tech, def_path in merges:
        for key, name in names_of_merge(merge_tech, def_path).items():
            if key in found and found[key][0] != name:
                raise CheckError(f"layer {key[0]}/{key[1]} is {found[key][0]} in "
                                 f"{found[key][1]} and {name} in {def_path}")
            found[key] = (name, def_path)
    for key, (name, _) in found.items():
        names.setdefault(key, name)

    # The properties file comes first, since it names every purpose
    names.update(names_of_properties(properties))
    return names


def mask_of(name):
    """Mask of a layer name: 'M3' for 'M3 drawing', 'M3.PIN' or 'M3 pin'."""
    return re.split(r"[\s.]", name, maxsplit=1)[0]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell is placed under the top, arrays counted in full."""
    count = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        times = count.get(cell_index, 0)
        if times == 0:
            continue
        for inst in layout.cell(cell_index).each_inst():
            child = inst.cell_index
            count[child] = count.get(child, 0) + times * inst.cell_inst.size()
    return count


def flat_shapes(layout, count, key):
    index = layout.find_layer(*key)
    if index is None:
        return 0
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(db.LayerInfo(*key)) if index is None else index


def texts_of(shapes, trans=None):
    """Labels as a multiset of (string, x, y)."""
    found = Counter()
    for text in db.Texts(shapes).each():
        if trans is not None:
            text = text.transformed(trans)
        found[(text.string, text.x, text.y)] += 1
    return found


def flat_texts(top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return texts_of(shapes)


def text_changes(texts_a, texts_b):
    return sum((texts_a - texts_b).values()) + sum((texts_b - texts_a).values())


# ----------------------------------------------------------------------------
# Flat XOR, tiled
# ----------------------------------------------------------------------------
def xor_flat(base, revision, keys, threads, tile_um):
    (layout_a, top_a), (layout_b, top_b) = base, revision
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    regions = []
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", layout_a, top_a.cell_index(), layer_index(layout_a, key))
        processor.input(f"b{number}", layout_b, top_b.cell_index(), layer_index(layout_b, key))
        region = db.Region()
        processor.output(f"x{number}", region)
        regions.append(region)
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")

    changes = []
    for key, region in zip(keys, regions):
        region.merge()
        texts = text_changes(flat_texts(top_a, layer_index(layout_a, key)),
                             flat_texts(top_b, layer_index(layout_b, key)))
        changes.append(region.count() + texts)
    return changes


# ----------------------------------------------------------------------------
# XOR cell by cell
# ----------------------------------------------------------------------------
def instance_key(layout, inst):
    array = inst.cell_inst
    key = (layout.cell(inst.cell_index).name, str(array.cplx_trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def same_cells(base, revision, keys):
    """Names of the cells below the tops whose whole tree is alike in both files."""
    (layout_a, top_a), (layout_b, _) = base, revision
    same = set()
    for cell_index in layout_a.each_cell_bottom_up():
        cell_a = layout_a.cell(cell_index)
        cell_b = layout_b.cell(cell_a.name)
        if cell_index == top_a.cell_index() or cell_b is None:
            continue
        insts_a = Counter(instance_key(layout_a, inst) for inst in cell_a.each_inst())
        insts_b = Counter(instance_key(layout_b, inst) for inst in cell_b.each_inst())
        if insts_a != insts_b or any(key[0] not in same for key in insts_a):
            continue
        for key in keys:
            shapes_a = cell_a.shapes(layer_index(layout_a, key))
            shapes_b = cell_b.shapes(layer_index(layout_b, key))
            if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
                break
            if texts_of(shapes_a) != texts_of(shapes_b):
                break
        else:
            same.add(cell_a.name)
    return same


def xor_cells(base, revision, keys, limit):
    """Exact XOR from the tops' own shapes and the instances that differ.

    With X and Y the own shapes and differing instances of either top and C
    the instances that both share, the flat XOR (X + C) ^ (Y + C) equals
    (X ^ Y) - C, so only C near X ^ Y is flattened. Returns None when more
    than limit instances differ, as the tiled XOR is faster then.
    """
    (layout_a, top_a), (layout_b, top_b) = base, revision
    same = same_cells(base, revision, keys)

    # Instances of either top
    placed = []
    for layout, top in (base, revision):
        found = {}
        for inst in top.each_inst():
            found.setdefault(instance_key(layout, inst), []).append(inst)
        placed.append(found)
    common = {key for key in placed[0] if key[0] in same and key in placed[1]}
    differing = []
    for side, other in ((placed[0], placed[1]), (placed[1], placed[0])):
        insts = []
        for key, group in side.items():
            shared = len(other[key]) if key in common else 0
            insts += group[shared:]
        differing.append(insts)
    if max(len(insts) for insts in differing) > limit:
        return None, differing

    def flatten(layout, insts, key, region, texts):
        for inst in insts:
            shapes = layout.cell(inst.cell_index).begin_shapes_rec(layer_index(layout, key))
            for trans in inst.cell_inst.each_cplx_trans():
                region.insert(shapes, trans)
                texts.update(texts_of(shapes.dup(), trans))

    changes = []
    for key in keys:
        sides = []
        for (layout, top), insts in zip((base, revision), differing):
            own = top.shapes(layer_index(layout, key))
            region = db.Region(own)
            texts = texts_of(own)
            flatten(layout, insts, key, region, texts)
            sides.append((region, texts))
        xor = sides[0][0] ^ sides[1][0]

        # Shared instances under the XOR, taken from the base
        if not xor.is_empty():
            shared = {}
            for polygon in xor.each():
                for inst in top_a.each_overlapping_inst(polygon.bbox()):
                    inst_key = instance_key(layout_a, inst)
                    if inst_key in common:
                        shared.setdefault(inst_key, inst)
            cover = db.Region()
            flatten(layout_a, shared.values(), key, cover, Counter())
            xor -= cover
        xor.merge()
        changes.append(xor.count() + text_changes(sides[0][1], sides[1][1]))
    return changes, differing


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, header, rows, verdict):
    columns = ("layer", "name", "base", "revision", "xor", "result")
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]

    def line(row):
        cells = [str(row[0]).ljust(widths[0]), str(row[1]).ljust(widths[1])]
        cells += [str(row[i]).rjust(widths[i]) for i in (2, 3, 4)]
        cells.append(str(row[5]))
        return "  ".join(cells).rstrip()

    text = list(header)
    changed = [row for row in rows if row[5] != "same"]
    text += ["", "Changed layers (flat shapes in each file, merged XOR polygons and labels)", ""]
    if changed:
        text += [line(columns)] + [line(row) for row in changed]
    else:
        text.append("none")
    text += ["", "Every layer", "", line(columns)] + [line(row) for row in rows]
    text += [""] + verdict
    content = "\n".join(text) + "\n"
    if path:
        with open(path, "w") as table:
            table.write(content)
    sys.stdout.write(content)


def main():
    parser = argparse.ArgumentParser(description="XOR of every GDS layer of a revision against its base")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file (.lyp)")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--merge", nargs=2, action="append", default=[], metavar=("LYT", "DEF"),
                        help="technology file and DEF of one level's GDS merge")
    parser.add_argument("--allow", nargs="+", required=True, help="masks that may change, by name")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--flat", action="store_true", help="tiled flat XOR of every layer")
    parser.add_argument("--limit", type=int, default=20000,
                        help="differing top instances above which the XOR is flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge, um")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.layers, args.technology, args.merge)
        masks = {mask_of(name) for name in names.values()}
        unknown = [mask for mask in args.allow if mask not in masks]
        if unknown:
            raise CheckError(f"allowed masks {' '.join(unknown)} are not in the layer names")

        base = read_gds(args.base)
        revision = read_gds(args.revision)
        if abs(base[0].dbu - revision[0].dbu) > 1e-12:
            raise CheckError(f"database units differ: {base[0].dbu} and {revision[0].dbu} um")
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    keys = sorted({(info.layer, info.datatype)
                   for layout, _ in (base, revision)
                   for info in (layout.get_info(i) for i in layout.layer_indexes())})
    counts = []
    for layout, top in (base, revision):
        count = placements(layout, top)
        counts.append({key: flat_shapes(layout, count, key) for key in keys})

    changes = None
    if not args.flat:
        changes, differing = xor_cells(base, revision, keys, args.limit)
        method = f"cell by cell, {len(differing[0])} and {len(differing[1])} top instances differ"
    if changes is None:
        changes = xor_flat(base, revision, keys, args.threads, args.tile)
        method = f"flat, {args.threads} threads, {args.tile:g} um tiles"

    rows = []
    failures = []
    for key, xor in zip(keys, changes):
        label = f"{key[0]}/{key[1]}"
        name = names.get(key)
        if xor == 0:
            result = "same"
        elif name is None:
            result = "changed, not named"
        elif mask_of(name) in args.allow:
            result = "changed, allowed"
        else:
            result = "changed, not allowed"
        if name is None:
            failures.append(f"layer {label} has no name in the layer map")
        if result == "changed, not allowed":
            failures.append(f"layer {label} ({name}) changed and {mask_of(name)} is not an allowed mask")
        rows.append((label, name or "?", counts[0][key], counts[1][key], xor, result))

    changed = [row[1] for row in rows if row[5] != "same"]
    header = [
        "Mask changes of the revision against its base",
        "",
        f"base      {args.base} ({base[1].name})",
        f"revision  {args.revision} ({revision[1].name})",
        f"allowed   {' '.join(args.allow)}",
        f"XOR       {method}",
        f"time      {time.time() - start:.1f} s",
    ]
    verdict = [f"FAIL: {failure}" for failure in failures]
    if failures:
        verdict.append(f"mask changes: FAIL ({len(failures)} faults)")
    else:
        verdict.append(f"mask changes: PASS ({len(changed)} of {len(rows)} layers changed, "
                       "all on allowed masks)")
    write_table(args.table, header, rows, verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
