Elbe-TRK floorplan
==================

The chip is a square die with a core-limited pad ring. Inside the core the
regions follow the data flow from west to east: the sample capture strip
behind the west pads, a column of correlator lanes, a centre strip for the
shared logic and the north-south traffic, and a column of seven SRAMs against
the east edge with the SPI and register logic below it. The lanes are hardened
blocks with a separate power grid, and the top joins them from TopMetal2.

Sizes in this document are estimates from the plan until the first synthesis
has measured the cell area. Where a figure is measured, the table says so.

Die and core
------------

The core is sized for 56% utilization, counted as the area of all standard
cells of every level (fill and decap excluded) plus the SRAMs, over the top's
core area on the routed design. The SRAM area comes from the kit's LEF. The
cell area includes scan and about 15% for the clock tree and repair.

========================================  =================  ===============
item                                      plan estimate      first synthesis
========================================  =================  ===============
cells of one lane                         124,000 um2        not yet run
cells of four lanes                       496,000 um2        not yet run
cells of the top                          304,000 um2        not yet run
all standard cells                        800,000 um2        not yet run
5 x 256x64 SRAM (784.48 x 118.78 um)      465,903 um2        from LEF
2 x 256x48 SRAM (596.48 x 118.78 um)      141,700 um2        from LEF
cells and SRAMs                           1,407,602 um2      not yet run
core at 56%                               2,513,576 um2      not yet run
========================================  =================  ===============

A square of 2,513,576 um2 has a side of 1,585.4 um. Rounded up to whole rows
(3.78 um) and sites (0.48 um), the core is 1,587.84 um wide (3,308 sites) and
1,587.60 um tall (420 rows), which gives 55.8%.

The distance from the die edge to the core edge is built up as follows.

=====================================  ==========
item                                   distance
=====================================  ==========
seal ring offset                       70 um
bond pad (bondpad_70x70)               70 um
pad cell depth (sg13g2_io LEF)         180 um
core ring and clearance                41 um
die edge to core edge                  361 um
=====================================  ==========

The die is therefore 2,310 um square, with the core centred in it. Each side
holds 14 pads of 80 um and two corner cells of 180 um, 1,480 um in all, or
1,760 um with the 140 um offset at both ends. That is well below 2,310 um,
so the die stays core-limited and the pads are spread at about 119 um.

When the first synthesis has run, you fill in the measured cell area above
and repeat the arithmetic. The outline is then fixed at RTL freeze.

Regions
-------

====  ==================  =========  ========================================================
no.   region              width      contents
====  ==================  =========  ========================================================
1     west strip          40 um      capture registers behind the west pads, the sample FIFO
                                     at mid-height, broadcast registers
2     lane column         540 um     ``N_LANES`` lanes stacked north to south, 30 um channels
                                     between them, each lane R0 or MX
3     centre strip        about      FLL, timebase, the sum registers of the load path, the
                          220 um     clock trunk south from the ``clk`` pad
4     SRAM column         784.48 um  seven SRAMs at R0, pins facing south into 90 um channels
                                     that hold each macro's address and data registers
5     south-east corner   784.48 um  SPI, registers, record assembly, measurement FIFO
                                     control, below the SRAM column and next to the east pads
====  ==================  =========  ========================================================

With the SRAM column placed against the east core edge, the centre strip
takes what is left between it and the lane column, 223.36 um for the core
above.

Lane outline
------------

A lane is planned at 65 to 70% utilization of the lane core. Its width is
set by the lane column, and its height is a whole number of rows, so that the
lanes sit on the top's rows. The lane core is inset 4.8 um on the east and
west sides and one row on the north and south sides.

==================================  =====================
item                                four lanes (estimate)
==================================  =====================
lane cells                          124,000 um2
lane width                          540.00 um
lane core width                     530.40 um
rows of cells at 67%                93
lane height (93 + 2 rows)           359.10 um
utilization of the lane core        66.5%
lane column height used             1,526.40 um
==================================  =====================

Four lanes and three channels leave about 61 um of the column free, which is
split between its north and south ends.

The lane count is chosen after the first synthesis (3 to 5). The core then
follows the total area at 56%, and the lane column changes its width rather
than the core growing taller than it is wide. The SRAM column and the centre
strip keep their widths.

======  =================  ==========  ====================  ===================
lanes   cells (estimate)   core side   lane outline          lane column height
======  =================  ==========  ====================  ===================
3       676,000 um2        1,515.8 um  471.36 x 412.02 um    1,296.1 um
4       800,000 um2        1,587.6 um  540.00 x 359.10 um    1,526.4 um
5       924,000 um2        1,655.6 um  603.36 x 306.18 um    1,650.9 um
======  =================  ==========  ====================  ===================

With five lanes the lane core reaches 70%. With three lanes the SRAM column
leaves only 54 um below its last channel, and the south-east logic also uses
that channel.

The ``sample_*`` pins are on the lane's west edge, facing the west strip. All
other pins are on its east edge, facing the centre strip, with ``clk`` at
mid-height next to the lane's clock gate. Nothing is routed across a lane.

Centre strip
------------

Lanes and SRAMs block the vertical routing layers everywhere else. All
north-south signals between the units therefore use the centre strip's Metal2
and Metal4. Both layers are vertical with a pitch of 0.48 um in the technology
LEF (sg13g2_tech.lef).

=========================================  ==========
item                                       tracks
=========================================  ==========
Metal2, 220 um at 0.48 um                  458
Metal4, 220 um at 0.48 um                  458
lost under four TopMetal1 straps           about 48
left for signals                           about 868
lane, load, record and host traffic        about 520
=========================================  ==========

The table uses the plan's 220 um. That leaves about 350 tracks for the logic
placed in the strip. The global-route congestion map of the first top
placement shows whether this is enough.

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
south-east corner takes the remaining 126 um and the last channel. The two
history SRAMs are 188 um narrower than the others and sit against the east
edge, which leaves room for predictor cells on their west side. Each SRAM
has a 5 um placement halo on its north, east and west sides.

Power grid
----------

The top's grid stops at the lane outlines on all layers below TopMetal2.
A lane has a separate grid, whose TopMetal1 straps are the lane's supply
pins, and the top's TopMetal2 straps cross the lanes and connect to them.

=====  ============  ==========  ========  =============  ==================================================
level  layer         direction   width     pitch          where
=====  ============  ==========  ========  =============  ==================================================
top    TopMetal1     ring        10 um     5 um spacing   around the core, joined to the 14 core supply pads
top    TopMetal2     ring        10 um     5 um spacing   around the core
top    TopMetal2     horizontal  4.0 um    40.32 um       whole core, over the lanes too
top    TopMetal1     vertical    2.2 um    100.8 um       outside the lanes, with one pair in the west strip
top    Metal5        horizontal  4.0 um    3 pairs each   over each SRAM, crossing its Metal4 supply stripes
top    Metal1        horizontal  0.44 um   every row      top rows
lane   TopMetal1     vertical    4.0 um    40.32 um       whole lane, the lane's supply pins
lane   Metal1        horizontal  0.44 um   every row      lane rows
=====  ============  ==========  ========  =============  ==================================================

The pitch is that of one ``VDD`` and ``VSS`` pair. The ring uses TopMetal1
on its east and west sides and TopMetal2 on its north and south sides.

Note that the top's TopMetal1 straps must not enter a lane outline. A top
strap over a lane would land on the lane's TopMetal1 straps, a short where
the nets differ and a spacing error elsewhere.

Each SRAM carries ``VDD!``, ``VSS!`` and ``VDDARRAY!`` as vertical Metal4
stripes, 2.81 um wide and 5.62 um apart. ``VDDARRAY!`` joins ``VDD``. Most
``VDD!`` stripes stop 38.8 um from the pin edge and ``VDDARRAY!`` starts at
45.5 um, so one Metal5 pair lies in the lower band and two lie over the
array.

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

A script of the project checks the DC current density of each grid segment
and via against the technology LEF (for example 2 mA/um on Metal2 to Metal5,
16 mA/um on TopMetal2 and 0.4 mA a cut on Via1 to Via4). The kit's pad views
give no current rating for the supply pads, and the pads are checked only
through the metal of their supply connections.

Scan
----

Scan uses four chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at
25 MHz from the ``clk`` pad. Each lane holds four segments, one from each of
its ``scan_in[k]`` pins to its ``scan_out[k]``, and chain *k* passes through
segment *k* of every lane. The lane's flip-flops are split into four bands
from south to north, and each band is stitched west and back east, which
brings both ends of a segment to the lane's east edge. The top's flip-flops
are shared among the four chains by location.

With *L* flip-flops in a lane and *T* in the top, chain *k* holds about
``N_LANES x L / 4 + T / 4`` flip-flops. Segments of one lane differ by one
flip-flop at most, and so do the four shares of the top. The chains therefore
differ by at most ``N_LANES + 1`` flip-flops for any lane count from 3 to 5,
far inside the 10% balance. The delay line alone puts 1,152 flip-flops in a
lane, at least 288 in each segment.

Each lane has one ``trk_clock_gate`` (sg13g2_slgcp_1) at its clock root, with
``clk_en`` from the scheduler as its enable and ``scan_en`` as its test
enable. No other clock gate is inferred.

What was run
------------

Nothing in this document comes from a synthesized or placed design yet. The
SRAM, pad and layer figures are read from the kit's LEF files. The CI
floorplan and scan check holds the placed lane and top to the utilization,
keep-outs, pin sides, macro orientations, chains and routing layers given
here.
