run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth_first_lane,synthesis,-0.80,-29.29,,,,142859,7452
synth_first_top,synthesis,-1.03,-67.49,,,,400919,25719
place_first_lane,placed and repaired,1.261,0,,,,175037,
place_first_lane,clock tree,1.231,0,,,,,
place_first_top,placed and repaired,0.478,0,,,,583785,
place_first_top,global route,0.237,0,,0,,583785,
route_lane,global route,1.121,0,,0,,183528,8965
route_lane,global route repaired,1.010,0,0.050,0,,184546,9169
route_lane,detailed route extracted,1.025,0,0.050,0,0,184546,9169
route_lane,sign-off,1.028,0,0.050,,0,184546,9169
route_top_first,sign-off,-0.228,-1.002,-2.016,,0,,
route_top,clock tree,0.235,0,0.100,,,,
route_top,global route repaired,0.339,0,0.101,0,,,
route_top,detailed route extracted,0.373,0,0.140,0,0,550790,36092
route_top,sign-off,0.256,0,0.088,,0,550790,36092
signoff_top,sign-off,0.105,0,0.088,,25,553560,
route_top_eco,ECO routed extracted (router),-1.762,-3.851,0.130,0,0,553628,36025
signoff_top3,sign-off,0.105,0,0.088,,3642911,553628,36025
flat_timing,flat timing all levels (sign-off parasitics),0.104,0,0.089,,,1107266,63532
signoff_top4,sign-off,0.105,0,0.088,,0,553628,36025
rebuild_lane,sign-off (clean checkout),1.028,0,0.050,,0,184546,9169
rebuild_top,sign-off (clean checkout),0.105,0,0.088,,0,553628,36025
route_top_samplebus,ECO routed extracted (router),-1.756,-3.770,0.148,0,0,556861,
signoff_top5,sign-off (kit bond pad; drc and lvs failed),0.178,0,0.069,,313,556861,
signoff_lane5,sign-off,1.028,0,0.050,,0,184546,9169
flat_timing_5,flat timing all levels (sign-off parasitics),0.177,0,0.069,,,,
signoff_top6,sign-off (final GDS),0.178,0,0.069,,0,556861,
release_lane,release sign-off (clean clone),1.028,0,0.050,,0,184546,9169
release_top,release sign-off (clean clone),0.178,0,0.069,,0,556861,
release_flat,flat timing all levels (release make checks),0.177,0,0.069,,,,
manifest_inputs,hand-off manifest by input content (lock and rebuilt),,,,,,,
eco_whole1,ECO first whole sign-off (FAIL: slack goals faults),-0.218,,0.069,,0,,
eco_whole2,ECO second whole sign-off with release bars (FAIL: electrical clocks),0.178,0,0.069,,0,,
eco_trial_skew,ECO with two clock delay buffers (copy of the build; electrical clocks slack frozen),0.178,0,0.069,,,,
eco_release_working,ECO whole sign-off with release bars (working build),0.178,0,0.069,,0,565512,37040
eco_flat,flat timing all levels on the ECO (make checks-eco),0.177,0,0.070,,,,
release11_lane,release 1.1 sign-off (clean clone),1.028,0,0.050,,0,184546,9169
release11_top10,release 1.1 run: release 1.0 chip sign-off (clean clone),0.178,0,0.069,,0,556861,
release11_eco,release 1.1 run: ECO sign-off (clean clone),0.178,0,0.069,,0,565512,37040
release11_flat,flat timing all levels (release 1.1 make checks-eco),0.177,0,0.070,,,,
loop_gain_study,FLL gain study on the basic case (release 1.1 model; 676 runs),,,,,,,
release11m_lane,release 1.1 make signoff in one command: lane (clean clone 9c38930),1.028,0,0.050,,0,184546,9169
release11m_top10,release 1.1 make signoff in one command: release 1.0 chip (clean clone 9c38930),0.178,0,0.069,,0,556861,
release11m_eco,release 1.1 make signoff in one command: ECO (clean clone 9c38930),0.178,0,0.069,,0,565512,37040
release11m_flat,flat timing all levels (release 1.1 make signoff in one command),0.177,0,0.070,,,,
power_10_rebuild,release 1.0 chip rebuilt at 7627f52: power only (top 33.13 mW),,,,,,,
r20_first_layout,release 2.0 first layout (clock leaves of 8): whole chip sign-off; clocks and goals failed,0.123,0,0.026,,0,570370,
r20_layout,release 2.0 layout (clock leaves of 4): chip sign-off timing power IR; 26.57 mW,0.110,0,0.084,,,580050,
r20_flat,flat timing all levels (release 2.0 layout),0.108,0,0.085,,,,
r20_attempt2,release 2.0 attempt 2 (gate copies with branch buffers): skew 0.646 ns and 22.92 mW from chip sign-off parasitics and power; slacks from the flow's routed timing,0.292,0,0.129,,,,
r20_attempt3,release 2.0 attempt 3 (routed clock balance): skew 0.521 ns and 23.29 mW from chip sign-off parasitics and power; slacks from the flow's routed timing,0.212,0,0.126,,,,
r20_final,release 2.0 final layout: whole chip sign-off (--record); skew 0.639 ns; 24.31 mW,0.278,0,0.095,,0,585135,
r20_final_flat,flat timing all levels (release 2.0 final layout),0.276,0,0.095,,,,
r20_release_lane,release 2.0 make signoff in one command: lane (clean clone 42b7edc),1.028,0,0.050,,0,184546,9169
r20_release_top,release 2.0 make signoff in one command: chip (clean clone 42b7edc); 24.31 mW; skew 0.639 ns,0.278,0,0.095,,0,585135,
r20_release_flat,flat timing all levels (release 2.0 make signoff in one command),0.276,0,0.095,,,,
unit_predictor,predictor unit testbench: 10099 loads and 10099 write-backs equal to the model (runs/unit_benches.rst),,,,,,,
unit_scheduler,scheduler unit testbench: 51 mismatches at the late cases over 55705 evaluations (erratum of release 2.0),,,,,,,
wrap_run,chip across the sample time wrap: 11 records equal to the model,,,,,,,
gaps_run,chip over 2525 ms from reset with gaps of 0.3 s and 1.8 s: 26 records equal; loads within 39.99 Hz,,,,,,,
scheduler_queue_r20,scheduler unit testbench on release 2.0's scheduler: 94 mismatches at 59 steps of the late cases over 55714 evaluations (runs/scheduler_queue.rst),,,,,,,
scheduler_queue,scheduler unit testbench on the queued late writes: BENCH PASS with 55714 evaluations and 19253 late writes equal to the model (runs/scheduler_queue.rst),,,,,,,
scheduler_queue_faults,scheduler unit faults on the queued late writes: 6 of 6 patches caught (runs/scheduler_queue.rst),,,,,,,
late_behind_late,chip bench run late_behind_late: 8 of 8 pairs pass on the queued scheduler and every pair fails on release 2.0 (runs/late_behind_late.rst),,,,,,,
sram_reset_r20,release 2.0 netlists fail the SRAM reset check; reset assertion timed at the SRAM pins -4.356 ns setup (runs/sram_reset.rst),,,,,,,
route_2p1_first,routed with the late write queue (router extraction),-0.122,,0.129,,0,,
route_2p1_eco_setup,ECO stage with setup repair (router extraction),0.010,,0.132,,0,,
route_2p1,release 2.1 RTL routed with the ECO stage (router extraction),0.226,,0.138,,0,,
release_2p1_lane,release run sign-off SIGNOFF PASS,1.028,,0.050,,0,184546,7452
release_2p1_chip,release run sign-off SIGNOFF PASS (22.66 mW),0.232,,0.090,,0,593713,23608
release_2p1_checks,release run make checks 11 passed 0 failed; skew 0.607 ns,0.232,,0.092,,,,
ci_2p1,make ci with an empty HOME: 19 passed 0 failed in 22 min,,,,,,,
ci_2p1_final,make ci with an empty HOME at c6afcdc: 19 passed 0 failed in 25 min,,,,,,,
ring_pad_views_chip,placed and routed with the 5 um core ring; sign-off record run,0.291,,0.086,,,594561,23608
release_2p2_lane,release run sign-off SIGNOFF PASS,1.028,,0.050,,0,184546,7452
release_2p2_chip,release run sign-off SIGNOFF PASS (22.48 mW),0.291,,0.086,,0,594561,23608
release_2p2_checks,release run make checks 11 passed 0 failed; skew 0.661 ns; TM2.bR no marker,0.242,,0.088,,,,
ci_2p2,make ci with an empty HOME at 85e15ba: 20 passed 0 failed in 29 min,,,,,,,
ci_2p2_docs,make ci with an empty HOME at 2312c0d: 20 passed 0 failed in 27 min,,,,,,,
balance_2p2_cause,release 2.2 results read again: lanes 0 and 1 without a delay cell; lane view 0.05 ns early; skew 0.661 ns,,,,,,,
balance_a,route-top with the buffer steps and a second balance in the ECO stage: skew 0.631 ns (flow's parasitics),,,,,,,
balance_b,balance A with changes moved over 10 um undone: skew 0.633 ns (flow's parasitics),,,,,,,
balance_c,balance A with changes moved over 25 um undone (kept): skew 0.468 ns (flow's parasitics); slacks of the flow's final report,0.104,0.000,0.127,,0,,
balance_d,balance C with a new cell and a size change for every group: skew 0.497 ns (flow's parasitics),,,,,,,
balance_e,balance D in three passes: skew 0.538 ns (flow's parasitics),,,,,,,
balance_f,balance E with passes after each undo and no buf_16 branch: skew 0.616 ns (flow's parasitics),,,,,,,
balance_g,balance C with D's combination beyond 0.05 ns: groups to 3.080 ns; skew not read,,,,,,,
balance_c_timing,sign-off timing group on balance C: PASS; skew 0.470 ns (sign-off parasitics),0.186,,0.092,,,,
balance_c_record,sign-off record run on balance C: 25.34 mW,0.186,,0.092,,,614225,23608
clock_report_2p2,make clock-report on release 2.2's results with the limit 0.470 ns: FAIL at 0.661 ns,,,,,,,
balance_h,balance C without buf_16 branch buffers (scratch folder): skew 0.499 ns (flow's parasitics),0.103,0.000,0.118,,0,,
release_2p3_first,first release run at 8cf95c1: both sign-offs SIGNOFF PASS; make checks 10 passed 1 failed (clock report compared the unrounded skew),0.186,,0.092,,0,614225,23608
release_2p3_lane,release run sign-off SIGNOFF PASS,1.028,,0.050,,0,184546,7452
release_2p3_chip,release run sign-off SIGNOFF PASS (25.34 mW),0.186,,0.092,,0,614225,23608
release_2p3_checks,release run make checks 11 passed 0 failed; skew 0.470 ns; antenna and TM2.bR no marker,0.186,,0.093,,,,
ci_2p3_docs,make ci with an empty HOME at 067b927: 20 passed 0 failed in 24 min,,,,,,,
ci_2p3,make ci with an empty HOME at 623566e: 20 passed 0 failed in 25 min,,,,,,,
