#!/usr/bin/env python3
# ============================================================================
# trial_row.py : one row of the clock structure trials' table
# ============================================================================
# Reads a trial folder of clock_trials.sh: the final DEF (hold buffers, the
# repair's hold<n> cells), flat/flat_timing.txt, flat/clock_check.txt and
# measure_TT.txt and measure_FF.txt, and prints one row. A missing file or
# line stops it.
#
#   trial_row.py NAME FOLDER

import re
import sys


def need(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"trial_row: no {what}")
    return match


def main():
    name, folder = sys.argv[1:3]
    with open(f"{folder}/top/final.def") as handle:
        buffers = len(re.findall(r"^\s*- hold\d+ ", handle.read(), re.M))
    flat = open(f"{folder}/flat/flat_timing.txt").read()
    clock = open(f"{folder}/flat/clock_check.txt").read()
    power = open(f"{folder}/measure_TT.txt").read()
    margin = open(f"{folder}/measure_FF.txt").read()
    row = lambda mode, corner: need(rf"^{mode}\s+{corner}\s+setup_wns_ps\s+(\S+)\s+setup_tns_ps\s+\S+\s+hold_wns_ps\s+(\S+)",
                                    flat, f"flat {mode} {corner} row")
    setup_ss, hold_ss = row("func", "SS").groups()
    hold_ff = row("func", "FF").group(2)
    shift_ff = row("shift", "FF").group(2)
    tree = need(r"^func\s+SS\s+core_clk\s+sinks.*insertion_ps\s+(\S+).*skew_ps\s+(\S+) \(limit 120\)", clock, "core_clk row")
    insertion, skew = tree.groups()
    clock_mw = need(r"^clock_power_mw (\S+)", power, "clock power").group(1)
    return_ff = need(r"^return_hold_ps worst (\S+)", margin, "return hold margin").group(1)
    print(f"{name:<14} {buffers:8d} {setup_ss:>8} {hold_ff:>8} {hold_ss:>8} {shift_ff:>8} {insertion:>9} {skew:>7} {clock_mw:>8} {return_ff:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
