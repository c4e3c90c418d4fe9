Elbe-TRK release notes
======================

Release 2.3
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``623566e``, in full
                         ``623566e28b555d79efcbb2d9e1bea39588ecbbed``
change                   the routed clock balance in the routing and ECO
                         stages; the lane's timing views from an
                         extraction as the sign-off extracts; the clock
                         report's skew limit
function                 release 2.2's: the RTL, pads, outline, floorplan,
                         core rings and the lane's layout are unchanged
lane                     its GDS, LEF and netlist have release 1.0's
                         SHA-256; its three Liberty views are new
                         (``handoff/MANIFEST``)
power at the workload    25.34 mW, against 22.48 mW for release 2.2
release run              ``make -j2 handoff-views`` in a fresh clone with an
                         empty build folder; at the release commit ``make
                         signoff-top``, ``make checks`` and ``make
                         handoff`` in one chain, ``make antenna-strict``
                         and ``make tm2-wide-space`` beside it, at
                         ``THREADS=8`` and the release bars
                         (runs/release_2p3.rst)
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 2.2's core clock skew over all levels was 0.661 ns at the slow
corner with derates, where release 2.1's was 0.607 ns and the budget is
0.45 ns (design review, findings 17, 30 and 31). The routing stage's clock
balance had no step smaller than an ``sg13g2_buf_1``, which overshot its
target ahead of lanes 0 and 1, so those lanes stayed 0.18 ns early, and it
timed the lanes by a timing view written from the router's extraction,
0.05 ns short of the lane's tree on the sign-off's parasitics. The lane's
views are now written from an extraction as the sign-off extracts. The
balance tries buffers of four sizes as its fine steps, brings the latest
groups down by their own cells' sizes before it sets its target, undoes
each change that the legalizer moves more than 25 um, and runs a second
time in the ECO stage on the routed chip. The skew is 0.470 ns; the budget
stays missed by 0.020 ns and stays on the pending list, whose figure ``make
clock-report`` now holds (runs/clock_balance.rst).

The new lane views changed the chip's placement, so the chip was placed and
routed again. The top's clock network draws 2.86 mW more: the tree builder
made 266 buffers on the core clock where it made 150, and the balance chose
larger buffers. The chip's cell area grew by 3.3% to 614,225 um2, the
utilization to 57.7%, and the placement sites 46 spare groups, one more.

Runs
~~~~

==================================  ===================================================
run                                 result
==================================  ===================================================
release run, lane, release bars     ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of
                                    4, record 17 of 17
release run, chip, release bars     ``SIGNOFF PASS elbe_trk: 33 passed``; rebuilt 10 of
                                    10, levels, goals 6 of 6, faults 13 of 13, record
                                    19 of 19; setup +0.186 ns, hold +0.092 ns, 25.34 mW
release run, ``make checks``        11 passed, 0 failed: ``gaps`` with 26 records
                                    equal, 192 reset runs over 48 seeds, the SRAM reset
                                    check on the routed chip, scan flush, flat timing
                                    +0.186 / +0.093 ns with the reset at the table
                                    SRAMs, 46 of 46 interface rows, skew 0.470 ns
                                    within the pending figure, utilization 57.7%,
                                    current density, IR drop 0.18% / 0.20%
release run, stricter antenna deck  ``ANTENNA PASS``, no marker in 31 rules
release run, TM2.bR                 ``TM2.bR PASS: no marker in elbe_trk``
release run, ``make handoff``       ``MANIFEST`` equal to the committed one (14 files);
                                    ``MANIFEST.signoff`` written (9 files)
release run, gating paths           setup +0.728 ns (slow), hold +0.259 ns (fast), both
                                    modes (``make gating-paths``)
clock report, release 2.2's layout  ``FAIL: core clock clk skew 0.661 ns above its
                                    limit of 0.470 ns``
CI (``make ci``, empty HOME)        20 passed, 0 failed in 24 minutes at ``067b927``;
                                    20 passed, 0 failed in 25 minutes at the release
                                    commit
==================================  ===================================================

What 2.3 closes
~~~~~~~~~~~~~~~

* The core clock skew over all levels is below release 2.1's 0.607 ns and
  release 2.2's 0.661 ns, at 0.470 ns on the sign-off's parasitics, with
  every other sign-off figure met and the core rings 5 um apart.
* ``make clock-report`` fails above the pending list's figure for the core
  clock's skew, as it does on release 2.2's layout.
* The lane's slow timing view gives the lane's clock tree within 8 ps of
  its sign-off parasitics.

What stays open
~~~~~~~~~~~~~~~

* The core clock skew misses its 0.45 ns budget by 0.020 ns and stays the
  one row of ``signoff/pending``. Each lane's registers spread by 0.38 ns
  between early and late arrival, the derates' share, so the budget leaves
  0.07 ns for the lanes' and branches' spread, and the smallest new delay
  cell adds about 0.1 ns (runs/clock_balance.rst).
* The chip draws 2.86 mW more than release 2.2, in the top's clock network.
* The open items of release 2.2 below stay open.

Release 2.2
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``85e15ba``, in full
                         ``85e15ba0be782d0965eab2952eae636b62c259a9``
change                   the core rings 5 um apart (TM2.bR); one Liberty view
                         of each pad cell at each corner of the chip's
                         sign-off; the project's TM2.bR check
function                 release 2.1's: the RTL, pads, outline, floorplan
                         and lane are unchanged
lane                     unchanged: its GDS, LEF and Liberty have release
                         1.0's SHA-256 (``handoff/MANIFEST``)
power at the workload    22.48 mW, against 22.66 mW for release 2.1
release run              ``make -j2 handoff-views``, then ``make signoff
                         THREADS=8 SIGNOFF_FLAGS=--release`` in one command,
                         in a fresh clone with an empty build folder
                         (runs/release_2p2.rst)
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 2.1's two core rings, 10 um wide, were 4 um apart. On the north and
south sides they are TopMetal2, and the kit asks for 5.0 um beside a
TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR, a
recommended rule of the SG13G2 Layout Rules, section 5.25); the rings broke
it over 1,790 um at two places. The rings are now 5 um apart and the inner
ring sits 7 um from the core edge, so the outer ring, the pad straps and the
32 um of the ring stay where they were (design review, finding 29). The
chip was placed and routed again with release 2.1's flow. The kit's deck,
and with it the sign-off command's layout check, reports no TM2.bR marker
on release 2.1's GDS, so ``make tm2-wide-space`` measures the rule on the
chip's GDS and ``make signoff`` runs it.

The chip's sign-off read six pad cells from two Liberty files at every
corner: the view of the chip's core voltage and the kit's view of a higher
one, which it took for the pad macro that named no views (finding 28). The
pad macro now has an empty Liberty list, so each corner reads its own view
alone. The project's flow and checks read one view a corner already.

Runs
~~~~

==================================  ===================================================
run                                 result
==================================  ===================================================
release run, lane, release bars     ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of
                                    4, record 17 of 17
release run, chip, release bars     ``SIGNOFF PASS elbe_trk: 33 passed``; rebuilt 10 of
                                    10, levels, goals 6 of 6, faults 13 of 13, record
                                    19 of 19; setup +0.291 ns, hold +0.086 ns,
                                    22.48 mW
release run, ``make checks``        11 passed, 0 failed: ``gaps`` with 26 records
                                    equal, 192 reset runs over 48 seeds, the SRAM
                                    reset check on the routed chip, scan flush, flat
                                    timing +0.242 / +0.088 ns with the reset at the
                                    table SRAMs, 46 of 46 interface rows, skew
                                    0.661 ns, utilization 57.1%, current density, IR
                                    drop 0.16% / 0.19%
release run, stricter antenna deck  ``ANTENNA PASS``, no marker in 31 rules
release run, TM2.bR                 ``TM2.bR PASS``, no marker (``make
                                    tm2-wide-space``); release 2.1's GDS gives 2
                                    markers
release run, ``make handoff``       ``MANIFEST`` equal to the committed one (14 files)
release run, gating paths           setup +0.520 ns (slow), hold +0.331 ns (fast), both
                                    modes (``make gating-paths``)
CI (``make ci``, empty HOME, the    20 passed, 0 failed in 29 minutes at the release
lock beside the clone)              commit, among them the TM2.bR script's five cases
==================================  ===================================================

What 2.2 closes
~~~~~~~~~~~~~~~

* No TopMetal2 space beside the core rings breaks TM2.bR, by the project's
  script on the chip's final GDS.
* Each corner of the chip's sign-off reads one Liberty view of each pad
  cell, as the library lists of its timing sessions show.

What stays open
~~~~~~~~~~~~~~~

* The core clock skew over all levels at the slow corner with derates is
  0.661 ns against the budget of 0.45 ns on the new layout (release 2.1:
  0.607 ns), with release 2.0's tree flow. It is the one row of
  ``signoff/pending``.
* The sign-off's layout check does not report TM2.bR where it is broken,
  and the sign-off looks for cells defined twice in Liberty only where a
  corner holds a library of the project's own. ``make tm2-wide-space``
  stands in for the first; the second was read by hand for this release.
* The open items of release 2.1 below stay open.

Release 2.1
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``2f0edea``, in full
                         ``2f0edeab0e6f020d7f3604898dd8971f72a23855``
change                   the scheduler queues up to four late writes; the
                         core reset asserts at a clock edge and closes the
                         track-state and history SRAMs; the ECO stage
                         repairs setup on the routed chip
function                 release 2.0's, with the two fixes below
lane                     unchanged: its GDS, LEF and Liberty have release
                         1.0's SHA-256 (``handoff/MANIFEST``)
power at the workload    22.66 mW, against 24.31 mW for release 2.0
release run              ``make -j2 handoff-views``, then ``make signoff
                         THREADS=8 SIGNOFF_FLAGS=--release`` in one command,
                         in a fresh clone with an empty build folder
                         (runs/release_2p1.rst)
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 2.0 the scheduler dropped a late evaluation that came
while another track's late write was still requested. The track was
counted and advanced one scan (154 samples) or more later, and a track set
valid with its burst already past, right behind a track that stayed late,
never ran its burst. Late writes now wait in a queue of four and are written
in order (Elbe-TRK specification, section Scheduler, and design review,
finding 26). The queue adds 224 flip-flops behind four clock gates.

In the same releases the core reset cleared the registers that drive the
enable, write, address and data pins of the three track-state and two
history SRAMs at once from ``rst_n``. A chip reset near the clock edge of a
table write could then change those pins inside the SRAMs' setup and hold
window, so that an SRAM wrote part of a word or wrote a track's state into
track 0 (finding 27). The core synchronizer now takes both edges of
``rst_n`` at ``clk``, and the five SRAM enables take the synchronized reset,
so a table write that a reset meets is either done in full or not started.
The core takes the chip reset at the second or third ``clk`` edge after
``rst_n`` falls, so ``clk`` must run during every chip reset, as the
hand-off notes' power-up steps already required. The FLL, which drives none
of these SRAMs, keeps a synchronizer that asserts at once
(runs/sram_reset.rst).

The ECO stage repairs setup on the routed chip's extraction and routes the
changed nets again before it adds the scan enable's delay cells, because
routing the changes of the routing stage's own repair again had left the
first layout at -0.122 ns (runs/route_2p1.rst).

The interface and the specification now also state twelve points that
release 2.0's documents left open, among them the SPI response after a
write frame and after a chip reset, the bits outside a register's fields,
the record's 1PPS field before the first edge, the outcome of a host command
that meets the scan's visit, and the bound of the write-back time. None of
them changes the function.

Runs
~~~~

==================================  ===================================================
run                                 result
==================================  ===================================================
release run, lane, release bars     ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of
                                    4, record 17 of 17
release run, chip, release bars     ``SIGNOFF PASS elbe_trk: 33 passed``; rebuilt 10 of
                                    10, levels, goals 6 of 6, faults 13 of 13, record
                                    19 of 19; setup +0.232 ns, hold +0.090 ns,
                                    22.66 mW
release run, ``make checks``        11 passed, 0 failed: ``gaps`` with 26 records
                                    equal, 192 reset runs over 48 seeds, the SRAM
                                    reset check on the routed chip, scan flush, flat
                                    timing +0.232 / +0.092 ns with the reset at the
                                    table SRAMs, 46 of 46 interface rows, skew
                                    0.607 ns, utilization 57.0%, current density, IR
                                    drop 0.15% / 0.17%
release run, stricter antenna deck  ``ANTENNA PASS``, no marker in 31 rules
release run, ``make handoff``       ``MANIFEST`` equal to the committed one (14 files)
release run, gating paths           setup +0.578 ns (slow), hold +0.324 ns (fast), both
                                    modes (``make gating-paths``)
unit testbenches                    scheduler: 55,714 evaluations and 19,253 late writes
                                    equal to the model, 6 of 6 fault patches caught;
                                    predictor: 10,099 loads and write-backs equal
                                    (runs/scheduler_queue.rst)
chip bench, ``late_behind_late``    8 of 8 index pairs pass; every pair fails on
                                    release 2.0's scheduler (runs/late_behind_late.rst)
CI (``make ci``, empty HOME, the    19 passed, 0 failed in 22 minutes at ``b74ec3d``,
lock beside the clone)              whose build inputs are the release commit's
==================================  ===================================================

What 2.1 closes
~~~~~~~~~~~~~~~

* Every late evaluation is counted and written. ``make unit-scheduler``
  compares every evaluation and late write with the reference model, four
  late writes waiting at once among them, and passes with no list of known
  misses. The chip bench run ``late_behind_late`` (run with ``in_flight``)
  sets a track valid behind a late one at eight index pairs, and the
  sign-off fault ``late_dropped_behind_late`` puts release 2.0's guard back
  and is caught.
* Every register that drives a pin of the five table SRAMs clears from the
  synchronized core reset (``make sram-reset-check``, in CI, and ``make
  sram-reset-check-routed``), and ``make flat-timing`` holds the reset's
  earliest arrival at the SRAM pins and the closing of their enables at
  both corners.

What stays open
~~~~~~~~~~~~~~~

* The core clock skew over all levels at the slow corner with derates is
  0.607 ns against the budget of 0.45 ns (release 2.0: 0.639 ns), with
  release 2.0's tree flow. It is the one row of ``signoff/pending``.
* The argument that a chip reset leaves every table write whole rests on
  the structure check, the sign-off's equivalence of the netlist with the
  RTL and the timing of the reset's assertion. No simulation with delays
  drives ``rst_n`` across the edge of a table write.
* The mutant of bit 11 of a history time offset survives the sign-off's
  mutant check, because none of the twelve sign-off runs has bursts of one
  track 0.21 s apart. The predictor unit testbench and the ``gaps`` run
  catch its change.
* The open items of releases 2.0 and 1.1 below that 2.1 does not name as
  closed stay open.

Release 2.0
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``42b7edc``, in full
                         ``42b7edc8d8e27c92d17ed18af98d3852df82dccf``
change                   clock gating of the top's register banks, a rebuilt
                         and balanced chip clock tree, release 1.1's function
                         in the sources, the SPI frame after reset (erratum
                         of 1.0 and 1.1 below), spare cells and supply pad
                         straps placed by the chip's own flow
function                 release 1.1's, under the testbench and cases of
                         release 1.1
lane                     unchanged: its GDS, LEF and Liberty have release
                         1.0's SHA-256 (``handoff/MANIFEST``)
power at the workload    24.31 mW, against 44.79 mW for release 1.0 and
                         44.81 mW for 1.1 (runs/power.rst)
release run              ``make -j2 handoff-views``, then ``make signoff
                         THREADS=8 SIGNOFF_FLAGS=--release`` in one command,
                         in a fresh clone with an empty build folder
                         (runs/release_2p0.rst)
=======================  ======================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

The chip drew 44.79 mW, and 31.8 mW of the top's 33.1 mW was clock power:
20.5 mW of internal power in 3,796 scan flip-flops at every edge and 11.3 mW
in the tree, while 80 to 92% of each top unit's nets changed less than once
in 100 cycles. Release 2.0 puts 76 clock gates (sg13g2_slgcp_1 through
``trk_clock_gate``, test enable on ``scan_en``) ahead of 3,616 of the top's
4,081 flip-flops. Each enable is its bank's load condition with every
synchronous clear and the domain's reset (design review, findings 16 and
21), and no gated bank keeps a hold term (finding 18). The gates are written
in the RTL rather than inferred by synthesis, because synthesis keeps every
register as written for the sign-off's RTL check and gives an inferred gate
no test enable, and because the reset term and the FIFO entries' exception
must be explicit.

The chip's clock step gives each gate a copy for every branch of its
flip-flops (up to 4 leaves of 8 pins within 100 um), and each copy drives a
branch buffer ahead of the leaf buffers, so that 395 gate cells are clocked
at every edge. After routing, the route stage balances the tree on the
extracted wires: the branches and lanes that come early get delay cells
ahead of them (runs/clock_tree.rst). The flow's routed timing now extracts
as the sign-off does: the nets between the ports and the pad cells are left
out, the cuts carry the technology LEF's resistance, and each corner reads
its own capacitance. The shift-mode hold repair times ``scan_en`` against
the scan clock, which closes its hold at the registers behind the sample
and SPI clock muxes.

The ECO stage of release 1.1 and its sign-off configuration are gone: the
FLL change is in ``rtl/``, ``model/``, ``tests/cases`` and ``tb/``, its
fault patch is ``tests/faults/fll_gain_range_1p0.patch``, and the chip's
flow places the supply pad straps (``flow/top/pad_straps.tcl``, at the
floorplan) and the spare groups (``flow/top/spares.tcl``, after placement).

Runs
~~~~

==================================  ===================================================
run                                 result
==================================  ===================================================
release run, lane, release bars     ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of
                                    4, record 17 of 17
release run, chip, release bars     ``SIGNOFF PASS elbe_trk: 33 passed``; rebuilt 10 of
                                    10, levels, goals 6 of 6, faults 12 of 12, record
                                    19 of 19; setup +0.278 ns, hold +0.095 ns,
                                    24.31 mW
release run, ``make checks``        9 passed, 0 failed: 192 reset runs over 48 seeds,
                                    scan flush, flat timing +0.276 / +0.095 ns, 46 of
                                    46 interface rows, skew 0.639 ns, utilization
                                    56.8%, current density, IR drop 0.16% / 0.18%
release run, stricter antenna deck  ``ANTENNA PASS``, no marker in 31 rules
release run, ``make handoff``       ``MANIFEST`` equal to the committed one (14 files)
working build, gating paths         gating checks setup +0.559 ns (slow), hold +0.299
                                    ns (fast), both modes (``make gating-paths``)
working build, clock tree attempts  sign-off parasitics and power on each layout,
                                    skew 0.521 to 0.700 ns (runs/clock_tree.rst)
CI (``make ci``, empty HOME, the    11 passed, 0 failed at ``39563c7``, whose build
lock beside the clone)              inputs are the release commit's; the release run
                                    took 39 minutes to build and 73 to sign off
==================================  ===================================================

Before the release run, a whole run of the lane with ``--release`` was made
in a working clone while ``signoff/pending`` still held four rows of the
project's own (clock skew, scan enable hold, the reset seeds and the
release run): it ended ``SIGNOFF PASS trk_lane: 28 passed``, the lock
check N/A there because no lock stood beside that clone. The release
bars read only rows keyed by a configuration and a check (``NAME:CHECK``),
so a project's own row neither fails a release nor makes it open; it stays
a record for you. At release the list holds one such row, the clock skew.

What 2.0 closes
~~~~~~~~~~~~~~~

* The chip's power at the workload is 24.31 mW, within the specification's
  30.0 mW (runs/power.rst).
* The core takes no SPI frame until the third core clock edge after a chip
  reset, which closes the erratum of releases 1.0 and 1.1 below. The reset
  tests pass from 48 random start states, 28 of them with the core reset
  synchronizer starting low.
* ``scan_en`` meets its shift hold at the fast corner (budget 0.16 ns,
  doc/interface_timing.rst).
* Release 1.1's function is in the sources, the ECO stage is gone, and the
  chip's make rule for its routed DEF has a recipe, so a new route remakes
  the GDS in the same run (release 1.1's open item on the frozen chip's make
  rule).
* The SRAM clock pins are ordinary sinks of the tree, and the clock trial
  script of release 1.1 (``runs/trials/clock_tree_trial.tcl``) no longer
  repeats a frozen script.
* The spare groups stay closer together: 45 of 47 lie within 50 um of their
  tie cell (four of 45 did not in 1.1).

What stays open
~~~~~~~~~~~~~~~

* The core clock skew over all levels at the slow corner with derates is
  0.639 ns on the final layout against the budget of 0.45 ns (release 1.0:
  0.655 ns), the best of three tree attempts; the same flow gave 0.521 ns on
  an earlier placement. The derates take about 0.30 ns of it on about 2.9 ns
  of insertion, and branches of a single register set both ends
  (runs/clock_tree.rst). It is the one row of ``signoff/pending``.
* The mutant of bit 11 of a history time offset survives the sign-off's
  mutant check, because none of the twelve sign-off runs has bursts of one
  track 0.21 s apart. The project's own predictor unit testbench and the
  ``gaps`` run, added after the release, catch its change (Elbe-TRK
  testbenches, section Surviving mutants of the gated RTL).
* The reset tests from random start states caught a missing reset term in
  1 of 16 runs only (design review, finding 16).
* The open items of release 1.1 below that 2.0 does not name as closed stay
  open.

Erratum for releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This erratum is a fault of the RTL in a simulation that starts from random
register states. Silicon's level-sensitive reset cannot reach the start
state it needs, and the chips of 1.0 and 1.1 are expected to clear the SPI
frame register in reset.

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
