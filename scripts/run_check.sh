#!/usr/bin/env bash
# Passes only when the command exits 0, prints a PASS line and prints no FAIL line.
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|chain |clock |setup |  [a-z_(]|core outputs|ring_out_valid|traced)' "$log"
if [ $status -ne 0 ] || ! grep -q '^PASS ' "$log" || grep -q '^FAIL ' "$log"; then
  grep -q '^FAIL ' "$log" || echo "FAIL $(basename "$log" .log): exit $status without a verdict, see $log"
  exit 1
fi
