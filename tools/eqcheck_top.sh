#!/bin/sh
# ============================================================================
# eqcheck_top.sh : equivalence of the final top netlist and the RTL
# ============================================================================
# eqcheck_top.sh BUILD_DIR RTL_FILES..
# The slice partitions are black boxes compared at their pins. With two
# clocks the control rule is off, so glitches and crossings are left to the
# sign-off command. scan_en is held at 0, which also holds every scan_out at
# 0 in both designs, since each is gated by scan_en.

set -e
build=$(realpath "$1")
shift
work=$build/eqcheck
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in L R SL; do
    for file in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                OA_${vt}VT_SS_nldm_211120.lib.gz; do
        libs="$libs $lib/asap7sc7p5t_$file"
    done
done

# Reference with the slice as a box
gatesyn ref --top ofb_top $(for file in $libs; do printf -- '--lib %s ' "$file"; done) \
    --blackbox ofb_slice -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
cp "$build/final.v" "$work/in/final.v"
if ! grep -q '^ofb_slice' "$work/in/ref.v.boxes" && ! grep -q 'ofb_slice' "$work/in/ref.v.boxes"; then
    echo "eqcheck_top: ofb_slice is not a box of the reference" >&2
    exit 1
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/final.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ofb_top'"
    echo "verilog_design2_top: 'ofb_top'"
    printf "liberty_files: ["
    first=1
    for file in $libs; do
        [ $first -eq 1 ] || printf ", "
        printf "'%s'" "$file"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['$build/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
grep 'Verdict' run.log
