#!/usr/bin/env bash
# ==============================================================================
# tally.sh
# Run make targets one after another and count their verdicts
# ==============================================================================

# Usage: flow/tally.sh LABEL LOG COUNT TARGET...
# Each target's output goes to LOG; its verdict is printed as "LABEL: TARGET
# passed" or "LABEL: TARGET FAILED" on the console and in LOG. COUNT is
# written with "PASSED FAILED" at the end. A target after a failed one still
# runs: its own prerequisites decide whether it can.
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: flow/tally.sh LABEL LOG COUNT TARGET..." >&2
    exit 2
fi
label=$1
log=$2
count=$3
shift 3

mkdir -p "$(dirname "$log")" "$(dirname "$count")"
: > "$log"
rm -f "$count"
passed=0
failed=0
for step in "$@"; do
    start=$(date +%s)
    if ${MAKE:-make} --no-print-directory "$step" >> "$log" 2>&1; then
        verdict=passed
        passed=$((passed + 1))
    else
        verdict=FAILED
        failed=$((failed + 1))
    fi
    echo "$label: $step $verdict ($(( $(date +%s) - start )) s)" | tee -a "$log"
done
echo "$passed $failed" > "$count"
