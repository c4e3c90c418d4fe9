Release 1.1 ECO
===============

Release 1.1 changes one function of the chip: ESHIFT of ``FLL_CFG`` becomes a
two's complement shift, so that the FLL's loop gain reaches above what
release 1.0 allowed (Elbe-TRK specification, section Loop gain). The change
is made as an ECO on the release 1.0 routed chip. The frozen design's RTL
and scripts are as released, so ``make`` still rebuilds the 1.0 database
from the checkout, and the ECO is a stage of its own on that database
(``make route-eco gds-eco``, ``mk/eco.mk``, ``flow/eco/``). The lane is not
touched.

This record gives the ECO's steps, its first whole sign-off run and what it
changed, and the figures of the final ECO beside release 1.0's.

The change
----------

``eco/rtl.patch`` changes ``rtl/trk_fll.sv`` in a copy
(``build/eco/src``): the error difference is moved up by 16 bits and shifted
right by ``16 - s`` with ``s`` the signed ESHIFT, one shifter for both
directions, and saturated to 16 bits as before. For ESHIFT 0 to 15 the
result is that of release 1.0. ``eco/model.patch``, ``eco/cases.patch`` and
``eco/tb.patch`` change the reference model, add the ``pull_in`` case and
add its bench run. The copy is synthesized as the frozen design was
(``build/eco/synth/elbe_trk.v``).

Only the 16 flip-flops of ``u_fll.error`` change their next-state function.
``flow/eco/cone.py`` compares the old and new netlists by register name and
finds the fan-in cone of each changed register back to registers, ports and
macro pins (70 boundary pins); gate and net names differ between the
netlists and are not used. The new cones have 600 cells; the old ones 523.

Steps of the stage
------------------

``flow/eco/eco.tcl`` on ``build/pd/elbe_trk/6_final.odb``, the release 1.0
routed chip:

1. Straps from the core ring to the 11 core supply pads of the north and
   south rows (``flow/eco/pad_straps.tcl``; runs/supply_pads.rst gives the
   cause).
2. Every placed cell of the start locked; fill cells out.
3. The 523 cells of the old cones swept, the 600 new cells built with their
   nets to the boundary pins and the 16 register D pins.
4. One sg13g2_buf_2 as a clock delay ahead of the 16 ``u_fll.error`` clock
   pins (below, First whole run).
5. 45 spare groups of 9 cells placed in free sites
   (``flow/eco/spares.tcl``; Elbe-TRK floorplan, section Spare cells).
6. Legal placement of the new cells alone, the start's cells locked.
7. Repair of setup, slew and hold on the new and touched nets, with the
   spare cells marked dont-touch.
8. Routing of the nets whose pins changed or moved, antenna repair and
   routing again, then repair rounds from the router's extraction until the
   changed registers' D pins (``u_fll.error*``, ``u_fll.error_k*``) keep
   0.30 ns of setup slack.
9. Fill cells, the final database, DEF, netlist and SPEF; then the GDS as
   the frozen chip's (merge, seal ring, the kit's fill and the second metal
   fill).

First whole run
---------------

The first whole sign-off of the ECO (``signoff run
signoff/elbe_trk_eco.toml --record`` on the working build of commit
``4cd9eb6``) gave ``SIGNOFF FAIL``, 30 checks passed. It decided the
changes of commit ``389aaca``.

==============  ==============================================================
check           result
==============  ==============================================================
slack           setup at the slow corner -0.218 ns, 16 endpoints, from
                ``u_fll.cross_qi[1]`` to ``u_fll.error[15]``
goals           ``nets_rerouted`` 2,317 against at most 2,000
faults          error: the fault's patch had been rewritten for the next
                RTL patch while the run went on, so it no longer applied
frozen          6 of 6, with the 523 removed cells under except
lvs, drc        26 of 26 and 3 of 3 (the pad straps clean)
hold, power     +0.069 ns, 44.82 mW
==============  ==============================================================

The first RTL patch had two shifters, left and right, and a multiplexer; its
cones had 809 cells and a path of 40 levels from the cross products to the
error register. The second patch (``389aaca``) gives the same function with
one right shift of the difference moved up by 16 bits (checked on 200,000
random operands against the first), and its cones have 600 cells. In the
first run the paths of the new cones started 0.45 ns late against their
capture clock, because the launching registers (``u_fll.cross_iq``,
``u_fll.cross_qi``) sit later on the release 1.0 tree than ``u_fll.error``.
The stage now puts one buffer ahead of the error register's clock pins,
which balances it against the gain registers that it feeds, and repairs
from the router's extraction in rounds until the target slack is kept,
since the global route's estimate had read about 0.5 ns better than the
routed chip. The run's
changes to ``runs/signoff.csv`` were not kept.

The goal on ``nets_rerouted`` had been set before that run from the cone
report, at about 1,100 to 1,400 nets; it stays as set.

Second whole run
----------------

The second whole run (``signoff run signoff/elbe_trk_eco.toml --release``
on the working build of commit ``1290cb8``, after the ECO's figures had
been recorded by runs with ``--record`` on the checks that measure them)
gave ``SIGNOFF FAIL``, 32 checks passed, among them slack (setup
+0.178 ns, hold +0.069 ns), goals 9 of 9 (cells added 1,152, removed 523,
moved 0, nets rerouted 1,659), frozen, rebuilt 10 of 10, lvs, drc, faults
and record. Two checks failed on the clock delay buffer::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_clock_delay15666/X 16 (at most 8)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 161.6 ps (at most 150), u_fll.error[9]$_DFF_PP0_/CLK; 16 of 4075 pins over

The one buffer drove all 16 clock pins of ``u_fll.error``. Commit
``300d20d`` splits the registers along their wider spread into groups of
at most 8 (``SKEW_FANOUT`` in ``mk/eco.mk``), each with its own
sg13g2_buf_2 at the group's centre. On a copy of the build, the
sign-off's ``electrical``, ``clocks``, ``slack`` and ``frozen`` checks then
passed (19 of 19, 13 of 13, 42 of 42, 6 of 6), and one repair round
brought the changed registers' paths to +0.386 ns at the router's
extraction.

Final ECO
---------

The final ECO is that of commit ``300d20d`` onwards (two clock delay
buffers). Its stage figures, from ``make route-eco``
(``build/pd/elbe_trk_eco/6_eco.log``):

* cone cells 600 built, 523 swept; 2 clock delay buffers, at
  (1091.3, 817.4) and (1115.2, 825.0) um, 8 registers each;
* 45 spare groups, 405 cells, 7,103.4 um2 (1.29% of the top's logic),
  farthest logic cell 204.8 um from a group; the legalizer moved 18 new
  cells over up to 12 rows, the farthest (``spare_2_ff0``) by 159.8 um;
* one repair round: the changed registers' paths at +0.386 ns at the
  router's extraction (target 0.30 ns), hold +0.115 ns.

Its whole sign-off, ``signoff run signoff/elbe_trk_eco.toml --release`` on
the working build of commit ``b3bcdc1`` (the layout of ``300d20d``),
gave ``SIGNOFF PASS elbe_trk_eco: 34 passed``. ``make checks-eco`` on that
build gave ``8 passed, 0 failed`` once flat timing counted the spare cells'
open outputs apart (commit ``70632e8``; before it, flat timing, the
interface table and the clock report failed on the 360 open outputs), and
``make antenna-strict-eco`` ``ANTENNA PASS`` with no marker in 31 rules.
Beside release 1.0's release figures (runs/release.rst):

==============================  ======================  ======================  =====================
figure                          release 1.0             release 1.1 (ECO)       source
==============================  ======================  ======================  =====================
cells added                     --                      1,114 (at most 1,900)   sign-off ``frozen``
cells removed                   --                      523 (at most 600)       sign-off ``frozen``
cells moved                     --                      0 (at most 0)           sign-off ``frozen``
cells resized                   --                      0                       sign-off ``frozen``
nets rerouted                   --                      1,606 (at most 2,000)   sign-off ``frozen``
placed cells of the top         36,449                  37,040                  sign-off
cell area of the top            556,861 um2             565,512 um2             sign-off
setup slack, slow corner        +0.178 ns               +0.178 ns               sign-off
worst ECO path, slow corner     --                      +0.297 ns               sign-off's report
hold slack, fast corner         +0.069 ns               +0.069 ns               sign-off
flat timing, all levels         +0.177 / +0.069 ns      +0.177 / +0.070 ns      ``make checks(-eco)``
core clock skew, slow corner    0.655 ns (8.7%)         0.657 ns (8.7%)         clock report
core clock skew, fast corner    --                      0.409 ns (5.4%)         clock report
utilization, all levels         55.9%                   56.1%                   ``make checks(-eco)``
power, workload, typical        44.79 mW                44.81 mW                sign-off
static IR drop, chip            5.47 mV (0.46%)         3.15 mV (0.26%)         sign-off ``ir``
static IR drop, both levels     0.38% VDD, 0.48% VSS    0.27% VDD, 0.28% VSS    ``make checks(-eco)``
wire length                     3,068,306 um            3,103,746 um            sign-off
pad-to-register budgets         46 rows met             46 rows met             interface table
==============================  ======================  ======================  =====================

The worst setup path is release 1.0's (``u_predictor.quotient[0]`` to the
``u_ts1`` SRAM) in both. The worst path that the ECO made is
``u_fll.error[0]`` to ``u_fll.error_k1[21]``, +0.297 ns. The core clock's
spread moved by 0.002 ns. The IR drop fell because of the supply pad
straps (runs/supply_pads.rst). Utilization rose by 0.2 points, within one
point of the specification's 56%; the die is unchanged
(6,148,812.9 um2).

The lane is not touched. Its GDS, LEF, three Liberty views and netlist in
the hand-off have release 1.0's SHA-256 (``handoff/MANIFEST`` against
release 1.0's), as do both SDC files, the scan description and the pad
list. The chip's GDS and netlist are new.

The release 1.0 chip itself was built again in the same build folder and
its GDS has release 1.0's SHA-256 (``f275f4828b0c2e35fbce...``); its
release sign-off gave ``SIGNOFF PASS elbe_trk: 33 passed``, and the lane's
``SIGNOFF PASS trk_lane: 29 passed``.

Not done
--------

* The ECO report's skew at the fast corner has no release 1.0 figure
  beside it, because the 1.0 record gives the slow corner only.
* The first whole run's log was not kept in the repository; its figures
  above come from the run's console output as recorded when it ran.
