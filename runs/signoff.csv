name,figure,value
ulmod,bench_cycles_per_sample,3.5
ulmod,cell_area_um2,1.21341e+06
ulmod,core_area_um2,3.47918e+06
ulmod,die_area_um2,3.56813e+06
ulmod,excepted_endpoints,192
ulmod,exceptions,22
ulmod,hold_slack_ns,-0.373819
ulmod,max_delays_ns,49.3
ulmod,period_ns,9.3
ulmod,power_mw,97.5698
ulmod,setup_slack_ns,-1.3638
ulmod,synth_cells,72891
ulmod,timed_endpoints,37703
ulmod,wire_length_um,4.42617e+06
