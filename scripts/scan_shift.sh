#!/usr/bin/env bash
# usage: scripts/scan_shift.sh BUILD_DIR [NETLIST]
set -euo pipefail

build=${1:?usage: scripts/scan_shift.sh BUILD_DIR [NETLIST]}
netlist=${2:-$build/4_place.v}
chains=$build/scan_chains.txt
work=$build/scan_shift
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))
mkdir -p "$work"

for file in "$chains" "$root/tb/models/sg13g2_slgcp_1.v"; do
  [ -f "$file" ] || { echo "scan_shift: $file is missing" >&2; exit 1; }
done

# no chain may end on the first stage of a reset synchronizer
awk '{ last[$1] = $3 }
  END {
    for (chain in last) {
      if (last[chain] ~ /u_(core|ctrl)_reset_sync\/stage/) {
        print "scan_shift: chain " chain " ends on the synchronizer stage " last[chain]
        broken = 1
      }
    }
    exit broken
  }' "$chains" >&2

# netlist of the placed database
if [ $# -lt 2 ] && [ ! "$netlist" -nt "$build/4_place.odb" ]; then
  echo "read_db $build/4_place.odb
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi

# cell models from Liberty
# Every flop gets 1 ns from clock to Q, so that flops behind a clock gate, whose clock rises a delta
# later, still capture the old value of their neighbour.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $work/cells_liberty.v"
{
  echo '`timescale 1ns / 1ps'
  sed -e 's/<= /<= #1 /' "$work/cells_liberty.v"
} > "$work/cells.v"

# build
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -DFUNCTIONAL --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/cells.v" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$netlist" "$root/scripts/scan_shift.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "scan_shift: build failed, see $work/build.log" >&2; exit 1; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
status=0
"$work/obj/Vscan_shift_tb" +chains="$chains" | tee "$work/run.log" || status=$?
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q "chains ok" "$work/run.log"; then
  echo "scan_shift: FAIL" >&2
  exit 1
fi
