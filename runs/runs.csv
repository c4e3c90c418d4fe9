run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth_first_lane,synthesis,-0.80,-29.29,,,,142859,7452
synth_first_top,synthesis,-1.03,-67.49,,,,400919,25719
place_first_lane,placed and repaired,1.261,0,,,,175037,
place_first_lane,clock tree,1.231,0,,,,,
place_first_top,placed and repaired,0.478,0,,,,583785,
place_first_top,global route,0.237,0,,0,,583785,
