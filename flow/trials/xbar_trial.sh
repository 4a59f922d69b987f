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
    name=$1
    top=$2
    registers=$(grep -c 'u_xbar.first_data' "$top/synth.v" || true)
    die=$(grep -m1 '^DIEAREA' "$top/placed.def" | awk '{print $7 / 1000, $8 / 1000}')
    slice_y=$(sed -n 's/.*g_slice\\\[0\\\]\.u_slice ofb_slice + [A-Z]* ( [0-9]* \([0-9]*\) ).*/\1/p' "$top/placed.def" \
              | head -n 1 | awk '{print $1 / 1000}')
    [ -n "$slice_y" ] || { echo "xbar_trial: no placed slice 0 in $top/placed.def"; exit 1; }
    centre=$(echo "$die" | awk '{print $1 / 2}')
    echo "== crossbar $name: $registers first-stage register bits in the netlist, die $die um, south region 0 to $slice_y um"
    awk '/GRT-0096\] Final congestion report/ {n = 1} n && n <= 12 {print; n++}' "$top/route.log" | head -n 12
    grep -m1 'Tightest' "$top/route.log"
    python3 flow/figures/guide_map.py "$top/route_first.guide" --die $die --layers M2,M4,M6 \
        --cut-x "$centre" 0 "$slice_y" --png "doc/images/ofb_top_compact_demand_$name.png" \
        --direction H --rows 0 "$(echo "$slice_y" | awk '{print $1 + 12}')" --zoom 2
done
