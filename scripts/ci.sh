#!/bin/bash
# the CI sequence: model, sign-off's function checks, the flow through placement and its checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
rm -f $out/*.status

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > $out/$name.log 2>&1; then
    echo passed > $out/$name.status
    echo "ci: $name passed ($(( $(date +%s) - start )) s)"
  else
    echo failed > $out/$name.status
    echo "ci: $name FAILED ($(( $(date +%s) - start )) s), last lines of $out/$name.log:"
    tail -n 25 $out/$name.log
  fi
}

# sign-off's verdict, which must be PARTIAL with every check that ran passed
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > $log.signoff 2>&1
  local status=$?
  cat $log.signoff
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $log.signoff && ! grep -q "^FAIL\|^ERROR" $log.signoff
}

step model make model-check
step module_benches tests/unit/module_run.sh

# function checks of both revisions, side by side
signoff_function() {
  signoff_partial $out/function_$1 signoff/$1.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/signoff_$1
}
step function_kinoite_rsmp signoff_function kinoite_rsmp &
step function_kinoite_rsmp_blur signoff_function kinoite_rsmp_blur &
wait

# the flow through placement, both revisions side by side
for design in kinoite_rsmp kinoite_rsmp_blur; do
  step place_$design make place DESIGN=$design &
done
wait
for design in kinoite_rsmp kinoite_rsmp_blur; do
  step floorplan_$design make check_floorplan utilization DESIGN=$design
  step timing_$design make place_sta DESIGN=$design
  step early_$design signoff_partial $out/early_$design signoff/$design.toml --early build/$design/4_place.odb --out $out/early_$design
done

step column_chain scripts/column_chain.sh
step scan_shift scripts/scan_shift.sh build/kinoite_rsmp
step xcheck scripts/xcheck.sh build/kinoite_rsmp/4_place.odb

passed=$(grep -l passed $out/*.status | wc -l)
failed=$(grep -l failed $out/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
