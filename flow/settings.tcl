# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# floorplan
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25
set back_to_back_gap 5.22
set macro_halo_x 4.8
set macro_halo_y 3.78
set row_min_width 14.0

# power grid
set core_stripe_width 2.2
set core_stripe_pitch 75.6
set core_stripe_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 25.2
set macro_strap_offset 8.0

# scan
set scan_max_length 400
set scan_chains_core_clk 22
set scan_chains_ctrl_clk 2

# placement
set place_density 0.72
