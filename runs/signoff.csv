name,figure,value
ulmod,bench_cycles_per_sample,3.5
ulmod,cell_area_um2,1.19389e+06
ulmod,core_area_um2,3.47918e+06
ulmod,die_area_um2,3.56813e+06
ulmod,excepted_endpoints,208
ulmod,exceptions,26
ulmod,hold_slack_ns,0.038384
ulmod,max_delays_ns,49.3
ulmod,period_ns,9.3
ulmod,power_mw,67.4124
ulmod,setup_slack_ns,0.071636
ulmod,synth_cells,63096
ulmod,timed_endpoints,40843
ulmod,wire_length_um,3.93555e+06
ulmod_b,bench_cycles_per_sample,3.5
ulmod_b,cell_area_um2,1.19389e+06
ulmod_b,core_area_um2,3.47918e+06
ulmod_b,die_area_um2,3.56813e+06
ulmod_b,excepted_endpoints,208
ulmod_b,exceptions,26
ulmod_b,hold_slack_ns,0.038384
ulmod_b,max_delays_ns,49.3
ulmod_b,period_ns,9.3
ulmod_b,power_mw,67.3205
ulmod_b,setup_slack_ns,0.071637
ulmod_b,synth_cells,63141
ulmod_b,timed_endpoints,40843
ulmod_b,wire_length_um,3.93657e+06
