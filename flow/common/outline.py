#!/usr/bin/env python3
# ============================================================================
# outline.py : outline, utilization and Vt share of a routed level
# ============================================================================

import argparse
import glob
import os
import re
import sys

from check_targets import Def, lef_sizes

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("routed")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef)
    design = Def(args.routed)
    if not design.rows or not design.components:
        raise SystemExit(f"outline: no rows or components in {args.routed}")

    # Die and core
    die_x0, die_y0, die_x1, die_y1 = design.die
    core_x0 = min(row[0] for row in design.rows)
    core_x1 = max(row[2] for row in design.rows)
    core_y0 = min(row[1] for row in design.rows)
    core_y1 = max(row[1] for row in design.rows) + ROW_HEIGHT
    core = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Cell areas by kind
    blocks = 0.0
    cells = 0.0
    physical = 0.0
    count = 0
    flavours = {"L": 0, "R": 0, "SL": 0}
    for master, *_ in design.components.values():
        if master not in sizes:
            raise SystemExit(f"outline: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith(PHYSICAL):
            physical += width * height
        elif master.startswith(("fakeram", "ofb_slice")):
            blocks += width * height
        else:
            cells += width * height
            count += 1
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                raise SystemExit(f"outline: {master} has no threshold flavour")
            flavours[match.group(1)] += 1
    free = core - blocks
    if free <= 0:
        raise SystemExit("outline: the macros fill the core")

    print(f"level        {args.level}")
    print(f"die          {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
          f"{(die_x1 - die_x0) * (die_y1 - die_y0):.0f} um2")
    print(f"core         ({core_x0:.3f}, {core_y0:.3f}) to ({core_x1:.3f}, {core_y1:.3f}) um, {core:.0f} um2")
    print(f"macros       {blocks:.0f} um2")
    print(f"cells        {count} standard cells, {cells:.0f} um2 (taps, fill and decap apart: {physical:.0f} um2)")
    print(f"utilization  {100.0 * cells / free:.1f}% of the core outside macros, "
          f"{100.0 * (cells + blocks) / core:.1f}% with macros")
    slvt = 100.0 * flavours["SL"] / count
    print(f"threshold    LVT {100.0 * flavours['L'] / count:.1f}%, RVT {100.0 * flavours['R'] / count:.1f}%, "
          f"SLVT {slvt:.1f}% of standard cells (limit {args.slvt_limit:.1f}%)")
    if slvt > args.slvt_limit:
        print(f"outline: FAIL, SLVT share {slvt:.1f}% exceeds {args.slvt_limit:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
