#!/bin/bash
# ============================================================================
# xbar_measure.sh : crossing and overflow at the top's first global route
# ============================================================================
# Prints, for one top build, the first-stage register count, the router's
# final congestion report of the first global route, its tightest area,
# and the nets across the centre cut of the south region on M2, M4 and M6
# (guide_map.py on the first route's guides), and draws the horizontal
# demand of the south region.
#
#   flow/trials/xbar_measure.sh NAME TOP_BUILD PNG

set -euo pipefail
name=$1
top=$2
png=$3
for file in "$top/synth.v" "$top/placed.def" "$top/route.log" "$top/route_first.guide"; do
    [ -s "$file" ] || { echo "xbar_measure: $file is missing"; exit 1; }
done
registers=$(grep -c 'u_xbar.first_data' "$top/synth.v" || true)
die=$(grep -m1 '^DIEAREA' "$top/placed.def" | awk '{print $7 / 1000, $8 / 1000}')
slice_y=$(sed -n 's/.*g_slice\\\[0\\\]\.u_slice ofb_slice + [A-Z]* ( [0-9]* \([0-9]*\) ).*/\1/p' "$top/placed.def" \
          | head -n 1 | awk '{print $1 / 1000}')
[ -n "$slice_y" ] || { echo "xbar_measure: no placed slice 0 in $top/placed.def"; exit 1; }
centre=$(echo "$die" | awk '{print $1 / 2}')
echo "== crossbar $name: $registers first-stage register bits in the netlist, die $die um, south region 0 to $slice_y um"
report=$(awk '/GRT-0096\] Final congestion report/ {n = 1} n && n <= 12 {print; n++}' "$top/route.log" | head -n 12)
[ -n "$report" ] || { echo "xbar_measure: no congestion report in $top/route.log"; exit 1; }
echo "$report"
grep -m1 'Tightest' "$top/route.log" || { echo "xbar_measure: no tightest area in $top/route.log"; exit 1; }
python3 flow/figures/guide_map.py "$top/route_first.guide" --die $die --layers M2,M4,M6 \
    --cut-x "$centre" 0 "$slice_y" --png "$png" \
    --direction H --rows 0 "$(echo "$slice_y" | awk '{print $1 + 12}')" --zoom 2
