#!/bin/bash
# ============================================================================
# grade_trial.sh : one level of the 1.7 GHz grade, changed settings
# ============================================================================
#   flow/trials/grade_trial.sh slice|top NAME THREADS ['TCL LINE' ...]
#
# The lines follow the grade's outline settings in the trial's own settings
# file. A top is built on the shipped grade slice's views.

set -euo pipefail
level=$1
name=$2
threads=$3
shift 3
trial=build/trials/$name
slice=build/fast/slice
mkdir -p "$trial"

# Settings file
# fast.tcl finds compact.tcl beside itself, so the copy names it by its path.
{
    sed "s|^source .*compact.tcl.*|source $PWD/flow/config/compact.tcl|" flow/config/fast.tcl
    printf '%s\n' "$@"
} > "$trial/settings.new"
cmp -s "$trial/settings.new" "$trial/settings.tcl" 2>/dev/null && rm "$trial/settings.new" \
    || mv "$trial/settings.new" "$trial/settings.tcl"

# Build
common=(CONFIG=fast THREADS=$threads BUILD=$trial FLOW_SETTINGS=$trial/settings.tcl)
case $level in
    slice)
        target=$trial/slice/final.odb
        ;;
    top)
        for view in ofb_slice.lef ofb_slice_ss.lib ofb_slice_ff.lib; do
            [ -s "$slice/$view" ] || { echo "grade_trial: $slice/$view is missing"; exit 1; }
        done
        common+=(SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib
                 SLICE_LIB_FF=$slice/ofb_slice_ff.lib)
        target=$trial/top/final.odb
        ;;
    *)
        echo "grade_trial: level is slice or top, not '$level'"
        exit 1
        ;;
esac
make "${common[@]}" "$target" > "$trial/make.log" 2>&1 \
    || { tail -n 20 "$trial/make.log"; echo "grade_trial: $name did not build"; exit 1; }
echo "grade_trial: $name built ($target)"
