#!/bin/bash
# ============================================================================
# xbar_trial.sh : the frozen crossbar and the derivative's at the first
# global route of the compact top
# ============================================================================
# Builds the derivative's top to its routing stage twice at the planned
# outline, on the derivative's slice: with the frozen crossbar (the RTL copy
# patched by eco/ alone, in build/compact/trials/xbar_frozen) and with the
# derivative's (build/compact). For each it prints the overflow of the first
# global route (the router's final congestion report) and the nets that
# cross the centre cut of the south region on M2, M4 and M6 (guide_map.py on
# the first route's guides), and draws the horizontal demand of the south
# region as a PNG into doc/images.
#
#   flow/trials/xbar_trial.sh [THREADS]

set -euo pipefail
threads=${1:-4}
slice=build/compact/slice
frozen=build/compact/trials/xbar_frozen
mkdir -p "$frozen"
make CONFIG=compact THREADS=$threads "$slice/ofb_slice.lef" "$slice/ofb_slice_ss.lib" "$slice/ofb_slice_ff.lib" \
    build/compact/top/route.odb > build/compact/trials/xbar_by_half.log 2>&1 \
    || { tail -n 20 build/compact/trials/xbar_by_half.log; exit 1; }
make CONFIG=compact THREADS=$threads BUILD=$frozen RTL_PATCHES="$(ls eco/*.patch | sort | tr '\n' ' ')" \
    SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib \
    "$frozen/top/route.odb" > "$frozen/make.log" 2>&1 || { tail -n 20 "$frozen/make.log"; exit 1; }

for pair in "by_half build/compact/top" "frozen $frozen/top"; do
    set -- $pair
    flow/trials/xbar_measure.sh "$1" "$2" "doc/images/ofb_top_compact_demand_$1.png"
done
