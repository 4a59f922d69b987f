#!/usr/bin/env python3
# ============================================================================
# clock_power_row.py : clock power and tree of one top layout
# ============================================================================
#   clock_power_row.py NAME REPORT.json CLOCK_TREE.txt
#
# REPORT is sign-off's report of a power run on the top, CLOCK_TREE the
# output of clock_tree.tcl on the same layout. The tree cells' internal and
# switching power are summed from the run's power/instances.tsv, and so is
# the internal power of the BUFx24 cells, the tree's largest. A missing
# file, figure, row or tree cell, or a power check that did not pass, stops
# it.

import json
import sys


def fail(text):
    raise SystemExit(f"clock_power_row: {text}")


def power_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"the power check in {path} is {check.get('status')}")
    figures = {}
    for key in ("power_mw", "clock_power_mw"):
        if key not in check.get("figures", {}):
            fail(f"{path} has no {key}")
        figures[key] = check["figures"][key]["value"]
    return figures


def tree_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split()[:1] != ["clock"]:
        fail(f"{path} has no header")
    names = lines[0].split()
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(names):
            fail(f"unparsed line in {path}: {line}")
        rows[fields[0]] = dict(zip(names[1:], fields[1:]))
    if "core_clk" not in rows:
        fail(f"{path} has no core_clk row")
    return rows


def tree_power(report, cells_path):
    table = report.rsplit("/", 1)[0] + "/power/instances.tsv"
    try:
        cells = set(open(cells_path).read().split())
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    internal = switching = largest = 0.0
    count = 0
    found = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] in cells:
            internal += float(fields[2])
            switching += float(fields[3])
            found.add(fields[0])
            if fields[1].startswith("BUFx24_"):
                largest += float(fields[2])
                count += 1
    if not cells or found != cells:
        fail(f"{len(cells - found)} of {len(cells)} tree cells are not in {table}")
    return internal * 1e3, switching * 1e3, count, largest * 1e3


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_power_row.py NAME REPORT.json CLOCK_TREE.txt")
    name, report, tree = sys.argv[1:]
    power = power_figures(report)
    core = tree_rows(tree)["core_clk"]
    internal, switching, count, largest = tree_power(report, tree + ".cells")
    print(f"{name:<12} {power['clock_power_mw']:9.3f} {internal:9.3f} {switching:9.3f} {power['power_mw']:9.2f} "
          f"{core['buffers']:>8} {count:5d} {largest:7.3f} "
          f"{core['buf_um2']:>9} {core['wire_um']:>10} {core['flops']:>7} {core['macros']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
