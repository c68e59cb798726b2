run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01_first_synthesis,synth,,,,,,8414,47836
r02_bank_halo,floorplan,,,,,,9107,
r03_scan_enable,detail_place,21.4,0.0,29.3,0.099,,9125,46119
r04_placement,detail_place,21.4,0.0,29.3,0.099,,9171,46263
r05_pilot_codes,detail_place,34.8,0.0,29.3,0.193,,9199,46548
r06_correlator_registers,detail_place,14.7,0.0,29.3,0.195,,9299,47650
