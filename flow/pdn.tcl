source [file dirname [info script]]/common.tcl
load_checkpoint $::env(BUILD)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails joined to TopMetal1 by via stacks where rows exist
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $core_stripe_width \
  -pitch $core_stripe_pitch -offset $core_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# macro grid: Metal5 straps across the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen

# pdngen also makes pins of the Metal1 rails and Metal5 straps that touch the block edge,
# so each supply port is rebuilt with its TopMetal1 stripes only
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set stripes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq $supply_pin_layer} {
        lappend stripes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach stripe $stripes {
    odb::dbBox_create $bpin $pin_layer {*}$stripe
  }
  $bpin setPlacementStatus FIRM
}

# every supply pin connected
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 21 "$floating supply pins without a net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/pdn_$net.rpt
}

write_checkpoint $::env(BUILD)/3_pdn.odb
