#!/bin/sh
# usage: back_run.sh [harness ...] ; extra verilator plusargs in PLUSARGS
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/back}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$root/tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 0"

run() {
  name=$1
  revision=$2
  shift 2
  directory=$build/${name}_$revision
  mkdir -p "$directory"
  verilator $flags --Mdir "$directory" --top-module "$name" -o "$name" \
    "$root/rtl/kinoite_pkg.sv" "$root/rtl/revision_$revision.sv" "$@" > "$directory/build.log" 2>&1 \
    || { tail -20 "$directory/build.log"; echo "FAIL $name $revision: build"; return 1; }
  "$directory/$name" $PLUSARGS > "$directory/run.log" 2>&1 || true
  if grep -q "^PASS" "$directory/run.log" && ! grep -q "FAIL\|%Error" "$directory/run.log"; then
    grep "^PASS\|^FIGURE" "$directory/run.log"
  else
    grep "FAIL\|%Error" "$directory/run.log" | head -20
    echo "FAIL $name $revision"
    return 1
  fi
}

status=0
for harness in ${*:-back_axi_regs_tb back_output_tb back_top_tb}; do
  case $harness in
    back_axi_regs_tb)
      for revision in base blur; do
        run back_axi_regs_tb $revision $models "$root/rtl/clock_gate.sv" "$root/rtl/axi_regs.sv" \
          "$root/tests/unit/back_axi_regs_tb.sv" || status=1
      done
      ;;
    back_output_tb)
      run back_output_tb base $models "$root/rtl/clock_gate.sv" "$root/rtl/sram_512x64.sv" \
        "$root/rtl/stitcher.sv" "$root/rtl/output_band.sv" "$root/tests/unit/back_output_tb.sv" || status=1
      ;;
    back_top_tb)
      for revision in base blur; do
        run back_top_tb $revision $models "$root"/rtl/clock_gate.sv "$root"/rtl/sram_512x64.sv "$root"/rtl/sync_cell.sv \
          $(ls "$root"/rtl/*.sv | grep -v "kinoite_pkg\|revision_\|clock_gate\|sram_512x64\|sync_cell") \
          "$root/tests/unit/back_top_tb.sv" || status=1
      done
      ;;
  esac
done
exit $status
