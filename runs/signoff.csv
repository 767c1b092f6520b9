name,figure,value
kinoite_rsmp,bench_tile_cycles,1750
kinoite_rsmp,cell_area_um2,1.02133e+06
kinoite_rsmp,core_area_um2,3.53811e+06
kinoite_rsmp,die_area_um2,3.54351e+06
kinoite_rsmp,excepted_endpoints,1446
kinoite_rsmp,exceptions,8
kinoite_rsmp,hold_slack_ns,0.070035
kinoite_rsmp,max_delays_ns,8.333
kinoite_rsmp,period_ns,8.333
kinoite_rsmp,power_mw,97.0313
kinoite_rsmp,setup_slack_ns,0.14215
kinoite_rsmp,synth_cells,52702
kinoite_rsmp,timed_endpoints,35158
kinoite_rsmp,wire_length_um,3.01681e+06
