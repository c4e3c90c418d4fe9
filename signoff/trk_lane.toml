# Elbe-TRK correlator lane

include = "signoff/trk_lane.limits.toml"
design = "designs/trk_lane.json"

[files]
synth = "build/synth/trk_lane/trk_lane.v"
def = "build/pd/trk_lane/6_final.def"
gds = "build/pd/trk_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_lane_shift.sdc"]

# The chip bench that tests the lane holds the SRAMs and pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets shared with the chip, from the mean clock arrival at the lane registers
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["load_*", "fll_ack", "fll_corr_*", "res_ready", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["fll_req", "fll_mode", "fll_first", "fll_dump_*", "res_valid", "res_freq*", "res_phase*", "res_peak_*", "busy", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the clock gates' test enables are scan_en"

# Design review findings put back in the lane, each caught by the bench or the floorplan check
[[fault]]
name = "nco_rate_whole_lsb"
patch = "tests/faults/nco_rate_whole_lsb.patch"
fails = "bench"

[[fault]]
name = "gate_enable_from_ctrl"
patch = "tests/faults/gate_enable_from_ctrl.patch"
fails = "bench"

# Resynthesize and place the lane from the patched sources
[[fault]]
name = "clock_gate_test_enable_low"
patch = "tests/faults/clock_gate_test_enable_low.patch"
build = "make -B build/pd/trk_lane/2_place_global.odb"
command = "make check-floorplan"
says = "FAIL  test enable of"
needs = ["build/pd/elbe_trk/3_place.def", "build/pd/trk_lane/4_clock.def"]

[[fault]]
name = "scan_one_segment"
patch = "tests/faults/scan_one_segment.patch"
build = "make -B build/pd/trk_lane/2_place_global.odb"
command = "make check-floorplan"
says = "FAIL  chain 1 from scan_in[1]"
needs = ["build/pd/elbe_trk/3_place.def", "build/pd/trk_lane/4_clock.def"]
