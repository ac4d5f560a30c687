name,figure,value
ulmod,bench_cycles_per_sample,3.5
ulmod,cell_area_um2,1.19585e+06
ulmod,core_area_um2,3.47918e+06
ulmod,die_area_um2,3.56813e+06
ulmod,excepted_endpoints,210
ulmod,exceptions,26
ulmod,hold_slack_ns,0.043374
ulmod,max_delays_ns,49.3
ulmod,period_ns,9.3
ulmod,power_mw,67.7323
ulmod,setup_slack_ns,0.012426
ulmod,synth_cells,63074
ulmod,timed_endpoints,40990
ulmod,wire_length_um,3.89282e+06
ulmod_b,bench_cycles_per_sample,3.5
ulmod_b,cell_area_um2,1.19585e+06
ulmod_b,core_area_um2,3.47918e+06
ulmod_b,die_area_um2,3.56813e+06
ulmod_b,excepted_endpoints,210
ulmod_b,exceptions,26
ulmod_b,hold_slack_ns,0.043374
ulmod_b,max_delays_ns,49.3
ulmod_b,period_ns,9.3
ulmod_b,power_mw,67.6433
ulmod_b,setup_slack_ns,0.012424
ulmod_b,synth_cells,63004
ulmod_b,timed_endpoints,40990
ulmod_b,wire_length_um,3.89409e+06
