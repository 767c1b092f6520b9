set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# one mode and one corner
# Each model is written in a session of its own that holds only its corner's Liberty files. With
# several corners loaded, write_timing_model can give the fast model the slow delays, which hides
# hold misses at the chip level.
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_libraries [dict create \
  slow [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
  typ [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libraries $corner]} {
  utl::error FLW 60 "unknown corner $corner"
}
define_corners $corner
foreach library [dict get $corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_INPUT)

# parasitics
# They are read ahead of the constraints, so that the registers that the port budgets count from are
# chosen on the extracted layout.
if {$::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
} else {
  utl::warn FLW 62 "no SPEF given, using placement estimates"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# committed constraints
set source [open $::env(SDC)]
set constraints [split [read $source] \n]
close $source

# outputs and their drivers
# A driver is shared when its net also feeds the block's own cells.
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set drivers {}
  set shared 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  dict set outputs [$bterm getName] [list $drivers $shared]
}

set ::clock_tree_built 1
set delays $::env(BUILD)/views_${mode}_${corner}
set stage $::env(STAGE)

if {$stage eq "delays"} {
  # delays with the committed constraints
  # Every delay of the block is taken with the specification's driver on every input, clocks
  # included, and its load on every output, so the first and last cells see the slews and loads that
  # the chip gives them.
  read_sdc $::env(SDC)

  report_checks -path_delay max -format slack_only -digits 3
  report_checks -path_delay min -format slack_only -digits 3

  set derates {}
  foreach line $constraints {
    if {![regexp {^\s*set_timing_derate\M} $line]} continue
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
      utl::error FLW 64 "derate that the model cannot fold in: $line"
    }
    dict set derates $kind $side $value
  }
  foreach kind {cell_delay net_delay} {
    foreach side {early late} {
      if {![dict exists $derates $kind $side]} {
        utl::error FLW 65 "no $side $kind derate in $::env(SDC)"
      }
    }
  }

  # each (min::max) pair of a line, min scaled early and max late
  proc scale_delays {line early late} {
    set scaled ""
    while {[regexp -indices {\(([-0-9.e]+)::([-0-9.e]+)\)} $line pair low high]} {
      set low [expr {[string range $line {*}$low] * $early}]
      set high [expr {[string range $line {*}$high] * $late}]
      append scaled [string range $line 0 [lindex $pair 0]-1] [format "(%.6f::%.6f)" $low $high]
      set line [string range $line [lindex $pair 1]+1 end]
    }
    return $scaled$line
  }

  # each (min::max) pair of a line as (min::min)
  proc early_checks {line} {
    set early ""
    while {[regexp -indices {\(([-0-9.e]+)::([-0-9.e]+)\)} $line pair low high]} {
      set low [string range $line {*}$low]
      append early [string range $line 0 [lindex $pair 0]-1] "(${low}::${low})"
      set line [string range $line [lindex $pair 1]+1 end]
    }
    return $early$line
  }

  set input_ports {}
  foreach port [all_inputs] {
    dict set input_ports [get_full_name $port] 1
  }
  set own_drivers {}
  set all_drivers {}
  dict for {port entry} $outputs {
    lassign $entry drivers shared
    foreach {instance pin} $drivers {
      dict set all_drivers $instance $pin 1
      if {!$shared} {
        dict set own_drivers $instance $pin 1
      }
    }
  }

  # three delay files
  # write_timing_model sets the derates aside, so the model would carry nominal delays. The input
  # checks are therefore written from delays scaled by the committed SDC's early and late derates,
  # cell delays by the cell derates and wires by the net derates. The clock-to-output arcs are written
  # from the nominal delays and take the chip's derates like any cell. The wires from the input ports
  # are left out of every file, because their delay holds the SDC's driver, which the chip replaces
  # with its own. The nominal files also leave out the cells that drive outputs and their wires to
  # the ports, so that the model's tables add the chip's load to a delay taken without one. A shared
  # driver is left out only in the file for its own output, so that paths through it to other outputs
  # keep the specification's load on it.
  write_sdf -digits 6 -no_timestamp -no_version $delays.sdf

  # non-unate arcs by input edge
  # write_sdf gives an arc set one value for each output edge, so a non-unate set (an XOR input, a
  # mux select) keeps only the delay of its last input edge, and read_sdf sets that value on both
  # edges. In run R16 this made an XNOR's rising input 67 ps slower in the model than in the block.
  # Each unconditional non-unate set is therefore written again here, one line for each input edge,
  # from the delays of its own arcs (in ns, as the file's TIMESCALE).
  set edge_lines {}
  set non_unate_masters {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    if {[dict exists $non_unate_masters $master] && ![dict get $non_unate_masters $master]} continue
    set found 0
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "combinational" || [$edge sense] ne "non_unate"} continue
        set found 1
        set from [get_property [$edge from_pin] lib_pin_name]
        set to [get_property [$edge to_pin] lib_pin_name]
        set name [get_full_name $instance]
        if {[$edge cond] ne ""} {
          utl::error FLW 68 "$name $from -> $to: a conditional non-unate arc set, which the model's delays cannot take"
        }
        set arc_delays {}
        foreach arc [$edge timing_arcs] {
          set values [$edge arc_delays $arc]
          if {[llength $values] != 2} {
            utl::error FLW 69 "$name $from -> $to: [llength $values] delays for an arc, expected min and max"
          }
          dict set arc_delays [$arc from_edge_name]_[$arc to_edge_name] \
            [format "(%.6f::%.6f)" [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values 1] * 1e9}]]
        }
        set lines {}
        foreach {input edge_name} {rise posedge fall negedge} {
          foreach output {rise fall} {
            if {![dict exists $arc_delays ${input}_$output]} {
              utl::error FLW 70 "$name $from -> $to: no $input to $output arc in a non-unate set"
            }
          }
          lappend lines "    (IOPATH ($edge_name $from) $to [dict get $arc_delays ${input}_rise]\
            [dict get $arc_delays ${input}_fall])"
        }
        dict set edge_lines [list $name $from $to] $lines
      }
      $edges finish
    }
    dict set non_unate_masters $master $found
  }
  set source [open $delays.sdf]
  set sinks {}
  foreach kind {folded own shared} {
    dict set sinks $kind [open $delays.$kind.sdf w]
  }
  set section ""
  set instance ""
  set condition ""
  set counts {ports 0 drivers 0 edges 0}
  while {[gets $source line] >= 0} {
    regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> instance
    regexp {^\s*\((DELAY|TIMINGCHECK)\M} $line -> section
    if {$section eq "DELAY" && [regexp {^\s*\(COND\M} $line] && ![regexp {IOPATH} $line]} {
      set condition $line
      continue
    }
    # hold and removal checks at their early value
    # read_sdf sets a check's late value on both sides under on-chip variation, so the block's hold
    # times, taken on early slews, would come back as the late ones (37 ps apart in run R16).
    if {$section eq "TIMINGCHECK" && [regexp {^\s*\((HOLD|REMOVAL)\M} $line]} {
      set line [early_checks $line]
    }
    set lines [list $line]
    if {$section eq "DELAY" && $condition eq "" && [regexp {^\s*\(IOPATH\s+(\S+)\s+(\S+)} $line -> from to]} {
      set key [list [string map {\\ ""} $instance] $from $to]
      if {[dict exists $edge_lines $key]} {
        set lines [dict get $edge_lines $key]
        dict unset edge_lines $key
        dict incr counts edges
      }
    }
    foreach line $lines {
      set kinds {folded own shared}
      set derate {}
      if {$section eq "DELAY" && [regexp {^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)} $line -> from to]} {
        if {[dict exists $input_ports $from]} {
          set kinds {}
          dict incr counts ports
        } elseif {[dict exists $outputs $to]} {
          set kinds [expr {[lindex [dict get $outputs $to] 1] ? {folded own} : {folded}}]
        }
        set derate [dict get $derates net_delay]
      } elseif {$section eq "DELAY" && [regexp {^\s*\(IOPATH\s+(?:\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)} $line -> to]} {
        if {[dict exists $own_drivers $instance $to]} {
          set kinds {folded}
          dict incr counts drivers
        } elseif {[dict exists $all_drivers $instance $to]} {
          set kinds {folded own}
          dict incr counts drivers
        }
        set derate [dict get $derates cell_delay]
      }
      foreach kind $kinds {
        if {$kind eq "folded" && $derate ne ""} {
          puts [dict get $sinks $kind] $condition[scale_delays $line [dict get $derate early] [dict get $derate late]]
        } else {
          puts [dict get $sinks $kind] $condition$line
        }
      }
    }
    set condition ""
  }
  close $source
  if {[dict size $edge_lines]} {
    utl::error FLW 71 "[dict size $edge_lines] non-unate arc sets not found in $delays.sdf, first\
      [lindex [dict keys $edge_lines] 0]"
  }
  dict for {kind sink} $sinks {
    close $sink
  }
  file delete $delays.sdf
  puts "delays folded with derates [dict get $derates cell_delay early] and [dict get $derates cell_delay late],\
    [dict get $counts ports] input port wires and [dict get $counts drivers] output driver arcs left out,\
    [dict get $counts edges] non-unate arc sets written by input edge"
} else {
  # model
  # It is timed from the written delays with no driver, no load and no derate, so that the chip's own
  # driver, load and derates are not counted twice. The driver is also kept off the clock ports,
  # because the model's clock insertion must not include a driver that the chip does not have.
  set lines [lsearch -all -inline -not -regexp $constraints {^\s*(set_driving_cell|set_load|set_timing_derate)\M}]
  set sink [open $::env(BUILD)/views_${mode}_${corner}_model.sdc w]
  puts $sink [join $lines \n]
  close $sink
  read_sdc $::env(BUILD)/views_${mode}_${corner}_model.sdc

  # Each file annotates every arc that the one before it leaves out.
  set name $::env(DESIGN)_${mode}_$corner
  foreach kind {shared own folded} {
    read_sdf $delays.$kind.sdf
    write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $delays.$kind.lib
  }

  # outputs of the nominal models into the folded one
  proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
  }
  proc pin_groups {text} {
    set groups {}
    foreach start [regexp -all -indices -inline {\n\s*pin\("[^"]+"\)\s*\{} $text] {
      set first [expr {[lindex $start 0] + 1}]
      regexp -start $first {pin\("([^"]+)"\)} $text -> pin
      set depth 0
      for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} { incr depth }
        if {$character eq "\}" && [incr depth -1] == 0} break
      }
      dict set groups $pin [list $first $index]
    }
    return $groups
  }
  set texts {}
  set groups {}
  foreach kind {folded own shared} {
    dict set texts $kind [read_text $delays.$kind.lib]
    dict set groups $kind [pin_groups [dict get $texts $kind]]
    set header [string range [dict get $texts $kind] 0 [string first "  cell (" [dict get $texts $kind]]]
    if {$header ne [string range [dict get $texts folded] 0 [string first "  cell (" [dict get $texts folded]]]} {
      utl::error FLW 66 "the $kind model differs from the folded one ahead of the cell"
    }
  }
  set model [dict get $texts folded]
  set replacements {}
  dict for {port entry} $outputs {
    set kind [expr {[lindex $entry 1] ? "shared" : "own"}]
    foreach source [list folded $kind] {
      if {![dict exists $groups $source $port]} {
        utl::error FLW 67 "output $port is missing from the $source model"
      }
    }
    set group [string range [dict get $texts $kind] {*}[dict get $groups $kind $port]]
    lappend replacements [list {*}[dict get $groups folded $port] $group]
  }
  foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
    lassign $replacement first last group
    set model [string replace $model $first $last $group]
  }
  set path $::env(VIEWS_DIR)/$name.lib
  set sink [open $path.tmp w]
  puts -nonewline $sink $model
  close $sink
  file rename -force $path.tmp $path
  foreach kind {folded own shared} {
    file delete $delays.$kind.sdf $delays.$kind.lib
  }
  puts "[llength $replacements] outputs taken from the nominal models"
}
