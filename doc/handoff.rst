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

Release 1.0 was built in a fresh clone of the repository with an empty
build folder. ``make handoff-views`` built both levels from the RTL to GDS
at the Makefile's thread counts, those at which the layouts were made (4,
and 6 for the chip's router), and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then ran the
sign-off command with its release bars on each level, the project's own
checks, the stricter antenna deck and ``make handoff`` on that build
(runs/release.rst, the Elbe-TRK release notes). The GDS is written without
dates, and the release build repeated the chip's final GDS and every
committed view byte for byte: its manifest equals ``handoff/MANIFEST``.

=======================  ==============================================
item                     value
=======================  ==============================================
commit                   ``87fef87fc1056e7836a382920ce585bf23207bc2``
make targets             ``make handoff-views``, then ``make signoff
                         THREADS=8 SIGNOFF_FLAGS=--release``
sign-off command         signoff 1.6d
tool versions            implementation tools as listed in
                         ``tools/README.rst``, section Versions;
                         OpenROAD 26Q2, KLayout 0.30.8, Verilator 5.046
=======================  ==============================================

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
                                   assumed 8 x 8 mm QFN, with each wire's length and angle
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

Both levels pass the sign-off command's release bars on the release build,
and the pending list is empty. The chip's sixth whole run had signed off
the same final GDS before (runs/signoff_top.rst).

============================  ======================================  ================================
figure                        result                                  run
============================  ======================================  ================================
lane, release sign-off        SIGNOFF PASS, 29 checks                 release run (runs/release.rst)
chip, release sign-off        SIGNOFF PASS, 33 checks                  release run (runs/release.rst)
chip, sixth whole run         SIGNOFF PASS, 32 checks                 runs/signoff_top.rst
setup slack, core clock       lane +1.028 ns, chip +0.178 ns          release run, both levels
hold slack, fast corner       lane +0.050 ns, chip +0.069 ns          release run, both levels
flat timing, all levels       setup +0.177 ns, hold +0.069 ns          release run, ``make checks``
DRC and LVS                   clean at both levels                    release run, both levels
stricter antenna deck         no marker in 31 rules                    release run
power, workload, typical      chip 44.79 mW, each lane 3.886 mW       release run, both levels
============================  ======================================  ================================

Note that the chip's DRC treats the lane, the SRAMs, the pad cells and the
bond pads as black boxes. The lane is checked in its own run, and 747
markers where a bond pad meets its I/O cell fall inside those boxes and
are not counted.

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
top share of a chain        1,018 or 1,019
chain                       2,395 or 2,396
all chains                  9,583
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
but not the SRAMs, whose contents are undefined after power-up. No track is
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
sample bus                 1.0 ns min, 5.0 ns max after ``samp_clk`` rise  setup, slow +3.910 ns
SPI inputs                 20 ns max after ``spi_sclk`` rise, 0 ns min     hold, fast +0.829 ns
SPI output (``spi_miso``)  valid 25 ns before the sampling ``spi_sclk``    hold, fast +2.281 ns
                           rise, 0 ns min
``irq``, ``status[1:0]``   asynchronous, 20 ns from register to pad        max, slow +14.004 ns
scan inputs                10 ns max, 0 ns min after ``clk`` rise          ``scan_en`` hold, fast
                                                                           +0.182 ns
scan outputs               valid 10 ns before ``clk`` rise, 0 ns min       hold, fast +2.661 ns
``rst_n``, ``pps``         asynchronous, through synchronizers             not timed
=========================  ==============================================  ========================

The flat slacks are those of ``make checks`` in the release run, the same
as after the chip's fifth whole run (runs/flat_timing.rst). Every output pad is sg13g2_IOPadOut16mA,
whose rising delay into 10 pF is 4.46 ns at the slow corner. The pads are
timed with the kit's I/O Liberty at 3.0 V (slow) and 3.6 V (fast) on
``IOVDD``.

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
workload's activity, in the chip's last whole sign-off run, and were read
by ``scripts/current_density.py`` as ``make current-density`` runs it. The
largest, 13.65 mA, is the one that runs/flat_timing.rst records.

=====  ========  ===============  ============  ===========
pad    supply    instance         current (mA)  rating (mA)
=====  ========  ===============  ============  ===========
15     VDD       u_pad_vdd_0      10.65         1,050
16     VSS       u_pad_vss_0      7.07          1,050
23     VSS       u_pad_vss_1      4.68          1,050
24     VDD       u_pad_vdd_1      4.47          1,050
40     VSS       u_pad_vss_2      13.02         1,050
41     VDD       u_pad_vdd_2      13.65         1,050
42     VSS       u_pad_vss_3      7.19          1,050
43     VDD       u_pad_vdd_3      3.65          1,050
44     VSS       u_pad_vss_4      0.91          1,050
45     VDD       u_pad_vdd_4      0.06          1,050
48     VDD       u_pad_vdd_5      0.04          1,050
49     VSS       u_pad_vss_5      0.07          1,050
51     VSS       u_pad_vss_6      4.52          1,050
52     VDD       u_pad_vdd_6      5.02          1,050
=====  ========  ===============  ============  ===========

Pads 45, 48 and 49 carry less than 0.1 mA each because the release 1.0
layout joins the core ring to the pad cells' supply rails on the east and
west rows only. On the north and south rows there is no strap between ring
and pads, so a supply pad there reaches the core only along the pad ring's
own rails, around a corner to the first strap of the east or west row.
The supply pads at the ends of the north row (43 and 44 in the east, 51
and 52 in the west) lie between the others and those corners and carry
what the row delivers. The rail between them has almost no voltage along
it to drive current out of pads 45, 48 and 49. Every pad
stays far below its rating, but only four of the seven core pairs share the
load. An ECO that adds a strap from the core ring to each of the 11 core
supply pads of the north and south rows is recorded in
runs/supply_pads.rst. In the router's own power solver it spreads the
``VDD`` pad currents over 1.9 to 8.4 mA. The release 1.0 layout does not
contain it.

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
33, 32  east   scan_out[3:0], spi_miso  18.50          377.7           1171        83.2             89.2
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
* Workload takes the rates of the workload test (``spi_miso`` 0.82 million
  toggles a second, ``scan_out[0]`` 0.15 million, ``status`` about 1,700
  together, ``irq`` none). SPI bound has ``spi_miso`` toggle at every cycle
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
* The package is assumed (a common 56-lead QFN, 8 x 8 mm), so the bond
  wire lengths and angles of the bonding diagram are estimates. Against
  assumed limits for gold ball bonding (3.0 mm long, 45 degrees from the
  pad normal), the 16 wires nearest the corners are too long on that body
  (3.20 to 3.46 mm). A 7 x 7 mm body at 0.4 mm lead pitch keeps every wire
  within both limits (2.65 mm at most, 42.2 degrees) and is recommended.
  The Elbe-TRK pad ring, section Pad list and bonding, gives the figures.
* The check of a scan read against a track in flight at evaluation time
  cannot be seen at the pins and rests on a k-induction run whose copy is
  not in the repository (tb/README.rst).
* The FLL's largest correction is about 19 Hz a dump, so a burst removes
  only about half of its start error.
* A lane is taken 1,024 samples before its burst.
* A saturated history offset is reached by the model's tests alone.
* Mutants that no test at the pins can show are explained in
  tb/README.rst.
* The sign-off's RTL check rests 206 of its 14,993 compare points (the
  FLL's cross products) on 20,000 random cycles rather than a proof.
* Metal2's worst 800 um window passes its 25% fill rule with 0.3 points to
  spare.
* The supply pad rating above is the project's own, because the kit gives
  none.
* No capture patterns exist for the scan chains, and the SRAMs have no
  test access of their own.

.. include:: unit_area.rst
