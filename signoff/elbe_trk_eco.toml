# Elbe-TRK chip, release 1.1: functional ECO on the release 1.0 layout

include = "signoff/elbe_trk.limits.toml"
design = "designs/elbe_trk_eco.json"
patience = 3

[files]
synth = "build/eco/synth/elbe_trk.v"
def = "build/pd/elbe_trk_eco/6_final.def"
gds = "build/pd/elbe_trk_eco/6_final.gds"

# The ECO starts from the release 1.0 routed chip. The cells under except are
# the old data cones of the FLL's error register, which the ECO stage sweeps
# (its list of removed cells, build/pd/elbe_trk_eco/reports/eco_changes.txt).
[frozen]
start = "build/pd/elbe_trk/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_25299_", "_25300_", "_25301_", "_25302_", "_25303_", "_25304_", "_25305_", "_25306_",
  "_25307_", "_25308_", "_25309_", "_25310_", "_25311_", "_25312_", "_25313_", "_25314_",
  "_25315_", "_25316_", "_25317_", "_25318_", "_25319_", "_25320_", "_25321_", "_25322_",
  "_25323_", "_25324_", "_25325_", "_25326_", "_25327_", "_25328_", "_25329_", "_25330_",
  "_25331_", "_25332_", "_25333_", "_25334_", "_25335_", "_25336_", "_25337_", "_25338_",
  "_25339_", "_25340_", "_25341_", "_25342_", "_25343_", "_25344_", "_25345_", "_25346_",
  "_25347_", "_25348_", "_25349_", "_25350_", "_25351_", "_25352_", "_25353_", "_25354_",
  "_25355_", "_25356_", "_25357_", "_25358_", "_25359_", "_25360_", "_25361_", "_25362_",
  "_25363_", "_25364_", "_25365_", "_25366_", "_25367_", "_25368_", "_25369_", "_25370_",
  "_25371_", "_25372_", "_25373_", "_25374_", "_25375_", "_25376_", "_25377_", "_25378_",
  "_25379_", "_25380_", "_25381_", "_25382_", "_25383_", "_25384_", "_25385_", "_25386_",
  "_25387_", "_25388_", "_25389_", "_25390_", "_25391_", "_25392_", "_25393_", "_25394_",
  "_25395_", "_25396_", "_25397_", "_25398_", "_25399_", "_25400_", "_25401_", "_25402_",
  "_25403_", "_25404_", "_25405_", "_25406_", "_25407_", "_25408_", "_25409_", "_25410_",
  "_25411_", "_25412_", "_25413_", "_25414_", "_25415_", "_25416_", "_25417_", "_25418_",
  "_25419_", "_25420_", "_25421_", "_25424_", "_25425_", "_25426_", "_25427_", "_25428_",
  "_25429_", "_25430_", "_25431_", "_25432_", "_25433_", "_25435_", "_25436_", "_25437_",
  "_25438_", "_25439_", "_25440_", "_25441_", "_25442_", "_25443_", "_25444_", "_25445_",
  "_25446_", "_25448_", "_25449_", "_25450_", "_25451_", "_25452_", "_25453_", "_25454_",
  "_25455_", "_25456_", "_25457_", "_25458_", "_25459_", "_25460_", "_25461_", "_25462_",
  "_25463_", "_25464_", "_25465_", "_25466_", "_25467_", "_25468_", "_25469_", "_25470_",
  "_25471_", "_25472_", "_25473_", "_25474_", "_25475_", "_25476_", "_25477_", "_25478_",
  "_25479_", "_25480_", "_25481_", "_25482_", "_25484_", "_25485_", "_25486_", "_25487_",
  "_25488_", "_25489_", "_25490_", "_25491_", "_25492_", "_25493_", "_25494_", "_25495_",
  "_25496_", "_25497_", "_25498_", "_25499_", "_25500_", "_25501_", "_25502_", "_25503_",
  "_25504_", "_25505_", "_25506_", "_25507_", "_25508_", "_25509_", "_25510_", "_25511_",
  "_25512_", "_25513_", "_25514_", "_25515_", "_25516_", "_25517_", "_25518_", "_25519_",
  "_25520_", "_25521_", "_25522_", "_25523_", "_25524_", "_25525_", "_25526_", "_25527_",
  "_25528_", "_25529_", "_25530_", "_25531_", "_25532_", "_25533_", "_25534_", "_25535_",
  "_25536_", "_25537_", "_25538_", "_25539_", "_25540_", "_25541_", "_25542_", "_25543_",
  "_25544_", "_25545_", "_25546_", "_25547_", "_25548_", "_25549_", "_25550_", "_25551_",
  "_25552_", "_25553_", "_25554_", "_25555_", "_25556_", "_25557_", "_25558_", "_25559_",
  "_25560_", "_25561_", "_25562_", "_25563_", "_25564_", "_25565_", "_25566_", "_25567_",
  "_25568_", "_25569_", "_25570_", "_25571_", "_25572_", "_25573_", "_25574_", "_25575_",
  "_25576_", "_25577_", "_25578_", "_25579_", "_25580_", "_25581_", "_25582_", "_25583_",
  "_25584_", "_25585_", "_25586_", "_25587_", "_25588_", "_25589_", "_25590_", "_25591_",
  "_25592_", "_25593_", "_25594_", "_25595_", "_25596_", "_25597_", "_25598_", "_25599_",
  "_25600_", "_25601_", "_25602_", "_25603_", "_25604_", "_25605_", "_25606_", "_25607_",
  "_25608_", "_25609_", "_25610_", "_25611_", "_25612_", "_25613_", "_25614_", "_25615_",
  "_25616_", "_25617_", "_25618_", "_25620_", "_25621_", "_25622_", "_25623_", "_25624_",
  "_25625_", "_25626_", "_25627_", "_25628_", "_25629_", "_25630_", "_25631_", "_25632_",
  "_25633_", "_25634_", "_25636_", "_25637_", "_25638_", "_25639_", "_25640_", "_25641_",
  "_25642_", "_25643_", "_25645_", "_25646_", "_25647_", "_25648_", "_25649_", "_25650_",
  "_25651_", "_25652_", "_25653_", "_25654_", "_25655_", "_25656_", "_25657_", "_25658_",
  "_25659_", "_25660_", "_25661_", "_25662_", "_25663_", "_25664_", "_25665_", "_25666_",
  "_25668_", "_25669_", "_25670_", "_25671_", "_25672_", "_25673_", "_25674_", "_25675_",
  "_25676_", "_25677_", "_25678_", "_25679_", "_25680_", "_25681_", "_25682_", "_25683_",
  "_25791_", "_25792_", "_25793_", "_25794_", "_25795_", "_25796_", "_25797_", "_25798_",
  "_25799_", "_25800_", "_25801_", "_25802_", "_25803_", "_25804_", "_25805_", "_25806_",
  "_25807_", "_25808_", "_25809_", "_25810_", "_25811_", "_25812_", "_25813_", "_25814_",
  "_25815_", "_25816_", "_25817_", "_25818_", "_25819_", "_25820_", "_25821_", "_25822_",
  "_25823_", "_25826_", "_25827_", "_25828_", "_25829_", "_25830_", "_25832_", "_25833_",
  "_25834_", "_25835_", "_25836_", "_25837_", "_25838_", "_25839_", "_25840_", "_25842_",
  "_25843_", "_25844_", "_25845_", "_25846_", "_25847_", "_25848_", "_25849_", "_25850_",
  "_25851_", "_25854_", "_25855_", "_25856_", "_25857_", "_25858_", "_25859_", "_25860_",
  "_25861_", "_25862_", "_25863_", "_25864_", "_25865_", "_25866_", "_25867_", "_25868_",
  "_25869_", "_25870_", "_25871_", "_25873_", "_25874_", "_25875_", "_25876_", "_25877_",
  "_25878_", "_25879_", "_25880_", "_25881_", "_25882_", "_25883_", "_25884_", "_25885_",
  "_25886_", "_25887_", "_25888_", "_25889_", "_25890_", "_25891_", "_25892_", "_25893_",
  "_25894_", "_25895_", "_25896_", "_25897_", "_25898_", "_25899_", "_25900_", "_25901_",
  "_25902_", "_25903_", "_25904_", "_25905_", "_25906_", "_25907_", "_25908_", "_25909_",
  "_25910_", "_25911_", "_25912_", "_25913_", "_25914_", "fanout4408", "fanout4409", "fanout4411",
  "rebuffer13068", "rebuffer13069", "rebuffer13441", "rebuffer8392", "rebuffer8394", "remap11811", "remap11812", "remap11813",
  "remap11814", "remap11876", "remap11877", "remap11878", "remap11879", "remap11880", "remap11881", "remap11882",
  "remap11883", "remap11884", "remap11885", "remap11892", "remap11893", "remap11894", "remap11895", "remap11896",
  "remap11897", "remap11981", "remap11982",
]
reason = "the cells removed are the old data cones of u_fll.error, which the ECO sweeps once the new cones drive the registers"

# Size of the change, estimated from the cone report before the first run:
# 809 cone cells, 44 spare groups of 9 cells, up to 600 repair cells and
# diodes; 523 cells of the old cones; about 1,100 to 1,400 nets routed again
[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Committed hand-off views of release 1.1, written again by make handoff-views before this run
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

# Pad views at each corner's core voltage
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

# The kit's pad cells and bond pads, whose abstracts a routed layout needs
[[macro]]
name = "sg13g2_io"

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
reason = "chip reset pin and the sample-path reset bit, asserted at once and released through a reset synchronizer in each domain"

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

# The release 1.0 gain range put back, caught by the bench's pull-in run
[[fault]]
name = "fll_gain_range_1p0"
patch = "eco/faults/fll_gain_range_1p0.patch"
fails = "bench"
