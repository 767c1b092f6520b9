source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(BUILD)/5_cts.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global route
set_global_routing_layer_adjustment Metal2 $groute_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $groute_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $groute_adjustment_upper
global_route -congestion_iterations $groute_congestion_iterations \
  -congestion_report_file $::env(BUILD)/6_groute_congestion.rpt -verbose

# timing on global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "corner $corner before repair"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}

# timing repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/6_groute_congestion_repair.rpt

# antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_antennas -report_file $::env(BUILD)/6_groute_antenna.rpt
check_placement -verbose

# routed timing
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3

write_checkpoint $::env(BUILD)/6_groute.odb
