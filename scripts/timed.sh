#!/usr/bin/env bash
# Runs one flow stage and adds its row to the table of times in TIME_TABLE (scripts/steps.sh).
set -u
source "$(dirname "$0")/steps.sh"

name=$1
threads=$2
shift 2
start=$(date +%s)
"$@"
status=$?
record stage "$name" "$threads" "$start" "$(date +%s)" "$status"
exit "$status"
