Power of the chip at the workload, release 1.0 and release 2.0
==============================================================

Release 1.0's chip draws 44.79 mW at the sustained workload (``+test=workload``,
typical corner), and almost all of the top's share is clock power into
registers that hold their value. Release 2.0 gates the clocks of the top's
banks that hold on most cycles and rebuilds the tree. The final layout of
release 2.0 draws 24.31 mW, against the specification's 30.0 mW.

What was run
------------

1. Release 1.0's chip, rebuilt from a clone of commit ``7627f52`` with an
   empty build folder (``make -j2 route-top gds-top abstract-lane
   gds-lane``), then ``signoff run signoff/trk_lane.toml --only power`` and
   ``signoff run signoff/elbe_trk.toml --only power``. In a run with
   ``--only`` the lanes count with what their Liberty view states, nearly
   nothing, so this run's power figure is the top's alone, 33.13 mW. Its
   whole sign-off runs counted each lane with its own run's 3.849 mW and gave
   44.79 mW (runs/signoff.csv).
2. The working build of release 2.0 at commit ``5bd2b23``'s build inputs
   (gate copies with branch buffers, the routed clock balance and the SPI
   fix): ``make gds-top``, the lane's whole sign-off (SIGNOFF PASS, 28
   checks), and the chip's sign-off on the parasitics, corners, slack,
   clocks, electrical, power, IR, placement and grid checks (all passed).
   Its power figure, 24.31 mW, counts the lanes. The layouts of the clock
   tree attempts (runs/clock_tree.rst) had the chip's sign-off on
   parasitics and power alone.
3. ``make power-breakdown`` with the instance reports of runs 1 and 2. Its
   tables are in runs/power_breakdown.rst (generated). The breakdown by
   class and by unit was made from run 1 before any change of the RTL, with
   ``scripts/power_breakdown.py`` as it then stood; the script now follows a
   flip-flop's clock up through the branch and leaf buffers to its gate.

The breakdown script stops on a file it cannot read or a short row, and was
seen to fail on a file with a wrong header (``FAIL: /tmp/bad.tsv: unexpected
header``).

Where the power went, and where it goes
---------------------------------------

Typical corner, workload activity, mW:

==========================  ===========  ==================  ===========
class                       release 1.0  2.0, leaves of 4    release 2.0
==========================  ===========  ==================  ===========
scan flip-flops             20.47        2.25                2.27
clock gates                 0.00         2.22                0.81
clock tree buffers          11.30        9.10                8.29
SRAMs                       0.47         0.47                0.47
repair and delay buffers    0.56         0.61                0.55
other logic                 0.24         0.26                0.27
pads                        0.10         0.12                0.12
top                         33.13        15.02               12.77
three lanes                 11.55        11.55               11.55
chip                        44.79        26.57               24.31
==========================  ===========  ==================  ===========

The middle column is the first form of release 2.0's tree, gate copies of
at most 4 flip-flops; the last is the final layout, where each gate copy
drives a branch buffer and up to 4 leaf buffers and the routed tree is
balanced (runs/clock_tree.rst).

By unit, flip-flops and the gates named in each unit (mW, release 1.0 to the
final layout): predictor 7.46 to 0.54, registers 2.84 to 0.13, scheduler
2.82 to 0.36, FLL 2.23 to 0.16, track table 1.94 to 0.56, measurement FIFO
1.67 to 0.17, sample FIFO 1.28 to 0.91, timebase 0.47 to 0.46. The clock
tree, with the branch and leaf buffers below the gates, and the repair
buffers carry no unit's name (12.11 to 9.14 mW).

The 76 gates written in the RTL pass between 0.009% and 1.2% of the core
clock's edges, and the sample FIFO's entries 12.5% of the sample clock's
(runs/power_breakdown.rst, the specification's table of gated banks). The
estimate of the architecture plan (flip-flops to about 6 mW, gates about
1 mW, top about 14 mW) holds for the final layout: its 395 gate cells take
0.81 mW and the top 12.77 mW. The first form of the tree missed it, because
its 1,099 gate cells of at most 4 flip-flops each took 2.22 mW and were,
with 171 leaf buffers, the 1,270 leaves of a tree clocked at every edge.
The final layout's tree has 395 gate cells and 87 free branches above its
leaves; the branch and leaf buffers below a gate switch only while the gate
is open. The routed balance's 447 delay cells stand above the gates and
switch at every edge; they are counted with the tree (8.29 mW in all).

Layouts that decided something
------------------------------

=========================================  =======  ===============  ======================
layout                                     chip mW  setup / hold     clock pins over 150 ps
=========================================  =======  ===============  ======================
release 1.0                                44.79    +0.178 / +0.069  none
2.0, leaves of 8 pins, tree bound 0.15 ns  23.92 *  --               not judged
2.0, leaves of 8 pins, tree bound 0.05 ns  25.39    --               1,509 (207 ps worst)
2.0, leaves of 4 pins, tree bound 0.05 ns  26.57    +0.110 / +0.084  none
2.0, gate copies with branch buffers       22.92    --               not judged
2.0, the same with the routed balance      23.29    --               not judged
2.0 final layout (SPI fix, new placement)  24.31    +0.278 / +0.095  none
=========================================  =======  ===============  ======================

The figure marked * is the top's 12.37 mW from a run with ``--only power``,
which leaves the lanes out, with the lanes' 11.55 mW added. The leaves of 8 pins broke the clock
slew limit at 1,509 of the top's 4,078 register clock pins, at the typical
corner, in a whole sign-off run. Leaves of 4 pins meet it for 1.18 mW more.
The clock tree record (runs/clock_tree.rst) gives the skew of each tree.

What was not run
----------------

Release 2.0's final layout has had no whole sign-off run. DRC, LVS, the
stricter antenna deck, gate-level simulation, equivalence and the faults
check ran on the layout with leaves of 8 pins (the release notes, section
Release 2.0), not on this one.
