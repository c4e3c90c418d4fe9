Chip clock tree, routing and GDS
================================

The chip was taken from placement to a routed database and a GDS with
``make route-top gds-top`` (4 threads, 6 for the detailed router), on the
netlist of the chip reset change and the routed lane views. Timing was then
judged with
``signoff run signoff/elbe_trk.toml --only slack,electrical,clocks``, and
the layout with ``--only placement,routing,antenna,grid``. From placement to
the routed database the flow takes under two minutes. The kit's fill takes
about 20 minutes on one core and 18 GB.

Clock tree
----------

The core clock tree drives 4,079 sinks through 860 buffers in 13 levels. Its
leaf clusters hold 7 sinks, so that each SRAM clock pin can be hung on a leaf
without passing the kit's fanout limit of 8. The SRAM clock pins are taken
off the clock before the tree is built and are then joined to the leaf that
clocks most of the registers capturing their read data. The three lanes are
sinks with the latency of their timing views (1.25 to 1.73 ns at the slow
corner), so
the top's registers sit about that much later on the tree than the lane
clock pins.

=================================  ================================
figure (sign-off, slow corner)     value
=================================  ================================
clock latency                      2.28 ns
clock skew                         331 ps
port skew                          106 ps
clock pin slew (typical)           129 ps, limit 150 ps
fanout, worst pin                  8, limit 8
=================================  ================================

``scan_en`` gets its buffer tree in the clock stage, where its case
analysis is lifted for one repair.

Before and after
----------------

The first routed chip missed sign-off in two ways. The following table
compares it with the final one.

=====================================  =================  ==============
sign-off figure                        first routing      final
=====================================  =================  ==============
setup, functional, slow corner         -0.228 ns          +0.256 ns
hold, shift, slow corner               -2.016 ns          +0.252 ns
hold, worst of all modes and corners   -2.016 ns          +0.088 ns
failing endpoints                      9 setup, 12 hold   none
=====================================  =================  ==============

The hold misses were the tester's inputs in shift mode, which are timed
from the clock pin while their registers sit 2.5 ns down the tree. The
functional constraints time these inputs as asynchronous, so no repair had
seen them. A second session of the clock stage now reads the shift
constraints and pads these paths (146 delay cells), and keeps those cells
through the later repairs.

The setup misses came in three rounds. The first was a divider in the
predictor, where sign-off's extraction took 0.21 ns more than the router's.
The routed chip is now extracted and repaired with a setup margin of
0.25 ns, and the changed nets are routed again. The second round was the
measurement FIFO's read path. The kit's SRAM Liberty gives ``A_DOUT`` a
load limit of 6.4e-14 pF (64 fF written in farads), so repair kept the
buffers behind the read pins at the smallest size::

  5.5095    8.0848 ^ u_meas_fifo.u_sram_low.u_macro/A_DOUT[39]
  0.8584    8.9432 ^ max_cap2662/X (sg13g2_buf_1)
            -0.1016   slack (VIOLATED)

The 416 buffers behind SRAM read pins are now set to ``sg13g2_buf_4`` and
kept there. The third round came from the bond pads. The router's
extraction adds each bond pad's 1.6 pF to its input net, which made the
one-cycle bound on ``rst_n``, ``pps`` and ``scan_in`` read 1.6 ns short,
where sign-off finds 1.8 ns to spare. These inputs now sit out of the
routed setup repair, which otherwise stopped on them.

Stages
------

Setup slack is at the slow corner and hold slack is the worst of both
corners. The stages before extraction use wire estimates.

=====================================  ==========  ==========
stage                                  setup (ns)  hold (ns)
=====================================  ==========  ==========
placed and repaired                    +0.426      not timed
clock tree, functional                 +0.235      +0.100
clock tree, shift                      not timed   +0.100
global route, repaired                 +0.339      +0.101
routed, extracted                      +0.373      +0.088
routed again after repair              +0.373      +0.140
sign-off                               +0.256      +0.088
=====================================  ==========  ==========

The routed setup figures leave out the asynchronous inputs, which the
router's own report shows at -1.587 ns for the reason above.

Routing
-------

Global routing keeps 50% of Metal2, 40% of Metal3 and 15% of Metal4 and
Metal5 back for the detailed router, and ended with no gcell edge over its
full capacity. 1,357 ``sg13g2_antennanp`` diodes were put beside the lane
input pins (918) and beside the gates that lane outputs drive (439) before
global routing, because the lane abstract carries no antenna figures. Fill
cells without decap go in ahead of detailed routing. The detailed router
ended with no violation and cured antenna faults on 176 nets with 170
jumpers and 6 diodes. No net breaks an antenna rule.

The 34 signal ports are moved from TopMetal2 to Metal5 inside their bond
pads before routing, because sign-off counts port pins against the
Metal5 limit.

=================================  ==================
figure (sign-off)                  value
=================================  ==================
signal wiring                      3,065,065 um
vias                               290,126
router violations, opens, shorts   0
standard cells at the top          36,092
their area                         550,790 um2
utilization, all levels            55.7%
=================================  ==================

Utilization counts the top's cells, the three lanes' 184,546 um2 each and
the SRAMs' 607,602 um2 over the core of 3,076,235 um2.

From the sign-off reports::

  figures: period_ns=7.518 setup_slack_ns=0.25554 hold_slack_ns=0.0882
  routing top_layer pass 0 nets above Metal5
  clocks slew/func/typ_1p20V_25C pass 128.67 ps (at most 150)
  electrical fanout/func/slow_1p08V_125C pass 0 pins over; worst _22235_/Y 8 (at most 8)

GDS
---

``flow/top/stream.py`` merges the routed DEF with the cells, pads, bond
pads, SRAMs and the routed lane's GDS, and stops on any placed master that
no GDS filled. The kit's ``sealring.py`` then draws the seal ring in the
outer 36 um of the die, clear of the bond pads, which start 70 um in. The
kit's ``filler.py`` adds fill inside it in 24 minutes.

=================  ==============
fill layer         shapes
=================  ==============
Activ              56,382
GatPoly            56,382
Metal1             83,290
Metal2             154,861
Metal5             96,281
TopMetal1          14,392
TopMetal2          13,937
=================  ==============

Note that 20,025 of the Activ fill shapes lie inside the outline of a
placed instance, most of them in the pad ring and 917 inside the core.
Sign-off allows no device layer over a cell, so the fill may have to keep
out of cell outlines before DRC passes.

ECO on the routed chip
----------------------

Flat timing of the routed chip (``make flat-timing``, with the sign-off
parasitics of both levels) times ``scan_en`` with its case analysis taken
off in shift mode, against ``scan_clk`` with the tester's 0 ns minimum
input delay. Both modes of the constraints hold ``scan_en`` still, so no
repair had seen its edges, and its hold was missed at every one of its
9,589 scan flip-flops and clock gates::

  scan_enable,shift,fast_1p32V_m40C,hold,-0.806,9589
  scan_enable,shift,slow_1p08V_125C,hold,-1.684,9589

The whole core clock tree lies ahead of the flip-flops and only the
enable's buffer tree ahead of their scan inputs. The stage
``flow/top/eco.tcl`` (``make route-top``) now reads the routed database
(``6_route.odb``), puts four ``sg13g2_dlygate4sd3_1`` in series between
the pad cell and the root of the enable's tree, legalizes them with every
other cell locked, routes the five touched nets again and writes the
final views. It ends with no router violation and no antenna fault, and
takes seconds. With the router's extraction of the ECO'd chip and the
lane's sign-off parasitics, the flat hold slack of ``scan_en`` is
+0.185 ns fast and +0.546 ns slow, with 26.0 and 20.6 ns of setup slack.
The routed setup report lists the asynchronous inputs again
(-1.762 ns on the 1PPS synchronizer), for the bond pad reason above.

Second fill
-----------

The chip's first whole sign-off failed the 25% Metal2 to Metal5 coverage
rule in the 800 um windows over the lane column. Measured on that GDS with
a short KLayout script (not committed), the lanes held 8.6% Metal2 wiring
and 3.7% Metal2 fill: the kit's fill places 4 um and 1 um squares on a
fixed 6 um and 3 um grid, and the lanes' routing leaves few gaps that wide.

``flow/top/fill_topup.py`` (``make gds-top``) now fits 1 um squares into
the gaps that remain, 0.42 um from wires, other fill and each other, one
job a layer, and merges them into the chip. Its first version placed the
squares where the fitting put them, and the chip's third whole sign-off
then found them off the 5 nm grid and, where two rounds of fitting met,
closer than 0.42 um to each other::

  fail rule/M4Fil.b: 1000 of 'Min. Metal4:filler space = 0.42' ...
  fail rule/metal4_filler_Offgrid: 1342016 of '3.1 metal4_filler_Offgrid: ...

The squares are now moved to the grid, each round's squares come off the
gaps before the next round, one grid step more is kept from slanted edges
(the pad ring's corners), and squares closer than 0.42 um to another come
out in pairs. On the final GDS:

=============  ==================  =============  ===========
layer          fill added (um2)    squares out    time (s)
=============  ==================  =============  ===========
Metal1         483,768             0              144
Metal2         317,053             230            432
Metal3         531,752             842            93
Metal4         667,317             1,710          69
Metal5         672,111             1,232          69
=============  ==================  =============  ===========

By the same script the worst 800 um windows then held 25.3% (Metal2) and
29.1% (Metal3); on the first version they held 40.6% (Metal1), 25.3%
(Metal2), 29.2% (Metal3), 31.9% (Metal4) and 31.8% (Metal5), with global
densities of 48.8%, 40.5%, 51.0%, 53.7% and 53.0%, inside the 35 to 60%
window. Metal2's worst window, over the south lane, passes with 0.3 points
to spare, and in the lanes almost no gap wide enough for a 1 um square is
left. Bars of 1 x 4 um ahead of the squares were tried on Metal2 and left
its worst window lower (24.6%).

What was not run
----------------

Everything in this record was judged later by the whole sign-off of the
chip (runs/signoff_top.rst).

Rebuild with the shorter sample-bus repair
------------------------------------------

The shift hold repair now times the sample bus at its sign-off input delay
of 0 ns (runs/sample_bus_hold.rst), so the chip was rebuilt from its clock
stage (``make route-top``, 50 s, then ``make gds-top``). The shift session
kept 107 delay cells in place of 136. Detailed routing and the ECO's routing
ended with no violation and no antenna fault::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  shift hold cells kept: 107

The end of the routing and ECO stages (fill cells, detailed route, views,
extracted report) was then moved into one shared script,
``flow/top/finish.tcl``. Routing again with it gave a routed DEF, netlist,
SDC and SPEF byte for byte equal to those before the move, so the GDS was
not rebuilt for it.

