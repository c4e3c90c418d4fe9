Hold delay on the sample bus
============================

The sample bus (``samp_i[5:0]``, ``samp_q[5:0]``, ``samp_ovf``) is captured
by 13 scan flip-flops in ``u_sample_capture``. Its budget in the pad ring
description (section Pad-to-register budgets, Sample bus) plans 6.82 ns of
setup slack at the slow corner and 0.66 ns of hold slack at the fast corner.
The chip's last whole sign-off gives 2.586 ns of setup and 2.075 ns of hold
in functional mode, because every bit carries a chain of seven to nine delay
cells between its pad and its register. This record explains where that
delay comes from and whether the clock stage or the placement could remove
it without an RTL change.

Cause
-----

The delay is set by scan shift mode, not by the functional sample clock. In
shift mode the capture registers are clocked by ``scan_clk`` from the ``clk``
pad on the north side, through the core tree, ``u_samp_clock_mux`` and the
sample subtree. The tree builder balances them with the other 4,000 or so scan
flip-flops, so their insertion is the chip's full scan clock insertion. The
sample pins are tester inputs in shift mode, with a minimum input delay of
0 ns against ``scan_clk`` at its pin, and reach the registers within about
0.3 ns at the fast corner. The flow's shift repair (``flow/top/clock_shift.tcl``)
also lowers that minimum delay to -0.5 ns and keeps a 0.1 ns margin.

The repair that added the delay was found by tracing each bit from its pad
to its register in the DEF of each stage (``3_place``, ``4_1_clock`` written
out by the router into ``build/paths``, ``4_clock`` and ``6_final``, whose
cells match ``6_final.v``):

========================  ===========================  ===========================
step                      delay cells added per bit    script
========================  ===========================  ===========================
functional hold repair    0 to 2                       ``flow/top/clock.tcl``
shift hold repair         7 on every bit (91 cells)    ``flow/top/clock_shift.tcl``
routing and the ECO       0                            ``flow/top/route.tcl``, ``eco.tcl``
========================  ===========================  ===========================

The shift session reported, before and after its repair::

  worst slack min -2.472
  shift hold cells kept: 136

91 of those 136 cells are on the sample bus. They are marked do-not-touch, so
the later functional repairs keep them, and functional mode inherits them.
Functional hold slack is then the shift slack plus 1.32 ns at the fast
corner (``samp_i[5]``), because the functional input delay is 1.0 ns larger
and the functional insertion is 0.32 ns shorter. The same cells cost about
4.2 ns of setup at the slow corner (six ``sg13g2_dlygate4sd3_1`` at about
0.65 ns and one ``sg13g2_dlygate4sd2_1`` on ``samp_i[5]``).

Clock insertion and data path
-----------------------------

Clock insertion from the clock pad to the capture registers, and the data
path from the ``samp_i[5]`` pad to its register without the delay cells:

=========================================  ============  ============
item (ns)                                  fast          slow
=========================================  ============  ============
``samp_clk`` insertion, sign-off           0.77 to 0.78  1.76 to 1.79
``samp_clk`` insertion, flow, clock stage  0.90 to 0.91  1.96
``scan_clk`` insertion, sign-off           1.15          2.64
``scan_clk`` insertion, flow, clock stage  1.27          2.67
data path to D without delay cells         0.31          0.81
delay cells on ``samp_i[5]`` at sign-off   1.55          3.63
=========================================  ============  ============

The sign-off figures come from its own layout and parasitics, one corner per
session. The flow figures come from ``4_1_clock.odb`` with both corners loaded
and placement parasitics, as the repair saw them. With both corners loaded,
the fast corner's insertion stage by stage matches a session with the fast
corner alone on the same tree (1.267 ns in both), so no mixing of corners took place. The
chip's SDC has no generated or divided clock for it to happen on.

The functional tree runs from the west pad to ``u_samp_clock_mux`` near the
die centre and back out to the west edge. That puts the functional
insertion above the budget's 1.05 ns limit at the slow corner, which is what
the functional repair mended with 0 to 2 cells a bit. In the flow's view
after that repair, functional hold at the slow corner was 0.20 ns on
``samp_q[0]`` and shift hold was -2.01 ns (slow) and -1.30 ns (fast).

Placement
---------

Every capture register but one sits at the core's west edge, in the 40 um
strip beside the lanes. The ``samp_i`` registers are clustered near the
``samp_i[0]`` pad and ``captured_ovf`` is in the core, so the distance from
the pad's inner edge to the register runs from 45 um to 838 um (the budget
assumes 50 um). Longer wires add data delay, so placing the registers at
their pads would need more hold delay, not less, and would only help setup.

Sign-off figures of each bit
----------------------------

Cells are counted on the path from the pad to the register in the final
netlist. Slacks are from the chip's last whole sign-off.

==========  =====  =====  ========  ===========  ============  ===========  ===========
bit         cells  shift  distance  func hold    func setup    shift hold   shift hold
                   added  (um)      fast (ns)    slow (ns)     fast (ns)    slow (ns)
==========  =====  =====  ========  ===========  ============  ===========  ===========
samp_i[0]   9      7      82        2.113        2.986         0.792        1.981
samp_i[1]   8      7      194       2.205        2.641         0.885        2.316
samp_i[2]   8      7      306       2.154        2.828         0.834        2.161
samp_i[3]   8      7      426       2.190        2.726         0.870        2.251
samp_i[4]   7      7      583       2.237        2.586         0.917        2.421
samp_i[5]   7      7      695       2.075        3.041         0.755        2.002
samp_q[0]   9      7      48        2.191        2.719         0.870        2.236
samp_q[1]   9      7      55        2.124        2.955         0.804        2.007
samp_q[2]   9      7      62        2.164        2.802         0.844        2.155
samp_q[3]   9      7      45        2.114        2.999         0.794        1.963
samp_q[4]   8      7      168       2.092        3.037         0.772        1.963
samp_q[5]   8      7      288       2.090        3.048         0.770        1.946
samp_ovf    7      7      838       2.081        3.042         0.760        2.025
==========  =====  =====  ========  ===========  ============  ===========  ===========

The cell counts include rebuffers that the functional repair sized into delay
gates.

Prototypes
----------

Each prototype starts from a copy of ``4_1_clock.odb`` in ``build/paths/proto``
and runs a copy of the shift repair with the flow's environment
(``PLATFORM_DIR``, ``LANE_VIEWS``, ``SDC``, ``SHIFT_SDC``). The unchanged copy
reproduced the flow exactly (136 cells, the same cells on every bit). Each
result was then timed in its own session a corner with placement parasitics
and no input delay override, as sign-off constrains it.

* **base**: the shift repair as it stands.
* **-0.25 ns**: the sample bus at -0.25 ns minimum input delay in the shift
  session, the other tester inputs left at -0.5 ns.
* **0 ns**: the sample bus at 0 ns, the value that sign-off uses.
* **retap**: the scan clock input of ``u_samp_clock_mux`` moved from the core
  tree's leaf ``clknet_leaf_3__00859_`` up to ``clknet_2_0_0__00859_``, so that
  the sample domain is clocked about 0.3 ns (fast) earlier in shift mode.

========  =============  =========  =========  ==========  ==========  ==========
variant   cells in the   sample     func hold  func setup  shift hold  shift hold
          shift repair   bus cells  fast (ns)  slow (ns)   fast (ns)   slow (ns)
========  =============  =========  =========  ==========  ==========  ==========
base      136            91         2.056      2.186       0.703       1.981
-0.25 ns  123            78         1.777      2.869       0.424       1.327
0 ns      107            62         1.546      3.772       0.193       0.795
retap     220            67         1.742      3.243       0.705       1.868
========  =============  =========  =========  ==========  ==========  ==========

The re-tapped tree saves 24 cells on the bus but adds 108 elsewhere, 84 more
in all. The sample domain now launches earlier than the core domain captures,
so the scan links between them need hold delay instead (the new cells were
counted, not traced one by one). It is not worth doing.

Timing the sample bus at 0 ns in the shift session removes two cells from
most bits (29 in all) and adds no cell elsewhere. Against the base variant it
gains 1.59 ns of setup at the slow corner and costs 0.51 ns of shift hold at
the fast corner. Applied to the sign-off figures, that predicts about
0.25 ns of shift hold, 1.57 ns of functional hold and 4.2 ns of setup. These
are estimates from placement parasitics, not a sign-off result.

Conclusion
----------

Neither the clock tree nor the placement of the capture registers can remove
most of the delay, because it is the hold of a tester input against the
chip's balanced scan clock insertion. Moving the registers to their pads would
need more delay, and clocking the sample domain earlier moves the delay onto
the scan links. One change in the clock stage helps: time the sample bus at
its sign-off input delay of 0 ns in ``flow/top/clock_shift.tcl`` instead of
-0.5 ns. It must be confirmed by routing and a whole sign-off before it is
adopted. The remaining four to five cells a bit can go only if the shift-mode
constraints on the sample pins change (a later minimum input delay from the
tester, or no hold check from these pins in shift mode, where scan enable
selects the scan input of every capture register).

What was not run
----------------

No prototype was routed or signed off. The route stage's repairs, which time
functional mode only, were not repeated on the prototypes. The functional
clock path through the die centre was not changed, because the shift repair
sets the cell count whatever the functional insertion is.

Result on the routed chip
-------------------------

The change was adopted: ``flow/top/clock_shift.tcl`` now times the sample
bus at 0 ns, and the chip was rebuilt from its clock stage to GDS. The shift
repair kept 107 cells (136 before), as the prototype predicted. Flat timing
with the sign-off's parasitics (``make checks`` after the chip's fifth whole
sign-off run) gives, for the sample bus:

===========================  ===========  ===========  ==========
item (ns)                    budget       before       after
===========================  ===========  ===========  ==========
func setup, slow corner      6.82         2.323        3.910
func hold, fast corner       0.66         2.073        1.560
func hold, slow corner       0.40         3.672        2.455
shift hold, fast corner                   0.753        0.245
shift hold, slow corner                   1.940        0.730
===========================  ===========  ===========  ==========

The chip's worst setup slack moved from +0.105 to +0.178 ns and its worst
hold slack from +0.088 to +0.069 ns (shift mode, fast corner, a path from
the SPI frame register into the register file), both in the whole sign-off.
The remaining four to five cells a bit stay, for the reason given above.

