First synthesis
===============

The first synthesis of both levels was run with ``make synth-lane``,
``make synth-top`` and ``make synth-sizes`` at the slow corner
(1.08 V, 125 C) with the functional-mode constraints. The top is built with
``trk_lane`` as a black box, so its counts hold the top's own logic only.
Both netlists keep every RTL register. The log lines behind the figures are
in ``tools/logs/synth_first.log``.

Cell counts and lane count
--------------------------

Counts are standard cells. Logic cells leave out buffers, delay cells and
tie cells. The top's counts leave out its 56 pads and seven SRAMs
(607,602 um2).

==============================  ==========  ===========  ==========  ===============
netlist                         all cells   logic cells  registers   cell area (um2)
==============================  ==========  ===========  ==========  ===============
lane                            7,452       7,224        1,836       142,859
top, ``N_LANES`` = 3            25,719      24,396       4,074       400,919
top, ``N_LANES`` = 4            26,213      25,006       4,138       407,374
top, ``N_LANES`` = 5            26,377      25,131       4,209       411,493
==============================  ==========  ===========  ==========  ===============

The total of all levels is the top's count plus ``N_LANES`` times the
lane's.

=============  ==============  =========================
``N_LANES``    all cells       distance from 30,000
=============  ==============  =========================
3              48,075          18,075 over
4              56,021          26,021 over
5              63,637          33,637 over
=============  ==============  =========================

Three lanes come nearest 30,000, so ``N_LANES`` is 3. Every lane count
misses the plan because the top is 2.6 times its planned 10,000 cells and
the lane is 1.5 times its planned 5,000. The lane count is also the lowest
that the architecture accepts. The locked size bars still hold, since the
top's 24,396 logic cells are below 1.5 times its 20,000 and the lane's
7,224 below 1.5 times its 10,000.

Slack
-----

Synthesis gives two figures at the slow corner. The first comes from its
layout estimate (wires, clock tree and port buffers), and the second from
a timing of the netlist with ideal clocks, wire loads by fan-out alone and
no repair.

==============  =====================  ====================  ====================
netlist         slack by the estimate  worst slack, ideal    total negative slack
==============  =====================  ====================  ====================
lane            +0.11 ns               -0.80 ns              -29.29 ns
top, 3 lanes    +0.23 ns               -1.03 ns              -67.49 ns
==============  =====================  ====================  ====================

In the lane the worst paths end at the NCO phase accumulator
(``u_nco.phase_accumulator[31]``, -0.80 ns) and start at the frequency
accumulator, which is the one-cycle loop that the plan names as a risk.
The pilot dump accumulator follows at -0.71 ns. In the top 18 of the 20
worst paths lie in the FLL discriminator, a 16 x 16 product in one stage
(``u_fll.cross_iq``, -1.03 ns, and ``u_fll.square_i``), and the other two
in the predictor (``u_predictor.addend_b``, -0.89 ns). Repair and
placement decide whether these close. If the FLL still misses after
placement, its products need a second pipeline stage.

Equivalence
-----------

``make equiv-lane`` proves the synthesized lane equal to its RTL with
``scan_en`` held at 0, in about 5 seconds. ``make equiv-lane-placed``
proves the same for the lane after scan stitching, repair and detailed
placement, with the scan outputs removed from both sides. A copy of the
placed netlist with one NOR gate changed to a NAND was reported not
equivalent.

A trial synthesis of an earlier lane without the provable option was left
undecided by the checker after 30 minutes, with 17 compare points open.
The provable option is now always set, and the lane's area is the same
within 0.2%.

Constraint checks
-----------------

The first early sign-off run of the top, on its synthesized netlist,
failed the check that every port is constrained::

  FAIL  constrained  17 of 19 items passed, 18 s
          fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
          fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The scan pins had timing in shift mode only. In functional mode the board
holds them still, so they are now bounded like the other asynchronous pins
(``scan_in`` to one core cycle, ``scan_out`` at 20 ns from the core
registers). The lane was checked on its placed DEF.

=====================  =============  =============
run                    top            lane
=====================  =============  =============
first early run        17 of 19 met   19 of 19 met
after the fix          19 of 19 met   19 of 19 met
=====================  =============  =============

What was not run
----------------

Hold is not timed by synthesis, and no overflow or DRC figure exists
before routing. The top was synthesized without the lane's timing view,
so paths through lane pins rest on default guesses until the lane's views
exist.
