source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(BUILD)/10_eco.odb

set block [ord::get_db_block]

# final database
set design [$block getName]
write_checkpoint $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# layout stream
# KLayout finds the LEFs of the technology file relative to the DEF's folder, so the technology file is
# written beside the DEF. Without it the GDS loses its vias with only a warning.
set build [file normalize $::env(BUILD)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $build/final.lyt \
  --lef-files $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$macro_master.lef \
  --reference-dir $build --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr
exec env GDS_ALLOW_EMPTY=$gds_allow_empty klayout -zz -rd design_name=$design \
  -rd in_def=$build/final.def \
  -rd "in_files=$platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$macro_master.gds" \
  -rd seal_file= -rd out_file=$build/final.tmp.gds -rd tech_file=$build/final.lyt \
  -rd layer_map=$platform_dir/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
  > $build/final_stream.log 2>@ stderr
file rename -force $build/final.tmp.gds $build/final.gds
