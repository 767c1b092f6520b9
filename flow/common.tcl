set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)

# timing corners
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib

proc read_technology {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::macro_master.lef
}

proc load_checkpoint {odb} {
  read_db $odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  dict for {corner layers} $::estimate_layer_rc {
    dict for {layer rc} $layers {
      lassign $rc resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  dict for {corner kinds} $::estimate_wire_rc {
    dict for {kind rc} $kinds {
      lassign $rc resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance $capacitance
    }
  }
}

# A net named like an instance stops every reader of the Verilog netlist and loses its nodes in a SPEF.
# insert_buffer gives a buffer and its new net the same name when both are asked for alike, as the port
# buffers were (input_test_mode181, run R14), so such nets are renamed before every checkpoint.
proc write_checkpoint {odb} {
  set block [ord::get_db_block]
  set instance_names {}
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  if {$renamed > 0} {
    puts "$renamed nets renamed apart from instances"
  }
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

# parasitics of a routed database at each corner's RC, written as PREFIX_CORNER.spef and read back
proc extract_corners {odb prefix} {
  foreach corner {slow fast} {
    exec env CORNER=$corner EXTRACT_INPUT=$odb EXTRACT_OUTPUT=${prefix}_$corner.spef \
      openroad -no_init -no_splash -exit $::flow_dir/extract.tcl >@ stdout 2>@ stderr </dev/null
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# mean late arrival over clock pins, in ns
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# clock pins of the core registers that exchange data with the control registers
proc ctrl_exchange_pins {} {
  set core_registers [all_registers -clock core_clk -clock_pins]
  set ctrl_registers [all_registers -clock ctrl_clk -cells]
  set exchange {}
  foreach cell [concat [get_fanout -from [get_pins -of_objects $ctrl_registers -filter "direction == output"] \
      -endpoints_only -only_cells] [get_fanin -to [get_pins -of_objects $ctrl_registers -filter "direction == input"] \
      -startpoints_only -only_cells]] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact $core_registers $pin] >= 0} { lappend exchange $pin }
    }
  }
  return [lsort -unique $exchange]
}
