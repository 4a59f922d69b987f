#!/bin/bash
# ============================================================================
# xbar_band_trial.sh : one crossbar band of the compact top
# ============================================================================
# Builds the derivative's top to its routing stage in a folder of its own,
# with the outline settings of the derivative but the crossbar band given
# here, on the derivative's slice, and measures its first global route
# (xbar_measure.sh).
#
#   flow/trials/xbar_band_trial.sh NAME "BOTTOM TOP DENSITY" [THREADS]

set -euo pipefail
name=$1
band=$2
threads=${3:-4}
slice=build/compact/slice
trial=build/compact/trials/band_$name
mkdir -p "$trial"
make CONFIG=compact THREADS=$threads "$slice/ofb_slice.lef" "$slice/ofb_slice_ss.lib" "$slice/ofb_slice_ff.lib" \
    > "$trial/slice.log" 2>&1 || { tail -n 20 "$trial/slice.log"; exit 1; }
{ cat flow/config/compact.tcl; echo "set top_xbar_band {$band}"; } > "$trial/settings.tcl"
make CONFIG=compact THREADS=$threads BUILD=$trial FLOW_SETTINGS=$trial/settings.tcl \
    SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib \
    "$trial/top/route.odb" > "$trial/make.log" 2>&1 || { tail -n 20 "$trial/make.log"; exit 1; }
cat "$trial/top/floorplan_xbar.txt"
flow/trials/xbar_measure.sh "$name" "$trial/top" "$trial/demand.png"
