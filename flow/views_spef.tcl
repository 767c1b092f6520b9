source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(VIEWS_INPUT)

# The platform's extraction rules hold a single process corner, so one SPEF serves both timing
# corners. Only the Liberty files differ between the slow and fast models.
define_process_corner -ext_model_index 0 $::platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
set parasitics $::env(VIEWS_DIR)/$::env(DESIGN).spef
write_spef $parasitics.tmp
if {![file exists $parasitics.tmp]} {
  utl::error FLW 80 "no parasitics written, the database has no routed wires"
}
file rename -force $parasitics.tmp $parasitics
