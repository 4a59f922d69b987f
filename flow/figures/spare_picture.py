#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : PNG of a placed DEF with its spare cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

SPARE_KINDS = ("tie", "inv0", "inv1", "buf0", "buf1", "nand0", "nand1", "nor0", "nor1",
               "and0", "or0", "xor0", "aoi0", "oai0", "ff0", "ff1")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAP|FILL|DECAP)")

# Picture layers: number, fill, frame, stipple (0 solid, 1 hollow), frame width
STYLE = {
    "die":    (1, "#000000", "#a0a0a0", 1, 1),
    "logic":  (2, "#4a4a4a", "#4a4a4a", 0, 0),
    "macro":  (3, "#1c2b44", "#7088b0", 0, 1),
    "spare":  (4, "#ff1a1a", "#ff1a1a", 0, 1),
    "group":  (5, "#ffd400", "#ffd400", 1, 2),
}


def read_def(def_path, lef_paths):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    for option in ("produce_routing", "produce_special_routing", "produce_via_geometry",
                   "produce_pins", "produce_lef_pins", "produce_labels", "produce_lef_labels",
                   "produce_obstructions", "produce_blockages", "produce_placement_blockages",
                   "produce_regions", "produce_fills"):
        setattr(config, option, False)
    # The kit's macros name a FOREIGN GDS cell, which would stay empty here,
    # so their LEF outlines are drawn instead
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.create_other_layers = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout, layout.top_cell()


def sort_instances(layout, top, prefix):
    """Boxes (dbu) of logic, macros and spare cells by group; kinds found.

    Components carry their DEF name as a property; the reader's via cells
    have none and are left out.
    """
    spare = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    logic, macros, groups, kinds = [], [], {}, Counter()
    for inst in top.each_inst():
        name = inst.property(1)
        if name is None:
            continue
        master = layout.cell(inst.cell_index).name
        box = inst.bbox()
        found = spare.match(name)
        if found:
            if found[2] not in SPARE_KINDS:
                raise ValueError(f"spare cell {name} ({master}) has an unknown kind")
            groups.setdefault(found[1], []).append(box)
            kinds[found[2]] += 1
        elif not KIT_CELL.search(master):
            macros.append(box)
        elif not PHYSICAL.match(master):
            logic.append(box)
    return logic, macros, groups, kinds


def main():
    parser = argparse.ArgumentParser(description="Placed layout with the spare cells marked")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="spare instance prefix, such as spare_t_")
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    args = parser.parse_args()

    try:
        layout, top = read_def(args.def_path, args.lef)
        logic, macros, groups, kinds = sort_instances(layout, top, args.prefix)
    except (RuntimeError, ValueError) as error:
        print(f"spare_picture: {error}", file=sys.stderr)
        sys.exit(1)
    if not groups:
        print(f"spare_picture: no {args.prefix}* instance in {args.def_path}", file=sys.stderr)
        sys.exit(1)
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
    die = db.Region(top.shapes(outline[0])).bbox() if outline else db.Box()
    if die.empty():
        print(f"spare_picture: no die area in {args.def_path}", file=sys.stderr)
        sys.exit(1)

    # Picture layout
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(style[0], 0) for name, style in STYLE.items()}
    cell.shapes(layers["die"]).insert(die)
    for box in logic:
        cell.shapes(layers["logic"]).insert(box)
    for box in macros:
        cell.shapes(layers["macro"]).insert(box)

    # Each group gets a frame some pixels clear of its cells, as a group of
    # 16 cells is only a few pixels wide on the top's picture.
    dbu_per_pixel = die.width() / args.width
    margin = int(5 * dbu_per_pixel)
    for boxes in groups.values():
        frame = db.Box()
        for box in boxes:
            cell.shapes(layers["spare"]).insert(box)
            frame += box
        cell.shapes(layers["group"]).insert(frame.enlarged(margin, margin))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, fill, frame, stipple, width in STYLE.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = stipple
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(args.width * die.height() / die.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, die.to_dtype(picture.dbu), False)

    cells = sum(len(boxes) for boxes in groups.values())
    print(f"{args.png}: {len(groups)} groups, {cells} spare cells, {len(logic)} logic cells, "
          f"{len(macros)} macros, {args.width} x {height} px")
    print("kinds: " + " ".join(f"{kind} {kinds[kind]}" for kind in SPARE_KINDS))


if __name__ == "__main__":
    main()
