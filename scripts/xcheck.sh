#!/usr/bin/env bash
# usage: scripts/xcheck.sh NETLIST.v|DATABASE.odb
set -euo pipefail

input=${1:?usage: scripts/xcheck.sh NETLIST.v|DATABASE.odb}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memory=$kit/sg13g2_sram/verilog
name=$(basename "${input%.*}")
work=${XCHECK_BUILD:-$root/build/xcheck}/$(basename "$(dirname "$input")")/$name
limit=${XCHECK_TIMEOUT:-600}

fail() {
  echo "xcheck: $1" >&2
  echo "xcheck failed"
  exit 1
}

for file in "$input" "$root/scripts/xcheck_tb.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$memory/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# netlist of a placed database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$work/$name.v
  cat > "$work/write_netlist.tcl" <<EOF
read_db $input
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [\$master getType]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 </dev/null \
    || fail "netlist not written, see $work/write_netlist.log"
fi
grep -q "^module kinoite_rsmp" "$netlist" || fail "$netlist holds no module kinoite_rsmp"

# clock to Q delay of every flop
# The kit's flop models switch Q in the time step of the clock edge. A flop behind a clock gate sees
# its edge a few deltas later and would capture the new value of its neighbour, so every flop gets
# 0.1 ns from clock to Q through SDF.
awk '
  BEGIN {
    print "(DELAYFILE"
    print "  (SDFVERSION \"3.0\")"
    print "  (DESIGN \"kinoite_rsmp\")"
    print "  (TIMESCALE 1ns)"
  }
  $1 ~ /^sg13g2_s?df/ && $3 ~ /^\(/ {
    instance = $2
    sub(/^\\/, "", instance)
    gsub(/[^A-Za-z0-9_]/, "\\\\&", instance)
    print "  (CELL (CELLTYPE \"" $1 "\") (INSTANCE " instance ")"
    print "    (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
    flops++
  }
  END {
    print ")"
    if (flops == 0) exit 1
  }' "$netlist" > "$work/flops.sdf" || fail "no flops found in $netlist"
echo "xcheck: $(grep -c CELLTYPE "$work/flops.sdf") flops in $netlist"

# build
start=$(date +%s)
iverilog -g2005 -gspecify -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
  "$root/scripts/xcheck_tb.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memory/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$netlist" > "$work/build.log" 2>&1 \
  || { grep -v "warning\|sorry" "$work/build.log" | tail -n 20; fail "build failed, see $work/build.log"; }
echo "xcheck: built in $(( $(date +%s) - start )) s"

# simulate
start=$(date +%s)
status=0
timeout "$limit" vvp -n "$work/xcheck.vvp" +sdf="$work/flops.sdf" > "$work/run.log" 2>&1 || status=$?
echo "xcheck: simulated in $(( $(date +%s) - start )) s"
grep "^xcheck: \|^SDF " "$work/run.log" || true
if grep -q "^SDF " "$work/run.log"; then
  fail "SDF annotation failed, see $work/run.log"
fi
if [ "$status" -ne 0 ] || ! grep -q "^xcheck passed" "$work/run.log"; then
  grep -q "^xcheck failed" "$work/run.log" || echo "xcheck: simulation did not finish (status $status)" >&2
  echo "xcheck failed"
  exit 1
fi
echo "xcheck passed"
