Supply pad currents
===================

The core supply enters the chip through seven ``VDD`` and ``VSS`` pairs,
and the I/O supply through four ``IOVDD`` and ``IOVSS`` pairs. In the
hand-off notes of release 1.0 the sign-off's power solver gives core pads
45, 48 and 49 less than 0.1 mA each and pad 41 13.65 mA. This record finds
the cause in the layout, gives an ECO that joins every north and south
supply pad to the core ring, and computes the I/O pair currents, which the
solver does not model. All runs were on copies of the 1.0 build (commit
87fef87) in ``/var/cache/elbe_trk_supply`` (``$S`` below). Nothing in
``flow/`` was changed.

Loads in the solver's model
---------------------------

The sign-off's solver scripts (``ir/VDD.tcl`` and ``ir/VSS.tcl`` of the
chip's last whole sign-off) feed each net at the seven bond pads of its
supply pads on TopMetal2 and give every instance the power of the sign-off's
power report (``power/instances.tsv``), with each lane at 3.886 mW, its own
sign-off's figure. The pad cells are left out (0.10 mW, of which the
``spi_miso`` pad takes 51 uW). The model draws 44.69 mW, 37.2 mA at 1.20 V,
and the seven ``VDD`` pad currents of the hand-off table add up to 37.5 mA.

The lanes and the SRAMs are in the model as current sinks, each with a node
in ``VDD.voltage.csv`` (the lanes on ``VDD``, the SRAMs on ``VDD!`` and
``VDDARRAY!``) at 1.1963 to 1.1978 V.

=====================================  ===========  ============
sink                                   power (mW)   current (mA)
=====================================  ===========  ============
each lane (``gen_lane[0..2].u_lane``)  3.886        3.24
``u_track_table.u_ts1``, ``u_ts2``     0.122        0.101
``u_track_table.u_ts0``                0.047        0.039
``u_track_table.u_history_*``          0.045        0.037
``u_meas_fifo.u_sram_*``               0.043        0.036
=====================================  ===========  ============

The SRAM figures follow from the kit's Liberty (about 50 pJ a read and
63 pJ a write at the typical corner, nothing while the macro is disabled)
and the workload's access rate. Summed by placement
(``$S/work/load_map.py`` over the same powers and ``6_final.def``), the
load sits in the centre strip and beside the SRAMs, both fed from the east
as much as from the west:

===========================================  ==========  ============
region                                       power (mW)  current (mA)
===========================================  ==========  ============
cells in the centre strip (x 882 to 1332)    18.21       15.17
cells east of x 1332, beside the SRAMs       12.87       10.73
the three lanes (x 403 to 882)               11.66       9.72
cells west of x 882, beside the lanes        1.49        1.24
the seven SRAMs                              0.47        0.39
===========================================  ==========  ============

How the pads join the grid
--------------------------

The shapes were read from ``6_final.def`` and the odb of the copy, and the
pad cells from the kit's LEF and GDS. The core ring lies in the 40 um
between core and pad rows, ``VDD`` inside ``VSS``, each 10 um wide. On the north and south
sides both ring segments are on TopMetal2 (``VDD`` at y = 2124.8 to 2134.8
and ``VSS`` at 2138.8 to 2148.8 on the north), on the east and west sides on
TopMetal1. Every pad cell carries the core rails along the row, ``vss``
nearer the core (160 to 178 um from its outer edge) and ``vdd`` outside it
(140 to 158 um), on Metal3 to TopMetal1. The ``VDD`` pad cell also has a
65 x 15 um TopMetal2 plate on its ``vdd`` rail.

On the east and west rows the grid generator drew a TopMetal2 strap from
each ring to its rail at every pad cell and in most filler gaps, 3.33 to
13.33 um wide, with TopVia2 arrays to the ring and to the rail. Pad 41
(``VDD``, east) has no ``VDD`` strap of its own, but two 3.33 um straps lie
3 and 23 um beyond its cell edge. On the north and south rows there is no
strap at all. The core's TopMetal1 straps stop at the ring (``VDD`` at
y = 342.88 and 2136.8 um), and no TopMetal1 or TopMetal2 shape of either
net lies between ring and pad row. Why the generator made no ``VSS``
strap there either, where one layer would have sufficed, was not
investigated. For ``VDD`` no single layer could do, because the ``VSS``
ring (TopMetal2) and the pad's ``vss`` rail (TopMetal1) both lie between
``VDD`` ring and ``vdd`` rail.

A north or south supply pad therefore reaches the core only along the pad
ring's rails (18 um of TopMetal1 with Metal3 to Metal5 beside it, about
0.74 mOhm per um from the solver's sheet resistances, by hand), around a
corner to the first strap of the east or west row. ``check_power_grid``
passes, since every shape is connected. The solver's currents on the north
``vdd`` rail on TopMetal1 (sign-off ``VDD.current.csv``, y = 2190 um) show
where the current leaves it:

=======================  ============  ==================================
rail piece, x (um)       current (mA)  between
=======================  ============  ==================================
870.5 to 915.0           3.04          pad 52 and the north-west corner
1378.5 to 1423.0         0.024         pads 48 and 52
1759.5 to 1804.0         0.0003        pads 45 and 48
2058.0 to 2123.0         2.26          pad 43 and the north-east corner
=======================  ============  ==================================

Pads 43 and 52 lie between the other north pads and the corners, so they
carry the north row's share, and the rail between them has almost no
voltage along it to drive current out of pads 45 and 48. The ``VSS`` side
behaves alike with pads 44, 49 and 51. The south row has the same fault,
but pads 15 and 16 lie next to the south-west corner, and no supply pad
lies between pads 23 and 24 and the south-east corner. The east and west
pads feed the ring through their straps, and pad 41 carries the most
because it sits beside two of them, near the north-east corner where the
north row's current joins. The currents are far below the pads' 1,050 mA rating, and the
sign-off's worst drop is 4.38 mV on ``VDD`` and 5.47 mV on ``VSS``
(``make ir-drop`` on the sign-off's results), but only four of the seven pairs share the load and
the north row's current crowds through the ring corners.

Fix: pad straps
---------------

The script ``flow/eco/pad_straps.tcl`` (odb commands only), which the
release 1.1 ECO stage sources after reading the release 1.0 database, adds one strap per core supply pad of the north and south
rows, 11 in all, each 20 um wide within its pad's span and shifted in
2.28 um steps until it keeps 2.0 um (TopMetal1) or 2.5 um (TopMetal2) from
every supply shape of the other net, no narrow notch to its own net, and
2 um between its vias and existing TopVia2 arrays. It fails if a ring or a
rail is not found, if the straps are already there, or if not exactly 11
pads were joined.

======  ==================================================================
net     shapes added at each pad (north row; the south row is mirrored)
======  ==================================================================
VSS     TopMetal1 from the ``VSS`` ring (y = 2138.8) to the middle of the
        ``vss`` rail (2170.0), and a TopVia2 array of 5 x 10 cuts on the
        ring
VDD     TopMetal1 from the ``VDD`` ring (y = 2124.8) to 2.0 um short of the
        ``vss`` rail (2159.0), under the ``VSS`` ring. TopMetal2 from
        2.5 um beyond the ``VSS`` ring (2151.3) onto the pad's TopMetal2
        plate (2190.0), over the ``vss`` rail. TopVia2 arrays of 5 x 10
        cuts on the ``VDD`` ring and 3 x 10 cuts where the two overlap
======  ==================================================================

On the south row the ``VSS`` strap runs from y = 309.0 to 340.88, and the
``VDD`` strap on TopMetal1 from 320.0 to 354.88 and on TopMetal2 from 289.0
to 328.38. The straps lie at x = 397.00, 1537.72, 2050.28, 1780.32,
1415.28 and 902.72 um (``VDD`` pads 15, 24, 43, 45, 48 and 52) and at
524.00, 1413.00, 1930.12, 1286.00 and 1032.00 um (``VSS`` pads 16, 23, 44,
49 and 51), each to 20 um further east. The kit's GDS of the pad cells was
checked for the landing: the ``VDD`` cell has its TopMetal2 plate at 7.5 to
72.5 um and 141.5 to 156.5 um with TopVia2 cuts down to the rail, and
neither cell has TopMetal2 between 156.5 um and its inner edge or
TopMetal1 in its inner 2 um.

The snippet was run by the router on a copy of ``6_final.odb``
(``$(PNR_RUN) $S/eco/apply.tcl``, which sources
``flow/common/checks.tcl`` for its ``fail``). The router's rule check of
both pad row bands (``drt::check_drc -box``, x = 330 to 2150 um, y = 2100
to 2215 and 265 to 380 um) gives 0 violations before and after. A first
version put a ``VSS`` strap's via onto a core strap's via and a ``VDD``
strap 0.36 um beside a ``VDD`` core strap, which that check found (20 cut
violations and 1 metal spacing violation), hence the via and notch rules
above. Run on the straps' own
output the snippet stops with ``FAIL: via pad_strap_ring_5x10 exists``, and
on the lane's layout with ``FAIL: no ring corner via``.

Effect in the router's power solver
-----------------------------------

The router's ``check_power_grid`` and ``analyze_power_grid`` ran on the copy
before and after (``$S/grid/solve.tcl``) with the same instance powers as
the sign-off's solver, the lanes at 3.886 mW and the pad cells at 0, sources
of 70 um at the bond pad centres (``-vsrc``), and the kit's typical
Liberty. ``scripts/current_density.py`` read the pad currents and
``scripts/ir_drop.py`` the worst drop, as ``make current-density`` and
``make ir-drop`` run them. The router's model gives about twice the
sign-off's worst drop. Its sources and pin model differ from the
sign-off's, which was not examined further, so compare its two columns
with each other. Its split of the pad currents before the ECO follows the
sign-off's.

=====  ======  ==================  ==============  =============
pad    net     sign-off 1.0 (mA)   router, before  router, after
=====  ======  ==================  ==============  =============
15     VDD     10.65               10.96           8.37
24     VDD     4.47                4.09            8.05
41     VDD     13.65               14.45           5.22
43     VDD     3.65                2.95            1.86
45     VDD     0.06                0.02            2.47
48     VDD     0.04                0.02            4.22
52     VDD     5.02                4.96            7.13
16     VSS     7.07                7.69            5.25
23     VSS     4.68                4.31            9.89
40     VSS     13.02               10.91           4.10
42     VSS     7.19                8.50            1.11
44     VSS     0.91                1.34            4.20
49     VSS     0.07                0.04            5.12
51     VSS     4.52                4.62            7.62
=====  ======  ==================  ==============  =============

===========================================  ==========  ==============  =============
figure                                       sign-off    router, before  router, after
===========================================  ==========  ==============  =============
worst drop, VDD / VSS (mV)                   4.38/5.47   9.93/9.96       8.22/7.60
average drop, VDD / VSS (mV)                 3.40/4.64   3.45/4.95       1.71/1.86
worst TopMetal1 piece, VSS (% of limit)      4.7         6.4             2.8
worst TopVia2 array, VSS (% of limit)        2.8         3.9             1.7
===========================================  ==========  ==============  =============

The sign-off column comes from the same two scripts on the sign-off's
results, with the grid shapes of the copy. In both models the worst
``VSS`` TopMetal1 piece and TopVia2 array before the ECO are at the ring's
north-east corner, where the north row's current turns. After it every pad carries 1.1 to 9.9 mA.

I/O supply currents
-------------------

``make io-supply`` (``scripts/io_supply.py``, target in
``mk/io_supply.mk``) makes the table of the hand-off notes, section Supply
pads, where its assumptions are stated. It was run with
``IO_PAD_LIST`` and ``IO_SUPPLY_TABLE`` in ``$S/io`` on a copy of the pad
list. It reads these figures of sg13g2_IOPadOut16mA from the kit's Liberty
at 10 pF (c2p transition 0.5 ns typical, 0.2 ns fast)::

  sg13g2_io_typ_1p2V_3p3V_25C.lib: iovdd 3.3 V, drive 16 mA, rise 2.446 ns, fall 2.265 ns, internal 5.991 pJ rising and 8.747 pJ falling
  sg13g2_io_fast_1p32V_3p6V_m40C.lib: iovdd 3.6 V, drive 16 mA, rise 1.730 ns, fall 1.614 ns, internal 7.359 pJ rising and 11.393 pJ falling
  output scan_out[0] (pad 25): pair 0, 1444 um along the ring, workload 1.512e+05 toggles/s
  output spi_miso (pad 34): pair 0, 190 um along the ring, workload 8.226e+05 toggles/s
  output status[1] (pad 39): pair 1, 318 um along the ring, workload 1128 toggles/s
  per output: 18.73 uA per million toggles/s, peak 16.64 mA rising, 17.85 mA falling

The toggle rates are those of the sign-off's activity file
(``activity/activity.tcl``), counted at the ports in the workload test, in
toggles a second (``clk`` shows 2.66e8, twice 133 MHz). The Liberty
transitions are 10 to 90%, so each edge moves 80% of C V. Pairs 0 and 1
(pads 32 and 33, 36 and 37) feed all eight outputs. In shift mode pair 0
averages 1.17 mA and pair 1 0.70 mA, and a simultaneous edge of its five
outputs draws 83.2 mA from ``IOVDD`` of pair 0 and returns 89.2 mA through
its ``IOVSS``. In functional use the averages stay below 0.4 mA even with
``spi_miso`` toggling at every cycle of the 20 MHz SPI clock. The script
stopped with ``IO SUPPLY FAIL`` on a missing activity file, a missing
Liberty, a Liberty with an unparsable line, a 20 pF load outside the
Liberty tables, and, in a first version, on the Tcl loop that closes the
activity file, which it now takes as the end of the table.

In the release 1.1 ECO
----------------------

The release 1.1 ECO stage sources ``flow/eco/pad_straps.tcl`` on the
release 1.0 database before its routing, so the chip's fill is drawn after
the straps. The ECO's whole sign-off (runs/eco.rst) passed its DRC (3 of 3)
and LVS (26 of 26) with the straps. Its power solver and ``make
checks-eco`` give:

=====  ======  ==================  ==================
pad    net     sign-off 1.0 (mA)   sign-off 1.1 (mA)
=====  ======  ==================  ==================
15     VDD     10.65               8.74
24     VDD     4.47                7.27
41     VDD     13.65               6.64
43     VDD     3.65                3.09
45     VDD     0.06                2.45
48     VDD     0.04                2.87
52     VDD     5.02                6.32
16     VSS     7.07                5.24
23     VSS     4.68                9.53
40     VSS     13.02               5.70
42     VSS     7.19                1.74
44     VSS     0.91                4.48
49     VSS     0.07                4.53
51     VSS     4.52                7.08
=====  ======  ==================  ==================

The worst static drop of the chip fell from 5.47 to 3.15 mV (0.46% to
0.26% of 1.20 V, the sign-off's ``ir`` figure), and over both levels from
0.38% to 0.27% on ``VDD`` and from 0.48% to 0.28% on ``VSS``. Pad 42, at
the east row's north end, now carries the least (1.74 mA); why it fell
from 7.19 mA was not examined.

Not checked
-----------

* The trial copies above were judged by the router's checks alone. The
  straps' DRC and LVS were judged in the release 1.1 ECO's whole sign-off
  (above).
* The release 1.0 layout does not contain the straps; release 1.1's
  does.
* The router's solver result was not compared pin by pin with the
  sign-off's, only through the pad split and the drops above.
* The I/O figures are estimates from Liberty. No package or bond wire
  inductance, and no simultaneous switching noise, was computed.
