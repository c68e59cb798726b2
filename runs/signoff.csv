name,figure,value
tadley_pfs,bench_lock_cycles,4155
tadley_pfs,bench_words_per_cycle,1
tadley_pfs,cell_area_um2,7461.58
tadley_pfs,core_area_um2,19167.9
tadley_pfs,die_area_um2,20393.9
tadley_pfs,excepted_endpoints,848
tadley_pfs,exceptions,14
tadley_pfs,hold_slack_ns,0.000496
tadley_pfs,max_delays_ns,1
tadley_pfs,period_ns,1
tadley_pfs,power_mw,73.0282
tadley_pfs,setup_slack_ns,0.060343
tadley_pfs,synth_cells,48562
tadley_pfs,timed_endpoints,36380
tadley_pfs,wire_length_um,374300
