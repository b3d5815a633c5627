#!/usr/bin/env bash
# One step of the sign-off rebuild
set -u
steps_dir=$1
label=$2
shift 2
mkdir -p "$steps_dir"

# Run the step with its output kept, and time it
start=$(date +%s)
echo "signoff-step: $label started at $(date -u +%H:%M:%S)"
"$@" 2>&1 | tee "$steps_dir/$label.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "$label $seconds $status" >>"$steps_dir/steps.txt"

# Stop the rebuild on the first failure
if [ "$status" -ne 0 ]; then
    echo "signoff-step: $label FAILED with exit $status after $seconds s, log in $steps_dir/$label.log"
    exit "$status"
fi
echo "signoff-step: $label passed in $seconds s"
