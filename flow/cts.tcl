source [file dirname [info script]]/common.tcl
load_checkpoint $::env(BUILD)/4_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# sram clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own at the registers' insertion. They are
# hung on the register tree after it is built, at a point that gives them their lead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# clock port buffers
# Each clock port drives a strong buffer beside its pin, and the control clock's delay stages later go
# between the two. Unbuffered, the port drove 800 to 935 um of wire to the tree's roots (run T1).
estimate_parasitics -placement
foreach port {clk ctrl_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set x [expr {[$pin_box xCenter] / double($dbu)}]
  set y [expr {[$pin_box yMax] / double($dbu) + 8.0}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cts_root_buffer \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
  [[lindex [[$bterm getNet] getITerms] 0] getInst] setSourceType NETLIST
}

# region roots
# The core clock gets one root buffer for each channel and one for the spine, so that no branch of the
# tree has to cross a macro row. Each region's insertion is matched to the latest after the tree.
source [file dirname [info script]]/channel_nets.tcl
estimate_parasitics -placement
set root_net [[[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm X] getNet]
set region_roots [split_crossing_nets [list $root_net] $region_clock_buffer clock_region clock_root]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
split_crossing_nets $gated_nets $region_clock_buffer clock_gated clock

# clock tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}


# clock nets between channels
# should the tree still join two channels, the branch is cut at the channel mouth like a signal net
detailed_placement
split_crossing_nets [clock_network_nets] [lindex $cts_buffers end] clock_crossing clock
estimate_parasitics -placement

# registers below a clock net, through buffers and clock gates
proc register_clock_pins {net} {
  set pins {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# region insertion
set region_pins {}
set latest 0.0
foreach root $region_roots {
  lassign $root buffer net region
  set pins [register_clock_pins [$block findNet $net]]
  dict set region_pins $net $pins
  set latest [expr {max($latest, [mean_latency $pins])}]
}
foreach root $region_roots {
  lassign $root buffer net region
  set pins [dict get $region_pins $net]
  set latency [mean_latency $pins]
  set step 0.0
  set stage 0
  while {$latency + $step / 2 < $latest && $stage < 30} {
    insert_buffer -net [get_nets $net] -buffer_cell $region_delay_cell -buffer_name ${net}_delay_$stage \
      -net_name ${net}_delay_$stage
    incr stage
    estimate_parasitics -placement
    set step [expr {[mean_latency $pins] - $latency}]
    set latency [expr {$latency + $step}]
  }
  puts "region $region: [llength $pins] registers, $stage delay stages, mean insertion [format %.3f $latency]"
}

# sram clock lead
set core_registers [all_registers -clock core_clk -clock_pins]
set sram_target [expr {[mean_latency $core_registers] - $sram_clock_lead}]
set taps {}
set tap_loads {}
# taps are buffered nets of the ungated core tree
foreach net [clock_network_nets {buf|dlygate}] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] ||
      [llength [$net getITerms]] > $cts_cluster_size} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[get_name [get_property $pin clocks]] eq "core_clk"} {
    lappend taps $net $pin [$driver getBBox]
    dict set tap_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
  }
}
# Each SRAM takes the nearest tap that gives it the lead, and every 1 ns of lead beyond that counts as
# 400 um of clock wire. A buffer at the tap drives the long wire to the SRAM, so that the load does not
# delay the registers below the tap.
set regions [channel_regions]
set feeds 0
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set best {}
  set best_cost 1e30
  foreach {net pin box} $taps {
    set arrival [late_arrival $pin]
    if {$arrival > $sram_target || [dict get $tap_loads [$net getName]] >= $cts_cluster_size} continue
    # a tap in another channel would join two channels
    if {[channel_of [$box xCenter] [$box yCenter] $regions] ni [list spine [pin_channel $iterm $regions]]} continue
    set distance [expr {(abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])) / double($dbu)}]
    set cost [expr {$distance + 400.0 * ($sram_target - $arrival)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no clock tap ahead of [$inst getName]"
  }
  set driver_box [[$best getFirstOutput] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$feeds]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block sram_clock_$feeds]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $feed
  $iterm connect $feed
  dict incr tap_loads [$best getName]
  incr feeds
  puts "[$inst getName] A_CLK from [$best getName]"
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# control tree insertion
# The control tree is delayed at its root to the core tree's mean insertion at the registers that
# exchange data with it, so the transfers between the two clocks keep their full cycle.
set exchange [ctrl_exchange_pins]
set ctrl_pins [all_registers -clock ctrl_clk -clock_pins]
set ctrl_target [mean_latency $exchange]
puts "[llength $exchange] core registers exchange with ctrl_clk, mean insertion [format %.3f $ctrl_target]"
set stage 0
set latency [mean_latency $ctrl_pins]
set step 0.0
while {$latency + $step / 2 < $ctrl_target && $stage < 40} {
  insert_buffer -net ctrl_clk -buffer_cell $ctrl_delay_cell -buffer_name ctrl_clk_delay_$stage \
    -net_name ctrl_clk_delay_$stage
  incr stage
  estimate_parasitics -placement
  set step [expr {[mean_latency $ctrl_pins] - $latency}]
  set latency [expr {$latency + $step}]
}
puts "ctrl_clk delayed by $stage stages, mean insertion [format %.3f [mean_latency $ctrl_pins]]"

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# timing repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 5 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# nets between channels, after hold repair
separate_channels $channel_buffer channel_buffer_cts
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 2 -skip_buffer_removal
separate_channels $channel_buffer channel_buffer_cts

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
report_crossing_nets [clock_network_nets]
report_crossing_nets [signal_nets]
global_connect

# tree timing
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3

write_checkpoint $::env(BUILD)/5_cts.odb
