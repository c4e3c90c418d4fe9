Elbe-TRK floorplan
==================

Elbe-TRK is a square die with a core-limited pad ring. Inside the core the
regions follow the data flow from west to east: the sample capture strip
behind the west pads, a column of three correlator lanes, a centre strip for
the shared logic and the north-south traffic, and a column of seven SRAMs
against the east edge with the SPI and register logic below it. The lanes are
hardened blocks with their own power grid, and the top joins them from
TopMetal2.

The floorplan scripts compute the die, the core and the lane outline from the
synthesized netlists, so you rerun the flow rather than edit sizes. The
figures below come from three runs on the current RTL with ``N_LANES`` = 3:

* the synthesis run, which synthesized the lane and then the chip against the
  lane's timing view,
* the lane run, from the lane floorplan through its clock tree and its
  abstract and timing views at the three corners,
* the chip run, from the chip floorplan through global placement, repair and
  global route.

Die and core
------------

The core is sized for 56% utilization on the routed chip. Utilization counts
all standard cells of every level (fill and decap excluded) plus the SRAMs,
over the top's core area. The scripts take the cell area of each netlist, add
what the scan flip-flops add when the plain flip-flops are swapped for them,
and allow 15% on top of that for clock trees and repair.

=============================================  ==============  ==============
item                                           area            source
=============================================  ==============  ==============
cells of one lane                              142,557 um2     synthesis run
scan flip-flops of one lane, added             26,650 um2      synthesis run
three lanes                                    507,622 um2     synthesis run
cells of the top                               400,088 um2     synthesis run
scan flip-flops of the top, added              59,135 um2      synthesis run
all standard cells                             966,845 um2
with 15% for clock trees and repair            1,111,872 um2
5 x 256x64 SRAM (784.48 x 118.78 um)           465,903 um2     kit LEF
2 x 256x48 SRAM (596.48 x 118.78 um)           141,700 um2     kit LEF
cells and SRAMs                                1,719,474 um2
core at 56%                                    3,070,489 um2
=============================================  ==============  ==============

A square of 3,070,489 um2 has a side of 1,752.3 um. Core sizes go in steps of
30.24 um, the least common multiple of the 3.78 um row and the 0.48 um site,
so that rows, sites and tracks line up across the die. The core is rounded up
to 58 steps, 1,753.92 um (464 rows, 3,654 sites), which gives 55.9% with the
planned growth.

The core edge sits 362.88 um inside the die edge, the 361 um below rounded up
to 12 steps.

=====================================  ==========
item                                   distance
=====================================  ==========
seal ring offset                       70 um
bond pad (bondpad_70x70)               70 um
pad cell depth (sg13g2_io LEF)         180 um
core ring (7 + 10 + 5 + 10 um)         32 um
clearance                              9 um
die edge to core edge                  361 um
=====================================  ==========

================  ======================================
item              value
================  ======================================
core              1,753.92 x 1,753.92 um (3.076 mm2)
die               2,479.68 x 2,479.68 um (6.149 mm2)
================  ======================================

Each side holds 14 pads of 80 um and two corner cells of 180 um, 1,480 um in
all, or 1,760 um with the 140 um offset at both ends. That is well below the
die side, so the die stays core-limited. The pads are spread at a pitch of
127 um.

The lane is built before the chip is synthesized against its views, so the
lane floorplan cannot count the top's cells. It takes the top's cells with
their scan flip-flops (459,076 um2, from a synthesis of the same RTL against
the previous lane views) and the SRAM area as typed-in figures, and records
its own area for the chip floorplan. The chip floorplan counts its own cells,
computes the core again, and stops if the lanes were built for another core.
The current netlist gives 459,223 um2 and the same 58 steps. If it stops, you
copy the top and SRAM areas that it prints into the lane floorplan and rerun
the lane.

Regions
-------

====  ==================  ===========  =====================================================
no.   region              width        contents
====  ==================  ===========  =====================================================
1     west strip          40 um        capture registers behind the west pads, the sample
                                       FIFO at mid-height, broadcast registers
2     lane column         478.56 um    three lanes stacked north to south at R0, with
                                       30.24 um channels between them
3     centre strip        450.9 um     FLL, timebase, the sum registers of the load path,
                                       the clock trunk south from the ``clk`` pad
4     SRAM column         784.48 um    seven SRAMs at R0, pins facing south into 90 um
                                       channels that hold each macro's address and data
                                       registers
5     south-east corner   784.48 um    SPI, registers, record assembly, measurement FIFO
                                       control, below the SRAM column and next to the east
                                       pads
====  ==================  ===========  =====================================================

The centre strip is what the lane column and the SRAM column leave of the core
width. It is wider than the plan's 220 um because the lanes came out narrower
and the core wider than estimated.

Lane outline
------------

The lane height is set so that the three lanes and the two channels between
them fill the core height. The lane width then follows from the lane's cell
area at 65% of the lane core, so that clock tree and repair leave the lane
under 70%. The lane core is inset ten sites (4.8 um) on the east and west
sides and one row on the north and south sides.

===========================================  ==================  ===============
item                                         value               source
===========================================  ==================  ===============
core height less two channels of 30.24 um    1,693.44 um
lane height (149 rows)                       563.22 um
lane core height (147 rows)                  555.66 um
lane core width (977 sites)                  468.96 um
lane width (997 sites)                       478.56 um
lane core area                               260,582 um2
utilization at synthesis                     64.9%               synthesis run
utilization after placement and repair       66.9%               lane run
utilization after clock tree and repair      69.0%               lane run
lane column height used                      1,750.14 um
===========================================  ==================  ===============

One row (3.78 um) of the column is left free at its south end. A larger lane
grows wider, never taller, so the lane count alone sets the height.

The ``sample_*`` pins are on the lane's west edge, facing the west strip. All
other pins are on its east edge, facing the centre strip, with ``clk`` at
mid-height next to the lane's clock gate. Nothing is routed across a lane.

Centre strip
------------

Lanes and SRAMs block the vertical routing layers everywhere else, so all
north-south signals between the units use the centre strip's Metal2 and
Metal4. Both layers are vertical at a pitch of 0.48 um, which gives 939 tracks
on each, 1,878 in all, for about 520 wires of lane, load, record and host
traffic and the strip's own logic.

The chip run's global route keeps 30% of every layer from Metal2 to Metal5 in
reserve for the detailed router.

=================================================  ==================================
result of the chip run's global route              value
=================================================  ==================================
gcell edges over the reserved capacity             1,448, by 2,119 tracks in all
gcell edges over the full capacity                 none
use of the reserved capacity, all layers           19.4%
tightest area                                      120% of the reserved capacity
share of the die above the reserved capacity       0.5%
=================================================  ==================================

The edges over the reserve are not in the strip itself. They gather at the
east edge of the middle lane, where its pins meet the strip, and at the pin
corners of the SRAMs, the tightest at the south-west corner of the lower
history SRAM (1,512 to 1,541 um east, 1,138 to 1,166 um north). The usage,
the tightest area and the share of the die come from a verbose repeat of the
same global route on the chip run's placement, which gave 2,099 tracks over
the reserve instead of 2,119.

SRAM column
-----------

The SRAMs are stacked from north to south in the order of the table. Each
one has its signal pins on Metal2 along its south edge and blocks Metal1 to
Metal4 over its whole area. Signals cross an SRAM only on Metal5.

=====  ===============================  ====================  ======================================
order  macro                            use                   channel below it holds
=====  ===============================  ====================  ======================================
1-3    RM_IHPSG13_1P_256x64_c2_bm_bist  track state           scheduler, predictor, port arbitration
4-5    RM_IHPSG13_1P_256x48_c2_bm_bist  frequency history     history registers, predictor
6-7    RM_IHPSG13_1P_256x64_c2_bm_bist  measurement FIFO      FIFO registers, record assembly
=====  ===============================  ====================  ======================================

Each SRAM with its channel takes 208.78 um, 1,461.46 um for all seven. The
south-east corner takes the remaining 292.46 um below the last channel. The
two history SRAMs are 188 um narrower than the others and sit against the
east edge, which leaves room for predictor cells on their west side. Every
macro, lanes included, has a keep-out of ten sites (4.8 um) at its sides and
one row above and below it. The lane channels carry soft blockages, so that
only repair buffers are placed there.

Power grid
----------

The top's grid stops at the lane outlines on every layer below TopMetal2. A
lane has its own grid, whose TopMetal1 straps are the lane's supply pins, and
the top's TopMetal2 straps cross the lanes and connect to them.

=====  ============  ==========  ========  =============  ==================================================
level  layer         direction   width     pitch          where
=====  ============  ==========  ========  =============  ==================================================
top    TopMetal1     ring        10 um     5 um spacing   east and west sides of the core, joined to the
                                                          core supply pads
top    TopMetal2     ring        10 um     5 um spacing   north and south sides of the core
top    TopMetal2     horizontal  4.0 um    60.48 um       whole core, over the lanes too
top    TopMetal1     vertical    4.0 um    60.48 um       whole core outside the lanes
top    Metal5        horizontal  2.0 um    10.08 um       over each SRAM, crossing its Metal4 supply stripes
top    Metal1        horizontal  0.44 um   every row      top rows
lane   TopMetal1     vertical    4.0 um    40.32 um       whole lane, the lane's supply pins
lane   Metal1        horizontal  0.44 um   every row      lane rows
=====  ============  ==========  ========  =============  ==================================================

The pitch is that of one ``VDD`` and ``VSS`` pair. The inner ring (``VDD``)
sits 7 um outside the core edge and the outer ring (``VSS``) 5 um beyond it,
the kit's least space beside a TopMetal2 line wider than 5 um over a run of
more than 50 um (rule TM2.bR, one of the kit's recommended rules).

Note that the top's TopMetal1 straps must not enter a lane outline. A top
strap over a lane would land on the lane's TopMetal1 straps, a short where
the nets differ and a spacing error elsewhere. The chip run's floorplan has
no TopMetal1 shape over a lane, and 28 TopMetal2 straps of each net cross the
lanes.

Each SRAM carries ``VDD!``, ``VSS!`` and ``VDDARRAY!`` as vertical Metal4
stripes, 2.81 um wide and 5.62 um apart. ``VDDARRAY!`` joins ``VDD``.

The widths above are a starting point. The static IR-drop run on the routed
chip, with the workload's activity at the typical corner, decides them.

IR drop
-------

Static IR drop is limited to 3% of the supply on each rail, shared between the
levels because their drops add.

=================================================  ======  =========
part                                               limit   at 1.20 V
=================================================  ======  =========
top: supply pads to the lane pins and top cells    2.0%    24 mV
lane: lane pins to its cells                       1.0%    12 mV
total on each rail                                 3.0%    36 mV
=================================================  ======  =========

Scan
----

Scan uses four chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at
25 MHz from the ``clk`` pad. Each lane holds four segments, one from each of
its ``scan_in[k]`` pins to its ``scan_out[k]``, and chain *k* passes through
segment *k* of every lane. The lane's flip-flops are split into four bands
from south to north, and each band is stitched west and back east, which
brings both ends of a segment to the lane's east edge. The top's flip-flops
are shared among the four chains by location. Chain *k* enters the lanes
first, in the RTL's order, so that each lane keeps the scan input the RTL
gives it, and then runs through its band of top flip-flops, walked from
north to south, to the scan output pad. No band ends on the first stage of
a synchronizer.

==========================================  =====================  ===========
item                                        flip-flops             source
==========================================  =====================  ===========
lane                                        1,836                  lane run
lane segments                               459, 459, 459, 459     lane run
top                                         4,305                  chip run
top shares                                  1,076 or 1,077         chip run
chains                                      2,453 or 2,454         chip run
==========================================  =====================  ===========

Each lane has one ``trk_clock_gate`` (sg13g2_slgcp_1) at its clock root, with
``clk_en`` from the scheduler as its enable, and a second one for the
correlator's delay line. Both have ``scan_en`` as their test enable.

Spare cells
-----------

The chip's core carries 46 spare cell groups, so that a later fix of the
top's logic can be made in the metal layers alone. The placement stage
(``flow/top/place_full.tcl``) sites them after timing repair and before
the clock tree, and legalizes them with the other cells. The lanes have no
spare cells.

Each group holds two sg13g2_dfrbpq_1 flip-flops, one sg13g2_nand2_1, one
sg13g2_nor2_1, two sg13g2_inv_1, one sg13g2_mux2_1 and one sg13g2_a21oi_1.
Every input of the group, the flip-flops' clock and reset included, is tied
low by the group's own sg13g2_tielo, so the flip-flops sit in reset and no
output toggles. The outputs are left open. The cells are named
``spare_N_ROLE`` (``ff0``, ``ff1``, ``nand``, ``nor``, ``inv0``, ``inv1``,
``mux``, ``aoi``, ``tie``), carry the dont-touch mark, so that no repair step
sizes or removes them, and are on no scan chain.

The groups are sited in two passes. The first takes the centre of the
top's logic cells in each 330 um square of the core. The second adds a group
at the logic cell farthest from every group until none is more than 200 um
from one. Each site then moves to the 20 um bin with the most free area
within 40 um, so that the legalizer keeps the group together.

===========================================  ==============
item                                         value
===========================================  ==============
groups                                       46
cells                                        414
cell area                                    7,261.2 um2
top's logic area (standard cells, no fill)   581,221.3 um2
share                                        1.25%
farthest logic cell from a group             227.5 um
===========================================  ==============

The figures are those of ``make place-top`` (build/pd/elbe_trk/reports/spares.txt)
in the build of the final layout of release 2.3. The share is above the planned
1% because the top's logic is spread over the centre strip, the west strip
and the channels of the SRAM column, and a reach of about 200 um takes 46
groups. Each group lies inside one of the circles below. In 44 of the groups
every cell lies within 50 um of the group's tie cell, and spare_26 and
spare_32 spread over 53.3 and 52.8 um (``make spare-table``, the Elbe-TRK
hand-off notes, section Spare cells).

.. image:: img/elbe_trk_spares.png
   :width: 480
   :alt: core with the lane column in the west, the SRAM column in the east, and the 46 spare groups as red squares with their 200 um circles

Placement results
-----------------

Timing is at the slow corner (slow_1p08V_125C) with the scan flip-flops in
place, 5% on-chip variation and 250 ps setup uncertainty. The chip is timed
with ideal clocks and the lanes' timing views, which carry each lane's own
clock tree.

=====  ===========================================  =========  =======
level  stage                                        WNS        TNS
=====  ===========================================  =========  =======
lane   placed and repaired                          +1.296 ns  0
lane   behind its clock tree, repaired              +1.238 ns  0
chip   placed and repaired                          +0.502 ns  0
chip   after global route                           +0.284 ns  0
=====  ===========================================  =========  =======

The lane tree has a latency of 1.38 to 1.42 ns and 34 ps of skew. The worst
lane path adds the frequency rate into the NCO's corrected step
(``u_nco.rate[0]`` to ``u_nco.corrected_step[40]``). The worst chip path runs
from the measurement FIFO's lower SRAM (5.41 ns clock to output) over a long
wire to ``u_meas_fifo.popped_record[21]``, and the next ones are the FLL's
squaring stage (``u_fll.dump_q`` to ``u_fll.square_q``).

The chip's utilization after placement and repair is 56.4%. Repair grew the
top's cells by 28% (to 588,891 um2) and the clock tree grew each lane by 6%
(to 179,818 um2), 16.7% over all cells against the planned 15%. The top's
clock tree and the routing repair will add to that. A core one step larger
(1,784.16 um) would give 54.5%, so 58 steps stays nearest to 56%.

What was run
------------

Both levels were synthesized, the lane was taken through its clock tree and
its views, and the chip through global route, all at the slow corner only.
The CI floorplan and scan check passed on the placed lane and on the placed
chip. The top's clock tree, detailed routing, hold at the fast corner, the
IR-drop run, DRC and sign-off have not been run at this floorplan.

The functional constraints of the chip leave ``rst_n``, ``pps``,
``scan_in[3:0]`` and ``scan_out[3:0]`` without an input or output delay, and
the placement gate stops on the nine endpoints that this leaves
unconstrained. The chip run therefore used those constraints with input
delays against ``clk`` on ``rst_n`` and ``pps`` (0 ns) and on ``scan_in[3:0]``
(0 to 3 ns), and an output delay on ``scan_out[3:0]`` (0 to -3 ns), until the
functional constraints cover these ports.
