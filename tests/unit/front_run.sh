#!/bin/sh
# usage: front_run.sh [harness ...] ; RTL selects another directory of the four units, BUILD another output
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/front}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$root/tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 0"
rtl=${RTL:-$root/rtl}
units="$root/rtl/clock_gate.sv $root/rtl/sram_512x64.sv $rtl/offset_clamp.sv $rtl/input_band.sv
  $rtl/offset_queue.sv $rtl/tile_former.sv $rtl/tile_scheduler.sv"

run() {
  name=$1
  revision=$2
  plusargs=$3
  shift 3
  directory=$build/${name}_$revision
  mkdir -p "$directory"
  verilator $flags --Mdir "$directory" --top-module "$name" -o "$name" \
    "$root/rtl/kinoite_pkg.sv" "$root/rtl/revision_$revision.sv" $models $units "$@" > "$directory/build.log" 2>&1 \
    || { tail -20 "$directory/build.log"; echo "FAIL $name $revision: build"; return 1; }
  "$directory/$name" $plusargs > "$directory/run.log" 2>&1 || true
  if grep -q "^PASS" "$directory/run.log" && ! grep -q "FAIL\|%Error" "$directory/run.log"; then
    grep "^PASS\|^FIGURE" "$directory/run.log"
  else
    grep "FAIL\|%Error" "$directory/run.log" | head -20
    echo "FAIL $name $revision"
    return 1
  fi
}

status=0
for harness in ${*:-front_tiles_tb front_scheduler_tb front_reset_tb}; do
  case $harness in
    front_tiles_tb)
      python3 "$root/tests/unit/front_cases.py" "$build/cases" || { echo "FAIL front_cases"; status=1; continue; }
      run front_tiles_tb base "+cases=$build/cases $(cat "$build/cases/counts.txt")" \
        "$root/tests/unit/front_tiles_tb.sv" || status=1
      ;;
    front_scheduler_tb)
      for revision in base blur; do
        run front_scheduler_tb $revision "" "$root/tests/unit/front_scheduler_tb.sv" || status=1
      done
      ;;
    front_reset_tb)
      run front_reset_tb base "" "$root/tests/unit/front_reset_tb.sv" || status=1
      ;;
  esac
done
exit $status
