Elbe-TRK release notes
======================

Release 2.0 (in progress)
-------------------------

Release 2.0 is not released. This section gives the state of the work in the
repository and names the run behind each figure.

=======================  ======================================================
item                     value
=======================  ======================================================
change                   clock gating of the top's register banks, a rebuilt
                         chip clock tree, release 1.1's function in the
                         sources, spare cells and supply pad straps placed by
                         the chip's own flow
function                 release 1.1's, under the testbench and cases of
                         release 1.1
lane                     unchanged: its GDS, LEF and Liberty have release
                         1.0's SHA-256 (``handoff/MANIFEST``)
power at the workload    26.57 mW, against 44.79 mW for release 1.0 and
                         44.81 mW for 1.1 (runs/power.rst)
release run              not made
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

The chip drew 44.79 mW, and 31.8 mW of the top's 33.1 mW was clock power:
20.5 mW of internal power in 3,796 scan flip-flops at every edge and 11.3 mW
in the tree, while 80 to 92% of each top unit's nets changed less than once
in 100 cycles. Release 2.0 puts 76 clock gates (sg13g2_slgcp_1 through
``trk_clock_gate``, test enable on ``scan_en``) ahead of 3,616 of the top's
4,078 flip-flops. Each enable is its bank's load condition with every
synchronous clear and the domain's reset (design review, findings 16 and
21), and no gated bank keeps a hold term (finding 18). The gates are written
in the RTL rather than inferred by synthesis, because synthesis keeps every
register as written for the sign-off's RTL check and gives an inferred gate
no test enable, and because the reset term and the FIFO entries' exception
must be explicit. The chip's clock step splits each gate into copies of at
most 4 flip-flops within 60 um and puts the free registers and the SRAM
clock pins behind leaf buffers, so that the tree is built above the leaves.

The ECO stage of release 1.1 and its sign-off configuration are gone: the
FLL change is in ``rtl/``, ``model/``, ``tests/cases`` and ``tb/``, its
fault patch is ``tests/faults/fll_gain_range_1p0.patch``, and the chip's
flow places the supply pad straps (``flow/top/pad_straps.tcl``, at the
floorplan) and the spare groups (``flow/top/spares.tcl``, after placement).

Runs
~~~~

=====================================  ==================================================
run                                    result
=====================================  ==================================================
sign-off lock, design, bench,          PASS; mutants 26 of 30 and 20 of 20 caught; the
coverage, mutants (chip)               testbench notes list the four survivors
CI (``make ci``, empty HOME, the       11 passed, 0 failed at ``f63aee5``, about 21
lock beside the clone)                 minutes
lane, whole sign-off                   SIGNOFF PASS, 28 checks (``--record``)
chip, first 2.0 layout (leaves of      SIGNOFF FAIL, 30 passed; clocks (slew)
                                       and goals (counted the lanes twice)
                                       failed; DRC, LVS, faults 12 of 12 passed
8 pins), whole sign-off
chip, final 2.0 layout (leaves of      parasitics, corners, slack, clocks, electrical,
4 pins), sign-off timing, power, IR    power, IR, placement and grid passed; setup
                                       +0.110 ns, hold +0.084 ns, 26.57 mW
``make checks``, final layout          scan flush, flat timing (+0.108 / +0.085 ns),
                                       clock report (0.661 ns), utilization
                                       56.6%, current density and IR drop
                                       passed; interface table 45 of 46 met
``make reset-seeds``, 48 seeds         192 runs passed, 28 seeds with the core
                                       reset synchronizer starting low; seed 16
                                       of reset_sample fails without the SPI
                                       frame fix (erratum below)
=====================================  ==================================================

What 2.0 closes
~~~~~~~~~~~~~~~

* The chip's power at the workload is 26.57 mW, within the specification's
  30.0 mW (runs/power.rst).
* Release 1.1's function is in the sources, the ECO stage is gone, and the
  chip's make rule for its routed DEF has a recipe, so a new route remakes
  the GDS in the same run (release 1.1's open item on the frozen chip's make
  rule).
* The SRAM clock pins are ordinary sinks of the tree, and the clock trial
  script of release 1.1 (``runs/trials/clock_tree_trial.tcl``) no longer
  repeats a frozen script.
* The spare groups stay closer together: 46 of 47 lie within 50 um of their
  tie cell (four of 45 did not in 1.1).
* The core takes no SPI frame until the third core clock edge after a chip
  reset, which closes the erratum of releases 1.0 and 1.1 below. The reset
  tests pass from 48 random start states.

What stays open
~~~~~~~~~~~~~~~

* The core clock skew over all levels at the slow corner with derates is
  0.661 ns (release 1.0: 0.655 ns) against the budget of 0.45 ns. The
  insertion delay from the ``clk`` port is
  about 4.1 ns with the router's parasitics (runs/clock_tree.rst); with the
  sign-off's the lanes arrive up to 0.66 ns before the top's latest
  registers.
* Release 2.0's final layout has had no whole sign-off run and no release
  run. The whole run on the first layout failed the clock slew limit at
  1,509 register clock pins, which leaves of 4 pins fixed.
* The scan enable's hold in shift mode at the fast corner is -0.048 ns in
  flat timing against its budget (doc/interface_timing.rst).
* ``runs/signoff.csv`` holds the chip figures of the whole run on the first
  2.0 layout (``--record``); the final layout must be recorded again.
* The mutant of bit 11 of a history time offset survives, because no case
  of the locked testbench has bursts of one track 0.21 s apart.
* The reset tests from random start states caught a missing reset term in
  1 of 16 runs only (tb/README.rst).
* The open items of release 1.1 below that 2.0 does not name as closed stay
  open.

Erratum for releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI frame register and its request toggle are clocked by ``spi_sclk`` and
cleared by the synchronized chip reset. In a simulation that starts the
registers in a random state, the synchronizer output can start low, so the
reset has no falling edge, and with ``spi_cs_n`` high the frame register sees
no clock edge either. It then keeps its start state through the reset. When
the toggle starts at 1, the core takes the frame register's start bits as a
host frame two core cycles after the release. Seed 16 of ``make
reset-seeds`` starts that way and fails ``reset_sample``.

That frame is a read or a write at any address. In seed 16 it wrote 0x0A to
IRQ_ENABLE, so ``irq`` rose at the next missed burst although your host had
left IRQ_ENABLE at 0, and IRQ_ENABLE no longer read its reset value. A
frame of this kind can also write CTRL, a configuration register, TRACK_SEL
or a track command, which acts on track 0 with zero staging words.

The chip's flip-flops clear on the level of their reset input, so a chip whose
``rst_n`` is held low for its minimum length is expected to start clean. The
fault has been seen only in simulation. If you simulate these releases from a
random start, or want to rule the fault out, write every register that your
host relies on after each chip reset and before you set CTRL[1]: CTRL,
IRQ_ENABLE, IRQ_THRESH, the burst, DSP, sync and FLL settings, and TRACK_SEL.
Then write 0x1F to IRQ_STATUS, clear MISSED and MEAS_DROP, and clear track
0's valid bit (TRACK_SEL = 0, TRACK_CMD = 0x8) unless track 0 is one of yours.

Release 1.1
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``9c38930``; build inputs those of ``70632e8``
change                   FLL loop gain: ESHIFT of ``FLL_CFG`` is two's
                         complement, so the gain reaches 2^16 times release
                         1.0's; an ECO on the release 1.0 routed chip
ECO stage                ``make route-eco gds-eco`` on
                         ``build/pd/elbe_trk/6_final.odb`` (runs/eco.rst)
lane                     unchanged: its GDS, LEF, Liberty and netlist have
                         release 1.0's SHA-256
release run              ``make -j2 handoff-views``, then ``make signoff
                         THREADS=8 SIGNOFF_FLAGS=--release`` in one command,
                         in a fresh clone with an empty build folder
                         (runs/release_1p1.rst); an earlier run in its
                         steps at ``e02a804`` gave the same results
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0's largest FLL setting (K1 = 255, KF = 15, ESHIFT = 0) corrects
about 15% of the frequency error in each pilot dump of the basic case, so a
burst removed only about half of its start error and a track's first
measurement was about 15 Hz off. From release 1.1 on, ESHIFT 16 to 31 shift
the error left by 1 to 16 bits (Elbe-TRK specification, section Loop gain,
which also gives the largest stable gain as a function of the dump
amplitude and ``M``). Settings with ESHIFT 0 to 15 give release 1.0's
results. The recommended setting for the basic case is ``FLL_CFG`` =
0xFFC01F1F (K1 192, KF 15, KR 1, K2 255, ESHIFT 31).

* The ``pull_in`` case plays the basic case's stimulus without noise at the
  recommended setting. Its first bursts remove 94.4% of the +40 Hz and 91.9%
  of the -30 Hz start error (at least 90% required by the case's generator
  and by the bench's ``+test=pull_in``).
* With the basic case's noise the first-burst end errors are +7.0 Hz and
  -10.4 Hz, against release 1.0's +16.7 Hz and -14.3 Hz (Elbe-TRK reference
  model, section Loop convergence).
* The model's tests run the recommended setting, which converges, and
  twice the largest stable gain, which does not, as the specification
  predicts; the rate path and release 1.0's cases are unchanged.

The RTL, model, cases and bench change as patches (``eco/``) applied to a
copy of the frozen sources. The frozen design and its scripts are as
released, so ``make`` still rebuilds release 1.0.

The ECO also carries 45 spare cell groups (405 cells, 1.29% of the top's
logic, every logic cell within 204.8 um of a group; Elbe-TRK floorplan,
section Spare cells) and straps from the core ring to the 11 core supply
pads of the north and south rows (runs/supply_pads.rst).

ECO report
~~~~~~~~~~

The full report is runs/eco.rst. Figures of the ECO's whole sign-off and
``make checks-eco`` on the working build, beside release 1.0's release
figures:

==============================  ======================  ======================
figure                          release 1.0             release 1.1
==============================  ======================  ======================
cells added / removed           --                      1,114 / 523 (goals at
                                                        most 1,900 / 600)
cells moved / resized           --                      0 / 0 (goal at most 0
                                                        moved)
nets rerouted                   --                      1,606 (goal at most
                                                        2,000)
setup slack, slow corner        +0.178 ns               +0.178 ns (ECO paths
                                                        +0.297 ns)
hold slack, fast corner         +0.069 ns               +0.069 ns
core clock skew, slow corner    0.655 ns                0.657 ns
utilization, all levels         55.9%                   56.1%
power, workload, typical        44.79 mW                44.81 mW
static IR drop, both levels     0.38% VDD, 0.48% VSS    0.27% VDD, 0.28% VSS
die                             6,148,812.9 um2         6,148,812.9 um2
==============================  ======================  ======================

The ECO took three whole sign-off runs. The first missed setup by 0.218 ns
on the new cones, the second failed the fanout and clock slew limits on
one clock delay buffer, and the third passed; runs/eco.rst gives each
run's cause and fix.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================================================
check                                  result (``make signoff``, fresh clone)
=====================================  ==================================================
lane (``trk_lane``), release bars      SIGNOFF PASS, 29 checks; faults 4 of 4, record
                                       17 of 17
release 1.0 chip (``elbe_trk``),       SIGNOFF PASS, 33 checks; rebuilt 4 of 4, goals
release bars                           5 of 5, faults 11 of 11, record 19 of 19; its
                                       GDS has release 1.0's SHA-256
ECO (``elbe_trk_eco``), release bars   SIGNOFF PASS, 34 checks; rebuilt 10 of 10,
                                       frozen 6 of 6, goals 9 of 9, faults 1 of 1,
                                       record 19 of 19
``make checks-eco``                    8 passed, 0 failed
stricter antenna deck, ECO's GDS       ANTENNA PASS, no marker in 31 rules
``make handoff``                       MANIFEST equal to the committed one
=====================================  ==================================================

The release run in one command at ``9c38930``, the earlier run in its
steps at ``e02a804`` and the working build, each built from an empty build
folder, gave the same results and the same GDS. The ECO's main figures
were recorded in runs/signoff.csv by sign-off runs with ``--record`` on the checks that measure them (commit
``1290cb8``), since a release run compares with the record and cannot
write it. The release runs' steps are in runs/release_1p1.rst, their
check lines in runs/release_1p1_make_excerpt.txt (one command) and
runs/release_1p1_excerpt.txt (in steps).

Manifest
~~~~~~~~

``handoff/MANIFEST`` names the build inputs by the SHA-256 of their content
(its ``inputs`` line) and every hand-off view with its SHA-256. The chip's
GDS and netlist are the ECO's. The lane's GDS, LEF, three Liberty views and
netlist, the pad list, the scan description and both SDC files have the
SHA-256 that release 1.0's manifest gives them. ``make manifest-check``
holds the committed manifest to the checkout, and CI runs it.

What 1.1 closes
~~~~~~~~~~~~~~~

* The FLL's gain range: a track is pulled in within its first burst at the
  recommended setting (94.4% and 91.9% of the start error without noise).
* Spare cells in the chip's core for later metal-only fixes, listed in the
  Elbe-TRK hand-off notes, section Spare cells.
* The north and south core supply pads join the core ring through straps
  of their own (runs/supply_pads.rst); the hand-off notes give the pad
  currents of release 1.1.
* The I/O supply currents of each ``IOVDD``/``IOVSS`` pair, in the
  hand-off notes, section Supply pads.
* Bond wires judged against stated limits; a 7 x 7 mm body keeps all 56
  wires within them and is the recommended package (runs/bond_wires.rst).
* What sets the core clock skew, with a trial of the chip's tree
  (runs/clock_skew.rst).
* ``make signoff`` with the release bars in one command on a clean clone
  of the release commit (runs/release_1p1.rst).
* The hand-off manifest names its build inputs by content, so a commit of
  documents alone leaves it valid (runs/manifest_inputs.rst). A release is
  named by its commit; the repository holds no tag.
* The aim that the basic case's median end error over its later bursts be
  no worse than release 1.0's is taken over the 48 draws of the case's noise
  in the loop gain study (runs/loop_gain_study.rst), and there it is met:
  the recommended setting averages 5.48 Hz against release 1.0's 5.91 Hz
  and is no worse on 32 of the 48 draws. On the case's own draw (seed 1011)
  alone it gives 2.44 Hz against 1.62 Hz, because release 1.0's figure on
  that draw is the smallest of the 48. No single ``FLL_CFG`` word of 121
  tried, and no pair of an acquisition word and a tracking word (146
  pairs), meets both the 90% pull-in without noise and 1.62 Hz on that one
  draw.

What stays open
~~~~~~~~~~~~~~~

* With the basic case's noise the error word saturates on 18% of the first
  bursts' pilot dumps at the recommended setting (ESHIFT 31 doubles the
  cross product before the 16-bit saturation), so the mean first-burst
  removal is 67% with noise against 81% without (loop gain study).
* The RTL's FLL reads ``FLL_CFG`` at every dump; the reference model takes
  it at a lane's load. The two agree only where the host writes it while no
  lane is loaded, which every case does and which the Elbe-TRK
  specification, section Frequency-locked loop, now states as a host rule.
  Releases 1.0 and 1.1 alike.
* The 90% pull-in holds for the basic case's stimulus. Over 16 other
  stimulus draws without noise the first burst removes 61% to 95% at the
  recommended setting, with a mean of 81%, because the sample rounding and
  the sine table leave a phase error that depends on the draw.
* The spare share is 1.29% of the top's logic, above the planned 1%,
  because a reach of about 200 um over the spread logic takes 45 groups.
  In four groups the legalizer spread the cells over 50 to 138 um. The
  lane has no spare cells.
* The core clock tree is release 1.0's. A trial tree would cut the spread
  and raise the worst setup slack (runs/clock_skew.rst), but the frozen
  scripts stay as released.
* The ``scan_en`` hold slack in shift mode at the fast corner fell from
  +0.182 to +0.161 ns in flat timing, 0.001 ns above its budget
  (doc/interface_timing_eco.rst).
* In the release 1.0 chip's make rules the routed DEF has a rule without
  a recipe, so after a new route make would keep the old GDS until a
  second run. The ECO's rules were fixed (runs/eco.rst, commit
  ``b3bcdc1``); the frozen chip's stay as released. A clean build is not
  affected.
* Flat timing and the clock report count the spare cells' 360 open
  outputs apart from missing parasitics; a connected driver without
  parasitics still fails.
* ``runs/trials/clock_tree_trial.tcl`` repeats most of the frozen chip's
  clock tree script with the trial's settings, because the frozen script
  stays as released.
* The ECO stage's GDS rules and the frozen chip's share their shape
  (``mk/eco.mk`` and ``mk/top_route.mk``), because the frozen scripts stay
  as released.
* The open items of release 1.0 below that 1.1 does not name as closed
  stay open.

Release 1.0
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``87fef87fc1056e7836a382920ce585bf23207bc2``
design inputs            unchanged since commit ``1102249``, the commit that
                         release 1.0's hand-off manifest names
RTL freeze               commit ``24c1236``, ``N_LANES`` = 3
die                      2,479.68 um square (6,148,812.9 um2), core 1,753.92 um
                         square
release run              ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
                         fresh clone with an empty build folder
                         (runs/release.rst)
=======================  ======================================================

The release commit holds no design change against the build that the
chip's sixth whole run signed off: the commits after ``1102249`` changed
only records, documents and the hand-off views' manifest. The release run
built both levels again from the RTL to GDS and judged them with the
sign-off command's release bars.

Sign-off at release
~~~~~~~~~~~~~~~~~~~

=====================================  ==================================================
check                                  result (release run)
=====================================  ==================================================
lane (``trk_lane``), release bars      SIGNOFF PASS, 29 checks passed, faults 4 of 4,
                                       record 17 of 17 figures within bounds
chip (``elbe_trk``), release bars      SIGNOFF PASS, 33 checks passed, rebuilt
                                       10 of 10, goals 5 of 5, faults 11 of 11,
                                       record 19 of 19 figures within bounds
``make checks``                        8 passed, 0 failed
stricter antenna deck                  ANTENNA PASS, no marker in 31 rules
hand-off (``make handoff``)            views, SPEF, reports and manifests written;
                                       MANIFEST equal to the committed one
=====================================  ==================================================

The check lines of both release runs are in runs/release_excerpt.txt.

Figures
~~~~~~~

Each figure is that of the release run named; the targets and limits are
those of the Elbe-TRK specification and the chip's locked limits.

=============================  =========================  ======================================  ==============================
target                         limit                      measured                                run
=============================  =========================  ======================================  ==============================
core clock, slow corner        7.518 ns, slack >= 0       lane +1.028 ns, chip +0.178 ns          release sign-off, both levels
hold, fast corner              slack >= 0                 lane +0.050 ns, chip +0.069 ns          release sign-off, both levels
flat timing, all levels        slack >= 0, both modes     setup +0.177 ns, hold +0.069 ns          release ``make checks``
pad-to-register budgets        every interface met        all 46 rows met at both corners          release ``make checks``
lanes                          3 to 5                     3                                       release sign-off, chip goals
concurrent bursts              at least the lane count    3                                       release sign-off, chip bench
dropped samples                0                          0                                       release sign-off, chip goals
die area                       at most 6,148,813 um2      6,148,812.9 um2                         release sign-off, chip goals
power, workload, typical       recorded                   chip 44.79 mW, each lane 3.886 mW       release sign-off, both levels
static IR drop                 3% over both levels        0.38% VDD, 0.48% VSS                     release ``make checks``
DRC and LVS                    clean                      clean at both levels                    release sign-off, both levels
=============================  =========================  ======================================  ==============================

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` wrote ``build/handoff/`` and its manifest. The manifest of
the release build equals the committed ``handoff/MANIFEST``, and the final
GDS of the chip has the SHA-256 that it names
(``f275f4828b0c2e35fbce...``): the clean rebuild repeated the GDS byte for
byte. The views are described in the Elbe-TRK hand-off notes.

What 1.0 closes
~~~~~~~~~~~~~~~

* The function of the Elbe-TRK specification with three correlator lanes,
  tested by the chip bench in all of its runs and by the reference model's
  tests.
* Both levels signed off with the release bars on a clean rebuild, the
  outline fixed at RTL freeze met as a goal.
* Every serious finding of both design reviews whose cause lies in the RTL
  or the constraints has a fault that the sign-off puts back and sees caught
  (11 in the chip's configuration, 4 in the lane's).
* The pad list, bonding diagram, interface budget table, hand-off views
  and scan description, each generated by a committed script.

What stays open
~~~~~~~~~~~~~~~

* The 747 markers of the kit's recommended Pad.fR rules where a bond pad
  meets its I/O cell lie inside the sign-off's black boxes and are not
  judged. Their causes are recorded in runs/pad_junction.rst.
* The package drawing is assumed (a common 56-lead QFN, 8 x 8 mm), so the
  bond wire lengths and angles are estimates.
* The kit rates no supply pad. The project rates a core supply pad at
  1,050 mA from its metal, and the I/O supply currents were not computed.
* No capture patterns exist for the scan chains, and the SRAMs have no test
  access of their own.
* The sign-off's RTL check rests 206 of 14,993 compare points (the FLL's
  cross products) on 20,000 random cycles rather than a proof.
* The check of a scan read against a track in flight at evaluation time
  cannot be seen at the pins. It rests on a k-induction run whose copy is
  not in the repository (tb/README.rst).
* Three mutants survive at the chip's level and four at the lane's; the
  tests' reasons are in tb/README.rst.
* Metal2's worst 800 um window passes its 25% fill rule with 0.3 points to
  spare.
* The FLL's largest correction is about 19 Hz a dump, so a burst removes
  only about half of its start error. A lane is taken 1,024 samples before
  its burst.
* The design routes to 62,594 cells (63,956 with antenna diodes) at all
  levels, against about 47,800 planned after trial synthesis and 30,000 in
  the first estimate (Elbe-TRK specification, section RTL freeze).
