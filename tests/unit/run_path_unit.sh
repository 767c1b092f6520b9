#!/bin/sh
# usage: run_path_unit.sh [width base|blur], all widths and revisions without arguments
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)

if [ $# -eq 0 ]; then
  failed=0
  for width in 14 15 16; do
    for revision in base blur; do
      echo "transform_path W=$width $revision"
      "$0" "$width" "$revision" || failed=1
    done
  done
  exit $failed
fi

width=$1
revision=$2
build=${UNIT_BUILD:-$root/build/path}/unit_w${width}_${revision}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl

mkdir -p "$build"

# package at the requested width
sed "s/localparam int TRANSFORM_WIDTH = [0-9]*;/localparam int TRANSFORM_WIDTH = $width;/" \
  "$rtl/kinoite_pkg.sv" > "$build/kinoite_pkg.sv"
grep -q "TRANSFORM_WIDTH = $width;" "$build/kinoite_pkg.sv"

verilator --binary -j 4 --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module transform_path_tb -Mdir "$build/obj" \
  "$build/kinoite_pkg.sv" "$rtl/revision_$revision.sv" \
  "$rtl/clock_gate.sv" "$rtl/sram_512x64.sv" \
  "$rtl/twiddle_rom.sv" "$rtl/phasor_tables.sv" "$rtl/complex_multiplier.sv" \
  "$rtl/frame_counter.sv" "$rtl/frame_store.sv" \
  "$rtl/eighth_rotator.sv" "$rtl/delay_feedback_stage.sv" \
  "$rtl/forward_transform.sv" "$rtl/inverse_transform.sv" \
  "$rtl/phase_ramp.sv" "$rtl/transpose_bank.sv" "$rtl/transform_path.sv" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/transform_path_tb.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

"$build/obj/Vtransform_path_tb" "+case=$root/tests/cases/path_unit/w${width}_${revision}"
