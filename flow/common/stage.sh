#!/usr/bin/env bash
# ============================================================================
# stage.sh : rerun a flow stage when its inputs' content changes
# ============================================================================

set -euo pipefail

# Arguments: output, settings, inputs, then -- and the stage's command

output=$1
settings=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "stage.sh: missing input $input" >&2
        exit 1
    fi
done

digest=$({
    printf '%s\n' "$settings"
    for input in "${inputs[@]}"; do
        sha256sum < "$input"
    done
} | sha256sum | cut -d' ' -f1)

# The digest stays beside the output, and the command runs again when the
# output is missing or the digest differs.
stamp=$output.sha256
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    echo "stage.sh: $(basename "$output") is up to date"
    exit 0
fi

rm -f "$stamp"
"$@"

if [[ ! -f $output ]]; then
    echo "stage.sh: $output was not written" >&2
    exit 1
fi
echo "$digest" > "$stamp"
