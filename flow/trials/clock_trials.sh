#!/bin/bash
# ============================================================================
# clock_trials.sh : clock structure trials of the compact derivative's top
# ============================================================================
# Builds the derivative's top from its own placement (the same synthesis,
# floorplan and placement in every trial) through the tree, routing, hold
# repair on the extracted layout (eco stage) and the final stage, once for
# each clock structure, each in a folder of its own under build/compact/
# trials. Each is then timed flat in func and shift at SS and FF (make
# flat-timing, clock-check), its hold buffers are counted in the final DEF,
# and clock_measure.tcl reads its clock power at TT and the hold margin of
# the read return at FF. The table goes to build/compact/trials/summary.txt.
#
#   flow/trials/clock_trials.sh [THREADS]
#
# Trials: tool (the tree builder's own tree), branches_trim (a branch at each
# slice pin with the leaf of late slices taken out, release 1.1's trial E and
# release 1.2's layout) and branches (the same branches, no leaf taken out).

set -euo pipefail
threads=${1:-4}
root=build/compact/trials
slice=build/compact/slice
mkdir -p "$root"
summary=$root/summary.txt
printf '%-14s %8s %8s %8s %8s %8s %9s %7s %8s %8s\n' trial hold_buf setup_ss hold_ff hold_ss \
    shift_ff insert_ps skew_ps clock_mw return_ff > "$summary"

for trial in tool branches_trim branches; do
    dir=$root/$trial
    mkdir -p "$dir"
    case $trial in
        tool)          structure=tool;     trim=0 ;;
        branches_trim) structure=branches; trim=1 ;;
        branches)      structure=branches; trim=0 ;;
    esac
    settings=$dir/settings.tcl
    { cat flow/config/compact.tcl; echo "set top_branch_trim $trim"; } > "$settings.new"
    cmp -s "$settings.new" "$settings" 2>/dev/null && rm "$settings.new" || mv "$settings.new" "$settings"
    common=(CONFIG=compact THREADS=$threads BUILD=$dir FLOW_SETTINGS=$settings TOP_CLOCK_STRUCTURE=$structure
            SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib)
    make "${common[@]}" "$dir/top/final.odb" > "$dir/make.log" 2>&1 \
        || { tail -n 20 "$dir/make.log"; echo "clock_trials: $trial did not build"; exit 1; }
    for check in flat-timing clock-check; do
        make "${common[@]}" FLAT_TOP_BUILD=$dir/top FLAT_SLICE_BUILD=$slice FLAT_BUILD=$dir/flat \
            $check > "$dir/$check.log" 2>&1 || echo "clock_trials: $trial fails $check"
    done
    make "${common[@]}" FLAT_TOP_BUILD=$dir/top FLAT_SLICE_BUILD=$slice MEASURE_DIR=$dir \
        trial-measure > "$dir/measure.log" 2>&1 || { tail -n 20 "$dir/measure.log"; exit 1; }
    python3 flow/trials/trial_row.py "$trial" "$dir" >> "$summary"
done
cat "$summary"
