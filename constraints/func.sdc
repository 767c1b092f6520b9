source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ctrl_clk
# The chip divides ctrl_clk from the core clock, so both are timed together with aligned rising edges.
create_clock -name ctrl_clk -period 16.666 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# crossings between core_clk and ctrl_clk
# Each crossing adds 0.3 ns to the capture clock's uncertainty, for the skew that the chip allows between
# the clk and ctrl_clk ports.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 0.8
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 0.35
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 0.55
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 0.35

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan is off in functional mode: scan_en selects the functional input of every scan flop and opens
# no clock gate, and test_mode keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# resets
# rst_n and ctrl_rst_n are asserted asynchronously and released through their synchronizers. Their paths
# are held to one core period without clock latency, and have no hold check.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# reference port
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports -filter "direction == input" ref_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" ref_*]
set_output_delay {*}$core_outside -max 3.3 [get_ports -filter "direction == output" ref_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" ref_*]

# offset port
set_input_delay {*}$core_outside -max 4.2 [get_ports -filter "direction == input" off_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" off_*]
set_output_delay {*}$core_outside -max 4.2 [get_ports -filter "direction == output" off_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" off_*]

# aligned-pixel port
set_input_delay {*}$core_outside -max 3.75 [get_ports -filter "direction == input" aln_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" aln_*]
set_output_delay {*}$core_outside -max 3.75 [get_ports -filter "direction == output" aln_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" aln_*]

# axi slave
set ctrl_outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$ctrl_outside -max 8.3 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$ctrl_outside -max 8.3 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# scan ports
# scan_in and scan_out carry no data in functional mode and are timed in the shift mode only.
