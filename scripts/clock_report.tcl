set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
set port_groups {ref_* off_* aln_* s_axi_*}

if {![info exists ::env(CLOCK_INPUT)]} {
  error "clock_report: set CLOCK_INPUT to a .odb with a clock tree"
}
set input [file normalize $::env(CLOCK_INPUT)]

# one session a corner
# Each corner is read alone, because with several corners loaded a latency mixes them.
if {![info exists ::env(CLOCK_CORNER)]} {
  set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "slow fast"}]
  set failed 0
  foreach corner $corners {
    if {[catch {exec env CLOCK_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 [info script] \
        2>@ stderr} lines]} {
      puts "clock_report: $corner failed: $lines"
      set failed 1
    } else {
      puts [join [lsearch -all -inline -regexp [split $lines \n] {^(corner|clock|ports|sram|error)}] \n]
    }
  }
  exit $failed
}
set corner $::env(CLOCK_CORNER)
cd $root

define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner]
read_liberty -corner $corner $kit/sg13g2_sram/lib/[dict get $sram_libs $corner]
read_db $input
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  puts "error [file tail $input] has no clock tree"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# CLOCK_SPEF names a SPEF file of each corner, with CORNER standing for the corner's name (the views'
# build/DESIGN/views/DESIGN_CORNER.spef of the final layout); without it the parasitics are estimated
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# latency of each register, midway between early and late arrival of the rising edge
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc summary {label pins} {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value ne ""} { lappend values $value }
  }
  set count [llength $values]
  if {$count == 0} {
    puts "error $label has no register with a propagated clock"
    set ::failed 1
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / $count}]
  puts [format "%-28s %6d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f" $label $count $low $mean $high \
    [expr {$high - $low}]]
}

set failed 0
puts "corner $corner, [file tail $input], $parasitics"
puts [format "%-28s %6s  %-10s  %-11s  %-10s  %-10s" "" pins "" "insertion" "" ""]

# registers by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  summary "clock $name" $flops
  if {[llength $srams]} { summary "sram $name" $srams }
}

# registers on port paths
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach group $port_groups {
  set registers {}
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  if {[llength $inputs]} {
    set registers [get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    set registers [concat $registers [get_fanin -to $outputs -startpoints_only -only_cells]]
  }
  set pins {}
  foreach cell [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
    if {[dict exists $clock_pins $cell]} { lappend pins [dict get $clock_pins $cell] }
  }
  summary "ports $group" $pins
}
exit $failed
