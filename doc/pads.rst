Elbe-TRK pad ring
=================

Elbe-TRK sits in a 56-lead QFN with 14 pads on each side. Each signal pad
faces the logic it serves. The sample bus and its clock are on the west side
next to the capture registers. The core clock, reset and 1PPS are on the
north side, with the clock above the centre strip. The SPI port, interrupt
and status pins are on the east side near the south-east corner, and the scan
ports are on the south side. The 22 supply pads form seven core pairs (``VDD``, ``VSS``) and
four I/O pairs (``IOVDD``, ``IOVSS``) on the north, east and south sides.

Pads are numbered 1 to 56 anticlockwise as seen from above, starting at the
north end of the west side. Pad *n* is bonded to lead *n*.

Pad cells
---------

All pad cells come from the kit's sg13g2_io library. The ring is closed with
``sg13g2_Corner`` cells and ``sg13g2_Filler*`` spacers, which carry the four
supply rails around the ring.

======================  ==================  ===============  ==========================
cell                    used for            size (um)        pins
======================  ==================  ===============  ==========================
sg13g2_IOPadIn          every input         80 x 180         ``pad``, ``p2c``
sg13g2_IOPadOut16mA     every output        80 x 180         ``c2p``, ``pad``
sg13g2_IOPadVdd         core supply         80 x 180         supply rails only
sg13g2_IOPadVss         core ground         80 x 180         supply rails only
sg13g2_IOPadIOVdd       I/O supply          80 x 180         supply rails only
sg13g2_IOPadIOVss       I/O ground          80 x 180         supply rails only
sg13g2_Corner           four corners        180 x 180        supply rails only
sg13g2_Filler*          gaps between pads   1 to 50 x 180    supply rails only
======================  ==================  ===============  ==========================

Each pad cell carries the core rails along the row on TopMetal1, ``vdd`` at
140 to 158 um and ``vss`` at 160 to 178 um from its outer edge. The core
ring is joined to them at the core supply pads. The bond pad (70 x 70 um)
sits outside the cell and the seal ring takes another 70 um, which puts the
outer edge of the pad row 140 um inside the die edge.

The bond pads are placed as the kit places them, at (5, -70) um in the frame
of their pad cell, where they meet the 70 x 3 um ``pad`` strip that every
kit pad cell carries on Metal2 to TopMetal2 along its outer edge. Because
the strip is only 3 um long, the kit's deck reports 313 markers of its
recommended rule Pad.fR_M3 to Pad.fR_TM2 at these junctions (56 on each of
Metal3, Metal4, Metal5 and TopMetal1, and 89 on TopMetal2). These come with
the kit's pad cells placed as the kit documents them. The GDS is streamed
with the flow platform's ``bondpad_70x70``, which also covers Metal2 and adds
434 markers of Pad.fR_M2. The kit's own bond pad generator draws no Metal2,
but with it the chip's sign-off judged the 313 markers and found the bond
pad's LEF pin without Metal2, so the platform's cell stays. Pad.fR, a 7 um
exit length, is a recommended rule, not a mandatory one (SG13G2 Layout Rules,
sections 4.1 and 6.9). The sign-off leaves these 747 markers unjudged inside
its black boxes. The pad junction run record gives the evidence and the
counts.

The RTL places each pad through a wrapper (``trk_pad_in``, ``trk_pad_out``
or ``trk_pad_supply``) whose kit cell is named ``u_cell``. The wrapper
instances are named as follows, and the pad placement script finds the pads
by these names.

* ``u_pad_<pin>`` for a one-bit pin (``u_pad_clk``).
* ``u_pad_<pin>_<bit>`` for a bus bit (``u_pad_samp_i_5``).
* ``u_pad_vdd_<n>`` and ``u_pad_vss_<n>`` for core pair *n* (0 to 6), and
  ``u_pad_iovdd_<n>`` and ``u_pad_iovss_<n>`` for I/O pair *n* (0 to 3),
  numbered in pad order.

Pad order
---------

The pads of a side are spread evenly between its corners. The 2,479.68 um die
leaves 1,839.68 um between the corners, which gives a pitch of about 127 um.

West side, north to south:

===  ==============  ==========  =====================
pad  pin             kind        instance
===  ==============  ==========  =====================
1    samp_i[5]       in          u_pad_samp_i_5
2    samp_i[4]       in          u_pad_samp_i_4
3    samp_i[3]       in          u_pad_samp_i_3
4    samp_i[2]       in          u_pad_samp_i_2
5    samp_i[1]       in          u_pad_samp_i_1
6    samp_i[0]       in          u_pad_samp_i_0
7    samp_clk        in          u_pad_samp_clk
8    samp_q[0]       in          u_pad_samp_q_0
9    samp_q[1]       in          u_pad_samp_q_1
10   samp_q[2]       in          u_pad_samp_q_2
11   samp_q[3]       in          u_pad_samp_q_3
12   samp_q[4]       in          u_pad_samp_q_4
13   samp_q[5]       in          u_pad_samp_q_5
14   samp_ovf        in          u_pad_samp_ovf
===  ==============  ==========  =====================

South side, west to east:

===  ==============  ==========  =====================
pad  pin             kind        instance
===  ==============  ==========  =====================
15   VDD             supply      u_pad_vdd_0
16   VSS             supply      u_pad_vss_0
17   scan_in[0]      in          u_pad_scan_in_0
18   scan_in[1]      in          u_pad_scan_in_1
19   scan_in[2]      in          u_pad_scan_in_2
20   scan_in[3]      in          u_pad_scan_in_3
21   scan_en         in          u_pad_scan_en
22   scan_mode       in          u_pad_scan_mode
23   VSS             supply      u_pad_vss_1
24   VDD             supply      u_pad_vdd_1
25   scan_out[0]     out         u_pad_scan_out_0
26   scan_out[1]     out         u_pad_scan_out_1
27   scan_out[2]     out         u_pad_scan_out_2
28   scan_out[3]     out         u_pad_scan_out_3
===  ==============  ==========  =====================

East side, south to north:

===  ==============  ==========  =====================
pad  pin             kind        instance
===  ==============  ==========  =====================
29   spi_sclk        in          u_pad_spi_sclk
30   spi_cs_n        in          u_pad_spi_cs_n
31   spi_mosi        in          u_pad_spi_mosi
32   IOVSS           I/O supply  u_pad_iovss_0
33   IOVDD           I/O supply  u_pad_iovdd_0
34   spi_miso        out         u_pad_spi_miso
35   irq             out         u_pad_irq
36   IOVDD           I/O supply  u_pad_iovdd_1
37   IOVSS           I/O supply  u_pad_iovss_1
38   status[0]       out         u_pad_status_0
39   status[1]       out         u_pad_status_1
40   VSS             supply      u_pad_vss_2
41   VDD             supply      u_pad_vdd_2
42   VSS             supply      u_pad_vss_3
===  ==============  ==========  =====================

North side, east to west:

===  ==============  ==========  =====================
pad  pin             kind        instance
===  ==============  ==========  =====================
43   VDD             supply      u_pad_vdd_3
44   VSS             supply      u_pad_vss_4
45   VDD             supply      u_pad_vdd_4
46   IOVSS           I/O supply  u_pad_iovss_2
47   IOVDD           I/O supply  u_pad_iovdd_2
48   VDD             supply      u_pad_vdd_5
49   VSS             supply      u_pad_vss_5
50   clk             in          u_pad_clk
51   VSS             supply      u_pad_vss_6
52   VDD             supply      u_pad_vdd_6
53   pps             in          u_pad_pps
54   rst_n           in          u_pad_rst_n
55   IOVSS           I/O supply  u_pad_iovss_3
56   IOVDD           I/O supply  u_pad_iovdd_3
===  ==============  ==========  =====================

The order follows these rules.

* ``samp_clk`` is at the middle of the west side, so that its tree to the
  13 capture registers and the FIFO write side is balanced north and south.
* ``clk`` (pad 50) lies over the centre strip, where the clock trunk runs
  south, and has a ``VSS`` pad on each side.
* ``scan_en`` (pad 21) lies under the centre strip, where its buffer tree
  starts.
* The SPI, interrupt and status pads are at the south end of the east side,
  next to the SPI and register logic in the south-east corner. Each of these
  four outputs is next to an I/O supply pad or one pad away from it.
* The two pads of every core pair are adjacent. North has 11 supply pads
  and east has 7, so pair 3 straddles the north-east corner (pads 42 and 43).
* I/O pair 3 at the north end of the west side feeds the I/O rail of the
  west pads, where there are no supply pads.

Pad list and bonding
--------------------

``make pad-list`` reads the pad list from the chip's final layout
(``build/pd/elbe_trk/6_final.def``) into ``build/pads/elbe_trk_pads.csv``. It
fails if a pad cell, bond pad or pin of the layout differs from the pad order
above, or if the GDS has no bond pad at one of the centres. Bond pad centres
are in um from the die's lower-left corner. ``make pad-list-doc`` copies the
table into this document.

.. include:: pad_list.rst

No package drawing is available, so the bonding diagram places the die on a
common 56-lead QFN. Two bodies can be drawn, with the dimensions below, which
are assumed. The hand-off views show the 8 x 8 mm body.

======================  ==========================  ==========================
package item            8 x 8 mm (hand-off views)   7 x 7 mm
======================  ==========================  ==========================
body                    8.0 x 8.0 mm                7.0 x 7.0 mm
leads                   14 a side at 0.5 mm pitch   14 a side at 0.4 mm pitch
lead size               0.25 x 0.4 mm               0.2 x 0.4 mm
exposed pad             5.6 x 5.6 mm                5.2 x 5.2 mm
======================  ==========================  ==========================

The die is centred on the exposed pad. Each wire runs from its bond pad
centre to the inner end of its lead, 0.4 mm inside the body edge. Lengths
are measured in the plane, without the loop height, and each angle is taken
from the normal of the wire's pad edge.

The wires are judged against the limits below. They are assumptions for
gold ball bonding of a QFN, not the rules of an assembly house, because none
has been chosen. The length limit is the short end of what common QFN
assembly rules allow for this wire, because wire sweep during moulding grows
quickly with length. The angle limit keeps the capillary clear of the
neighbouring wires at the bond pad and at the lead.

==========================================  ============================
limit (assumed)                             value
==========================================  ============================
wire                                        25 um gold, ball bond on the
                                            die, stitch bond on the lead
longest wire                                3.0 mm
largest angle from the pad edge normal      45 degrees
==========================================  ============================

``make bonding-diagram`` draws the 8 x 8 mm diagram and writes each wire's
length and angle to ``build/pads/bond_wires.csv``. It prints every wire
outside the limits and a verdict line, and fails if two wires cross.
``make bonding-diagram-7x7`` does the same on the 7 x 7 mm body
(``build/pads/bonding_diagram_7x7.png`` and
``build/pads/bond_wires_7x7.csv``) and also fails if a wire is outside the
limits. You can change the limits with the ``--max-length`` and
``--max-angle`` options of ``scripts/bonding_diagram.py``.
``make bonding-diagram-doc`` and ``make bonding-diagram-7x7-doc`` copy the
pictures here.

The figures below come from both targets on the signed-off layout.

=========  ==============  ==============  ==============  =============
package    longest (mm)    steepest (deg)  shortest (mm)   within limits
=========  ==============  ==============  ==============  =============
8 x 8 mm   3.46 (pad 42)   44.6 (pad 1)    2.47 (pad 8)    40 of 56
7 x 7 mm   2.65 (pad 42)   42.2 (pad 1)    1.97 (pad 8)    56 of 56
=========  ==============  ==============  ==============  =============

The bond pads of a side span 1.65 mm, so the wires fan out towards the
corners. On the 8 x 8 mm body the leads of a side span 6.5 mm, and the four
wires at each end of every side (pads 1, 2, 13 to 16, 27 to 30, 41 to 44, 55
and 56) are 3.20 to 3.46 mm long, over the length limit. Its steepest wire
is within 0.4 degrees of the angle limit. The 7 x 7 mm body brings the lead
ends 0.5 mm closer to the die and its leads span 5.2 mm, so every wire meets
both limits, with 0.35 mm and 2.8 degrees to spare.

The 7 x 7 mm body is therefore recommended. The hand-off views keep the
8 x 8 mm body until the package is chosen. When the 7 x 7 mm body becomes
the default of ``make bonding-diagram``, the committed wire table
``handoff/elbe_trk_bond_wires.csv`` must be written again. In either case
you must check the wires against the real package drawing and the assembly
house's bonding rules.

.. image:: img/bonding_diagram_7x7.png
   :width: 480
   :alt: bonding diagram of the die on the assumed 7 x 7 mm 56-lead QFN, with a wire from each pad to its lead

.. image:: img/bonding_diagram.png
   :width: 480
   :alt: bonding diagram of the die on the assumed 8 x 8 mm 56-lead QFN of the hand-off views, with a wire from each pad to its lead

Output drive
------------

Every output drives a 10 pF board load. The table gives the kit's three
output cells at 10 pF, slow corner, with a 0.51 ns transition at ``c2p``
(``c2p`` to ``pad``, rising output).

======================  =========  ==========  =====================
cell                    delay      transition  Liberty table range
======================  =========  ==========  =====================
sg13g2_IOPadOut4mA      8.82 ns    14.17 ns    1 to 10 pF
sg13g2_IOPadOut16mA     4.46 ns    3.75 ns     1 to 15 pF
sg13g2_IOPadOut30mA     4.30 ns    2.44 ns     2 to 30 pF
======================  =========  ==========  =====================

The 16 mA cell meets the 20 ns interrupt bound and the MISO budget below with
more than 13 ns to spare, and its edge is a small part of the 50 ns SPI
period. The 4 mA cell reaches the end of its table at 10 pF. The 30 mA cell
gains only 0.16 ns for almost twice the drive current, which the I/O ring
would have to supply at each edge.

Note that the Liberty ``max_capacitance`` of the ``pad`` pin of
sg13g2_IOPadOut16mA is 2.10 pF at the slow corner, 4.21 pF at the typical
corner and 6.50 pF at the fast corner, below the board load, while its delay
tables reach 15 pF. The sign-off configuration must therefore list each
output pad's ``pad`` pin as a macro pin held to its table range. Otherwise
every output fails the capacitance check.

Pad-to-register budgets
-----------------------

Each interface has a budget from its board timing to the first register
inside the chip. The tables give each item's share of the slack in ns, and a
column adds up to its slack. In the setup column the first row is the period
less the board's maximum delay. In the hold columns it is the board's minimum
delay. Figures for the pads, the board driver and the registers come from
the kit's Liberty (listed under `Figures read from Liberty`_). Wire, clock
tree and hold delay are allocations that placement and clock tree synthesis
must stay within. All delays carry the 5% on-chip variation (late on the
launching side, early on the capturing side), and the clock uncertainty is
250 ps for setup and 50 ps for hold.

These budgets are a plan. The flat slack that the routed chip reaches on
each of them, with the extracted parasitics of both levels at the slow and
fast corners, is in the tables at the end of this document (sections Flat
slack of each interface, one for each release), which ``make
interface-table`` writes from ``make flat-timing``.

Sample bus
~~~~~~~~~~

``samp_i``, ``samp_q`` and ``samp_ovf`` arrive 1.0 to 5.0 ns after the
rising edge of ``samp_clk`` at its pin, in a 12.5 ns period. The budget
below assumes each capture register within 50 um of its pad. The placer put
them at the core's west edge, 45 to 838 um from their pads, which the flat
slack at the end of this document includes. The ``samp_clk`` tree spans the
west pad row.

=============================  ===========  ==========  ==========
item (ns)                      setup, slow  hold, fast  hold, slow
=============================  ===========  ==========  ==========
board delay                          +7.50       +1.00       +1.00
board driver and input pad           -0.99       +0.14       +0.35
wire to the register                 -0.02       +0.01       +0.02
clock pad and board driver           +0.35       -0.16       -0.40
clock tree                           +0.70       -0.35       -0.70
OCV 5%                               -0.10       -0.03       -0.07
setup or hold of the register        -0.37       +0.10       +0.25
uncertainty                          -0.25       -0.05       -0.05
slack                                 6.82        0.66        0.40
=============================  ===========  ==========  ==========

Hold sets the limit here, not setup. The clock tree insertion from the
``samp_clk`` pad to any capture register must stay below 0.97 ns at the fast
corner and 1.05 ns at the slow corner. Beyond that, repair must add delay on
the data side, which the 6.8 ns of setup slack can absorb.

In the routed chip the hold delay on the sample bus is set by scan shift
mode, not by this budget. In shift mode the capture registers are clocked
from the ``clk`` pad through the core tree and ``u_samp_clock_mux``, balanced
with every other scan flip-flop, so their insertion is 1.15 ns at the fast
corner and 2.64 ns at the slow corner. The sample pins are tester inputs
then, with a minimum input delay of 0 ns, and reach their registers in about
0.3 ns. The shift hold repair therefore puts four to five delay cells on
every bit, and functional mode keeps them. That is why the bus keeps 1.56 ns
of hold at the fast corner where 0.66 ns was planned, and 3.91 ns of its
planned 6.82 ns of setup (the sample bus hold run record gives the figures
and the variants tried).

Note that the input pad is far slower for a falling input than for a rising
one (0.76 ns against 0.12 ns at the slow corner). The setup figure uses the
falling input and the hold figures the rising one.

SPI inputs
~~~~~~~~~~

``spi_mosi`` and ``spi_cs_n`` arrive up to 20 ns after the rising edge of
``spi_sclk`` in a 50 ns period, and the board guarantees no hold time
(minimum delay 0 ns). The SPI registers are in the south-east corner, up to
500 um from the east pads, with one buffer on the way. ``spi_cs_n`` also
resets the bit counter and shift register, and its recovery and removal
checks take the same budget as setup and hold.

=============================  ===========  ==========  ==========
item (ns)                      setup, slow  hold, fast  hold, slow
=============================  ===========  ==========  ==========
board delay                         +30.00       +0.00       +0.00
board driver and input pad           -1.03       +0.15       +0.37
wire to the register                 -0.30       +0.15       +0.30
hold delay                           -0.64       +0.29       +0.64
clock pad and board driver           +0.35       -0.16       -0.40
clock tree                           +0.50       -0.25       -0.50
OCV 5%                               -0.14       -0.05       -0.11
setup or hold of the register        -0.38       +0.10       +0.26
uncertainty                          -0.25       -0.05       -0.05
slack                                28.11        0.18        0.51
=============================  ===========  ==========  ==========

Because the minimum delay is zero, the data path must be slower than the
``spi_sclk`` tree. Repair adds about one delay cell (0.64 ns slow, 0.29 ns
fast, for example sg13g2_dlygate4sd3_1) to each of the two inputs.

SPI output
~~~~~~~~~~

The host samples ``spi_miso`` on the rising edge of ``spi_sclk`` with a
25 ns output delay. The MISO register therefore launches on the rising edge
one full period before. The host needs no hold time (minimum output delay
0 ns).

==========================  ===========  ==========  ==========
item (ns)                   setup, slow  hold, fast  hold, slow
==========================  ===========  ==========  ==========
board delay                      +25.00       +0.00       +0.00
clock pad and board driver        -0.40       +0.14       +0.35
clock tree                        -0.50       +0.25       +0.50
clock to output                   -0.57       +0.23       +0.53
wire to the pad                   -0.30       +0.15       +0.30
output pad, 10 pF                 -4.46       +1.51       +4.07
OCV 5%                            -0.31       -0.11       -0.29
uncertainty                       -0.25       -0.05       -0.05
slack                             18.21        2.12        5.41
==========================  ===========  ==========  ==========

Interrupt and status
~~~~~~~~~~~~~~~~~~~~

``irq`` and ``status[1:0]`` are asynchronous levels, bounded to 20 ns from
the register to the pad with 10 pF on the pin. The bound counts from the
register's clock pin, and the core clock insertion is outside it. The
registers sit in the south-east corner, up to about 1,100 um of wire from
pad 39.

==========================  ===========
item (ns)                   max, slow
==========================  ===========
bound                            +20.00
clock to output                   -0.57
wire to the pad                   -0.50
output pad, 10 pF                 -4.46
OCV 5%                            -0.28
slack                             14.19
==========================  ===========

Scan ports
~~~~~~~~~~

In shift mode all ports are timed against ``scan_clk`` (40 ns, from the
``clk`` pad) with 10 ns input and output delays and a 0 ns minimum. The first
and last flip-flops of each chain are placed near their pads. The clock
reaches them through the whole core tree, which is allocated 2.0 ns at the
slow corner and 1.0 ns at the fast corner.

Scan inputs (``scan_in[3:0]``, and ``scan_en`` alike):

=============================  ===========  ==========  ==========
item (ns)                      setup, slow  hold, fast  hold, slow
=============================  ===========  ==========  ==========
board delay                         +30.00       +0.00       +0.00
board driver and input pad           -1.03       +0.15       +0.37
wire to the register                 -0.30       +0.15       +0.30
hold delay                           -2.20       +1.10       +2.20
clock pad and board driver           +0.35       -0.16       -0.40
clock tree                           +2.00       -1.00       -2.00
OCV 5%                               -0.29       -0.13       -0.26
setup or hold of the register        -0.38       +0.10       +0.26
uncertainty                          -0.25       -0.05       -0.05
slack                                27.90        0.16        0.42
=============================  ===========  ==========  ==========

Scan outputs (``scan_out[3:0]``):

==========================  ===========  ==========  ==========
item (ns)                   setup, slow  hold, fast  hold, slow
==========================  ===========  ==========  ==========
board delay                      +30.00       +0.00       +0.00
clock pad and board driver        -0.40       +0.14       +0.35
clock tree                        -2.00       +1.00       +2.00
clock to output                   -0.57       +0.23       +0.53
wire to the pad                   -0.30       +0.15       +0.30
output pad, 10 pF                 -4.46       +1.51       +4.07
OCV 5%                            -0.39       -0.15       -0.36
uncertainty                       -0.25       -0.05       -0.05
slack                             21.63        2.83        6.84
==========================  ===========  ==========  ==========

A scan input must be slower than the whole core clock tree. Repair adds
about 2.2 ns at the slow corner (1.1 ns fast) to each of them. For
``scan_en``, which both modes hold still by case analysis and no repair
sees, four delay cells behind its pad add it (the chip's ECO stage). Note that the sample and SPI inputs are timed the
same way in shift mode, because their registers are then clocked from the
``clk`` pad. The hold delay that repair adds to them for shift mode fits in
their functional setup slack.

``rst_n`` and ``pps`` enter through synchronizers and have no board budget.

Figures read from Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~

The pad figures come from sg13g2_io_slow_1p08V_3p0V_125C and
sg13g2_io_fast_1p32V_3p6V_m40C, and the cell figures from
sg13g2_stdcell_slow_1p08V_125C and sg13g2_stdcell_fast_1p32V_m40C. They were
read by the timer on a netlist of one pad and one register per interface,
with the board driver and load of the constraints and the loads below.

=======================================  =========  =========  =============================================
figure (ns)                              slow       fast       arc and conditions
=======================================  =========  =========  =============================================
board driver into an input pad           0.24       0.10       sg13g2_buf_4 A to X, 0.22 pF pad pin
input pad, falling, 0.013 pF             0.76       0.32       sg13g2_IOPadIn pad to p2c, cell_fall
input pad, falling, 0.033 pF             0.80       0.33       same, after a longer wire or a buffer
input pad, rising, 0.013 pF              0.12       0.05       sg13g2_IOPadIn pad to p2c, cell_rise
input pad, rising, 0.033 pF              0.14       0.06       same
clock pad with board driver, early       0.35       0.14       driver and cell_rise, 0.01 pF
clock pad with board driver, late        0.40       0.16       same, late arrival
output pad, rising, 10 pF                4.46       1.89       sg13g2_IOPadOut16mA c2p to pad, cell_rise
output pad, falling, 10 pF               4.07       1.51       sg13g2_IOPadOut16mA c2p to pad, cell_fall
register setup                           0.38       0.14       sg13g2_sdfrbpq_1 D or SCD, setup_rising
register hold                            -0.26      -0.10      sg13g2_sdfrbpq_1 D or SCD, hold_rising
register clock to output, 0.06 pF        0.57       0.24       sg13g2_sdfrbpq_1 CLK to Q, cell_rise
=======================================  =========  =========  =============================================

The board driver gives a transition of about 0.4 ns (slow) and 0.2 ns (fast)
at the input pad. The output pad sees about 0.5 ns (slow) and 0.2 ns (fast)
at ``c2p``.

The first table below is release 1.0's flat slack (``make checks``), the
second release 1.1's on the ECO's layout (``make checks-eco``).

.. include:: interface_timing.rst

.. include:: interface_timing_eco.rst
