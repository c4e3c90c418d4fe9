Core clock skew and a trial of the chip's tree
==============================================

``make checks`` reports the core clock ``clk`` with a skew of 0.655 ns over
the registers of every level at the slow corner (8.7% of the 7.518 ns
period), and the chip's worst setup paths of ``clk`` show 0.29 to 0.51 ns
of skew against them (runs/worst_paths.rst). This record finds what sets that skew
and tries a changed tree for the top. In short, 0.256 ns of the figure is
the constraints' 5% derates applied to 2.2 to 2.9 ns of insertion delay, and
most of the remaining 0.399 ns comes from the SRAM clock pins, which the
clock step hangs on register leaves after the tree is built. The lanes'
timing views agree with their own trees. A trial tree that keeps the SRAM
clock pins on the tree as ordinary sinks cuts the spread at the clock stage
from 0.407 to 0.155 ns (0.603 to 0.387 ns with derates) and raises the
worst setup slack of the built tree from +0.205 to +0.448 ns. The released
scripts are unchanged.

What was run
------------

Every script ran in the router's Tcl shell as ``$(PNR_RUN) SCRIPT`` of
``tools/tools.mk`` runs it, with 4 threads, and wrote into
``/var/cache/elbe_trk_wires/clock`` (``$C`` below), from copies of the 1.0
build.

1. The skew probe on the flat routed chip, with the sign-off command's
   netlists and slow-corner parasitics of both levels, loaded by
   ``scripts/flat_design.tcl`` as ``make checks`` loads them:
   ``TOP_NETLIST=... LANE_NETLIST=... TOP_SPEF=... LANE_SPEF=...
   CORNER=slow_1p08V_125C PARASITICS=sign-off CLOCKS=propagated
   SDC=constraints/elbe_trk.sdc LANE_LIB=$C/lane_views/trk_lane_slow_1p08V_125C.lib
   OUT=... $(PNR_RUN) runs/trials/clock_skew_probe.tcl``.
   It gives the insertion delay of ``clk`` at each group of clock pins, with
   and without the derates, and the worst setup paths with their skew and
   clock reconvergence pessimism removal (CRPR).
2. The released clock step, ``flow/top/clock.tcl`` unchanged, on a copy of
   ``build/pd/elbe_trk/3_place.odb`` (``RESULTS=$C/released``, the lane's
   timing views copied to ``$C/lane_views``). Its log equals the 1.0
   build's ``4_clock.log`` except for run times and the report path (905
   clock buffers, worst setup +0.151 ns, worst hold +0.100 ns).
3. The trial, ``runs/trials/clock_tree_trial.tcl``, from the same copy:
   ``PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 RESULTS=$C/trial
   SDC=constraints/elbe_trk.sdc LANE_VIEWS=$C/lane_views $(PNR_RUN)
   runs/trials/clock_tree_trial.tcl``. It is the released
   script with the changes below and one more database, ``4_0_tree.odb``,
   written after the tree and the SRAM read buffers and before timing
   repair. With ``TRIAL_SRAM_ON_TREE=0 TRIAL_CLUSTER_SIZE=7`` it rebuilds
   the released tree, and its ``4_1_clock.odb`` then gives the same probe
   report as that of run 2, so both trees are compared from the same script.
4. The frozen ``flow/top/clock_shift.tcl`` after each tree, for the shift
   mode hold repair.
5. The skew probe (``DB=...``, the slow corner alone, wires estimated from
   the placement) and ``runs/trials/clock_hold_probe.tcl`` (both corners) on
   ``4_0_tree.odb`` and ``4_1_clock.odb`` of each tree. The probe's
   ``ENDPOINTS`` followed the nine ``clk`` endpoints of the routed chip's ten
   worst setup paths.

Both probes stop with ``FAIL`` on a missing database (seen: ``FAIL: missing
$C/missing.odb``, exit 1) and the skew probe on a lane view without a clock
tree path (seen: ``FAIL: no slew index for the lane's clock tree path``).

Where the skew comes from
-------------------------

Run 1, rising edge of ``clk``, slow corner, routed chip (ns):

========================  ======  ===============  ===============
group                     pins    with derates     without derates
========================  ======  ===============  ===============
top registers             3,796   2.326 to 2.898   2.448 to 2.760
SRAM clock pins           7       2.425 to 2.888   2.553 to 2.750
lane 0 registers          1,836   2.243 to 2.592   2.362 to 2.469
lane 1 registers          1,836   2.285 to 2.638   2.406 to 2.513
lane 2 registers          1,836   2.306 to 2.662   2.428 to 2.535
all of them                       0.655 skew       0.399 skew
========================  ======  ===============  ===============

The first column repeats ``make checks`` (0.655 ns). The derates make the
early arrival 5% shorter and the late one 5% longer, so at about 2.5 ns of
insertion they alone add 0.256 ns. On a real path CRPR gives back the part
of that on the tree the two registers share, 0.15 to 0.25 ns on the worst
paths:

======  ======  ======  ===========  ======================================================
slack   skew    CRPR    skew less    path
                        CRPR
======  ======  ======  ===========  ======================================================
0.177   -0.363  0.246   -0.117       ``u_predictor.quotient[0]`` to ``u_ts1`` ``A_DIN[23]``
0.189   -0.290  0.209   -0.081       ``u_predictor.state[0]`` to ``u_ts0`` ``A_ADDR[5]``
0.248   -0.435  0.209   -0.226       ``state_read_data[160]`` to ``u_scheduler.eval_due``
0.298   -0.395  0.209   -0.186       ``state_read_data[3]`` to ``entry_saturated[0]``
0.478   -0.512  0.232   -0.280       ``u_sram_low`` ``A_DOUT[34]`` to ``popped_record[34]``
======  ======  ======  ===========  ======================================================

So the worst paths lose 0.08 to 0.28 ns to skew, not the 0.29 to 0.51 ns of
the skew column alone.

The spread without derates, 0.399 ns, has three sources.

* The SRAM clock pins. ``flow/top/clock.tcl`` takes them off the clock
  before the tree is built and hangs each on the leaf that clocks most of
  its capture registers. Those leaves sit among the registers, 21 to 49 um
  from them, but 85 to 281 um from the SRAM clock pin (``u_sram_low`` 281,
  ``u_history_low`` 243, ``u_ts2`` 165 um, read from ``4_0_tree.odb``). The
  extra wire and load on a ``sg13g2_buf_4`` make the SRAM pins and every
  register on those leaves the latest of the chip. At the clock stage the
  latest ten top registers all sit on the leaves of ``u_sram_low`` and
  ``u_history_low`` (2.60 to 2.67 ns, against 2.45 ns for the earliest), and
  the SRAM pins reach 2.77 ns. A late SRAM clock helps writes into the SRAM
  and costs every path out of its read port, such as ``A_DOUT[34]`` to
  ``popped_record[34]`` above.
* The tree's depth. Between the clock pad and a top register lie 11 to 13
  cells (472, 3,279 and 45 registers), 2.5 to 2.7 ns, built from 905
  buffers in 14 levels under the kit's fanout limit of 8. The depth sets
  the share of the derates, which CRPR returns only on the common part.
* The lanes. Their Liberty view gives a clock tree path of 1.205 (min) and
  1.254 ns (max) at a sharp edge, 1.26 and 1.31 ns at 0.1 ns, and the
  lane's own tree was built with 1.294 to 1.321 ns of latency and 27 ps of
  skew. At the clock stage the top's tree reaches the lane clock pins at
  1.136 to 1.226 ns, and pin arrival plus the Liberty path puts lane 0's
  registers at 2.363 to 2.466 ns, against 2.362 to 2.469 ns in the routed
  flat chip. The view is therefore right. The lanes sit at the early end
  only because the top's registers spread late.

The trial
---------

The diagnosis points at the SRAM clock pins, so the trial leaves them
connected and lets the tree builder balance them with the registers. Each
SRAM then gets a leaf of its own, 16 to 80 um from its clock pin. Because
no leaf has to keep room for an SRAM pin, the leaf clusters hold 8 sinks,
the fanout limit, instead of 7. Everything else is the released step,
including ``-max_skew 0.15``, the SRAM read buffers, repair and the lane
antenna diodes.

Skew probe at the clock stage, ns:

======================================  ===============  ===============
figure                                  released tree    trial tree
======================================  ===============  ===============
clock buffers                           905              868
cells from pad to a top register        11 to 13         12
top registers, without derates          2.447 to 2.665   2.258 to 2.398
SRAM clock pins, without derates        2.491 to 2.770   2.243 to 2.353
lane registers (Liberty), no derates    2.363 to 2.520   2.265 to 2.390
skew without derates                    0.407            0.155
skew with derates                       0.603            0.387
======================================  ===============  ===============

Worst setup slack of ``clk`` at the slow corner, wires estimated from the
placement (``4_0_tree`` is the built tree before repair, ``4_1_clock`` the
end of the step):

===============================================  ==========  ==========  ==========  ==========
path end                                         released,   trial,      released,   trial,
                                                 4_0_tree    4_0_tree    4_1_clock   4_1_clock
===============================================  ==========  ==========  ==========  ==========
worst of the chip                                +0.205      +0.448      +0.151      +0.680
skew less CRPR on the ten worst                  -0.27 to    -0.00 to    -0.07 to    +0.03 to
                                                 -0.36       -0.11       -0.36       -0.08
``u_ts1`` ``A_DIN[23]``                          +1.622      +1.472      +0.503      +0.900
``u_ts0`` ``A_ADDR[5]``                          +2.078      +2.015      +0.879      +1.641
``u_scheduler.eval_due``                         +1.066      +1.139      +0.388      +0.799
``u_predictor.entry_saturated[0]``               +0.512      +0.527      +0.428      +0.737
``u_scheduler.eval_late``                        +1.074      +1.149      +0.532      +0.861
``u_predictor.addend_b[14]``                     +0.670      +0.700      +0.578      +0.791
``u_predictor.addend_b[13]``                     +0.718      +0.747      +0.642      +0.821
``u_meas_fifo.popped_record[34]``                +0.370      +0.739      +0.372      +0.705
===============================================  ==========  ==========  ==========  ==========

The built tree alone gains 0.243 ns on the worst path. The worst paths of
the released tree all leave ``u_sram_low`` with 0.27 to 0.36 ns of
uncredited skew, and the trial brings that to 0.06 ns. Writes into an SRAM
lose a little, because its clock is no longer late: ``u_ts1`` ``A_DIN[23]``
goes from +0.010 to -0.124 ns of skew less CRPR and loses 0.150 ns of slack
before repair. The gain after repair (+0.529 ns) overstates the tree's
share. There the released run's repair removed 4,263 buffers and gave up
slack for 3.2% of area, while the trial's repair kept its buffers (design
area 1,965,893 against 1,992,160 um2).

Hold did not get worse, although the released script takes the SRAM pins
off the tree to protect hold at their inputs (fast corner, before repair):

=========================================  =============  ============
figure                                     released tree  trial tree
=========================================  =============  ============
worst hold into SRAM inputs, 4_0_tree      -0.467 ns      -0.310 ns
SRAM input endpoints under 0.1 ns          382 of 493     335 of 493
hold buffers of the functional repair      459            325
hold cells of the shift mode repair        107            99
worst hold after repair, func / shift      0.100 / 0.100  0.099 / 0.101
=========================================  =============  ============

Other settings tried with the SRAM pins on the tree (``TRIAL_*`` variables
of the trial script), clock stage:

==============================  ============  ============  ============
setting                         skew, no      skew, with    worst setup,
                                derates (ns)  derates (ns)  4_0_tree
==============================  ============  ============  ============
clusters of 8, max skew 0.15    0.155         0.387         +0.448
clusters of 7, max skew 0.15    0.170         0.349         +0.376
clusters of 8, max skew 0.08    0.147         0.340         +0.414
clusters of 8, max skew 0.25    0.302         0.512         +0.421
==============================  ============  ============  ============

The first row is the trial script's default.

Recommendation
--------------

For the next release, build the chip's tree with the SRAM clock pins as
sinks of the tree and leaf clusters of 8, as in
``runs/trials/clock_tree_trial.tcl``, and drop the step that hangs the
SRAM pins on register leaves. At the clock stage this removes 0.25 ns of
the spread and 0.2 to 0.3 ns of uncredited skew from the SRAM read paths.
The skew of ``make checks`` would then still carry the derates' share of
about 0.23 ns, which only a shallower tree reduces. Keep the lane's views as
they are.

What was not checked
--------------------

* The trial tree was not routed, extracted or signed off, so its flat
  skew and slack after routing are not known. Every trial figure above uses
  wires estimated from the placement.
* The comparison after repair depends on how repair spends slack on area,
  which differed between the two runs.
* Hold was compared by endpoint counts and worst slack only. The typical
  corner and setup in shift mode were not looked at.
* A shallower tree (other buffer sizes, ``-distance_between_buffers``) and
  a change of the lane's own tree were not tried.
