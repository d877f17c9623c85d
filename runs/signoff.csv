name,figure,value
aligner,bench_iteration_cycles,15075
aligner,cell_area_um2,998337
aligner,core_area_um2,3.09159e+06
aligner,die_area_um2,3.16982e+06
aligner,die_aspect_ratio,1.48894
aligner,excepted_endpoints,324
aligner,exceptions,16
aligner,hold_slack_ns,0.076154
aligner,max_delays_ns,61.195
aligner,period_ns,8.695
aligner,power_mw,57.0688
aligner,setup_slack_ns,0.940558
aligner,synth_cells,48513
aligner,timed_endpoints,38788
aligner,wire_length_um,4.70876e+06
aligner_eco,bench_iteration_cycles,15075
aligner_eco,cell_area_um2,1.00058e+06
aligner_eco,cells_moved_pct,0
aligner_eco,core_area_um2,3.09159e+06
aligner_eco,die_area_um2,3.16982e+06
aligner_eco,die_aspect_ratio,1.48894
aligner_eco,excepted_endpoints,324
aligner_eco,exceptions,16
aligner_eco,hold_slack_ns,0.083563
aligner_eco,max_delays_ns,61.195
aligner_eco,period_ns,8.695
aligner_eco,power_mw,57.0829
aligner_eco,setup_slack_ns,0.94412
aligner_eco,synth_cells,48513
aligner_eco,timed_endpoints,38788
aligner_eco,wire_length_um,4.71809e+06
