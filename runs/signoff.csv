name,figure,value
trk_lane,bench_concurrent_bursts,3
trk_lane,bench_dropped_samples,0
trk_lane,bench_lanes,3
trk_lane,cell_area_um2,184546
trk_lane,core_area_um2,260849
trk_lane,die_area_um2,269805
trk_lane,excepted_endpoints,0
trk_lane,exceptions,2
trk_lane,hold_slack_ns,0.050071
trk_lane,period_ns,7.518
trk_lane,power_mw,3.88562
trk_lane,setup_slack_ns,1.02836
trk_lane,synth_cells,7452
trk_lane,timed_endpoints,9010
trk_lane,wire_length_um,361759
