#!/bin/bash
# ============================================================================
# slice_repair_trials.sh : repair settings of the 1.7 GHz grade's slice
# ============================================================================
#   flow/trials/slice_repair_trials.sh [THREADS]
#
# The rows of the release 3.0 record, section 3.1, each a slice of its own
# in build/trials/slice_NAME. The table goes to build/trials/slice_repair.txt.

set -euo pipefail
threads=${1:-8}
: "${TIMING_SESSION:?is set by make CONFIG=fast trial-slice-repair}"
summary=build/trials/slice_repair.txt
mkdir -p build/trials

# Trials
# The grade's settings carry the 5 ps setup repair on the extracted layout,
# which the first build had not. The record does not say what its "higher
# effort" set, and strong_rounds reads it as more rounds of repair.
names=(first strong_rounds strong strong_after_cts shipped)
declare -A lines=(
    [first]='unset slice_routed_setup_margin'
    [strong_rounds]=$'set slice_repair_effort strong\nset slice_repair_rounds high'
    [strong]='set slice_repair_effort strong'
    [strong_after_cts]='set slice_repair_effort {cts strong route strong eco strong}'
    [shipped]=''
)

printf '%-18s %9s %9s %9s %7s %18s\n' trial setup_ps trib_ps cfg_ps slvt def_sha256 > "$summary.new"
for name in "${names[@]}"; do
    trial=build/trials/slice_$name
    if [ -n "${lines[$name]}" ]; then
        flow/trials/grade_trial.sh slice "slice_$name" "$threads" "${lines[$name]}"
    else
        flow/trials/grade_trial.sh slice "slice_$name" "$threads"
    fi

    # Measurements
    env SLICE_BUILD=$trial/slice PORTS_OUT=$trial/ports.txt THREADS=$threads \
        $TIMING_SESSION flow/trials/slice_ports.tcl > "$trial/ports.log" 2>&1 \
        || { tail -n 5 "$trial/ports.log"; echo "slice_repair_trials: $name not timed"; exit 1; }
    setup=$(awk '/^worst slack max/ {print $4}' "$trial/slice/final_summary.txt")
    trib=$(awk '/^trib_setup_ps/ {print $2}' "$trial/ports.txt")
    cfg=$(awk '/^cfg_setup_ps/ {print $2}' "$trial/ports.txt")
    slvt=$(awk '$1 == "SL" {print $3}' "$trial/slice/final_vt.txt")
    for value in "$setup" "$trib" "$cfg" "$slvt"; do
        [ -n "$value" ] || { echo "slice_repair_trials: a figure of $name is missing"; exit 1; }
    done
    digest=$(sha256sum "$trial/slice/final.def" | cut -c1-16)
    printf '%-18s %9s %9s %9s %7s %18s\n' "$name" "$setup" "$trib" "$cfg" "$slvt" "$digest" >> "$summary.new"
done
mv "$summary.new" "$summary"
cat "$summary"
