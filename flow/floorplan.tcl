source [file dirname [info script]]/common.tcl
source $::env(OUTLINE)

read_technology
read_verilog $::env(NETLIST)
link_design kinoite_rsmp
read_sdc $::env(SDC)

# core and tracks
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro array
# rows from the south, west slot then east slot; odd rows are mirrored so that
# every pair of rows faces its channel with the pin edges
set macro_rows {
  {MX u_output_band/gen_macro[0] u_output_band/gen_macro[2]}
  {R0 u_output_band/gen_macro[1] u_transform_path/u_bank1}
  {MX u_output_band/gen_macro[3] u_output_band/gen_macro[5]}
  {R0 u_output_band/gen_macro[4] u_transform_path/u_bank2}
  {MX u_input_band/gen_macro[0] u_input_band/gen_macro[2]}
  {R0 u_input_band/gen_macro[1] u_input_band/gen_macro[3]}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_insts $inst
  }
}
if {[llength $macro_insts] != 12} {
  utl::error FLW 1 "found [llength $macro_insts] $macro_master instances, the floorplan needs 12"
}

# flat netlists keep the hierarchy in the instance name, with / or . and escapes
proc find_macro {insts path} {
  set found {}
  foreach inst $insts {
    if {[string map {\\ "" . /} [$inst getName]] eq "$path/u_sram/u_macro"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "macro $path matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set macro_width 784.48
# A corridor between the slots carries the vertical routes between channels, which no macro row lets
# through, so that nets between channels need not go round through the spine.
set east_slot_x [expr {ceil(($macro_width + $macro_corridor_width) / 0.48) * 0.48}]
foreach row $macro_rows row_y $macro_row_y {
  set orientation [lindex $row 0]
  foreach path [lrange $row 1 2] x [list 0 $east_slot_x] {
    set inst [find_macro $macro_insts $path]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  }
}
set array_east [expr {$east_slot_x + $macro_width}]

# macro legality
# the north row is flush with the block edge, a fraction of a row above the last row of sites
set die [$block getDieArea]
foreach inst $macro_insts {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 3 "macro $name lies outside the block"
  }
  if {[$box xMin] % round(0.48 * $dbu) != 0 || [$box yMin] % round(3.78 * $dbu) != 0} {
    utl::error FLW 4 "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 5 "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macro_insts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 6 "macro $name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# keep-out in the north-east corner
set keepout [list [expr {$core_width - $keepout_width}] [expr {$core_height - $keepout_height}] \
  $core_width $core_height]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# rows
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# A row on the die's edge would put its rail and the rail's via stacks to TopMetal1 up to 0.63 um
# outside the die (run R14), where the chip's own layout begins, so such rows are taken out.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# no rows in the corridor beside the macros, where no grid stripe would reach their rails
set corridor_west [expr {round($macro_width * $dbu)}]
set corridor_east [expr {round($east_slot_x * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $corridor_west - 20000 && [$box xMax] <= $corridor_east + 20000} {
    set inside 0
    foreach y $macro_row_y {
      set south [expr {round($y * $dbu)}]
      set north [expr {$south + round(191.34 * $dbu)}]
      if {[$box yMin] < $north + 5000 && [$box yMax] > $south - 5000} { set inside 1 }
    }
    if {$inside} { odb::dbRow_destroy $row }
  }
}
# global placement sees no rows, so the corridor beside each macro row is blocked for it too
foreach y $macro_row_y {
  odb::dbBlockage_create $block $corridor_west [expr {max([$die yMin], round(($y - 5.0) * $dbu))}] \
    $corridor_east [expr {min([$die yMax], round(($y + 191.34 + 5.0) * $dbu))}]
}

# cut_rows leaves rows under a placement blockage, so rows are shortened by hand to keep
# the Metal1 rails out of the keep-out
set keepout_x [lindex $keepout_dbu 0]
set keepout_y [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites * [$site getWidth] >= round($row_min_width * $dbu)} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# pins
proc port_order {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {return [string compare $base_a $base_b]}
    return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
  }}} $names
}

proc place_side {names side layer start pitch} {
  set position $start
  foreach name $names {
    if {$side in {west east}} {
      set x [expr {$side eq "west" ? 0 : $::core_width}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {0.8 0.2} \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.2 0.8} \
        -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# reference and offset ports at the west mouth of channel 3, spread over the channel
set west_pins [concat [port_order ref_*] [port_order off_*]]
set mouth_bottom [expr {[lindex $macro_row_y 4] + 191.34 + 1.0}]
set mouth_top [expr {[lindex $macro_row_y 5] - 1.0}]
set west_tracks [expr {int(($mouth_top - $mouth_bottom) / 0.42 / [llength $west_pins])}]
if {$west_tracks < 2} {
  utl::error FLW 7 "[llength $west_pins] west pins do not fit the [expr {$mouth_top - $mouth_bottom}] um mouth of channel 3 on Metal3"
}
set west_pitch [expr {min($west_tracks, 4) * 0.42}]
set west_start [expr {ceil((($mouth_top + $mouth_bottom) - ([llength $west_pins] - 1) * $west_pitch) / 2 / 0.42) * 0.42}]
place_side $west_pins west Metal3 $west_start $west_pitch

# aligned pixels on the east side, centred below the keep-out
set east_pins [port_order aln_*]
set east_pitch [expr {4 * 0.42}]
set east_start [expr {round((($core_height - $keepout_height) - ([llength $east_pins] - 1) * $east_pitch) / 2 / 0.42) * 0.42}]
place_side $east_pins east Metal3 $east_start $east_pitch

# south side within the spine, clocks in its middle, test ports west of them and AXI east
set south_pitch [expr {4 * 0.48}]
set spine_middle [expr {round(($array_east + $core_width) / 2 / 0.48) * 0.48}]
set test_pins [concat [port_order scan_in*] [port_order scan_out*] scan_en test_mode rst_n]
place_side $test_pins south Metal4 [expr {$spine_middle - [llength $test_pins] * $south_pitch}] $south_pitch
place_side {clk ctrl_clk} south Metal4 $spine_middle $south_pitch
place_side [concat ctrl_rst_n [port_order s_axi_*]] south Metal4 [expr {$spine_middle + 2 * $south_pitch}] $south_pitch

set unplaced_pins [lsearch -all -inline -not -exact [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : ""}}] ""]
if {[llength $unplaced_pins] > 0} {
  utl::error FLW 8 "ports without a pin: $unplaced_pins"
}

# scan flops
# swapped now because scan_replace crashes on IHP once the power grid exists
scan_replace

write_checkpoint $::env(BUILD)/2_floorplan.odb
