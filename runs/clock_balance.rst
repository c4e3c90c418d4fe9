Chip clock balance of release 2.3
=================================

Release 2.2's layout had a core clock skew of 0.661 ns over all levels at
the slow corner with derates (``make clock-report`` on the sign-off's
parasitics), where release 2.1's had 0.607 ns. The specification's budget
is 0.45 ns. This record gives the cause, the runs that changed the flow's
clock balance, and the result.

Cause on release 2.2's layout
-----------------------------

Read on the release run's results of release 2.2 (its build folder, not
rebuilt), with scratch scripts of the router's shell that are not in the
repository:

* The earliest registers were lanes 0 and 1 (early arrival 2.482 and
  2.492 ns, late 2.855 and 2.867 ns), while lane 2 ran 2.664 to 3.057 ns.
  The routing stage's balance had put a delay cell ahead of lane 2's clock
  pin and none ahead of lanes 0 and 1. Timed as that stage times them, on
  its extraction of the first routed chip, lane 0's latest register lay at
  2.812 ns against the target of 3.034 ns, and the smallest step that the
  balance had, an ``sg13g2_buf_1``, took it to 3.077 ns. An
  ``sg13g2_buf_2`` would have given 2.996 ns, an ``sg13g2_buf_4`` 2.975 ns
  and an ``sg13g2_buf_8`` 2.921 ns.
* The balance timed a lane by its clock pin and the ``max_clock_tree_path``
  of the lane's slow timing view. That view was written from the router's
  extraction of the lane, with the database's cut resistances and one
  capacitance for every corner: 1.254 ns, or 1.317 ns with the 5% late
  derate, where the sign-off's parasitics give the lane's registers
  1.366 ns behind the pin.
* The latest register was ``u_scheduler.track_valid[254]`` (3.143 ns),
  behind gate copy ``u_track_valid_gate.u_cell_copy6``, which the balance
  had given an ``sg13g2_buf_1`` of its own. The balance timed that branch
  at 3.028 ns. Over all 447 groups (gate copies, free branches and lanes)
  the routed and extracted result was 0.017 ns later than the balance
  timed it, with a standard deviation of 0.011 ns and at most 0.114 ns,
  the most where a new small buffer drove a gate copy.

Changes
-------

* The lane's timing views are written from an extraction as the sign-off
  extracts (``flow/common/extract.tcl``, used by ``flow/lane/abstract.tcl``
  and the chip's routed stages). The slow view's clock tree path is now
  1.293 ns (1.358 ns with the late derate), within 8 ps of the lane's tree
  on the sign-off's parasitics. The lane's layout is unchanged.
* ``flow/top/clock_balance.tcl`` tries buffers of four sizes beside the
  delay cells, brings the latest groups down towards the rest by the size
  of their own cells (their balance cells and branch buffers) before it
  sets the target, and undoes each change whose cell the legalizer moves
  more than 25 um from where it stood or from the pin that it was put
  beside.
* The ECO stage (``flow/top/eco.tcl``) balances a second time on the
  routed chip's extraction, ahead of its setup and hold repair, with the
  first balance's cells on their routed wires.
* Each balance writes every group's timed latest register, and the ECO
  stage the same after its final extraction, to ``reports/*.groups.csv``
  in the chip's build folder.

What was run
------------

All runs were made in the working build from the same placed chip, with
the lane views above, ``make route-top`` at the default thread counts
(routing stage and ECO stage, about 6 minutes a run except where said).
The clock report was read with the flow's parasitics (the lane's router
extraction and the chip's extraction as the sign-off extracts), except in
the last table. The groups' latest registers are from the ECO stage's
report after its final extraction.

=====  ==============================================  ===============  ===========
run    balance                                         groups' latest   skew (ns)
                                                       registers (ns)
=====  ==============================================  ===============  ===========
A      buffer steps, latest groups brought down,       2.929 to 3.203   0.631
       second balance in the ECO stage
B      A, and changes moved over 10 um undone (105     2.813 to 3.055   0.633
       and 68 of the two balances)
C      A, and changes moved over 25 um undone (5 and   2.923 to 3.037   0.468
       3)
D      C, and for every group also a new cell with     2.956 to 3.067   0.497
       one size change of its other cells
E      D, and up to three passes over the groups       2.944 to 3.107   0.538
       (11 minutes)
F      E, the passes run again after each undo, no     2.891 to 3.132   0.616
       ``sg13g2_buf_16`` branch buffer (25 minutes)
G      C, and the combination of D only for groups     2.954 to 3.080   not read
       more than 0.05 ns below the target
H      C without the ``sg13g2_buf_16`` branch buffer   2.905 to 3.051   0.499
       (in a scratch folder of its own)
=====  ==============================================  ===============  ===========

In run A one branch buffer, made an ``sg13g2_buf_16`` to bring its group
down, was legalized 72 um from its gate copy, and its branch came out
0.17 ns later than timed (``u_old_state_gate.u_cell_copy9``, latest
register 3.203 ns). Run B undid so many changes that lane 1 stayed early
(2.422 ns). Runs D to F made more changes than C, and each change moves its
neighbours on the same clock net: their timed results were as tight as C's
or tighter, and their routed ones spread further. Run G's clock report
was not taken, since its groups already reached 3.080 ns. The flow keeps
run C, which was run three times with the same group report.

Power
-----

The sign-off's power at the workload rose from 22.48 mW (release 2.2) to
25.34 mW on run C's layout (``--record`` run of the power check in the
working build). Split by the instances' names in the two power reports
(read with a scratch script), the top's clock network takes it:

==============================================  =========  =========  =====
cells                                           2.2 (mW)   2.3 (mW)   cells
                                                                      2.3
==============================================  =========  =========  =====
tree builder's buffers (``clkbuf*``)            3.821      5.205      285
branch buffers                                  0.625      1.317      506
balance cells                                   0.593      1.129      204
leaf buffers                                    1.378      1.562      1,294
==============================================  =========  =========  =====

The tree builder made 266 buffers on the core clock's net where it had made
150 on release 2.2's placement, before any balance. The lane views and,
with them, the placement changed between the two; which of them made the
tree larger was not read. The balance made 181 branch buffers ``sg13g2_buf_16``, which also
serve it as a slow step, since their input loads the gate copy, and it
chose ``sg13g2_buf_4`` for most balance cells, where release 2.2's were all
``sg13g2_buf_1``. Run H, without ``sg13g2_buf_16`` branch buffers, gave
0.499 ns; its power was not read.

In run C the routing stage's balance was off by -0.002 ns on average
(standard deviation 0.012 ns, at most +0.044 ns) once routed, and the ECO
stage's by -0.001 ns (0.007 ns, at most +0.021 ns).

Result
------

Run C's layout, after ``signoff run signoff/elbe_trk.toml --only timing``
in the working build and ``make clock-report`` on those parasitics with the
lane's from release 2.2's lane sign-off (the lane is unchanged), slow
corner with derates:

=========  =========  ==============
level      registers  insertion (ns)
=========  =========  ==============
top        4,033      2.566 to 3.036
lane 0     1,836      2.600 to 2.987
lane 1     1,836      2.601 to 2.987
lane 2     1,836      2.615 to 3.002
all                   skew 0.470
=========  =========  ==============

The sign-off's timing group passed with setup slack +0.186 ns and hold
slack +0.092 ns (release 2.2: +0.291 and +0.086 ns). The fast corner's skew
is 0.237 ns. The budget of 0.45 ns is still missed by 0.020 ns. Each
lane's own registers spread by 0.38 to 0.39 ns between the earliest early
and the latest late arrival, so the budget leaves the lanes 0.06 to
0.07 ns below the chip's latest register, and the top's earliest groups
(latest registers at 2.923 ns, 0.11 ns below) set the minimum. A new delay
cell adds at least about 0.1 ns, which overshoots them, and the
combinations of runs D and G that reach them spread the rest.

The check
---------

``make clock-report`` now also holds the core clock's skew to the figure
of the pending list's ``clock_skew`` row, at both corners, or to the
0.45 ns budget once the row is gone. It compares the skew rounded to 1 ps,
the resolution of the row's figure: the first form compared the unrounded
skew and failed in the first release run, with 0.470 ns printed against
the limit of 0.470 ns (runs/release_2p3.rst). On release 2.2's release
results both forms failed with the new row (``FAIL: core clock clk skew 0.661 ns above its
limit of 0.470 ns``), and with a limit that is no number
(``CORE_SKEW_LIMIT_NS=none``: ``FAIL: no skew limit for the core clock
clk``). The rounded form passed on the first release run's results of
release 2.3 (``core clock clk skew 0.470 ns within its limit of 0.470
ns``). A row without a figure leaves the limit at 0.45 ns (read from
``make -p -n``).
