name,figure,value
ulmod,bench_cycles_per_sample,3.5
ulmod,cell_area_um2,1.25093e+06
ulmod,core_area_um2,3.47918e+06
ulmod,die_area_um2,3.56813e+06
ulmod,excepted_endpoints,224
ulmod,exceptions,26
ulmod,hold_slack_ns,0.022914
ulmod,max_delays_ns,49.3
ulmod,period_ns,9.3
ulmod,power_mw,94.9809
ulmod,setup_slack_ns,0.152919
ulmod,synth_cells,73717
ulmod,timed_endpoints,37229
ulmod,wire_length_um,4.3208e+06
ulmod_b,bench_cycles_per_sample,3.5
ulmod_b,cell_area_um2,1.25093e+06
ulmod_b,core_area_um2,3.47918e+06
ulmod_b,die_area_um2,3.56813e+06
ulmod_b,excepted_endpoints,224
ulmod_b,exceptions,26
ulmod_b,hold_slack_ns,0.022914
ulmod_b,max_delays_ns,49.3
ulmod_b,period_ns,9.3
ulmod_b,power_mw,94.8891
ulmod_b,setup_slack_ns,0.152919
ulmod_b,synth_cells,73624
ulmod_b,timed_endpoints,37229
ulmod_b,wire_length_um,4.32199e+06
