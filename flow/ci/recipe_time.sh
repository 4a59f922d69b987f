#!/bin/bash
# ============================================================================
# recipe_time.sh : make's shell for a timed landing check
# ============================================================================
# Set as SHELL (with .SHELLFLAGS = <target> -c) when RECIPE_TIMES names a file.
# Runs one recipe line in bash and appends one line to that file:
#   <target> <make level> <start s> <end s> <exit status> <first word>
# flow/ci/recipe_times.py reads the file.
# A $(shell ...) call has no target: it runs untimed.
[ "$1" = "-c" ] && exec /bin/bash "$@"
target=$1
shift
start=$(date +%s.%N)
/bin/bash "$@"
status=$?
end=$(date +%s.%N)
first=$(printf '%s' "${!#}" | awk 'NR==1 {print $1; exit}')
[ -n "$first" ] || first=-
printf '%s %s %s %s %s %s\n' "$target" "${MAKELEVEL:-0}" "$start" "$end" "$status" "$first" >> "$RECIPE_TIMES"
exit $status
