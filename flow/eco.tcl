source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
# A round repairs ECO_INPUT into ECO_OUTPUT, both named without their extension
set eco_input $::env(BUILD)/$::env(ECO_INPUT)
set eco_output $::env(BUILD)/$::env(ECO_OUTPUT)
load_checkpoint $eco_input.odb

# Hold is repaired to the margin of global routing, since the router's extraction and sign-off's
# differ by a few tens of picoseconds.
set eco_hold_target $hold_margin
# the buffer beside a driver that is over its slew or load limit after repair_design
set eco_drive_buffer sg13g2_buf_8
# buffers that repair_design may not use in a round, see below: the weak ones and the delay cells
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# useful skew in the last round: the buffer on a register's clock pin, at most so many a register, and
# the slack that each one must leave on the paths that the register launches and on its hold checks
set eco_useful_skew $::env(ECO_USEFUL_SKEW)
set eco_skew_buffer sg13g2_buf_2
set eco_skew_buffers_max 8
set eco_skew_room 0.1

# parasitics of the routed database, from the SPEF that the routing stage wrote
# Extraction drops the router's patches. Run in this session ahead of detailed routing, it left wires
# that the router refused (DRT-1010, run R8).
foreach corner {slow fast} {
  read_spef -corner $corner ${eco_input}_$corner.spef
}
set block [ord::get_db_block]

# worst slack over both corners, in ns
proc worst_slack {side} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]])}]
  }
  return $worst
}
# Incremental routes on the routed database mark guides congested where overflow is left, and the
# detailed router then refuses every guide (DRT-0352, run R8). Such guides are written again unmarked,
# as global routing with -allow_congestion writes them.
proc unmark_congested_guides {} {
  set congested {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend congested $guide
      }
    }
  }
  foreach guide $congested {
    set copy [odb::dbGuide_create [$guide getNet] [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
  }
  return [llength $congested]
}

# Drivers over their slew or load limit on the extracted parasitics, from the flow's own check of the
# limits. Each line of the report is read, and a line of no known form stops the stage.
proc overloaded_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      utl::error FLW 56 "unread line in $report: $line"
    }
    set pin [get_pins $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return [dict values $drivers]
}

# worst slack of the paths through a pin at either corner, in ns
proc pin_slack {side option pins} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner $option $pins] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

# Useful skew at the registers where setup still misses. In run R24 the final revision's last misses lay
# in the forward engine's second delay line, whose clock arrived 0.39 ns (sign-off) before the clock of
# the registers that launch into it, on routes round through the spine that no repair could shorten.
# Each such register takes its clock through buffers beside it, one at a time, while the paths that it
# launches and the hold checks at its inputs keep room for another buffer.
proc delay_capture_clocks {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set registers 0
  # endpoints by name, since a path object does not outlive a change of the netlist
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    lappend endpoints [get_full_name [$path pin]]
  }
  foreach name $endpoints {
    set endpoint [get_pins $name]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    # Hold at the scan data input is left to the hold repair that follows, since the scan path from the
    # register before in the chain has most of a period to spare.
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SCD}} {
        lappend inputs $pin
      }
    }
    set count 0
    while {$count < $::eco_skew_buffers_max && [pin_slack max -to $endpoint] < 0.0 &&
           [pin_slack max -from $clock_pin] >= $::eco_skew_room &&
           [pin_slack min -to $inputs] >= $::eco_hold_target + $::eco_skew_room} {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell $::eco_skew_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_skew -net_name eco_skew_net
      incr count
    }
    if {$count > 0} {
      incr registers
      incr added $count
      puts [format "eco: %d clock buffers at %s, setup slack %.3f ns" $count [get_full_name $cell] [pin_slack max -to $endpoint]]
    }
  }
  puts "eco: $added clock buffers at $registers registers"
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set electrical_before [llength [overloaded_drivers ${eco_output}_electrical_before.rpt]]
check_antennas -report_file ${eco_output}_antenna_before.rpt
set antennas_before [ant::antenna_violation_count]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d antenna violations, %d drivers over a slew or load limit" \
  $setup_before $hold_before $antennas_before $electrical_before]

if {$setup_before >= 0.0 && $hold_before >= $eco_hold_target && $antennas_before == 0 && $electrical_before == 0} {
  puts "eco: no miss, routed database passes through"
  write_checkpoint $eco_output.odb
  foreach corner {slow fast} {
    file copy -force ${eco_input}_$corner.spef ${eco_output}_$corner.spef
  }
  exit
}

# cells before the repair: master and place
# Cells that were there before keep their place, locked around legalization, so that only new and
# resized cells move. Nets whose pins changed lose their wires, and the detailed router keeps the rest.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the global router's layers and adjustments as in global routing
set_routing_layers -signal $min_routing_layer-$supply_pin_layer
set_global_routing_layer_adjustment $supply_pin_layer 1.0
set_global_routing_layer_adjustment Metal2 $groute_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $groute_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $groute_adjustment_upper
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
grt::set_congestion_iterations $groute_reroute_iterations
global_route -start_incremental -allow_congestion

# Nets that cross between channels can run round through the spine when the corridor is full, and
# arrive with half a picofarad or more (run R8), so their drivers are repaired for load first.
# Margins of 40% on slew and load, tried because sign-off's extraction exceeded the resizer's
# global-route figures (run R14: 3.45 ns against the limit of 2.51 ns, 420 fF against 300), changed
# 422 cells and left setup at -0.645 ns where the round without them reached -0.192 ns (run R14).
# repair_design takes only sg13g2_buf_4 and stronger here. Its buffers get wire-load estimates on the
# extracted parasitics (EST-0027), so their nets' length is unseen, and it takes the smallest cell that
# buffers: in run R16b's second round of the final revision it put a sg13g2_buf_1 on a fanout violation
# that a diode had made, its net came out at 216 fF once routed (1.1 ns slew), and setup fell from -0.045
# to -0.829 ns; with buf_1 and buf_2 barred it took a sg13g2_dlygate4sd3_1 there (run R16c, -1.118 ns).
#
# A net that is over the fanout limit of 8 only by the router's diodes is left out of repair_design,
# which counts every pin. Sign-off's fanout check counts antenna diodes as capacitance and not as
# fanout (its note), and read 8 on a net of run R23 with 8 loads and a diode. In R23 the first round's
# diodes took
# two such nets to 9 and 10 pins, the second round's repair_design put a sg13g2_buf_4 in series ahead
# of their loads, and one path of the final revision fell from -0.003 to -0.293 ns (sign-off: -0.094
# ns); a third round, tried on R23's database, put yet another buffer in series (-0.538 ns).
set eco_max_fanout 8
set diode_fanout_nets {}
set diode_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_diode} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set diode_nets [$net getName] $net
    }
  }
}
foreach net [dict values $diode_nets] {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      incr diodes
    }
  }
  # an output port is a load too
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > $eco_max_fanout && $loads - $diodes <= $eco_max_fanout} {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      utl::error FLW 92 "net [$net getName] of a diode not found by name"
    }
    lappend diode_fanout_nets $sta_net
  }
}
puts "eco: [llength $diode_fanout_nets] nets over the fanout limit only by diodes, left out of repair_design"
foreach net $diode_fanout_nets {
  set_dont_touch $net
}
set_dont_use $eco_weak_buffers
repair_design
unset_dont_use $eco_weak_buffers
foreach net $diode_fanout_nets {
  unset_dont_touch $net
}
# repair_design finds such drivers on the extracted parasitics but cannot buffer their nets there (it
# has no estimate for the new wires, EST-0027). In run R16 two nor2_2 cells of the final revision in
# channel 2 kept 608 and 443 fF on detoured wires to their cut buffers in channel 1 through both rounds.
# Each driver still over a limit gets a strong buffer beside it, which then drives the long wire.
set drive_buffers 0
foreach driver [overloaded_drivers ${eco_output}_electrical_repair.rpt] {
  set inst [sta::sta_to_db_inst [$driver instance]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets -of_objects $driver] -buffer_cell $eco_drive_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_drive
  incr drive_buffers
}
puts "eco: $drive_buffers buffers beside drivers over a slew or load limit"
# The third round only adds skew. Its repair_timing on run R24's final revision, after a second round
# that had left misses on the same paths, stopped with RSZ-0074 on a global route that it could not
# rebuild.
if {$setup_before < 0.0 && $eco_useful_skew} {
  delay_capture_clocks
} elseif {$setup_before < 0.0} {
  repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_target -max_buffer_percent 2

# resized cells move too, since a larger cell can overlap its locked neighbours
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
# Where a resized cell finds no room between locked neighbours (two flops beside an SRAM in run R9),
# legalization is repeated with every cell free; cells that it moves are rerouted like the rest.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 55 "legalization with the old cells locked failed, repeated with every cell free"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed: new or resized cells, or cells that moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# nets whose last pin went away with a removed cell
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file ${eco_output}_congestion.rpt
puts "eco: [unmark_congested_guides] congested guides unmarked"

# fill and detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
# The router takes its layers from set_routing_layers.
detailed_route -output_drc ${eco_output}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
check_antennas -report_file ${eco_output}_antenna.rpt

# antennas of the detailed routes
# Detailed routes break antenna rules that global routes did not (22 nets in run R8). Diodes go in
# where the fill gives up room, and the router joins them.
set round 0
while {[ant::antenna_violation_count] > 0 && $round < 3} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -diode_only
  puts "eco: [unmark_congested_guides] congested guides unmarked"
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc ${eco_output}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
  check_antennas -report_file ${eco_output}_antenna.rpt
  incr round
}

set drc_count 0
if {[file exists ${eco_output}_drc.rpt]} {
  set report [open ${eco_output}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco detailed route: $drc_count violations"
write_checkpoint $eco_output.odb

# timing after the ECO
extract_corners $eco_output.odb $eco_output
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "tns %s %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
