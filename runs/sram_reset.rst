Chip reset at the track-table SRAMs
===================================

Release 2.0's core reset synchronizer cleared its output at once from
``rst_n``, so the registers that drive the enable, write, address and data
pins of the three track-state and two history SRAMs cleared with no
relation to ``clk``, and a chip reset near the edge of a table write could
change those pins inside the SRAMs' setup and hold window (Elbe-TRK design
review, finding 27). These runs found the cause, tried three fixes and
measured the one that was kept. All runs are on the working build, with
the router's extraction unless a line says otherwise.

Release 2.0
-----------

``scripts/sram_reset_check.py`` traces every input of the five SRAMs back
through the gates to its registers, and each register's clear back to its
source. On release 2.0's synthesized and routed netlists (commit
``e6a7c43``, built from an empty folder) it fails::

   u_track_table.u_ts2.u_macro: 280 input bits from 283 registers, 0 macros, 0 ports, ...
   reset register u_reset_core.stage_2$_DFF_PP0_ (sg13g2_sdfrbpq_1, clocked from clk) clears 634 of these registers
   634 registers drive the 5 SRAMs
     reset register u_reset_core.stage_2$_DFF_PP0_: RESET_B clears it asynchronously from port rst_n
   SRAM RESET CHECK FAIL: 1 problems

Release 2.0's routed layout was then timed with the timing arcs of clear
pins turned on, from ``u_reset_core.stage_2`` to every input of the five
SRAMs, as if the reset were asserted at a clock edge. The reset tree is a
chain of slew repair buffers 6.5 ns deep, and the worst path, through
``u_predictor.interval[0]`` and the adder of the next burst time, reached
``u_track_table.u_ts1`` A_DIN[21] with a setup slack of -4.356 ns at the
slow corner (hold +1.897 ns). A reset asserted at a clock edge alone would
therefore still change the SRAM pins near the next edge.

Fixes tried
-----------

==============================================  ===============================================  ==========
fix                                             result                                           kept
==============================================  ===============================================  ==========
core synchronizer asserts at a clock edge,      setup -4.362 ns at ``u_ts2`` A_DIN[62]:          no
a reset tree of fanout 8 built before repair    repair rebuilt the tree into chains of leaf
(a placement script, not committed)             buffers again, 5.5 ns deep
port register beside the table, loaded from     SRAM pins closed by the next edge (setup          no
the synchronizer's first stage, gating the      +3.039 ns), but the sign-off's crossings check
five SRAM enables                               failed: stage 1 of the synchronizer fed two
                                                flip-flops
the five SRAM enables take the synchronized     crossings, structure and equivalence pass;        yes
reset itself                                    enables closed with setup +2.164 ns
==============================================  ===============================================  ==========

With the whole core on the synchronized reset, the sign-off's gate-level
runs of the lane from random start states failed at 4 ns in 3 of 12 seeds
tried (``trk_fll.sv:157`` in seed 2, ``trk_predictor.sv:301`` in seeds 4,
12 and 13), because those checks were enabled by a reset that arrives only
at the second or third edge. The FLL, which drives no SRAM pin, now has a
core synchronizer of its own that asserts at once, and the predictor's and
scheduler's checks are also disabled by it. The lane's gate-level check
then passed 24 of 24 items, and the chip's 24 of 24.

Result
------

On the routed chip of the kept fix, ``make sram-reset-check-routed`` and
``make flat-timing``::

   855 registers drive the 5 SRAMs
   SRAM RESET CHECK PASS
   reset assertion at the track-table SRAMs slow_1p08V_125C: hold 2.331 ns at u_track_table.u_ts2.u_macro/A_DIN[30]
   SRAM enables closed by the reset slow_1p08V_125C: setup 2.164 ns, hold 3.148 ns
   reset assertion at the track-table SRAMs fast_1p32V_m40C: hold 0.876 ns at u_track_table.u_ts2.u_macro/A_DIN[54]
   SRAM enables closed by the reset fast_1p32V_m40C: setup 5.384 ns, hold 1.071 ns

The 855 registers are the synchronizer's last stage, whose output gates the
enables, and 854 registers of the predictor's write-back, the host's track
words, the scheduler's commit, lane slots, scan read and late write queue,
and the track table's command. ``make sram-reset-check-faults`` synthesizes
two patched copies of the RTL, the core synchronizer asserting at once and
the scheduler cleared from the pin, and the check fails on both.

Not checked: no timed simulation of the netlist drives ``rst_n`` across the
edge of a table write. The argument rests on the structure check, the
sign-off's equivalence of the netlist with the RTL, and the timing above.
