Elbe-TRK hand-off notes
=======================

Elbe-TRK is a LEO Doppler tracking bank in IHP SG13G2. Complex baseband at
80 MSps enters on the west pads, crosses into the 133 MHz core and feeds
three hardened correlator lanes (``trk_lane``), which share a
frequency-locked loop, a 256-track table in seven SRAMs and an SPI host
port. The die is 2,479.68 um square with a 56-pad ring for a 56-lead QFN.
These notes are for you if you place the chip in its package and on a board,
or if you test it. The function is in the Elbe-TRK specification, and what
you see at the pins and registers is in the Elbe-TRK interface.

Release
-------

These notes are for release 2.3, the signed-off design. It keeps release
2.2's RTL, pads, outline, floorplan, core rings and lane layout. Its routed
clock balance brings the core clock skew over all levels to 0.470 ns, where
release 2.2's layout gave 0.661 ns, and the lane's timing views are written
from wires extracted as the sign-off extracts them, so their numbers differ
from release 2.2's views of the same lane layout (Elbe-TRK release notes,
section Release 2.3). Release 2.2 kept its two core rings 5 um apart, the
kit's space beside a TopMetal2 line wider than 5 um (rule TM2.bR), and its
chip sign-off reads one Liberty view of each pad cell at each corner.
Release 2.1 fixed two faults of the top's RTL that releases 1.0 to 2.0
share: the scheduler queues its late writes instead of dropping a late
outcome behind another track's late write, and the core reset asserts at a
clock edge and closes the enables of the track-state and history SRAMs, so
that a chip reset that meets a table write leaves every track's words whole
(Elbe-TRK release notes, section Release 2.1). Release 2.0 clocked the top's
register banks through gates and rebuilt the chip's clock tree around them,
and the SPI port takes no host frame until the third core clock edge after a
chip reset. The lane's (``trk_lane``) GDS, LEF and netlist are release
1.0's, byte for byte.

Release 2.3 was built with ``make -j2 handoff-views`` in a fresh clone with
an empty build folder and signed off there at the release commit
(runs/release_2p3.rst). The GDS is written
without dates, so the views' SHA-256 in ``handoff/MANIFEST`` repeat from a
clean build.

=======================  ==============================================
item                     value
=======================  ==============================================
release 2.3 commit       ``623566e``, in full
                         ``623566e28b555d79efcbb2d9e1bea39588ecbbed``
release 2.2 commit       ``85e15ba0be782d0965eab2952eae636b62c259a9``
release 2.1 commit       ``2f0edeab0e6f020d7f3604898dd8971f72a23855``
release 2.0 commit       ``42b7edc8d8e27c92d17ed18af98d3852df82dccf``
release 1.1 commit       ``9c38930``, with the build inputs of
                         ``70632e8``
release 1.0 commit       ``87fef87fc1056e7836a382920ce585bf23207bc2``
make targets             ``make -j2 handoff-views``, then ``make
                         signoff THREADS=8 SIGNOFF_FLAGS=--release``
sign-off command         signoff 1.6d
tool versions            implementation tools as listed in
                         ``tools/README.rst``, section Versions;
                         OpenROAD 26Q2, KLayout 0.30.8, Verilator 5.046
=======================  ==============================================

Releases 1.0 to 2.2 are rebuilt from a checkout of their commits with
the same targets (runs/release.rst, runs/release_1p1.rst,
runs/release_2p0.rst, runs/release_2p1.rst, runs/release_2p2.rst).

The implementation tools, their versions and the step that each of them
runs are listed in ``tools/README.rst``.

Delivered views
---------------

``make handoff`` collects the signed-off views of both levels into
``build/handoff/`` and writes a manifest with the SHA-256 of each file. The
small views, such as the pad list and the scan description, are also
committed under ``handoff/``.

=================================  ===========================================================
view                               contents
=================================  ===========================================================
chip GDS                           final layout with pad ring, bond pads, seal ring and fill
chip netlist                       routed netlist of ``elbe_trk``, lanes and SRAMs as macros
chip SPEF                          extracted parasitics at slow_1p08V_125C, typ_1p20V_25C
                                   and fast_1p32V_m40C
chip SDC                           functional mode and scan shift mode
lane GDS and LEF                   layout and abstract of ``trk_lane``
lane Liberty                       timing view at each of the three corners
lane netlist                       routed netlist of ``trk_lane``
pad list                           pad number, pin, direction, side and instance of all 56 pads
bonding diagram                    pad to lead bonds (pad *n* is bonded to lead *n*) on the
                                   recommended 7 x 7 mm QFN at 0.4 mm pitch (assumed), with
                                   each wire's length and angle in a table of its own
interface budget table             each interface's budget and its flat slack at both corners
sign-off reports                   the whole sign-off report of each level
scan description                   chains, their ports, lengths and the order of segments
manifest                           every file with its size and SHA-256
=================================  ===========================================================

The chip's views only make sense together with the lane's, because the chip
netlist and GDS instantiate ``trk_lane`` three times. The SRAMs
(RM_IHPSG13_1P_256x64_c2_bm_bist and RM_IHPSG13_1P_256x48_c2_bm_bist) and
the pad cells (sg13g2_io) are the kit's own, and you take their views from
the PDK.

Sign-off state
--------------

The lane and the chip of release 2.3 pass the sign-off command's release
bars. The pending list holds one row of the project's own: the core clock
skew misses its 0.45 ns budget (runs/clock_balance.rst).

===========================  ==================================  ==================================  ==============================
figure                       release 2.3                         release 2.2                         run (release 2.3)
===========================  ==================================  ==================================  ==============================
lane, release sign-off       SIGNOFF PASS, 29 checks             the same                            release run
chip, release sign-off       SIGNOFF PASS, 33 checks             the same                            release run
setup slack, core clock      lane +1.028 ns, chip +0.186 ns      lane +1.028 ns, chip +0.291 ns      both sign-offs
hold slack, fast corner      lane +0.050 ns, chip +0.092 ns      lane +0.050 ns, chip +0.086 ns      both sign-offs
flat timing, all levels      setup +0.186 ns, hold +0.093 ns     setup +0.242 ns, hold +0.088 ns     ``make checks``
reset at the table SRAMs     enables closed, setup +2.132 ns;    enables closed, setup +2.132 ns;    ``make checks`` (flat timing)
                             earliest change hold +0.979 ns      earliest change hold +0.906 ns
clock gating checks          setup +0.728 ns, hold +0.259 ns     setup +0.52                         0 ns, hold +0.331 ns
                                                                                                     ``make gating-paths``
core clock skew, all levels  0.470 ns (budget 0.45 ns, pending)  0.661 ns (budget 0.45 ns, pending)  ``make checks`` (clock report)
DRC and LVS                  clean at both levels                the same                            both sign-offs
TM2.bR, chip                 no marker                           the same                            ``make tm2-wide-space``
stricter antenna deck        no marker in 31 rules               the same                            ``make antenna-strict``
power, workload, typical     chip 25.34 mW, each lane 3.849 mW   chip 22.48 mW, each lane 3.849 mW   both sign-offs
static IR drop, both levels  0.18% VDD, 0.20% VSS                0.16% VDD, 0.19% VSS                ``make checks``
===========================  ==================================  ==================================  ==============================

The figures of releases 1.0 to 2.0 are in the Elbe-TRK release notes;
runs/eco.rst sets 1.0 and 1.1 side by side.

Note that the chip's DRC treats the lane, the SRAMs, the pad cells and the
bond pads as black boxes. The lane is checked in its own run, and 747
markers where a bond pad meets its I/O cell fall inside those boxes and
are not counted.

Spare cells
-----------

The chip's core carries 46 spare cell groups for a later fix in the metal
layers alone. The lanes carry
none. Each group is named ``spare_N`` (N = 0 to 45) and holds nine cells,
named ``spare_N_ROLE``:

========  ================  =========================================
role      cell              connection
========  ================  =========================================
``ff0``   sg13g2_dfrbpq_1   D, CLK and RESET_B tied low, Q open
``ff1``   sg13g2_dfrbpq_1   D, CLK and RESET_B tied low, Q open
``nand``  sg13g2_nand2_1    inputs tied low, output open
``nor``   sg13g2_nor2_1     inputs tied low, output open
``inv0``  sg13g2_inv_1      input tied low, output open
``inv1``  sg13g2_inv_1      input tied low, output open
``mux``   sg13g2_mux2_1     inputs and select tied low, output open
``aoi``   sg13g2_a21oi_1    inputs tied low, output open
``tie``   sg13g2_tielo      drives every input of the group
========  ================  =========================================

The 414 cells have 7,261.2 um2 of area, 1.25% of the top's logic, and are
on no scan chain. Every point of the top's logic lies within 227.5 um of a
group. To use a spare cell, cut its input from the group's tie net and
connect it in the metal layers; the flip-flops are held in reset until
their RESET_B is connected. The table gives the span of each group's cell
origins in the chip's coordinates and the distance from its tie cell to
its farthest cell. It is written by ``make spare-table``
(``scripts/spare_table.py``) from the chip's spare report after placement.

========  ======================  ======================  ===========================
group     x of cell origins (um)  y of cell origins (um)  farthest cell from tie (um)
========  ======================  ======================  ===========================
spare_0   367.7 to 396.5          491.4 to 499.0          28.8
spare_1   377.3 to 396.5          888.3 to 903.4          19.6
spare_2   385.0 to 396.5          1141.6 to 1160.5        15.4
spare_3   385.0 to 395.5          1387.3 to 1398.6        8.1
spare_4   367.7 to 396.5          1787.9 to 1799.3        29.3
spare_5   367.7 to 395.5          2048.8 to 2056.3        27.8
spare_6   888.0 to 927.4          510.3 to 514.1          39.4
spare_7   944.6 to 987.8          824.0 to 835.4          43.4
spare_8   948.0 to 987.4          1152.9 to 1152.9        39.4
spare_9   888.5 to 930.2          1462.9 to 1478.0        41.8
spare_10  907.7 to 947.0          1731.2 to 1731.2        39.4
spare_11  888.0 to 927.4          2094.1 to 2094.1        39.4
spare_12  1128.0 to 1167.4        612.4 to 612.4          39.4
spare_13  1167.8 to 1207.7        808.9 to 820.3          39.8
spare_14  1183.2 to 1226.9        1171.8 to 1175.6        43.7
spare_15  1086.7 to 1126.6        1508.2 to 1515.8        38.1
spare_16  1167.8 to 1206.2        1750.1 to 1753.9        38.6
spare_17  1227.8 to 1267.2        2014.7 to 2014.7        39.4
spare_18  1428.0 to 1467.4        533.0 to 533.0          39.4
spare_19  1468.3 to 1506.2        869.4 to 880.7          39.6
spare_20  1479.8 to 1513.9        1183.1 to 1202.0        25.6
spare_21  1447.7 to 1489.4        1391.0 to 1394.8        41.8
spare_22  1447.7 to 1487.0        1750.1 to 1753.9        39.5
spare_23  1488.0 to 1527.4        1973.2 to 1973.2        39.4
spare_24  1767.8 to 1807.2        533.0 to 533.0          39.4
spare_25  1788.0 to 1827.4        873.2 to 873.2          39.4
spare_26  1837.9 to 1891.2        1134.0 to 1152.9        53.3
spare_27  1807.7 to 1849.4        1496.9 to 1504.4        41.8
spare_28  1827.8 to 1867.2        1731.2 to 1731.2        39.4
spare_29  1807.7 to 1847.0        1973.2 to 1973.2        39.4
spare_30  2088.0 to 2114.4        570.8 to 578.3          26.4
spare_31  2047.7 to 2087.0        873.2 to 873.2          39.4
spare_32  2021.8 to 2074.6        1152.9 to 1152.9        52.8
spare_33  2067.8 to 2104.3        1496.9 to 1500.7        36.7
spare_34  2047.7 to 2087.0        1772.8 to 1772.8        39.4
spare_35  2047.7 to 2087.0        1973.2 to 1973.2        39.4
spare_36  648.0 to 687.4          1527.1 to 1527.1        39.4
spare_37  687.8 to 727.2          952.6 to 952.6          39.4
spare_38  1188.0 to 1227.4        374.2 to 374.2          39.4
spare_39  1620.5 to 1669.4        1561.1 to 1572.5        49.5
spare_40  1608.0 to 1649.3        1330.6 to 1334.3        41.5
spare_41  1608.0 to 1646.9        1107.5 to 1118.9        39.1
spare_42  1248.0 to 1287.4        1349.5 to 1357.0        39.4
spare_43  1287.8 to 1324.8        990.4 to 994.1          37.0
spare_44  1608.0 to 1647.4        672.8 to 672.8          39.4
spare_45  1025.8 to 1067.0        1270.1 to 1281.4        39.5
========  ======================  ======================  ===========================

The placement of the groups is described, with a picture, in the Elbe-TRK
floorplan, section Spare cells.

Operating modes
---------------

The chip has two modes. The constraints time each of them in its own SDC.

==================  ===========  =========  ============================================
mode                scan_mode    scan_en    clocks
==================  ===========  =========  ============================================
functional          0            0          ``clk`` 133 MHz (7.518 ns), ``samp_clk``
                                            80 MHz, ``spi_sclk`` up to 20 MHz
scan shift          1            1          every register on the ``clk`` pad at
                                            25 MHz (40 ns)
==================  ===========  =========  ============================================

In functional use you must hold ``scan_en`` and ``scan_mode`` low.

To enter scan shift, drive ``scan_mode`` = 1 and ``scan_en`` = 1 and run
the tester clock on ``clk``. The clock muxes then put the sample and SPI
registers on ``clk``, and ``scan_mode`` holds every reset inactive,
including the SPI reset from ``spi_cs_n``. Both clock gates of every lane
are enabled by ``scan_en`` through their test enable. The constraints let
the tester's inputs change up to 10 ns after the rising edge of ``clk`` and
expect the outputs to be valid 10 ns before the next rising edge, with a
minimum delay of 0 ns on both.

There are four chains, from ``scan_in[k]`` to ``scan_out[k]`` on the south
pads. Chain *k* passes through segment *k* of lane 0, lane 1 and lane 2 in
turn and then through its share of the top's flip-flops.

==========================  ======================
item                        flip-flops
==========================  ======================
lane segment                459
top share of a chain        1,076 or 1,077
chain                       2,453 or 2,454
all chains                  9,813
==========================  ======================

``make scan-flush`` shifts a pattern through every chain of the routed
netlists, and it passed on the signed-off chip (runs/flat_timing.rst).
Only the shift mode is timed. A capture cycle, with ``scan_en`` = 0 while
``scan_mode`` = 1, is not a constrained mode, and the project has generated
no test patterns for it. The SRAMs' BIST ports are tied inactive, so the
SRAMs can be reached only through the host's track commands.

Reset and power-up
------------------

The project's documents give no order for the core and I/O supplies. After
both supplies are up, bring the chip out of reset as follows.

1. Hold ``rst_n`` low for at least 100 ns with ``clk`` and ``samp_clk``
   running.
2. Release ``rst_n``. Each clock domain leaves reset two edges of its own
   clock later. The first sample counted (sample time 0) is the one taken
   at the third rising edge of ``samp_clk`` after ``rst_n`` rises.
3. Configure the chip over SPI, write the state of each track and set its
   valid bit, then set the scheduler enable (CTRL[1]).

The chip reset clears every register, the track-valid vector and the FIFOs
but not the SRAMs, whose contents are undefined after power-up. The core
takes the reset at the second or third ``clk`` edge after ``rst_n`` falls,
so ``clk`` must run whenever you reset the chip, and a track-table write
that the reset meets is either done in full or not started. No track is
scanned until you set its valid bit, so you must write a track's state
before you make it valid. The other resets, their minimum lengths and what
each clears are in the Elbe-TRK interface, section Resets, and the
behaviour of each clock domain is in the Elbe-TRK specification, section
Clocks and resets.

SPI host
--------

The host port is an SPI mode 0 slave on ``spi_sclk``, ``spi_cs_n``,
``spi_mosi`` and ``spi_miso``, with frames of 40 clock cycles. The frame
format, the read latency of one frame, the timing limits between frames and
the rule for the first frame after a reset are given in the Elbe-TRK
interface, section SPI. The register map is in its section Registers. A
frame sent while ``rst_n`` is low is not taken.

Board timing
------------

The chip meets the following board timing at the slow and fast corners,
with the board driver modelled as sg13g2_buf_4 and a 10 pF load on every
output. Each interface's budget, from the board to the first register, is
derived in the Elbe-TRK pad ring, section Pad-to-register budgets, and the
flat slack that the routed chip reaches on each is in its table Flat slack
of each interface.

=========================  ==============================================  ========================
interface                  board timing                                    tightest flat slack
=========================  ==============================================  ========================
sample bus                 1.0 ns min, 5.0 ns max after ``samp_clk`` rise  setup, slow +1.782 ns
SPI inputs                 20 ns max after ``spi_sclk`` rise, 0 ns min     hold, fast +0.715 ns
SPI output (``spi_miso``)  valid 25 ns before the sampling ``spi_sclk``    hold, fast +2.277 ns
                           rise, 0 ns min
``irq``, ``status[1:0]``   asynchronous, 20 ns from register to pad        max, slow +13.587 ns
scan inputs                10 ns max, 0 ns min after ``clk`` rise          ``scan_in`` hold, fast
                                                                           +0.679 ns
scan outputs               valid 10 ns before ``clk`` rise, 0 ns min       hold, fast +2.756 ns
``rst_n``, ``pps``         asynchronous, through synchronizers             not timed
=========================  ==============================================  ========================

The flat slacks are those of ``make checks`` in the release run of release
2.3 (its table in doc/interface_timing.rst), and every row meets its budget.
The hold slack of ``scan_en`` in shift is +0.648 ns. Every output pad is
sg13g2_IOPadOut16mA, whose rising delay into 10 pF is 4.46 ns at the slow
corner. The pads are timed with the kit's I/O Liberty at 3.0 V (slow) and
3.6 V (fast) on ``IOVDD``.

Supply pads
-----------

The seven core pairs (``VDD``, ``VSS``) and four I/O pairs (``IOVDD``,
``IOVSS``) must all be bonded. The kit gives no current rating for its
supply pad cells. Neither the Liberty nor the LEF of sg13g2_io holds one,
and its documentation lists only the area and leakage of
sg13g2_IOPadVdd and sg13g2_IOPadVss. The project therefore rates each core
supply pad at its core-side supply pin, 70 um of TopMetal1 at the
technology LEF's 15 mA/um, which gives 1,050 mA. The currents below come
from the sign-off power solver at the typical corner (1.20 V) with the
workload's activity, in the sign-off runs of the release 1.0 chip, of the
release 1.1 ECO, of release 2.0's chip on the working build and of the
release runs of releases 2.1, 2.2 and 2.3, and were
read by ``scripts/current_density.py`` as ``make current-density`` (``make
checks``) runs it.

=====  ========  ===============  =================  =================  =================  =================  =================  =================  ===========
pad    supply    instance         release 1.0 (mA)   release 1.1 (mA)   release 2.0 (mA)   release 2.1 (mA)   release 2.2 (mA)   release 2.3 (mA)   rating (mA)
=====  ========  ===============  =================  =================  =================  =================  =================  =================  ===========
15     VDD       u_pad_vdd_0      10.65              8.74               5.20               5.00               4.98               5.49               1,050
16     VSS       u_pad_vss_0      7.07               5.24               3.22               3.11               3.09               3.40               1,050
23     VSS       u_pad_vss_1      4.68               9.53               4.99               4.69               4.65               5.29               1,050
24     VDD       u_pad_vdd_1      4.47               7.27               3.76               3.51               3.47               3.99               1,050
40     VSS       u_pad_vss_2      13.02              5.70               2.93               2.63               2.60               3.04               1,050
41     VDD       u_pad_vdd_2      13.65              6.64               3.34               3.02               3.00               3.48               1,050
42     VSS       u_pad_vss_3      7.19               1.74               0.87               0.80               0.79               0.91               1,050
43     VDD       u_pad_vdd_3      3.65               3.09               1.55               1.41               1.40               1.61               1,050
44     VSS       u_pad_vss_4      0.91               4.48               2.23               2.06               2.04               2.33               1,050
45     VDD       u_pad_vdd_4      0.06               2.45               1.23               1.13               1.12               1.28               1,050
48     VDD       u_pad_vdd_5      0.04               2.87               1.47               1.36               1.35               1.53               1,050
49     VSS       u_pad_vss_5      0.07               4.53               2.35               2.18               2.17               2.44               1,050
51     VSS       u_pad_vss_6      4.52               7.08               4.12               3.84               3.81               4.19               1,050
52     VDD       u_pad_vdd_6      5.02               6.32               3.68               3.44               3.42               3.75               1,050
=====  ========  ===============  =================  =================  =================  =================  =================  =================  ===========

In release 1.0, pads 45, 48 and 49 carried less than 0.1 mA each, because
that layout joins the core ring to the pad cells' supply rails on the east
and west rows only. On the north and south rows there was no strap between
ring and pads, so a supply pad there reached the core only along the pad
ring's own rails, around a corner to the first strap of the east or west
row (runs/supply_pads.rst). The release 1.1 ECO adds a strap from the core
ring to each of the 11 core supply pads of the north and south rows, and
release 2.0's chip flow places the same straps. In release 1.1 every core
pad carried 1.7 to 9.5 mA; release 2.0, which draws about half the current,
puts 0.9 to 5.2 mA on each, release 2.1 0.8 to 5.0 mA, release 2.2
0.8 to 5.0 mA and release 2.3 0.9 to 5.5 mA. The static drop over both
levels is 0.18% on ``VDD`` and 0.20% on ``VSS`` in release 2.3 (0.16% and
0.19% in 2.2, 0.15% and 0.17% in 2.1, 0.16% and 0.18% in 2.0, 0.27% and
0.28% in 1.1). Every pad stays far below
its rating.

The I/O supply pads are not in the power solver's model. The table below
gives the current of each I/O pair from ``make io-supply``
(``scripts/io_supply.py``), which reads the kit's I/O Liberty, the pad list
and the toggle rates that the sign-off counted at the output ports in the
testbench's workload. Averages are at the typical corner (``IOVDD`` 3.3 V)
and are the same in ``IOVDD`` and ``IOVSS``. Peaks are at the fast corner
(3.6 V).

======  =====  =======================  =============  ==============  ==========  ===============  ===============
pads    side   outputs fed              workload (uA)  SPI bound (uA)  shift (uA)  peak IOVDD (mA)  peak IOVSS (mA)
======  =====  =======================  =============  ==============  ==========  ===============  ===============
33, 32  east   scan_out[3:0], spi_miso  21.18          380.4           1171        83.2             89.2
36, 37  east   irq, status[1:0]         0.03           0.0             702         49.9             53.5
47, 46  north  none                     0.00           0.0             0           0.0              0.0
56, 55  north  none                     0.00           0.0             0           0.0              0.0
======  =====  =======================  =============  ==============  ==========  ===============  ===============

The table rests on the following assumptions.

* The I/O rails run unbroken around the ring, so in fact every pair feeds
  every output. The table charges each output wholly to the pair nearest
  to it along the ring. The south row has no I/O pair, so the four scan
  outputs fall on pads 32 and 33, 1.1 to 1.4 mm away.
* Every output drives 10 pF. Each rising edge draws C V from ``IOVDD`` and
  each falling edge returns it to ``IOVSS``. Every edge also takes the pad
  cell's own internal energy from ``IOVDD``, which the kit's Liberty gives
  at 10 pF as 6.0 pJ rising and 8.7 pJ falling. Together that is 18.7 uA
  for a million toggles a second.
* Workload takes the rates of the workload test in the release run of
  release 2.1 (``spi_miso`` 0.82 million toggles a second, ``scan_out[0]``
  and ``scan_out[1]`` 0.14 and 0.15 million, ``scan_out[2]`` 0.014 million,
  ``status`` about 1,700 together, ``irq`` none). SPI bound has ``spi_miso`` toggle at every cycle
  of the 20 MHz SPI clock and keeps the others. Shift has every output
  toggle at half the edges of the 25 MHz shift clock, because ``irq``,
  ``status`` and ``spi_miso`` also come from scan flip-flops.
* The peak has all outputs of a pair switch at once. Each output draws the
  larger of its 16 mA drive class and its 10 pF charged over the 10 to 90%
  swing within the Liberty transition time (1.73 ns rising, 1.61 ns
  falling), which is 16.6 mA into ``IOVDD`` and 17.8 mA out of ``IOVSS``.
* Input pads draw no I/O current worth counting. Their Liberty internal
  energy on ``IOVDD`` is below 1e-6 pJ a transition.

Known weaknesses and open items
-------------------------------

Each of these is written down where it is measured.

* The first estimate of 30,000 cells was low. At ``N_LANES`` = 3 the
  design synthesizes to 47,774 cells over all levels, about the 47,800 that
  the specification now plans after trial synthesis, and routes to 62,594
  (63,956 with antenna diodes); the table below shows where the area goes.
* The 747 markers of the kit's recommended Pad.fR rules where a bond pad
  meets its I/O cell lie inside the sign-off's black boxes and are not
  judged; their causes are in runs/pad_junction.rst.
* The package is assumed, so the bond wire lengths and angles of the
  bonding diagram are estimates. The hand-off's diagram is drawn on the
  recommended 7 x 7 mm body. On the 8 x 8 mm body of release 1.0, against
  assumed limits for gold ball bonding (3.0 mm long, 45 degrees from the
  pad normal), the 16 wires nearest the corners are too long on that body
  (3.20 to 3.46 mm). A 7 x 7 mm body at 0.4 mm lead pitch keeps every wire
  within both limits (2.65 mm at most, 42.2 degrees) and is recommended.
  The Elbe-TRK pad ring, section Pad list and bonding, gives the figures.
* The check of a scan read against a track in flight at evaluation time
  cannot be seen at the pins and rests on a k-induction run whose copy is
  not in the repository (tb/README.rst).
* At release 1.1's recommended FLL setting (``FLL_CFG`` = 0xFFC01F1F) the
  basic case's first bursts remove 94.4% and 91.9% of their start errors
  without noise, but over other stimulus draws the removal ranges from 61%
  to 95% (mean 81%). With the basic case's noise, the median end error of
  the later bursts is 2.44 Hz on the case's own draw against 1.62 Hz at
  release 1.0's setting, a miss of the aim that it be no worse; over 24
  draws it averages 5.65 Hz against 6.21 Hz. A larger gain leaves more
  noise in each measurement (Elbe-TRK specification, section Loop gain).
  Release 1.0's 1.62 Hz is the smallest of 48 noise draws, and no setting
  or pair of settings tried meets both aims on that draw
  (runs/loop_gain_study.rst).
* Write ``FLL_CFG`` only while no lane is loaded: the RTL reads it at every
  dump, the reference model at a lane's load (Elbe-TRK specification,
  section Frequency-locked loop).
* The spare cells take 1.25% of the top's logic against the planned 1%,
  two of the 46 groups lie more than 50 um from their tie cell, and the
  lane has none.
* The core clock skew across the levels is 0.470 ns against 0.45 ns, after
  the routing and ECO stages' clock balance (runs/clock_balance.rst);
  release 2.2's layout gave 0.661 ns and release 2.1's 0.607 ns. The
  balance's buffers and the larger tree of this placement draw 2.86 mW
  more than release 2.2's clock network.
* A lane is taken 1,024 samples before its burst.
* A saturated history offset, intervals of seconds and the sample time's
  wrap are reached by the project's own predictor and scheduler unit
  testbenches and by the ``gaps`` and ``wrap`` chip runs, not by the twelve
  sign-off runs (Elbe-TRK testbenches).
* Mutants that no test at the pins can show are explained in
  tb/README.rst.
* The sign-off's RTL check rests 206 of its 14,993 compare points (the
  FLL's cross products) on 20,000 random cycles rather than a proof.
* Metal2's worst 800 um window passed its 25% fill rule with 0.3 points to
  spare on release 2.0's layout; the margins of releases 2.1 and 2.2 were
  not read.
* The sign-off's layout check, with the kit's deck, reported no marker of
  the kit's recommended rule TM2.bR on release 2.1's core rings, which
  broke it. ``make tm2-wide-space``, the project's own script, measures the
  rule on the chip's GDS in its place (runs/ring_and_pad_views.rst).
* The sign-off looks for cells defined twice in Liberty only at a corner
  that holds a library of the project's own, so release 2.1's six pad cells
  read from two views passed it. That release 2.2 reads one pad view a
  corner was read by hand from the sign-off's timing scripts; no check of
  the project's reads them.
* The supply pad rating above is the project's own, because the kit gives
  none.
* No capture patterns exist for the scan chains, and the SRAMs have no
  test access of their own.
* The table of cells and area per unit below counts release 1.0's
  netlists. ``make unit-area`` stops at the clock gate copies and leaf
  buffers that the clock step adds since release 2.0, whose names carry no
  unit, and was not run on releases 2.1 and 2.2.

.. include:: unit_area.rst
