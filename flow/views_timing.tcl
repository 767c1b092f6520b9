set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# one corner
# Each corner's model is written in a session of its own that holds only that corner's Liberty files.
# With both corners loaded, write_timing_model can give the fast model the slow delays, which hides
# hold misses at the chip level.
set corner $::env(CORNER)
set corner_libraries [dict create \
  slow [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
  fast [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libraries $corner]} {
  utl::error FLW 60 "unknown corner $corner"
}
define_corners $corner
foreach library [dict get $corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_INPUT)

# constraints without a driving cell on the clock ports
# The model's clock insertion must not include a driver that the chip does not have. The variant is
# written from the committed SDC at run time, so the two cannot drift apart.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set lines {}
set changed 0
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} {
      utl::error FLW 61 "set_driving_cell without \[all_inputs\] in $::env(SDC): $line"
    }
    incr changed
  }
  lappend lines $line
}
set model_sdc $::env(BUILD)/views_${corner}_model.sdc
set sink [open $model_sdc w]
puts $sink [join $lines \n]
close $sink
puts "$changed set_driving_cell commands kept off the clock ports"

set ::clock_tree_built 1
read_sdc $model_sdc

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
} else {
  utl::warn FLW 62 "no SPEF given, using placement estimates"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

report_checks -path_delay max -format slack_only -digits 3
report_checks -path_delay min -format slack_only -digits 3

set model $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $model.tmp
file rename -force $model.tmp $model
