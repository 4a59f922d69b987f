#!/usr/bin/env python3
# ============================================================================
# off_grid.py : a placed top DEF with one slice moved off the 0.576 um grid
# ============================================================================
# Writes a copy of a placed top DEF in which the origin of slice 1 moves east
# by 16 nm, the offset of design review finding D2, so that the floorplan
# target check can be seen to fail on it.
#
#   off_grid.py PLACED.def OUT.def

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(- g_slice\\\[1\\\]\.u_slice ofb_slice \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    found = pattern.search(text)
    if not found:
        raise SystemExit("off_grid: slice 1 is not placed in the DEF")
    moved = int(found.group(2)) + 16
    text = text[:found.start()] + f"{found.group(1)}{moved} {found.group(3)}{found.group(4)}" + text[found.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"off_grid: slice 1 moved from x = {found.group(2)} to {moved} database units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
