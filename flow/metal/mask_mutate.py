#!/usr/bin/env python3
# ============================================================================
# mask_mutate.py : bad copies of a layout for the mask check
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

from mask_changes import CheckError, mask_of, names_of_properties, read_gds

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAP|FILL|DECAP)")


def site_width(lef_path, site):
    with open(lef_path) as lef:
        text = lef.read()
    found = re.search(rf"^SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY", text, re.S | re.M)
    if not found:
        raise CheckError(f"no SITE {site} in {lef_path}")
    return float(found[1])


def logic_instance(layout, top, name):
    """The named instance, or the first logic cell of the top by name."""
    found = []
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index).name
        inst_name = inst.property(1)
        if inst_name is None or not KIT_CELL.search(cell):
            continue
        if name is not None and inst_name == name:
            return inst
        if name is None and not PHYSICAL.match(cell):
            found.append((inst_name, inst))
    if name is not None or not found:
        raise CheckError(f"no standard cell instance {name or ''} in the top cell")
    return min(found, key=lambda pair: pair[0])[1]


def move(args):
    layout, top = read_gds(args.input)
    step = site_width(args.lef, args.site) * args.sites
    inst = logic_instance(layout, top, args.instance)
    before = inst.dcplx_trans
    inst.dcplx_trans = db.DCplxTrans(step, 0) * before
    print(f"moved {inst.property(1)} ({layout.cell(inst.cell_index).name}) by {args.sites} sites "
          f"({step:.3f} um), from {before.disp} to {inst.dcplx_trans.disp}")
    layout.write(args.output)


def add(args):
    layout, top = read_gds(args.input)
    names = names_of_properties(args.layers)
    keys = [key for key, name in names.items() if name == f"{args.layer} drawing"]
    if len(keys) != 1 or mask_of(names[keys[0]]) != args.layer:
        raise CheckError(f"no drawing layer {args.layer} in {args.layers}")
    box = db.DBox(args.x, args.y, args.x + args.width, args.y + args.height)
    top.shapes(layout.layer(db.LayerInfo(*keys[0]))).insert(box)
    print(f"added {box} um on {args.layer} ({keys[0][0]}/{keys[0][1]}) in {top.name}")
    layout.write(args.output)


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one cell moved or one shape added")
    modes = parser.add_subparsers(dest="mode", required=True)

    moving = modes.add_parser("move", help="move one standard cell instance of the top by whole sites")
    moving.add_argument("input")
    moving.add_argument("output")
    moving.add_argument("--lef", required=True, help="cell LEF that defines the site")
    moving.add_argument("--site", default="asap7sc7p5t")
    moving.add_argument("--sites", type=int, default=3)
    moving.add_argument("--instance", help="instance name; the first logic cell by name if left out")
    moving.set_defaults(run=move)

    adding = modes.add_parser("add", help="add one box to the top cell")
    adding.add_argument("input")
    adding.add_argument("output")
    adding.add_argument("--layers", required=True, help="KLayout layer properties file (.lyp)")
    adding.add_argument("--layer", required=True, help="mask name, such as M3")
    adding.add_argument("--x", type=float, required=True)
    adding.add_argument("--y", type=float, required=True)
    adding.add_argument("--width", type=float, default=1.0)
    adding.add_argument("--height", type=float, default=0.018)
    adding.set_defaults(run=add)

    args = parser.parse_args()
    try:
        args.run(args)
    except CheckError as error:
        print(f"{args.mode}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
