#!/usr/bin/env bash
# ============================================================================
# stage_times.sh : elapsed time and peak memory of each flow step
# ============================================================================

# Usage: stage_times.sh LOG_FOLDER...
# Reads the 'Elapsed time' line that ORFS writes at the end of each step's
# log. A log without one, from a step that stopped or from a script of our
# own run through 'make run', which ORFS does not time, is listed as
# untimed.
set -euo pipefail

[ $# -gt 0 ] || { echo "usage: stage_times.sh LOG_FOLDER..." >&2; exit 2; }

for folder in "$@"; do
    [ -d "$folder" ] || { echo "stage_times: no folder $folder" >&2; exit 1; }
done

printf '%-28s %-24s %10s %10s\n' level step elapsed_min peak_gb
for folder in "$@"; do
    for log in $(ls -tr "$folder"/*.log); do
        step=$(basename "$log" .log)
        level=$(basename "$(dirname "$folder")")
        line=$(grep '^Elapsed time:' "$log" | tail -n 1 || true)
        if [ -z "$line" ]; then
            printf '%-28s %-24s %10s %10s\n' "$level" "$step" untimed -
            continue
        fi
        echo "$line" | awk -v folder="$level" -v step="$step" '
            {
                if (!match($0, /Elapsed time: [0-9:.]+/)) { print "stage_times: unparsed line: " $0 > "/dev/stderr"; exit 1 }
                split(substr($0, RSTART + 14, RLENGTH - 14), part, ":")
                minutes = (length(part) == 3) ? part[1] * 60 + part[2] + part[3] / 60 : part[1] + part[2] / 60
                if (!match($0, /Peak memory: [0-9]+KB/)) { print "stage_times: unparsed line: " $0 > "/dev/stderr"; exit 1 }
                kb = substr($0, RSTART + 13, RLENGTH - 15)
                printf "%-28s %-24s %10.1f %10.1f\n", folder, step, minutes, kb / 1048576
            }'
    done
done
