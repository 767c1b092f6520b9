set root [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build [expr {[info exists ::env(RC_BUILD)] ? $::env(RC_BUILD) : "$root/build/kinoite_rsmp"}]
set sdc [expr {[info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "$root/constraints/func.sdc"}]
if {![info exists ::env(RC_OUT)]} {
  error "rc_correlation: set RC_OUT to a folder for the tables"
}
set out [file normalize $::env(RC_OUT)]
file mkdir $out
set routing_layers {Metal2 Metal3 Metal4 Metal5}

proc session {args} {
  set log $::out/[join [lmap {name value} $args {expr {[string match RC_SETTINGS $name] ? [continue] : $value}}] _].log
  if {[catch {exec env {*}[lmap {name value} $args {expr {"$name=$value"}}] RC_OUT=$::out \
      openroad -no_init -no_splash -exit -threads 2 -log $log [info script] </dev/null >@ stdout 2>@ stderr} message]} {
    error "rc_correlation: session $args failed, see $log: $message"
  }
}

proc compare {args} {
  exec python3 $::root/scripts/rc_correlation.py --out $::out {*}$args >@ stdout 2>@ stderr
}

# sessions of a correlation run
# Every session holds one corner, because with both corners loaded a pin's arrival is the worst over both.
# The routed sessions come first, since they pick the longest nets that the others time.
if {![info exists ::env(RC_SESSION)]} {
  foreach corner {slow fast} {
    session RC_SESSION routed RC_CORNER $corner
  }
  session RC_SESSION layers RC_CORNER slow
  foreach corner {slow fast} {
    foreach parasitics {global_routing placement} {
      session RC_SESSION $parasitics RC_CORNER $corner RC_TAG base
    }
  }
  compare --fit $out/proposed_rc.tcl
  foreach corner {slow fast} {
    foreach parasitics {global_routing placement} {
      session RC_SESSION $parasitics RC_CORNER $corner RC_TAG proposed RC_SETTINGS $out/proposed_rc.tcl
    }
  }
  compare --refine $out/proposed_rc.tcl $out/refined_rc.tcl --tag proposed
  foreach corner {slow fast} {
    foreach parasitics {global_routing placement} {
      session RC_SESSION $parasitics RC_CORNER $corner RC_TAG refined RC_SETTINGS $out/refined_rc.tcl
    }
  }
  compare --report $out/correlation.txt --tags base proposed refined
  exit
}
set session $::env(RC_SESSION)
set corner $::env(RC_CORNER)
set tag [expr {[info exists ::env(RC_TAG)] ? $::env(RC_TAG) : $session}]
set prefix [expr {$session in {routed layers} ? "$out/${session}_$corner" : "$out/${session}_${tag}_$corner"}]

# one corner
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_libs {
  slow RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  fast RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner]
read_liberty -corner $corner $kit/sg13g2_sram/lib/[dict get $sram_libs $corner]

# design and parasitics
set ::clock_tree_built 1
switch $session {
  routed {
    read_db $build/7_route.odb
    read_sdc $sdc
    read_spef -corner $corner $build/7_route_$corner.spef
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $prefix.length.txt
  }
  global_routing - placement {
    read_db $build/6_groute.odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    # The proposed settings name both corners, so only the lines of this session's corner are kept.
    if {[info exists ::env(RC_SETTINGS)]} {
      set file [open $::env(RC_SETTINGS)]
      foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^set_(?:layer|wire)_rc .*-corner (\w+)} $line -> line_corner]} {
          error "rc_correlation: no corner in $::env(RC_SETTINGS): $line"
        }
        if {$line_corner eq $corner} {
          eval [string map [list "-corner $corner" ""] $line]
        }
      }
      close $file
    }
    estimate_parasitics -$session -spef_file $prefix.spef
    if {$session eq "global_routing"} {
      report_wire_length -net [get_nets *] -global_route -verbose -file $prefix.length.txt
    }
  }
  layers {
    # Each routing layer alone at 1 pF/um, so that a net's estimated capacitance in pF is the length
    # that the estimate gives the layer in um.
    read_db $build/6_groute.odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    set layers [lmap layer [[ord::get_db_tech] getLayers] {
      expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
    foreach probe $routing_layers {
      foreach layer $layers {
        set_layer_rc -layer $layer -resistance 1e-10 -capacitance [expr {$layer eq $probe ? 1.0 : 1e-10}]
      }
      estimate_parasitics -global_routing -spef_file $prefix.$probe.spef
    }
    exit
  }
  default {
    error "rc_correlation: unknown session $session"
  }
}

# nets
set block [ord::get_db_block]
set nets [open $prefix.nets.csv w]
puts $nets "net,type,pins"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  puts $nets "[$net getName],[$net getSigType],[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
close $nets

# wire delays of the longest routed nets
# A sink's arrival less the driver's for the same edge is the delay through the wire. The late arrival
# is read at the slow corner and the early one at the fast corner.
set side [expr {$corner eq "slow" ? "max" : "min"}]
if {$session eq "routed"} {
  set lengths {}
  set file [open $prefix.length.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} { lappend lengths [list $name $length] }
  }
  close $file
  set longest [lmap entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 199] {lindex $entry 0}]
  if {$corner eq "slow"} {
    set file [open $out/longest_nets.txt w]
    puts $file [join $longest \n]
    close $file
  }
} else {
  set file [open $out/longest_nets.txt]
  set longest [split [string trim [read $file]] \n]
  close $file
}
set delays [open $prefix.delay.csv w]
puts $delays "net,driver,sink,delay"
foreach name $longest {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $delays "$name,,,"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $sinks] == 0} {
    puts $delays "$name,,,"
    continue
  }
  set worst {}
  set worst_sink {}
  foreach sink $sinks {
    foreach edge {rise fall} {
      set start [get_property $driver arrival_${side}_$edge]
      set end [get_property $sink arrival_${side}_$edge]
      if {![string is double -strict $start] || ![string is double -strict $end] ||
          abs($start) > 1e6 || abs($end) > 1e6} { continue }
      if {$worst eq "" || $end - $start > $worst} {
        set worst [expr {$end - $start}]
        set worst_sink [get_full_name $sink]
      }
    }
  }
  puts $delays "$name,[get_full_name $driver],$worst_sink,[expr {$worst eq "" ? "" : [format %.6f $worst]}]"
}
close $delays

# slack
# Every session reports the path to the routed database's worst endpoint of its corner.
set scene [sta::find_scene $corner]
if {$session eq "routed"} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set file [open $out/worst_endpoint_$corner.txt w]
  puts $file [get_full_name [get_property $path endpoint]]
  close $file
}
set file [open $out/worst_endpoint_$corner.txt]
set endpoint [string trim [read $file]]
close $file
report_checks -path_delay $side -to [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]] \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $prefix.path.txt
set timing [open $prefix.timing.txt w]
foreach side {max min} {
  puts $timing [format "%s wns %.3f tns %.3f" $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $timing
puts "[file tail $prefix]: [string map {\n "; "} [string trim [read [set file [open $prefix.timing.txt]]]]][close $file]"
