Chip clock tree of release 2.0
==============================

Release 2.0 clocks 3,616 of the top's 4,078 flip-flops through 76 clock
gates written in the RTL, and its clock step (``flow/top/clock.tcl`` with
``flow/top/clock_leaves.tcl``) builds the tree anew. Each gate gets copies
that drive at most 8 flip-flops within 60 um, the registers and SRAM clock
pins that hang directly on a clock net go behind ``sg13g2_buf_2`` leaf
buffers of about a gate's delay, and the tree builder then works on the
three clock nets alone (``-clk_nets``), above the leaves. The SRAM clock pins
are ordinary sinks among the registers, as the clock skew record
(runs/clock_skew.rst) recommends, and the step that hung them on register
leaves is gone. The specification's budget is 0.45 ns of core clock skew
over all levels at the slow corner with derates, from the project's clock
report on the routed chip. It is not met. The final tree gives 0.661 ns
with the sign-off's parasitics, against 0.655 ns for release 1.0.

What was run
------------

All runs were made in the working build of release 2.0 at 4 threads, from the
same placed chip (``build/pd/elbe_trk/3_place.odb``, 47 spare groups).

1. ``make build/pd/elbe_trk/4_clock.odb`` with the first split, which cut a
   gate's flip-flops into groups of 8 by count alone, then ``make gds-top``
   up to the routed chip.
2. The same with the split by count and by a 60 um span, tree builder bound
   ``-max_skew 0.15`` (``make gds-top``).
3. The same with ``-max_skew 0.05``, run by hand into ``/var/cache/exp1``
   (clock step, shift hold step, routing and the scan-enable ECO with
   ``RESULTS`` set there), then again through ``make gds-top`` once the
   script carried the bound. The two gave the same routed slacks.
4. ``make clock-report`` (``scripts/flat_clocks.tcl``) on the routed chip of
   run 2, and the same script by hand on run 3's, both with the router's
   parasitics, and on release 1.0's chip rebuilt from commit ``7627f52``
   in a clone of its own.
5. A probe of the flat routed chip of run 2 that groups the top's clock
   pins by their driver (gate, leaf buffer) and lists the latest and
   earliest. It is not in the repository.

Results
-------

Slow corner, derates included, router parasitics (ns):

=====================================  ==============  ==============  =====  =================
tree                                   top             lanes           skew   routed setup
=====================================  ==============  ==============  =====  =================
release 1.0, SRAMs on register leaves  3.873 to 4.559  3.854 to 4.437  0.705  +0.178 (sign-off)
run 1, split by count                  3.764 to 5.158                  1.394
run 2, 60 um split, bound 0.15         3.717 to 4.552  3.802 to 4.353  0.835  +0.277
run 3, 60 um split, bound 0.05         3.809 to 4.522  3.841 to 4.372  0.713  +0.276
=====================================  ==============  ==============  =====  =================

Run 1 left gate copies whose 8 flip-flops lay up to 783 um apart, with clock
slews of 2.4 ns at their registers (``CTS-0915`` at
``u_meas_fifo.u_record_gate.u_cell_copy14_clk``), and its routed chip spread
the top's registers over 1.394 ns (the lanes' column of that report was not
kept). With the 60 um span the chip has 846 gate
cells (76 written and 770 copies) and 143 leaf buffers, and the tree builder
adds about 400 buffers above them (905 in release 1.0's tree).

In run 2 the medians of every group of clock pins agree within 10 ps (early
3.82 to 3.86 ns, late 4.28 to 4.32 ns for gated registers, leaf-buffered
registers, SRAM pins and lane registers alike), so the gates stand level
with the leaf buffers as planned. The skew comes from the derates and the
tails. At the median register the early arrival with the 5% early derate
and the late one with the 5% late derate lie 0.46 ns apart, because the
insertion delay from the ``clk`` port is about 4.1 ns: 2.14 ns of it is the
port's transition, the specification's board driver (``sg13g2_buf_4``)
into the pad's 1.86 pF, which the derates scale too, and the lanes add
their own 1.3 ns tree below their clock pins. Between the 1st and the 99th
percentile of the top's registers the spread was 0.666 ns. The latest were
measurement FIFO record gates and scan pointer leaves (4.47 to 4.55 ns), the
earliest the FLL setting registers of ``u_regs`` (3.72 ns).

A tighter bound on the tree builder (run 3) took 0.12 ns off the spread at
the same routed setup slack, and is what the script now uses.

The final layout has clock leaves of at most 4 pins (runs/power.rst), because
leaves of 8 broke the clock slew limit. Its clock report with the sign-off's
own parasitics (``make clock-report`` in the working build, after the chip's
sign-off timing checks) gives, slow corner with derates:

=========================  =========  ==============
level                      registers  insertion (ns)
=========================  =========  ==============
top                        3,806      2.314 to 2.902
lane 0                     1,836      2.321 to 2.677
lane 1                     1,836      2.294 to 2.648
lane 2                     1,836      2.241 to 2.590
all of them, skew                     0.661
=========================  =========  ==============

Release 1.0 gave 0.655 ns on the same footing, so the rebuilt tree keeps the
skew where it was and does not meet the 0.45 ns budget. With the sign-off's
parasitics the derates take about 0.26 ns at 2.6 ns of insertion, so the
rest, about 0.40 ns, is spread: the top's latest registers (2.90 ns) lie
0.66 ns after lane 2's earliest (2.24 ns), and lane 2 arrives about 0.06 ns
before lane 0.

The clock source and the router's extraction
--------------------------------------------

The clock report read the insertion about 1.5 ns lower with the sign-off's
parasitics than with the router's. The specification drives every port from
the board through ``sg13g2_buf_4``, clocks included. The router's extraction
put the bond pad's metal on the net between the ``clk`` port and its pad
cell as 1.62 pF of wire, while the sign-off's extraction leaves the nets
between the chip's ports and the pad cells out, so that the pad's input pin
(0.24 pF) is the driver's whole load. A probe of one core register's clock
path on the final layout of clock leaves of 4 pins showed the difference at
the port, slow corner:

====================  =========  ==========  ==========
parasitics            load (pF)  delay (ns)  slew (ns)
====================  =========  ==========  ==========
router's extraction   1.864      2.138       2.903
sign-off's            0.244      0.297       0.398
====================  =========  ==========  ==========

Two more differences came to light once that net was taken out. The
sign-off gives each cut the technology LEF's resistance (20 ohms, 22 for
Cont), where the database that the router extracts holds a tenth of it, and
it scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast
one. The chip's flow now extracts as the sign-off does at every routed
stage (``extract_core`` in ``flow/top/finish.tcl``): the port nets are left
out, the cuts get the LEF's resistance, and each corner reads its own copy
of the SPEF. On attempt 2's layout below, the clock report gave:

=============================================  ===========
parasitics                                     skew (ns)
=============================================  ===========
router's extraction as before, port nets out   0.519
the same with capacitance x 1.12               0.548
cuts at the LEF's resistance, capacitance      0.657
x 1.12
sign-off's own                                 0.646
=============================================  ===========

So the derates act on about 2.7 ns of insertion at sign-off, not on 4.1 ns,
and the flow's routed timing now sees the tree that the sign-off sees. The
runs below were all judged with the sign-off's own parasitics: a sign-off
run of ``parasitics`` and ``power`` on each layout, then ``make
clock-report`` on its SPEF.

Attempts 2 and 3
----------------

Attempt 2 gives each gate a buffered output. The clock step groups a gate's
flip-flops into leaves of at most 8 pins within 50 um, each behind a
``sg13g2_buf_4``, and groups the leaves into branches of at most 4 within
100 um. Each branch gets a copy of the gate, which drives one
``sg13g2_buf_8`` branch buffer, which drives the branch's leaf buffers. The
free registers and the SRAM clock pins get a ``sg13g2_buf_2`` in the gate's
place. A first form let the gate copy drive its leaf buffers itself; its
delay, which rises steeply with load on ``sg13g2_slgcp_1``, then ranged from
0.28 to 0.61 ns across branches at the slow corner (router's parasitics),
and the tree builder made up for it only in part. With the branch buffer
the gate's load is one pin everywhere and the delay below the tree's taps
ranged from 0.42 to 0.55 ns.

Attempt 3 balances the routed tree. After the first extraction the route
stage (``flow/top/clock_balance.tcl``) times every branch of the top's
core clock and every lane, each lane by its clock pin's arrival and the
``max_clock_tree_path`` of its timing view. It puts delay cells
(``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_1``)
ahead of every branch and lane that comes earlier than the latest register,
the largest that keeps it from passing that register, and then shrinks the
branch buffer for a finer step. Each change is timed at once and undone
where it overshoots. The changed clock nets are routed again with the
routed repairs.

All runs started from the same placement (the released RTL of the working
build before the SPI fix), except the last row, which is the final layout:

==========================================  =========  ==============  =========  ===========
run                                         gate       insertion (ns)  skew (ns)  power (mW)
                                            cells
==========================================  =========  ==============  =========  ===========
attempt 1, leaves of 4 (final layout of     1,099      2.241 to 2.902  0.661      26.57
the first form of release 2.0)
attempt 2, gate copies drive leaves         391        2.089 to 2.789  0.700      21.90
attempt 2, gate copies drive a branch       391        2.081 to 2.727  0.646      22.92
buffer
attempt 3, delay cells to the top's         391        2.198 to 2.727  0.529      23.01
median, fixed sizes
attempt 3, delay cells and smaller branch   391        2.276 to 2.797  0.521      23.29
buffers to the latest register
attempt 3 and a second balance in the ECO   391        2.324 to 2.856  0.532      23.66
stage
attempt 2 with estimates from the           391        2.465 to 3.119  0.654      25.23
extraction rules in the tree builder
attempt 3, final layout (SPI fix, new       395        2.488 to 3.127  0.639      24.31
placement)
==========================================  =========  ==============  =========  ===========

In the flow's own routed timing, setup slack was +0.21 to +0.29 ns in the
runs of attempts 2 and 3, +0.11 ns after the second balance and -0.38 ns
with the tree builder's estimates from the extraction rules; hold stayed
between +0.08 and +0.13 ns. The final layout passed the sign-off's timing
checks (setup +0.278 ns, hold +0.095 ns) and its clock slew limit.

What limits the skew
--------------------

On the final layout each branch spans 0.33 to 0.37 ns from its earliest
early arrival to its latest late one, because the derates of 5% each way act
on about 2.9 ns of insertion (about 0.30 ns) and a branch's own registers
spread by up to 0.05 ns. The budget leaves about 0.1 ns for the spread
between branches, and the balance reaches a spread of 0.040 ns (standard
deviation of the branches' medians), but its extremes are single registers
that stand apart from the rest of their bank. The latest register of the
final layout (3.127 ns) and the earliest (2.488 ns) are such branches of one
register each; the 1st and 99th percentiles of the top's registers lie
2.546 and 3.035 ns, 0.49 ns apart. Routing the changed clock nets again
moves branches by up to 0.06 ns, so a second balance on the routed chip
did not help, and the same flow gave 0.521 ns on the earlier placement and
0.639 ns on the final one. A tree builder that saw the cuts' resistance and
the slow corner's capacitance, and a placement that keeps each bank's
flip-flops together, are what the budget would need; the tree builder's
estimates from the extraction rules (the last attempt but one) made the tree
deeper, not better balanced.
