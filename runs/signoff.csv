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
tadley_pfs_rev2,bench_lock_cycles,4155
tadley_pfs_rev2,bench_words_per_cycle,1
tadley_pfs_rev2,cell_area_um2,7314.13
tadley_pfs_rev2,core_area_um2,19167.9
tadley_pfs_rev2,die_area_um2,20393.9
tadley_pfs_rev2,excepted_endpoints,852
tadley_pfs_rev2,exceptions,14
tadley_pfs_rev2,hold_slack_ns,0.001191
tadley_pfs_rev2,max_delays_ns,1
tadley_pfs_rev2,period_ns,1
tadley_pfs_rev2,power_mw,52.4065
tadley_pfs_rev2,setup_slack_ns,0.0291
tadley_pfs_rev2,synth_cells,48012
tadley_pfs_rev2,timed_endpoints,36424
tadley_pfs_rev2,wire_length_um,378120
