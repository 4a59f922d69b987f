#!/bin/bash
# ============================================================================
# hold_trials.sh : hold repair trials of the compact derivative's top
# ============================================================================
# Builds the derivative's top once for each way of repairing hold, each in a
# folder of its own under build/compact/trials, from the same synthesis,
# floorplan, placement, tree and routing (only the ECO stage's settings
# differ), side by side. Each is timed flat (make flat-timing,
# clock-check), its hold buffers are counted in the final DEF, and
# clock_measure.tcl reads its clock power at TT and the read return's hold
# margin at FF. The table goes to build/compact/trials/hold_summary.txt.
#
#   flow/trials/hold_trials.sh [THREADS]
#
# Trials (top_slice_balance, top_hold_margins): margin4 (none, 4.0 on every
# path, release 2.0's ECO), split (none, 1.0 and 3.0 more at the slices),
# leaf and chain (each balance with the split margins), and leaf5 (leaf,
# 1.0 and 5.0 more, the derivative's settings).

set -euo pipefail
threads=${1:-4}
root=build/compact/trials
slice=build/compact/slice
mkdir -p "$root"
make CONFIG=compact THREADS=$threads "$slice/ofb_slice.lef" "$slice/ofb_slice_ss.lib" "$slice/ofb_slice_ff.lib" \
    > "$root/hold_slice.log" 2>&1 || { tail -n 20 "$root/hold_slice.log"; exit 1; }

run_trial() {
    local trial=$1 balance=$2 margins=$3
    local dir=$root/hold_$trial
    mkdir -p "$dir"
    local settings=$dir/settings.tcl
    { cat flow/config/compact.tcl; echo "set top_slice_balance $balance"; echo "set top_hold_margins {$margins}"; } \
        > "$settings.new"
    cmp -s "$settings.new" "$settings" 2>/dev/null && rm "$settings.new" || mv "$settings.new" "$settings"
    local common=(CONFIG=compact THREADS=$threads BUILD=$dir FLOW_SETTINGS=$settings
                  SLICE_LEF=$slice/ofb_slice.lef SLICE_LIB_SS=$slice/ofb_slice_ss.lib SLICE_LIB_FF=$slice/ofb_slice_ff.lib)
    make "${common[@]}" "$dir/top/final.odb" > "$dir/make.log" 2>&1 \
        || { tail -n 20 "$dir/make.log"; echo "hold_trials: $trial did not build"; return 1; }
    for check in flat-timing clock-check; do
        make "${common[@]}" FLAT_TOP_BUILD=$dir/top FLAT_SLICE_BUILD=$slice FLAT_BUILD=$dir/flat \
            $check > "$dir/$check.log" 2>&1 || echo "hold_trials: $trial fails $check"
    done
    make "${common[@]}" FLAT_TOP_BUILD=$dir/top FLAT_SLICE_BUILD=$slice MEASURE_DIR=$dir \
        trial-measure > "$dir/measure.log" 2>&1 || { tail -n 20 "$dir/measure.log"; return 1; }
}

pids=()
IFS=: 
for item in margin4:none:4.0\ 0.0 split:none:1.0\ 3.0 leaf:leaf:1.0\ 3.0 chain:chain:1.0\ 3.0 leaf5:leaf:1.0\ 5.0; do
    set -- $item
    run_trial "$1" "$2" "$3" &
    pids+=($!)
done
unset IFS
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
[ $status -eq 0 ] || { echo "hold_trials: a trial failed"; exit 1; }

summary=$root/hold_summary.txt
printf '%-14s %8s %8s %8s %8s %8s %9s %7s %8s %8s\n' trial hold_buf setup_ss hold_ff hold_ss \
    shift_ff insert_ps skew_ps clock_mw return_ff > "$summary"
for trial in margin4 split leaf chain leaf5; do
    python3 flow/trials/trial_row.py "$trial" "$root/hold_$trial" >> "$summary"
done
cat "$summary"
