# Power of a flow database at the typical corner, with the switching activity of a sign-off run.
#
# Judges placement and repair changes for power before a full run: sign-off's activity file
# (build/signoff/DESIGN/activity/activity.tcl, the bench's workload on the final netlist) is read
# line by line, and each pin of synthesis's cells and each port takes its activity by name. The pins
# of the flow's own cells (buffers, ties and clock cells, whose names differ from run to run) are
# left out, so OpenSTA propagates their activity from their inputs. Parasitics come from placement
# estimates, or from a SPEF when POWER_SPEF names one.
#
# Environment: POWER_INPUT (database), POWER_ACTIVITY (sign-off's activity.tcl), SDC, POWER_SPEF
# (optional). The script stops on a line of the activity file that it cannot read.
set_thread_count 1
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
source [file dirname [info script]]/../flow/settings.tcl
read_liberty $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/${macro_master}_typ_1p20V_25C.lib
read_db $::env(POWER_INPUT)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# activity by name: a port, or an instance and pin joined by dots
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      utl::error FLW 90 "$::env(POWER_ACTIVITY):$number: unread figures: $line"
    }
    # the file escapes the brackets of bus indices for Tcl
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  } elseif {[regexp {^(foreach|    |\})} $line]} {
    # the file's own loop that sets the activities, which this script replaces
  } else {
    utl::error FLW 90 "$::env(POWER_ACTIVITY):$number: unread line: $line"
  }
}
close $file
if {[dict size $activity] == 0} {
  utl::error FLW 91 "$::env(POWER_ACTIVITY) gives no activity"
}

set set_pins 0
set flow_pins 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activity $name]} continue
  set instance [file rootname $name]
  # synthesis's cells are named _N_ or by the RTL's units (u_...); the flow's cells neither, though a
  # clock cell's name can carry its net's slashes
  if {![regexp {^_\d+_$} $instance] && ![string match u_* $instance]} {
    incr flow_pins
    continue
  }
  sta::set_power_pin_activity $pin {*}[dict get $activity $name]
  incr set_pins
}
set set_ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    incr set_ports
  }
}
puts "activity set on $set_pins pins and $set_ports ports; $flow_pins pins of the flow's cells left to propagation"
report_power -digits 4
