#!/usr/bin/env bash
# usage: power_verdict.sh STATUS KEY LOG PENDING
# STATUS is the exit status of the power check at TT and LOG its report. A full-load miss
# stands as pending where PENDING has a row for KEY. Any other failure stands, and so does
# a row under which nothing fails.
set -euo pipefail
status=$1
key=$2
log=$3
pending=$4

listed=0
if [ -n "$key" ] && [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
  listed=1
fi

if [ "$status" -eq 0 ]; then
  if [ $listed -eq 1 ]; then
    echo "power verdict: $pending lists $key, but the check passes; remove the row" >&2
    exit 1
  fi
  exit 0
fi

failures=$(grep -E ': FAIL$' "$log" | sort -u || true)
if [ $listed -eq 1 ] && [ "$failures" = "full load: FAIL" ]; then
  echo "full load: pending, row $key of $pending"
  exit 0
fi
exit "$status"
