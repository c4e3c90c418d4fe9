# Elbe-TRK chip

include = "signoff/elbe_trk.limits.toml"
design = "designs/elbe_trk.json"
patience = 3

[files]
synth = "build/synth/elbe_trk/elbe_trk.v"
def = "build/pd/elbe_trk/6_final.def"
gds = "build/pd/elbe_trk/6_final.gds"

# Committed hand-off views, written again by make handoff-views before this
# run. The lane's are unchanged since release 1.0.
[[rebuilt]]
committed = "handoff/trk_lane.lef"
built = "build/handoff/trk_lane.lef"

[[rebuilt]]
committed = "handoff/trk_lane_slow_1p08V_125C.lib"
built = "build/handoff/trk_lane_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/trk_lane_typ_1p20V_25C.lib"
built = "build/handoff/trk_lane_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/trk_lane_fast_1p32V_m40C.lib"
built = "build/handoff/trk_lane_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/elbe_trk_func.sdc"
built = "build/handoff/elbe_trk_func.sdc"

[[rebuilt]]
committed = "handoff/elbe_trk_shift.sdc"
built = "build/handoff/elbe_trk_shift.sdc"

[[rebuilt]]
committed = "handoff/elbe_trk_scan.txt"
built = "build/handoff/elbe_trk_scan.txt"

[[rebuilt]]
committed = "handoff/elbe_trk_pads.csv"
built = "build/handoff/elbe_trk_pads.csv"

[[rebuilt]]
committed = "handoff/elbe_trk_bond_wires.csv"
built = "build/handoff/elbe_trk_bond_wires.csv"

[[rebuilt]]
committed = "handoff/MANIFEST"
built = "build/handoff/MANIFEST"

[[mode]]
name = "func"
sdc = ["constraints/elbe_trk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbe_trk_shift.sdc"]

# Pad views at each corner's core voltage, from which the bench also takes
# the pad cells' models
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

# The kit's pad cells and bond pads, whose abstracts a routed layout needs.
# The pad cells' Liberty is the corners' above alone: an empty lib keeps
# the kit's views for the higher core voltages (1.35, 1.5 and 1.65 V),
# which define the same cells, out of every corner.
[[macro]]
name = "sg13g2_io"
lib = {}

[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "trk_lane"
lef = "build/pd/trk_lane/trk_lane.lef"
gds = "build/pd/trk_lane/6_final.gds"
lib = { slow = "build/pd/trk_lane/trk_lane_slow_1p08V_125C.lib", typical = "build/pd/trk_lane/trk_lane_typ_1p20V_25C.lib", fast = "build/pd/trk_lane/trk_lane_fast_1p32V_m40C.lib" }
report = "build/signoff/trk_lane/report.json"

# Output pads see the board's 10 pF, above their Liberty limit of 2.1 pF and inside their tables (to 15 pF)
[[timing.macro_pin]]
name = ["u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_status_*.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board load of 10 pF is set by the specification and lies within the pad's delay tables, which reach 15 pF"

# Sample path FIFO pointers and error counts
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.overflow_gray", "u_sample_capture.overrange_gray"]
reason = "Gray-coded FIFO pointers and saturating counts, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entries"]
reason = "FIFO words, read only below the synchronized write pointer"

# SPI frame handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.frame_toggle"]
reason = "frame request toggle into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi.frame"]
reason = "frame register, read by the core once the synchronized toggle changes and held until the next frame ends"

[[crossing]]
scheme = "static"
from = ["u_regs.response"]
reason = "read response, written by the core at least 400 ns before the next frame shifts it out and held through that frame"

# Resets and 1PPS
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regs.sample_reset"]
reason = "chip reset pin and the sample-path reset bit, each into two-stage reset synchronizers only. The core synchronizer takes both edges of rst_n at clk, so the core registers, those that drive the track-state and history SRAMs among them, clear after a clock edge. The FLL's own core synchronizer and the sample-path and lane synchronizers assert at once and release through their stages, and the registers that they clear drive none of those SRAMs"

[[crossing]]
scheme = "other"
from = ["u_reset_core.stage_2"]
reason = "synchronized core reset, which clears the SPI frame register and toggle. Its release is not synchronized to spi_sclk but is safe, because the host starts no frame within 50 ns of rst_n rising and cuts short a frame that the reset interrupts (Elbe-TRK interface, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "1PPS pin into a two-flop synchronizer"

# Scan inputs in functional use
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["gen_lane[*].u_lane.scan_in"]
reason = "the tester holds the scan inputs still in functional use, and inside the lane they reach only the scan multiplexer of its first flip-flop, which scan_en = 0 deselects"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched through the lanes after the floorplan"

# Design review findings put back, each caught by the bench or a project check
[[fault]]
name = "load_path_register"
patch = "tests/faults/load_path_register.patch"
fails = "bench"

[[fault]]
name = "spi_frame_cs_reset"
patch = "tests/faults/spi_frame_cs_reset.patch"
fails = "bench"

[[fault]]
name = "sample_reset_keeps_slots"
patch = "tests/faults/sample_reset_keeps_slots.patch"
fails = "bench"

[[fault]]
name = "scan_ignores_track_valid"
patch = "tests/faults/scan_ignores_track_valid.patch"
fails = "bench"

[[fault]]
name = "late_track_not_advanced"
patch = "tests/faults/late_track_not_advanced.patch"
fails = "bench"

[[fault]]
name = "state_write_keeps_points"
patch = "tests/faults/state_write_keeps_points.patch"
fails = "bench"

[[fault]]
name = "state_write_in_flight"
patch = "tests/faults/state_write_in_flight.patch"
fails = "bench"

[[fault]]
name = "time_in_core_cycles"
patch = "tests/faults/time_in_core_cycles.patch"
fails = "bench"

[[fault]]
name = "scan_reads_in_flight"
patch = "tests/faults/scan_reads_in_flight.patch"
fails = "bench"

[[fault]]
name = "history_offsets_not_moved"
patch = "tests/faults/history_offsets_not_moved.patch"
fails = "bench"

[[fault]]
name = "late_dropped_behind_late"
patch = "tests/faults/late_dropped_behind_late.patch"
fails = "bench"

# The release 1.0 gain range put back, caught by the pull-in run after overflow
[[fault]]
name = "fll_gain_range_1p0"
patch = "tests/faults/fll_gain_range_1p0.patch"
fails = "bench"

# Resynthesize and place the top from the patched RTL, keeping the lane's views
[[fault]]
name = "spi_reset_in_shift"
patch = "tests/faults/spi_reset_in_shift.patch"
build = "make -B synth-top && make build/pd/elbe_trk/2_place_global.odb -o build/pd/trk_lane/trk_lane.lef -o build/pd/trk_lane/trk_lane_slow_1p08V_125C.lib"
command = "make scan-flush-top CHECK_TOP_DB=build/pd/elbe_trk/2_place_global.odb"
says = "SCAN FAIL"
needs = ["build/pd/elbe_trk/2_place_global.odb", "build/pd/trk_lane/6_final.odb", "build/pd/trk_lane/trk_lane_slow_1p08V_125C.lib"]

# Chip power at the workload, typical corner, lanes included: in a whole
# run each lane counts with the power of its own sign-off (3.849 mW). Release
# 1.0 drew 44.79 mW, of which the three lanes 11.55 mW and the top 33.2 mW.
# Gating 80% of the top's 3,796 flip-flops at 5% enable takes their clock
# pin power from 20.5 to about 6 mW and halves the 11.3 mW of tree below the
# gates, for about 1 mW in the gates themselves, so the top comes to about
# 14 mW and the chip to about 26 mW. The goal keeps 4 mW of that estimate's
# margin, so the top may draw at most 18.45 mW.
[[goal]]
figure = "power_mw"
max = 30.0
