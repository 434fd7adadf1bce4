#!/bin/bash
# ============================================================================
# stage.sh  Run a flow stage when its inputs change
# ============================================================================
# stage.sh STAMP LOG INPUT... -- COMMAND...
# The stamp holds a hash of every input's content and of the command, so a
# stage is redone only when one of them changes, whatever the file dates.

set -euo pipefail
stamp=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage: missing input $input" >&2
        exit 1
    fi
done

digest=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage: $(basename "$stamp" .stamp) is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "stage: $(basename "$stamp" .stamp) failed, see $log" >&2
    exit 1
fi
echo "stage: $(basename "$stamp" .stamp) took $(( $(date +%s) - start )) s"
echo "$digest" > "$stamp"
