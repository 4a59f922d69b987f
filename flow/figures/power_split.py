#!/usr/bin/env python3
# ============================================================================
# power_split.py : internal, switching and leakage power by level
# ============================================================================
#   power_split.py CONFIG SLICE_REPORT.json TOP_REPORT.json
#
# Reads the power check of two sign-off reports and prints the split of
# each level. The stated column is the power that sign-off adds without a
# split, the SRAMs' power.macro_mw. A top run that left the slices out (a
# run with --only, whose slice report is not a whole passing run) gets each
# slice instance of its instances.tsv at the slice run's split, as a whole
# run counts it. A report that is missing or unreadable, a power check that
# did not pass, a missing figure or parts that exceed the total stop it.

import json
import re
import sys

PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")


def fail(text):
    raise SystemExit(f"power_split: {text}")


def level_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"the power check in {path} is {check.get('status')}")
    figures = check.get("figures", {})
    values = {}
    for key in ("power_mw", "clock_power_mw") + PARTS:
        if key not in figures or not isinstance(figures[key].get("value"), (int, float)):
            fail(f"{path} has no {key}")
        values[key] = figures[key]["value"]
    stated = values["power_mw"] - sum(values[key] for key in PARTS)
    if stated < -0.001 or min(values.values()) < 0:
        fail(f"the parts in {path} do not add up to its total")
    values["stated_mw"] = max(stated, 0.0)

    # Run, mode and corner, as the check words them
    total = [item for item in check.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0].get("text", "")) if total else None
    if not match:
        fail(f"{path} does not say the run, mode and corner of its power")
    values["conditions"] = match.groups()
    values["name"] = report.get("name", "?")
    return values


def slice_count(report_path):
    table = report_path.rsplit("/", 1)[0] + "/power/instances.tsv"
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    count = sum(1 for line in lines[1:] if line.split("\t")[1:2] == ["ofb_slice"])
    if count == 0:
        fail(f"{table} lists no ofb_slice instance")
    return count


def row(label, values, scale=1):
    print(f"{label:<24} {scale * values['power_mw']:8.2f} {scale * values['internal_power_mw']:9.2f} "
          f"{scale * values['switching_power_mw']:9.2f} {scale * values['leakage_power_mw']:8.3f} "
          f"{scale * values['stated_mw']:8.2f} {scale * values['clock_power_mw']:7.2f}")


def main():
    if len(sys.argv) != 4:
        fail("usage: power_split.py CONFIG SLICE_REPORT.json TOP_REPORT.json")
    config, slice_path, top_path = sys.argv[1:]
    part = level_power(slice_path)
    top = level_power(top_path)
    slices = slice_count(top_path)

    # Slices in the top run or not
    expected = slices * part["power_mw"]
    macro = json.load(open(top_path))["checks"]["power"]["figures"].get("macro_power_mw", {}).get("value")
    if not isinstance(macro, (int, float)):
        fail(f"{top_path} has no macro_power_mw")
    if macro >= 0.99 * expected:
        included = True
    elif macro <= 0.01 * expected:
        included = False
    else:
        fail(f"the top's macro power {macro:.2f} mW is neither none nor {slices} slices ({expected:.2f} mW)")

    print(f"Power split of configuration {config}, mW")
    print(f"{'level':<24} {'total':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'stated':>8} {'clock':>7}")
    row(f"slice ({part['name']})", part)
    if included:
        row(f"top ({top['name']})", top)
        print(f"top: the run counts its {slices} slices in its total")
    else:
        row("top, own cells", top)
        row(f"top, {slices} slices", part, slices)
        whole = {key: top[key] + slices * part[key] for key in ("power_mw", "clock_power_mw", "stated_mw") + PARTS}
        row(f"top ({top['name']})", whole)
    for level, values in (("slice", part), ("top", top)):
        run, mode, corner = values["conditions"]
        print(f"{level}: run {run}, mode {mode}, corner {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
