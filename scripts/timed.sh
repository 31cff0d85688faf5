#!/usr/bin/env bash
# Runs a command and appends its name, wall time in seconds and exit code to a log, and its peak
# resident memory (the whole process tree) to the log's .memory twin, with what made each peak in
# the .peaks folder:
#   scripts/timed.sh NAME LOG COMMAND...
name=$1; log=$2; shift 2
memory=${log%.txt}.memory
details=${log%.txt}.peaks
mkdir -p "$details"
start=$(date +%s)
python3 "$(dirname "$0")/mem_peak.py" "$name" "$memory" --detail "$details/$name.txt" \
  --series "$details/$name.series" -- "$@"
rc=$?
echo "$name $(( $(date +%s) - start )) $rc" >> "$log"
exit $rc
