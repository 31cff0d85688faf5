#!/usr/bin/env bash
# Runs a command and appends its name, wall time in seconds and exit code to a log:
#   scripts/timed.sh NAME LOG COMMAND...
name=$1; log=$2; shift 2
start=$(date +%s)
"$@"
rc=$?
echo "$name $(( $(date +%s) - start )) $rc" >> "$log"
exit $rc
