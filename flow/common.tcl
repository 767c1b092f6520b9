set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source [file dirname [info script]]/settings.tcl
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
}

proc write_checkpoint {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}
