name,figure,value
kinoite_rsmp,bench_tile_cycles,1750
kinoite_rsmp,cell_area_um2,1.00974e+06
kinoite_rsmp,core_area_um2,3.53811e+06
kinoite_rsmp,die_area_um2,3.54351e+06
kinoite_rsmp,excepted_endpoints,1460
kinoite_rsmp,exceptions,8
kinoite_rsmp,hold_slack_ns,0.067387
kinoite_rsmp,max_delays_ns,8.333
kinoite_rsmp,period_ns,8.333
kinoite_rsmp,power_mw,89.8423
kinoite_rsmp,setup_slack_ns,0.17891
kinoite_rsmp,synth_cells,52509
kinoite_rsmp,timed_endpoints,35306
kinoite_rsmp,wire_length_um,3.07477e+06
kinoite_rsmp_blur,bench_tile_cycles,1750
kinoite_rsmp_blur,cell_area_um2,1.09803e+06
kinoite_rsmp_blur,core_area_um2,3.53811e+06
kinoite_rsmp_blur,die_area_um2,3.54351e+06
kinoite_rsmp_blur,excepted_endpoints,2024
kinoite_rsmp_blur,exceptions,8
kinoite_rsmp_blur,hold_slack_ns,0.065482
kinoite_rsmp_blur,max_delays_ns,8.333
kinoite_rsmp_blur,period_ns,8.333
kinoite_rsmp_blur,power_mw,92.0689
kinoite_rsmp_blur,setup_slack_ns,0.240806
kinoite_rsmp_blur,synth_cells,55986
kinoite_rsmp_blur,timed_endpoints,37772
kinoite_rsmp_blur,wire_length_um,3.50002e+06
