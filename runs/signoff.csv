name,figure,value
aligner,bench_iteration_cycles,15075
aligner,cell_area_um2,975717
aligner,core_area_um2,2.98456e+06
aligner,die_area_um2,3.06145e+06
aligner,die_aspect_ratio,1.49164
aligner,excepted_endpoints,326
aligner,exceptions,16
aligner,hold_slack_ns,0.068459
aligner,max_delays_ns,61.195
aligner,period_ns,8.695
aligner,power_mw,34.9969
aligner,setup_slack_ns,1.00073
aligner,synth_cells,40278
aligner,timed_endpoints,40145
aligner,wire_length_um,4.33864e+06
aligner_130,bench_iteration_cycles,15075
aligner_130,cell_area_um2,958361
aligner_130,core_area_um2,2.98456e+06
aligner_130,die_area_um2,3.06145e+06
aligner_130,die_aspect_ratio,1.49164
aligner_130,excepted_endpoints,324
aligner_130,exceptions,16
aligner_130,hold_slack_ns,0.051338
aligner_130,max_delays_ns,60.192
aligner_130,period_ns,7.692
aligner_130,power_mw,35.4516
aligner_130,setup_slack_ns,0.34428
aligner_130,synth_cells,40669
aligner_130,timed_endpoints,39875
aligner_130,wire_length_um,4.55461e+06
aligner_eco,bench_iteration_cycles,15075
aligner_eco,cell_area_um2,979600
aligner_eco,cells_moved_pct,0
aligner_eco,core_area_um2,2.98456e+06
aligner_eco,die_area_um2,3.06145e+06
aligner_eco,die_aspect_ratio,1.49164
aligner_eco,excepted_endpoints,326
aligner_eco,exceptions,16
aligner_eco,hold_slack_ns,0.07234
aligner_eco,max_delays_ns,61.195
aligner_eco,period_ns,8.695
aligner_eco,power_mw,35.0329
aligner_eco,setup_slack_ns,1.00337
aligner_eco,synth_cells,40408
aligner_eco,timed_endpoints,40148
aligner_eco,wire_length_um,4.35036e+06
aligner_rev2,bench_iteration_cycles,15075
aligner_rev2,cell_area_um2,975717
aligner_rev2,core_area_um2,2.98456e+06
aligner_rev2,die_area_um2,3.06145e+06
aligner_rev2,die_aspect_ratio,1.49164
aligner_rev2,excepted_endpoints,326
aligner_rev2,exceptions,16
aligner_rev2,hold_slack_ns,0.068459
aligner_rev2,max_delays_ns,61.195
aligner_rev2,period_ns,8.695
aligner_rev2,power_mw,34.9999
aligner_rev2,setup_slack_ns,1.00074
aligner_rev2,synth_cells,40408
aligner_rev2,timed_endpoints,40148
aligner_rev2,wire_length_um,4.34362e+06
