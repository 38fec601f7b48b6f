#!/bin/bash
# ==============================================================================
# stamp.sh
# Content key of a stage's inputs
# ==============================================================================

# The key file is rewritten only when the hash of the named files and of
# STAMP_VARS changes, so make reruns a stage on new content and never on a
# fresh checkout's dates alone.

set -euo pipefail

key=$1
shift

new=$(
    {
        printf '%s\n' "${STAMP_VARS:-}"
        for file in "$@"; do
            printf '%s\n' "$file"
            sha256sum < "$file"
        done
    } | sha256sum | cut -d' ' -f1
)

if [[ ! -f $key || $(cat "$key") != "$new" ]]; then
    mkdir -p "$(dirname "$key")"
    echo "$new" > "$key"
fi
