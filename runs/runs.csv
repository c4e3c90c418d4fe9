run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth_first_lane,synthesis,-0.80,-29.29,,,,142859,7452
synth_first_top,synthesis,-1.03,-67.49,,,,400919,25719
