run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01_first_synthesis,synth,,,,,,8414,47836
r02_bank_halo,floorplan,,,,,,9107,
r03_scan_enable,detail_place,21.4,0.0,29.3,0.099,,9125,46119
r04_placement,detail_place,21.4,0.0,29.3,0.099,,9171,46263
r05_pilot_codes,detail_place,34.8,0.0,29.3,0.193,,9199,46548
r06_correlator_registers,detail_place,14.7,0.0,29.3,0.195,,9299,47650
r07_scan_stitch,scan_stitch,-103.5,-114.4,-9.8,,,9202,
r08_clock_tree,cts,7.9,0.0,-0.1,,,9918,
r09_routing,grt,0.1,0.0,2.1,0,,9985,
r09_routing_current_netlist,grt,19.0,0.0,4.7,0,,9940,
r09_routing,drt,,,,,18254,,
r10_shadow_gates,detail_place,38.0,0.0,29.4,,,9286,47423
r10_shadow_gates,cts,15.5,0.0,1.6,,,9922,
r11_clock_trunk,cts,13.4,0.0,2.4,,,,
r12_route_eco,final,10.6,0.0,0.8,0,0,,
r13_signoff,signoff,15.4,0.0,0.8,,0,7545,53855
r14_make_signoff,signoff,15.4,0.0,0.8,,0,7545,53855
r15_clock_eco,signoff,14.4,0.0,1.0,,0,7546,53856
r16_tree_calibration,cts,,,,,,,
r17_make_signoff,signoff,54.7,0.0,0.3,0,0,7460,53179
r18_make_signoff,signoff,60.3,0.0,0.5,0,18907,7462,53201
r18b_eco_rerun,signoff,60.3,0.0,0.5,0,0,7462,53201
r19_make_signoff,signoff,60.3,0.0,0.5,0,0,7462,53201
r20_second_host,grt,,,,0,,9799,
r20_second_host,drt,,,,,0,,
r20_second_host,eco_failed,57.5,0.0,-3.9,,,,
r22_release_interfered,eco,57.6,,1.0,,0,,56536
r23_release_1_0_1,final,57.6,0.0,1.0,,0,,56536
r24_release_slew,signoff_failed,54.2,0.0,0.1,,0,,56521
r25_eco_margin,signoff_pass,60.9,0.0,0.3,,0,,56524
r26_release_1_0_1,signoff_pass,60.9,0.0,0.3,,0,,56524
r24b_second_route,signoff_failed,55.3,0.0,-0.05,,0,,56535
r27_second_route_f11,signoff_pass,60.7,0.0,1.47,,0,,56538
r28_bank_clock_gates,signoff_pass,27.1,0.0,1.07,0,0,,53051
r29_release_attempt,eco_stopped,31.9,0.0,-2.8,0,0,,54675
r30_release_1_1,signoff_pass,33.9,0.0,2.24,0,0,20394,54689
r31_second_route_1_1,signoff_pass,36.2,0.0,0.71,,0,,54683
r32_rebuild_1_1,signoff_pass,33.9,0.0,2.24,0,0,20394,54689
r32_rev2_eco,signoff_fail_goal,35.4,0.0,0.46,,0,20394,54713
r33_rev2_held_route,signoff_fail_goal,31.7,0.0,1.20,,0,20394,54713
r34_rev2_no_held_guides,routing_shorts,,,,,14,20394,54713
r35_rev2_mends,signoff_pass,29.1,0.0,1.19,,0,20394,54782
