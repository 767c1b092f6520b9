#!/bin/sh
# usage: column_chain.sh [limit]
limit=${1:-100}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/path}
log=$build/column_chain.log

mkdir -p "$build"
"$root/tests/unit/run_path_unit.sh" 15 base > "$log" 2>&1
status=$?

cycles=$(sed -n 's/^column_chain_cycles \([0-9][0-9]*\)$/\1/p' "$log" | head -n 1)
if [ -z "$cycles" ]; then
  tail -n 20 "$log"
  echo "column_chain_cycles unmeasured"
  exit 1
fi

echo "column_chain_cycles $cycles"
if [ "$status" -ne 0 ]; then
  echo "simulation failed, see $log"
  exit 1
fi
if [ "$cycles" -gt "$limit" ]; then
  echo "column chain above the limit of $limit cycles"
  exit 1
fi
