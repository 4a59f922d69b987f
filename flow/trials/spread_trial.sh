#!/bin/bash
# ============================================================================
# spread_trial.sh : one padding of the crossbar's first-stage cells
# ============================================================================
# Builds the 1.7 GHz grade's top to its routing stage in a folder of its
# own, on the grade's slice views, with the grade's settings and the one
# setting given here (none for the reference build), and measures its first
# global route (xbar_measure.sh).
#
#   flow/trials/spread_trial.sh NAME "SETTING VALUE" [THREADS]

set -euo pipefail
name=$1
setting=$2
threads=${3:-4}
slice=build/fast/slice
trial=build/fast/trials/spread_$name
for view in ofb_slice.lef ofb_slice_ss.lib ofb_slice_ff.lib; do
    [ -s "$slice/$view" ] || { echo "spread_trial: $slice/$view is missing"; exit 1; }
done
mkdir -p "$trial"

# Grade settings with the setting appended
{
    sed "s|^source .*compact.tcl.*|source $PWD/flow/config/compact.tcl|" flow/config/fast.tcl
    if [ -n "$setting" ]; then
        echo "set $setting"
    fi
} > "$trial/settings.tcl"

make CONFIG=fast THREADS=$threads BUILD=$trial FLOW_SETTINGS=$trial/settings.tcl \
    SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib \
    "$trial/top/route.odb" > "$trial/make.log" 2>&1 || { tail -n 20 "$trial/make.log"; exit 1; }
if [ -s "$trial/top/spread.txt" ]; then
    cat "$trial/top/spread.txt"
fi
flow/trials/xbar_measure.sh "$name" "$trial/top" "$trial/demand.png"
