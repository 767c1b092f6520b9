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
# The chains are stitched at placement and idle in functional mode, but the first flop of each chain still
# has its scan input timed, so each port gets a budget against its chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ctrl_outside -max 8.3 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$ctrl_outside -max 8.3 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_out[22] scan_out[23]}]
