name,figure,value
aligner,bench_iteration_cycles,15075
aligner,cell_area_um2,999493
aligner,core_area_um2,3.09159e+06
aligner,die_area_um2,3.16982e+06
aligner,die_aspect_ratio,1.48894
aligner,excepted_endpoints,324
aligner,exceptions,16
aligner,hold_slack_ns,0.085364
aligner,max_delays_ns,61.195
aligner,period_ns,8.695
aligner,power_mw,54.3705
aligner,setup_slack_ns,0.869153
aligner,synth_cells,48513
aligner,timed_endpoints,38896
aligner,wire_length_um,4.67978e+06
aligner_eco,bench_iteration_cycles,15075
aligner_eco,cell_area_um2,1.00018e+06
aligner_eco,cells_moved_pct,0
aligner_eco,core_area_um2,3.09159e+06
aligner_eco,die_area_um2,3.16982e+06
aligner_eco,die_aspect_ratio,1.48894
aligner_eco,excepted_endpoints,324
aligner_eco,exceptions,16
aligner_eco,hold_slack_ns,0.071176
aligner_eco,max_delays_ns,61.195
aligner_eco,period_ns,8.695
aligner_eco,power_mw,54.3884
aligner_eco,setup_slack_ns,0.869187
aligner_eco,synth_cells,48440
aligner_eco,timed_endpoints,38899
aligner_eco,wire_length_um,4.68441e+06
aligner_rev2,bench_iteration_cycles,15075
aligner_rev2,cell_area_um2,999493
aligner_rev2,core_area_um2,3.09159e+06
aligner_rev2,die_area_um2,3.16982e+06
aligner_rev2,die_aspect_ratio,1.48894
aligner_rev2,excepted_endpoints,324
aligner_rev2,exceptions,16
aligner_rev2,hold_slack_ns,0.085364
aligner_rev2,max_delays_ns,61.195
aligner_rev2,period_ns,8.695
aligner_rev2,power_mw,54.3725
aligner_rev2,setup_slack_ns,0.869153
aligner_rev2,synth_cells,48440
aligner_rev2,timed_endpoints,38899
aligner_rev2,wire_length_um,4.68318e+06
