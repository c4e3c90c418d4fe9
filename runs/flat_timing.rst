Flat timing and the project's checks on the routed chip
=======================================================

``make checks`` was run after the chip's third whole sign-off
(runs/signoff_top.rst), on the chip after its ECO and second fill and the
lane of its passing sign-off. It ran eight steps and ended
``8 passed, 0 failed``. The flat netlists and parasitics are the sign-off
command's own (``layout/final.v`` and ``parasitics/CORNER.spef`` of each
level), read with the lane's parasitics under each of the three lane
instances; the clocks are propagated.

Flat timing
-----------

``scripts/flat_timing.tcl``, one session for each mode and corner:

==========  ================  ===========  ==========
mode        corner            setup (ns)   hold (ns)
==========  ================  ===========  ==========
func        slow_1p08V_125C   +0.104       +0.366
func        fast_1p32V_m40C   +4.495       +0.108
shift       slow_1p08V_125C   +20.815      +0.291
shift       fast_1p32V_m40C   +26.022      +0.089
==========  ================  ===========  ==========

The worst functional setup path is the same one that the chip's sign-off
reports at +0.105 ns. 34 drivers have no parasitics, all of them the nets
from the chip's ports to the pad cells' pad pins, which are the bond pads'
own metal; every other driver is annotated, and the run would fail
otherwise (seen with the top's parasitics read for a lane: 6,732 drivers
without parasitics).

The first run of these checks, on the chip before its ECO, passed flat
timing too, but the interface table then showed the hold of ``scan_en``
missed by 0.806 ns (fast) and 1.684 ns (slow) once its case analysis was
taken off. The ECO (runs/route_top.rst) mended it. Every interface now
meets its board timing at both corners; the table is in the pad ring
description, section Flat slack of each interface. The tightest rows:

=====================  =====  ===========  ===========  =========
interface              mode   check        budget (ns)  flat (ns)
=====================  =====  ===========  ===========  =========
scan_en                shift  hold, fast   0.16         0.160
scan_en                shift  hold, slow   0.42         0.579
SPI inputs             func   hold, fast   0.18         0.828
scan_in                shift  hold, fast   0.16         0.577
sample bus             func   setup, slow  6.82         2.323
=====================  =====  ===========  ===========  =========

The sample bus keeps 2.3 ns of setup where its budget planned 6.8 ns: the
hold repair on its capture registers took more of the period than the
budget allotted, and the interface is still met.

Clocks
------

``scripts/flat_clocks.tcl`` at the slow corner, registers of every level:

=========  ===================  =========  ===========================
clock      level                registers  insertion (ns)
=========  ===================  =========  ===========================
clk        top                  3,803      2.348 to 2.869
clk        each lane            1,836      2.262 to 2.671
samp_clk   top                  192        1.663 to 1.936
spi_sclk   top                  87         1.357 to 1.601
=========  ===================  =========  ===========================

The core clock's skew over all levels is 0.607 ns (8.1% of its period), the
sample clock's 0.273 ns and the SPI clock's 0.244 ns, all within the
project's bound of 10% of the period.

Other checks
------------

- Scan flush: 4 chains of the lane (1,836 flip-flops) and of the chip
  (9,583) shift a pattern through without a mismatch.
- Utilization: the standard cells of every level (top 553,628 um2, each
  lane 184,546 um2) and the SRAMs (607,603 um2) fill 55.7% of the core of
  3,076,235 um2.
- Current density: every piece of the sign-off power solver's current at
  both levels lies on the layout, and the worst is 37.0% of the technology
  LEF's limit (Metal1, VSS, at the top); supply pads carry at most
  13.65 mA of the 1,050 mA rating that the check assumes for each.
- IR drop: the worst drops of both levels add up to 4.53 mV (0.38%) on VDD
  and 5.72 mV (0.48%) on VSS, against 3% of 1.20 V; the top alone drops
  0.37% and 0.46% against its 2%, a lane 0.01% and 0.02% against its 1%.
- Stricter antenna deck (``make antenna-strict``, run apart from
  ``make checks``): no marker in its 31 antenna rules on the final GDS of
  the chip, the one of the fourth whole sign-off (23 minutes), as on the
  GDS before the ECO and the second fill.

After the sample-bus change
---------------------------

``make checks`` on the chip rebuilt with the shorter sample-bus repair, with
the parasitics of its fifth whole sign-off run: 8 passed, 0 failed.

=================================  ==================  ==================
figure                             before              after
=================================  ==================  ==================
func slow: setup / hold            +0.104 / +0.366     +0.177 / +0.382
func fast: setup / hold            +4.495 / +0.108     +4.450 / +0.120
shift slow: setup / hold           +20.815 / +0.291    +20.797 / +0.306
shift fast: setup / hold           +26.022 / +0.089    +26.030 / +0.069
sample bus setup, func slow        2.323               3.910
scan_en hold, shift fast           0.160               0.182
core clock skew, all levels        0.607 ns            0.655 ns (8.7%)
utilization                        55.7%               55.9%
IR drop, both levels (VDD / VSS)   0.38% / 0.48%       0.38% / 0.48%
worst current density              37% of the limit    37% of the limit
=================================  ==================  ==================

All 46 interface rows are met at both corners (doc/interface_timing.rst).

