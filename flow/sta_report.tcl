set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set modes {func shift}
set corners {slow typ fast}
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_libs {
  slow RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  typ RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  fast RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}

# stage to time
# Sourced after a stage, the script saves the block and times it in fresh sessions, because corners
# must be defined before any Liberty is read.
if {[info exists ::env(STA_INPUT)]} {
  set input [file normalize $::env(STA_INPUT)]
} elseif {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
  set input [file normalize $::env(BUILD)/sta_stage.odb]
  write_db $input
} else {
  error "sta_report: set STA_INPUT to a .odb or a synthesized netlist"
}
set out [expr {[info exists ::env(STA_OUT)] ? [file normalize $::env(STA_OUT)] : "[file rootname $input]_sta"}]
file mkdir $out

# one session a mode
if {![info exists ::env(STA_MODE)]} {
  set failed 0
  foreach mode $modes {
    set status [catch {
      exec env STA_INPUT=$input STA_OUT=$out STA_MODE=$mode openroad -no_init -no_splash -exit -threads 4 \
        -log $out/$mode.log [info script] >@ stdout 2>@ stderr
    }]
    if {$status} {
      puts "sta_report: $mode failed, see $out/$mode.log and $out/$mode.txt"
      set failed 1
    }
  }
  if {[info exists ::env(STA_INPUT)] || $failed} { exit $failed }
  return
}
set mode $::env(STA_MODE)
cd $root

# libraries
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner]
  read_liberty -corner $corner $kit/sg13g2_sram/lib/[dict get $sram_libs $corner]
}

# design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_verilog $input
  link_design kinoite_rsmp
}

proc captured {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  if {$status} { append text "\nerror: $message" }
  return $text
}

# constraints
# A name that matches nothing is only a warning to the timer, so the warnings of the read are kept.
# The tree counts as built once the clock tree synthesis has added its buffers.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
} else {
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
}
set constraints [expr {[info exists ::env(STA_CONSTRAINTS)] ? $::env(STA_CONSTRAINTS) : "constraints"}]
set sdc_log [captured { read_sdc $constraints/$mode.sdc }]
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {(?i)not found|error|matches nothing}]

# parasitics
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} { set placed 1; break }
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, the netlist is not placed"
}

# slack by corner
set table [format "%-6s %10s %10s %8s %10s %10s %8s\n" corner setup_wns setup_tns failing hold_wns hold_tns failing]
foreach corner $corners {
  set row [list $corner]
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    set ends [captured { report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -format end }]
    lappend row [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    lappend row [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    lappend row [regexp -all {VIOLATED} $ends]
  }
  append table [format "%-6s %10s %10s %8s %10s %10s %8s\n" {*}$row]
}

# checks
set setup_log {}
set heading {}
foreach line [split [captured { check_setup -verbose }] \n] {
  if {[string match "Warning:*" $line]} {
    set heading $line
  } elseif {[string trim $line] ne ""} {
    if {$heading ne ""} { lappend setup_log $heading; set heading {} }
    lappend setup_log $line
  }
}
set setup_log [join $setup_log \n]
set paths [captured { report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 }]
# ten per path group come back, sorted together
set paths [join [lrange [split [string map [list "\nStartpoint:" "\x01Startpoint:"] "\n[string trim $paths]"] \x01] 0 10] \n]

set report [open $out/$mode.txt w]
puts $report "Mode $mode, [file tail $input], parasitics $parasitics.\n"
puts $report $table
puts $report "check_setup: [expr {$setup_log eq "" ? "clean" : "\n$setup_log"}]\n"
puts $report "Unmatched in $constraints/$mode.sdc: [expr {[llength $unmatched] ? "\n[join $unmatched \n]" : "none"}]\n"
puts $report "Ten worst setup paths at the slow corner\n$paths"
close $report
puts [string trimright [lindex [split [read [set handle [open $out/$mode.txt]]] \n\n] 0]][close $handle]
puts $table

if {$setup_log ne "" || [llength $unmatched]} {
  puts "sta_report: $mode has unconstrained endpoints, unclocked registers or unmatched names"
  exit 1
}
