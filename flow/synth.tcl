yosys -import

set top kinoite_rsmp
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set period_ps 8333

# cells kept out of mapping
# The platform bars the first four. Delay cells are reserved for hold repair, and the scan flops come in
# only at scan insertion, so every flop that is mapped here has a scan twin.
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# libraries as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# elaboration
read_slang -j $::env(THREADS) --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_slgcp_1

# register arrays
# Arrays that are written are mapped to flops word by word before synth. Its memory passes would merge
# the ports of a shift array and widen its words, and the flops would lose the names that sign-off's
# RTL check pairs (run L2).
yosys proc
memory_collect
memory_map r:WR_PORTS>0

# generic synthesis
synth -top $top -flatten -booth -noabc
chformal -remove
delete t:\$print

# stable flop names
splitnets
opt_clean
renames -wire -suffix _reg t:\$_*FF*_ t:\$_DLATCH*

# flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -D $period_ps -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -script [file dirname [info script]]/abc.script

# abc buffers
# Every buffer is turned back into a connection, so that placement buffers against real wire loads.
# Ports that end up sharing a net get their own sg13g2_buf_1 below.
techmap -map [file dirname [info script]]/buffer_unmap.v t:sg13g2_buf_*
opt_clean -purge

# netlist
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert
write_verilog -noexpr -noattr -nohex -nodec $build/synth.raw.v
tee -q -o $build/synth_stat.json stat -json -liberty $cell_lib -liberty $sram_lib

# hierarchy separator
# read_slang joins the levels of a name with a dot. They are written with a slash, as the floorplan
# and the constraints name instances (u_input_band/gen_macro[0]/u_sram/u_macro).
exec sed -E -e :a -e {s/(\\[^$ .][^ .]*)\./\1\//} -e ta $build/synth.raw.v > $build/synth.v
file delete $build/synth.raw.v
