name,figure,value
srme,bench_cycles_per_step,8
srme,bench_sustained_end_ns,1.54081e+06
srme,bench_sustained_start_ns,1.36696e+06
srme,cell_area_um2,592416
srme,core_area_um2,2.73962e+06
srme,die_area_um2,2.82885e+06
srme,excepted_endpoints,348
srme,exceptions,15
srme,hold_slack_ns,0.071252
srme,max_delays_ns,68.695
srme,msteps_per_s,14.3761
srme,period_ns,8.695
srme,power_mw,15.6721
srme,setup_slack_ns,0.418964
srme,synth_cells,40068
srme,timed_endpoints,13650
srme,wire_length_um,2.49333e+06
srme_eco,bench_cycles_per_step,8
srme_eco,bench_sustained_end_ns,1.54081e+06
srme_eco,bench_sustained_start_ns,1.36696e+06
srme_eco,cell_area_um2,592416
srme_eco,core_area_um2,2.73962e+06
srme_eco,die_area_um2,2.82885e+06
srme_eco,eco_cells_added_moved,0
srme_eco,excepted_endpoints,348
srme_eco,exceptions,15
srme_eco,hold_slack_ns,0.071252
srme_eco,max_delays_ns,68.695
srme_eco,msteps_per_s,14.3761
srme_eco,period_ns,8.695
srme_eco,power_mw,15.7066
srme_eco,setup_slack_ns,0.396739
srme_eco,synth_cells,40236
srme_eco,timed_endpoints,13674
srme_eco,wire_length_um,2.55615e+06
