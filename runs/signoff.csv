name,figure,value
elbe_trk,bench_concurrent_bursts,3
elbe_trk,bench_dropped_samples,0
elbe_trk,bench_lanes,3
elbe_trk,burst_shortfall,0
elbe_trk,cell_area_um2,614225
elbe_trk,core_area_um2,3.07624e+06
elbe_trk,die_area_um2,6.14881e+06
elbe_trk,excepted_endpoints,1361
elbe_trk,exceptions,16
elbe_trk,hold_slack_ns,0.092419
elbe_trk,max_delays_ns,27.518
elbe_trk,period_ns,7.518
elbe_trk,power_mw,25.338
elbe_trk,setup_slack_ns,0.186378
elbe_trk,synth_cells,23608
elbe_trk,timed_endpoints,25063
elbe_trk,wire_length_um,3.2579e+06
elbe_trk_eco,bench_concurrent_bursts,3
elbe_trk_eco,bench_dropped_samples,0
elbe_trk_eco,bench_lanes,3
elbe_trk_eco,burst_shortfall,0
elbe_trk_eco,cell_area_um2,565997
elbe_trk_eco,core_area_um2,3.07624e+06
elbe_trk_eco,die_area_um2,6.14881e+06
elbe_trk_eco,excepted_endpoints,1335
elbe_trk_eco,exceptions,16
elbe_trk_eco,hold_slack_ns,0.069426
elbe_trk_eco,max_delays_ns,27.518
elbe_trk_eco,period_ns,7.518
elbe_trk_eco,power_mw,44.8085
elbe_trk_eco,setup_slack_ns,0.177829
elbe_trk_eco,synth_cells,25558
elbe_trk_eco,timed_endpoints,23105
elbe_trk_eco,wire_length_um,3.10416e+06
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
trk_lane,power_mw,3.84863
trk_lane,setup_slack_ns,1.02836
trk_lane,synth_cells,7452
trk_lane,timed_endpoints,9010
trk_lane,wire_length_um,361759
