read_db $::env(VIEWS_INPUT)

# Fill cells have no logic and no model in most simulators, so the logical netlist leaves them out.
# The power-aware netlist keeps every cell for layout versus schematic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
set netlist $::env(VIEWS_DIR)/$::env(DESIGN).v
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist

set netlist $::env(VIEWS_DIR)/$::env(DESIGN)_pwr.v
write_verilog -include_pwr_gnd $netlist.tmp
file rename -force $netlist.tmp $netlist
