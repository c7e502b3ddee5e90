#!/usr/bin/env bash
# usage: check_logs.sh LOG_DIR PREFIX..
# Fails on what the flow only warns of: a constraint that matches nothing, an error,
# a supply pin left unconnected, or an illegal placement.
set -euo pipefail
dir=$1
shift
logs=()
for prefix in "$@"; do
  logs+=("$dir"/"$prefix"*.log)
done
status=0
check() {
  if grep -H -E "$2" "${logs[@]}"; then
    echo "check_logs: $1" >&2
    status=1
  fi
}
check "a constraint matches nothing" '\[WARNING STA-[0-9]+\] .* not found'
check "an error" '\[ERROR '
check "a supply pin is not connected" '\[WARNING PDN-[0-9]+\] .*(not connected|unconnected|no connection)'
check "a placement is illegal" '\[(WARNING|ERROR) (DPL|MPL)-[0-9]+\] .*(overlap|illegal|outside|not legal)'
exit $status
