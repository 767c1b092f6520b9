# Nets that join two channels inside the macro array.
# No vertical layer crosses a macro row, so such a net can reach the other channel only through the
# corridor between the macro slots or round through the spine. The global router finds neither from a
# route whose pins all lie on one side of the corridor, so each such net is cut where it leaves its
# driver's channel: the loads in every other channel get a buffer of their own in that channel, at the
# corridor or at the spine, whichever is nearer to them.

proc channel_regions {} {
  set block [ord::get_db_block]
  set array_east 0
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set array_east [expr {max($array_east, [$box xMax])}]
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set spans [lsort -unique -integer -index 0 $spans]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set columns [lsort -unique -integer -index 0 $columns]
  # corridors between macro columns
  set ::channel_corridors {}
  foreach {west east} $columns {
    if {$east ne "" && [lindex $east 0] - [lindex $west 1] > 20000} {
      lappend ::channel_corridors [list [lindex $west 1] [lindex $east 0]]
    }
  }
  set channels {}
  foreach {south north} $spans {
    lappend channels [list [lindex $south 1] [lindex $north 0]]
  }
  return [list $array_east $channels]
}

# region of a point: spine, a channel number, or array
proc channel_of {x y regions} {
  lassign $regions array_east channels
  if {$x >= $array_east} {
    return spine
  }
  # macro pins lie just inside the macro's edge
  set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set number 1
  foreach channel $channels {
    if {$y >= [lindex $channel 0] - $reach && $y <= [lindex $channel 1] + $reach} {
      return $number
    }
    incr number
  }
  return array
}

proc pin_channel {object regions} {
  set box [$object getBBox]
  return [channel_of [$box xCenter] [$box yCenter] $regions]
}

# nets of the clock network, from the clock ports through buffers, inverters and clock gates
proc clock_network_nets {{cells {buf|inv|slgcp|lgcp|dlygate}}} {
  set block [ord::get_db_block]
  set front {}
  foreach port {clk ctrl_clk} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend front $net
    }
  }
  set found {}
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp "^sg13g2_($cells)" [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Nets with pins in two channels or more, each as {net driver_region {region {pins}} ...}. With
# spine_counts, a net in one channel and the spine counts too: a clock tree over such a net would put
# branch points over the macros.
proc crossing_nets {nets {spine_counts 0} {corridor_counts 0}} {
  set regions [channel_regions]
  set found {}
  foreach net $nets {
    set driver_region ""
    set loads {}
    foreach bterm [$net getBTerms] {
      set region [pin_channel $bterm $regions]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_region $region
      } else {
        dict lappend loads $region $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set region [pin_channel $iterm $regions]
      if {[$iterm isOutputSignal]} {
        set driver_region $region
      } else {
        dict lappend loads $region $iterm
      }
    }
    set xs {}
    foreach pin [concat [$net getBTerms] [$net getITerms]] {
      lappend xs [[$pin getBBox] xCenter]
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    # Legalizing can push a cut's buffer out of the corridor, so pins within half
    # that width of it still count as reaching it (run R15).
    set reach [expr {([lindex $::channel_corridors 0 1] - [lindex $::channel_corridors 0 0]) / 2}]
    set spanned 0
    foreach corridor $::channel_corridors {
      if {$west <= [lindex $corridor 1] + $reach && $east >= [lindex $corridor 0] - $reach} { set spanned 1 }
    }
    # a net whose pins lie on both sides of a corridor can route through it
    if {$spanned && !$spine_counts && !$corridor_counts} continue
    set touched [lsort -unique [concat $driver_region [dict keys $loads]]]
    set channels [lsearch -all -inline -not -exact $touched spine]
    if {[llength $channels] > 1 || ($spine_counts && [llength $channels] == 1 && [llength $touched] > 1)} {
      lappend found [list $net $driver_region $loads]
    }
  }
  return $found
}

proc signal_nets {} {
  set clock_nets {}
  foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} ||
        [dict exists $clock_nets [$net getName]]} continue
    lappend nets $net
  }
  return $nets
}

proc report_crossing_nets {nets} {
  set crossing [crossing_nets $nets]
  foreach entry $crossing {
    lassign $entry net driver_region loads
    puts "crossing net [$net getName] [$net getSigType] driver $driver_region loads [dict keys $loads]"
  }
  set all [llength [crossing_nets $nets 0 1]]
  puts "[llength $crossing] nets join two channels, and [expr {$all - [llength $crossing]}] more through the corridor"
  return [llength $crossing]
}

# Cuts each crossing net. A signal net keeps the loads in its driver's channel, or with its driver in the
# spine the channel with most loads. A clock net keeps the loads in its driver's region, and the core
# clock's root keeps none, so that each region has a root of its own. Returns the buffers added, each
# as {buffer net region}.
proc split_crossing_nets {nets buffer_cell prefix {kind signal}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [channel_regions]
  lassign $regions array_east channels
  set added {}
  foreach entry [crossing_nets $nets [expr {$kind ne "signal"}]] {
    lassign $entry net driver_region loads
    set keep ""
    if {$kind eq "clock"} {
      set keep $driver_region
    } elseif {$kind eq "signal"} {
      set keep $driver_region
      if {$keep in {spine array ""}} {
        set keep ""
        set most 0
        dict for {region pins} $loads {
          if {$region ni {spine array} && [llength $pins] > $most} {
            set keep $region
            set most [llength $pins]
          }
        }
      }
    }
    dict for {region pins} $loads {
      if {$region in [list array $keep] || ($region eq "spine" && $kind eq "signal")} continue
      # buffers of one channel are spread over the middle of its mouth
      set count [incr ::channel_buffer_count]
      if {$region eq "spine" && $driver_region eq "spine" && $kind eq "clock_root"} {
        # The spine's root stands at the centre of its registers. Beside the port on the south edge its
        # tree ran north, back south and north again (run T1).
        set xs [lmap pin $pins {[$pin getBBox] xCenter}]
        set ys [lmap pin $pins {[$pin getBBox] yCenter}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      } elseif {$region eq "spine" && $driver_region eq "spine"} {
        set driver_box [[lindex [concat [$net getBTerms] [$net getITerms]] 0] getBBox]
        set x [expr {[$driver_box xCenter] / double($dbu)}]
        set y [expr {[$driver_box yCenter] / double($dbu) + 20.0}]
      } else {
        # spine loads of a driver in a channel are taken at that channel's mouth
        set mouth [expr {$region eq "spine" ? $driver_region : $region}]
        lassign [lindex $channels [expr {$mouth - 1}]] south north
        # far enough into the spine that legalizing does not push the buffer back into the channel
        set x [expr {$array_east / double($dbu) + 15.0}]
        if {$kind eq "signal"} {
          set sum 0
          foreach pin $pins { set sum [expr {$sum + [[$pin getBBox] xCenter]}] }
          set centre [expr {$sum / double([llength $pins])}]
          set best [expr {abs($array_east - $centre)}]
          foreach corridor $::channel_corridors {
            set middle [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0}]
            if {abs($middle - $centre) < $best} {
              set best [expr {abs($middle - $centre)}]
              set x [expr {$middle / double($dbu)}]
            }
          }
        }
        set y [expr {($south + ($north - $south) * (0.2 + 0.006 * ($count * 37 % 100))) / double($dbu)}]
      }
      set load_pins {}
      foreach pin $pins {
        if {[string match *dbBTerm* $pin]} {
          lappend load_pins [get_ports [$pin getName]]
        } else {
          lappend load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
      }
      insert_buffer -net [get_nets [$net getName]] -load_pins $load_pins -buffer_cell $buffer_cell \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      # the resizer appends a number to the names it is given, so the new net is found from a load
      set new_net [[lindex $pins 0] getNet]
      # The tree builder skips a clock net that a resizer buffer of its own cell type drives, taking it
      # for a tree already built, so the buffer is marked as part of the netlist.
      [[$new_net getFirstOutput] getInst] setSourceType NETLIST
      lappend added [list [[[$new_net getFirstOutput] getInst] getName] [$new_net getName] $region]
    }
  }
  puts "[llength $added] buffers added at channel mouths"
  return $added
}
set ::channel_buffer_count 0

# cut crossing signal nets and repair the long nets that result, until none is left
# Cells are legalized before each count, because the resizer leaves new buffers where the Steiner tree
# put them, often over a macro, and legalizing moves them into either channel.
# The last pass repairs nothing, since the resizer's buffers could join two channels again.
proc separate_channels {buffer_cell prefix} {
  detailed_placement
  for {set pass 0} {$pass < 6} {incr pass} {
    if {[llength [split_crossing_nets [signal_nets] $buffer_cell $prefix]] == 0} {
      return
    }
    if {$pass < 5} {
      estimate_parasitics -placement
      repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    }
    detailed_placement
  }
  # A buffer that legalizing moves across the channel border cuts its net again in the next pass. A
  # few such nets are left to the router, through the corridor or the spine.
  set left [report_crossing_nets [signal_nets]]
  if {$left > 10} {
    utl::error FLW 50 "$left nets still join two channels after $pass passes"
  } elseif {$left > 0} {
    utl::warn FLW 51 "$left nets still join two channels after $pass passes"
  }
}

# Flops that serve one region, each as {region place}: the pin registers of each macro at its pins, and
# the units of settings' channel_units.
proc channel_owners {} {
  set block [ord::get_db_block]
  set regions [channel_regions]
  set macro_channel {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [regsub {/u_macro$} [string map {\\ ""} [$inst getName]] ""]
    dict set macro_channel $wrapper [pin_channel [$inst findITerm A_CLK] $regions]
  }
  set owners {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    set owner ""
    if {[regexp {^(.*/u_sram)/} $name -> wrapper] && [dict exists $macro_channel $wrapper]} {
      set owner [list [dict get $macro_channel $wrapper] pins]
    } else {
      foreach {prefix wrapper place} $::channel_units {
        if {[string first $prefix $name] == 0} {
          set owner [list [expr {$wrapper eq "spine" ? "spine" : [dict get $macro_channel $wrapper]}] $place]
          break
        }
      }
    }
    if {$owner ne ""} {
      dict set owners $inst $owner
    }
  }
  return $owners
}

# centre of the macro pins that a flop's data input or output reaches, or an empty list
proc macro_pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} continue
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} continue
      set box [$other getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Global placement, with the spine's south band held to a lower density where there are gain tables.
# In the final revision the shadow gain table (256 flops on the control clock) and the working table (256
# flops on the core clock) were placed along the spine's south edge beside the AXI ports, at 85 to 106%
# cell utilization in 50 um bins from x 1700 to 2250 um and y 0 to 150 um against the target of 72% (run
# R15, tree stage). The crossing between the tables then took about 185 hold buffers at global route,
# and the corner overflowed horizontally after the first repair (37 edges). A partial blockage over the
# band makes the tables spread north. It stands only while the global placer runs: the detailed placer
# takes a partial blockage as a full one and emptied the band in a trial. The base revision has no gain
# tables and gets no band.
proc global_placement_banded {density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band {}
  if {[llength [get_cells -quiet *gain_table*_reg]] > 0} {
    set array_east [lindex [channel_regions] 0]
    set band [odb::dbBlockage_create $block $array_east 0 [[$block getDieArea] xMax] \
      [expr {round($::gain_band_height * $dbu)}]]
    $band setMaxDensity $::gain_band_density
    puts [format "gain tables: south band of the spine from x %.1f um to y %.1f um held to %d%%" \
      [expr {$array_east / double($dbu)}] $::gain_band_height $::gain_band_density]
  }
  global_placement -density $density
  if {$band ne ""} {
    odb::dbBlockage_destroy $band
  }
}

# Moves each owned flop that global placement left outside its channel to the nearest point inside, and
# each pin register to the nearest point of its channel to the macro pins it serves. Everything else is
# then placed again around the owned flops, held in place.
proc anchor_channel_flops {density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [channel_regions]
  lassign $regions array_east channels
  set margin [expr {round(5.0 * $dbu)}]
  set owners [channel_owners]
  set moved 0
  dict for {inst owner} $owners {
    lassign $owner channel place
    set box [$inst getBBox]
    set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set centre [expr {$place eq "pins" ? [macro_pin_centre $inst] : {}}]
    if {[llength $centre] == 2} {
      # The read capture registers are held next to their A_DOUT pins, whose load limit is 64 fF, and
      # the address and write registers next to the pins they drive (run R14 left A_DOUT nets of
      # 101 fF to capture registers placed along the channel).
      lassign $centre x y
      lassign [lindex $channels [expr {$channel - 1}]] south north
      set x [expr {min(max($x - [$box getDX] / 2, $margin), $array_east - $margin - [$box getDX])}]
      set y [expr {min(max($y - [$box getDY] / 2, $south + $margin), $north - $margin - [$box getDY])}]
      $inst setLocation $x $y
      incr moved
    } elseif {$place eq "mouth"} {
      lassign [lindex $channels [expr {$channel - 1}]] south north
      set y [expr {min(max([$box yMin], $south + $margin), $north - $margin - [$box getDY])}]
      $inst setLocation [expr {$array_east - $margin - [$box getDX]}] $y
      incr moved
    } elseif {[channel_of $x_centre $y_centre $regions] ne $channel} {
      if {$channel eq "spine"} {
        $inst setLocation [expr {max([$box xMin], $array_east + $margin)}] [$box yMin]
      } else {
        lassign [lindex $channels [expr {$channel - 1}]] south north
        set x [expr {min(max([$box xMin], $margin), $array_east - $margin - [$box getDX])}]
        set y [expr {min(max([$box yMin], $south + $margin), $north - $margin - [$box getDY])}]
        $inst setLocation $x $y
      }
      incr moved
    }
  }
  puts "[dict size $owners] flops owned by a region, $moved moved into it"
  # moved flops share the region's edge and are spread by legalizing before they are held
  detailed_placement
  foreach inst [dict keys $owners] {
    $inst setPlacementStatus FIRM
  }
  global_placement_banded $density
  foreach inst [dict keys $owners] {
    $inst setPlacementStatus PLACED
  }
}
