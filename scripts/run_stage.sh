#!/bin/bash
set -uo pipefail

stage=$1
shift

mkdir -p "$BUILD/logs" "$BUILD/reports"
log=$BUILD/logs/$stage.log

start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

echo "$stage $seconds s, exit $status" | tee "$BUILD/reports/${stage}_runtime.txt"
exit "$status"
