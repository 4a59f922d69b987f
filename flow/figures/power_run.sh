#!/bin/bash
# ============================================================================
# power_run.sh : sign-off power check on one level's layout
# ============================================================================
#   flow/figures/power_run.sh CONFIG.toml OUT [LAYOUT_DIR [SLICE_REPORT]]
#
# The configuration is copied to OUT.toml, with the layout files taken from
# LAYOUT_DIR (synth.v, final.def, final.gds) and the slice's power from
# SLICE_REPORT (a top only), where given. The copy stays in the build.

set -euo pipefail
source_toml=$1
out=$2
layout=${3:-}
slice_report=${4:-}
jobs=${SIGNOFF_JOBS:-4}
[ -s "$source_toml" ] || { echo "power_run: $source_toml is missing"; exit 1; }
[ -z "$slice_report" ] || [ -s "$slice_report" ] || { echo "power_run: $slice_report is missing"; exit 1; }
if [ -n "$layout" ]; then
    for file in synth.v final.def; do
        [ -s "$layout/$file" ] || { echo "power_run: $layout/$file is missing"; exit 1; }
    done
fi
mkdir -p "$(dirname "$out")"

# Configuration copy
# Only the keys of [files] and the slice macro's report change. The name
# stays the source's, so that the run reads as that level's.
name=$(basename "$source_toml" .toml)
config=$out.toml
awk -v name="$name" -v layout="$layout" -v report="$slice_report" '
    NR == 1 { print "name = \"" name "\"" }
    /^\[/ { table = $0 }
    table == "[files]" && layout != "" && /^(synth|def|gds) *=/ {
        split($0, key, " ")
        file = key[1] == "synth" ? "synth.v" : "final." key[1]
        printf "%-5s = \"%s/%s\"\n", key[1], layout, file
        next
    }
    table == "[[macro]]" && report != "" && /^report *=/ {
        print "report = \"" report "\""
        next
    }
    { print }
' "$source_toml" > "$config"
if [ -n "$layout" ]; then
    grep -q "^def *= \"$layout/final.def\"" "$config" || { echo "power_run: no [files] def in $source_toml"; exit 1; }
fi
if [ -n "$slice_report" ]; then
    grep -q "^report = \"$slice_report\"" "$config" || { echo "power_run: no macro report in $source_toml"; exit 1; }
fi

# Power check
signoff run "$config" -j "$jobs" --only power --out "$out" > "$out.log" 2>&1 \
    || { tail -n 20 "$out.log"; echo "power_run: sign-off failed on $config"; exit 1; }
tail -n 3 "$out.log"
