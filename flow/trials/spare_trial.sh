#!/bin/bash
# ============================================================================
# spare_trial.sh : the spare base's top to one stage with changed settings
# ============================================================================
# Builds the base's top in build/spare/trials/NAME, on the base's slice,
# with the base's outline settings followed by the lines given, up to STAGE
# (floorplan, place, cts, route, eco or final).
#
#   flow/trials/spare_trial.sh NAME STAGE THREADS 'set name value' ...

set -euo pipefail
name=$1
stage=$2
threads=$3
shift 3
slice=build/spare/slice
trial=build/spare/trials/$name
mkdir -p "$trial"
make CONFIG=spare THREADS=$threads "$slice/ofb_slice.lef" "$slice/ofb_slice_ss.lib" "$slice/ofb_slice_ff.lib" \
    > "$trial/slice.log" 2>&1 || { tail -n 20 "$trial/slice.log"; exit 1; }
{ cat flow/config/spare.tcl; printf '%s\n' "$@"; } \
    | sed -e 's|^source \[file join \[file dirname \[info script\]\] fast.tcl\]|source flow/config/fast.tcl|' \
    > "$trial/settings.new"
cmp -s "$trial/settings.new" "$trial/settings.tcl" 2>/dev/null && rm "$trial/settings.new" \
    || mv "$trial/settings.new" "$trial/settings.tcl"
make CONFIG=spare THREADS=$threads BUILD=$trial FLOW_SETTINGS=$trial/settings.tcl \
    SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib \
    "$trial/top/$stage.odb" > "$trial/make.log" 2>&1 || { tail -n 20 "$trial/make.log"; exit 1; }
