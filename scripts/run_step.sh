#!/usr/bin/env bash
# Logged flow step
set -uo pipefail

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the step into its log
echo "$name: started, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# Show the end of the log on failure
if (( status != 0 )); then
    tail -n 40 "$log"
    echo "$name: FAILED with exit code $status after ${elapsed} s"
    exit "$status"
fi
echo "$name: done in ${elapsed} s"
