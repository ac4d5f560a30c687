name,figure,value
ulmod,bench_cycles_per_sample,3.5
ulmod,cell_area_um2,1.2425e+06
ulmod,core_area_um2,3.47918e+06
ulmod,die_area_um2,3.56813e+06
ulmod,excepted_endpoints,222
ulmod,exceptions,26
ulmod,hold_slack_ns,0.062841
ulmod,max_delays_ns,49.3
ulmod,period_ns,9.3
ulmod,power_mw,96.9188
ulmod,setup_slack_ns,0.218238
ulmod,synth_cells,73363
ulmod,timed_endpoints,37235
ulmod,wire_length_um,4.6582e+06
