Elbe-TRK design review
======================

Before design work started, the plan was given to reviewers who had no part
in it and saw only the statement of work and the plan. They worked concrete
cases through it (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of
the design) and reported only faults they could show. Each row below gives the failing case,
its severity, the fix as the Elbe-TRK specification now has it, and the test
or run that covers it.

Testbench runs are named by their plusarg (``+test=basic``, for example).
A section named in the fix column is one of the Elbe-TRK specification unless
another document is named.

A fault named in the last column is a patch in ``tests/faults/`` that puts
the original failing case back into a copy of the project. The sign-off's
faults check applies it and requires the named test to fail. A fault in
scan or clock gating first resynthesizes and places the patched level in the
copy, which takes seconds.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The SRAM latches its address on its own clock edge. With the track
       index registered in the SRAM channels first, the data was registered
       at edge 3 and the lane loaded at edge 10, over the 9-cycle limit.
     - serious
     - The scheduler's commit register drives the SRAM address with no
       register between, the sum register sits next to the lanes, and the
       lane loads its NCO at edge 8 (specification, Burst-start load path).
     - RTL assertion that each commit loads its lane 8 edges later
       (``trk_predictor``), active in every run, and ``+test=load_bound``.
       Slow-corner slack of the load path after placement, inside the
       top's +0.237 ns worst slack at global route (first placement record).
       Fault ``load_path_register`` in the chip's sign-off configuration.
   * - 2
     - Two 256x48 macros give 96 bits a track, but four 32-bit frequencies
       need 128 bits before any time is stored.
     - serious
     - The newest point stays in the track-state word. The three older ones
       are stored as 18-bit frequency and 14-bit time offsets from it
       (specification, Track table and ownership).
     - Model fit against full-precision arithmetic, saturated offsets
       included (``model/test_model.py``). ``+test=basic`` with uneven burst
       spacing. A saturated offset needs more than 1.68 s between bursts,
       which no bench run reaches, so only the model covers it. Fault
       ``history_offsets_not_moved``, caught by ``+test=basic``,
       ``+test=reassign`` and ``+test=workload``, in the chip's sign-off
       configuration.
   * - 3
     - A write ends on an SCLK edge and ``spi_cs_n`` may rise 20 ns later,
       while the core needs up to 22.6 ns (30 ns with a late synchronizer)
       to take the frame. The chip-select reset cleared the frame first in
       about one write in three, and its toggle posted a false frame.
     - serious
     - ``spi_cs_n`` resets only the bit counter, the shift register and
       the MISO output register. The frame register and its toggle are
       reset by the chip reset alone (specification, Clocks and resets).
     - ``+test=reset_spi``, with ``spi_cs_n`` rising at the earliest allowed
       time after every frame, over all core clock phases. Fault
       ``spi_frame_cs_reset`` in the chip's sign-off configuration.
   * - 4
     - The tester leaves ``spi_cs_n`` high in shift mode, which held the SPI
       registers in reset while they were clocked. Their chain segment
       shifted out a constant.
     - serious
     - ``scan_mode`` holds every reset inactive, the SPI reset included
       (specification, Clocks and resets).
     - Scan shift simulation through every chain with ``spi_cs_n`` high
       and the sample clock stopped (``make scan-flush``). Fault
       ``spi_reset_in_shift`` in the chip's sign-off configuration.
   * - 5
     - The platform maps inferred clock gates to sg13g2_lgcp_1, which has no
       test enable. In shift, a register behind such a gate is clocked only
       while its enable flip-flop holds 1, and chain bits are lost.
     - serious
     - Each lane has one ``trk_clock_gate`` (sg13g2_slgcp_1) with its test
       enable on ``scan_en``, and no gate is inferred (specification, Test
       and clock gating).
     - CI floorplan and scan check, test enable of each clock gate on
       ``scan_en`` (``scripts/check_floorplan.py``, exists). Fault
       ``clock_gate_test_enable_low`` in the lane's sign-off configuration.
   * - 6
     - A sample-path reset with four lanes in bursts idled the lanes, but the
       scheduler still held them busy, so all later bursts counted as
       missed until a chip reset. A load in flight arrived during the reset,
       and one released mid-load took stale FLL corrections.
     - serious
     - The sample-path reset also clears the lane slots, the load pipeline's
       valid bits and the FLL's per-lane state, and blocks slot starts while
       it is set (specification, Clocks and resets).
     - ``+test=reset_sample``, with the reset in mid-burst and in each cycle
       of a load, then a burst in the first cycle after it. Fault
       ``sample_reset_keeps_slots`` in the chip's sign-off configuration.
   * - 7
     - After reset the SRAMs hold random data, and the first table scan
       committed random tracks. A track in flight still read as due until
       its write-back and was committed again or counted as missed about
       500 times a millisecond.
     - serious
     - A 256-bit track-valid vector in flip-flops decides which tracks are
       scanned, and each due track is matched against the lane owners
       (specification, Track table and ownership).
     - Four-state simulation after reset (``make xcheck``).
       ``+test=contention`` and ``+test=in_flight``, with a track due again
       while in flight and all lanes busy. Fault
       ``scan_ignores_track_valid`` in the chip's sign-off configuration.
   * - 8
     - One LSB of the 32-bit frequency word is 0.0186 Hz. A rate added to
       it steps by 1.49 MHz/s against at most 390 Hz/s in a low orbit. Every
       real rate rounded to zero.
     - serious
     - The frequency carries 28 fraction bits below the NCO word, which
       gives 0.0056 Hz/s a rate step (specification, Number formats).
     - Model, and ``+test=basic`` with a 390 Hz/s ramp checked against the
       model's frequency at burst end. Fault ``nco_rate_whole_lsb`` in the
       lane's sign-off configuration.
   * - 9
     - Outside a 150 um centre strip the lanes and SRAMs block every
       vertical layer. Its Metal2 and Metal4 gave 624 tracks for about 520
       crossing wires beside the logic placed in it.
     - serious
     - The west strip shrinks to 40 um and the centre strip grows to 220 um
       (916 tracks), and the predictor and arbitration move into the SRAM
       channels (Elbe-TRK floorplan, Centre strip).
     - Global-route congestion map of the first top placement, with its run
       record (doc/img/elbe_trk_congestion.png, first placement record). No
       edge is over its full capacity.
   * - 10
     - The 96-sample delay line is 1,152 scan flip-flops (73,000 um2), and a
       lane comes to about 124,000 um2, 19% over a 540 x 370 um lane at
       60%. Four lanes needed 1,850 um of column against a 1,587 um core.
     - serious
     - Lanes are planned at 65 to 70% utilization and sized from the
       first synthesis, and the column widens for five lanes (Elbe-TRK
       floorplan, Lane outline).
     - Area table of the first synthesis and the lane's placed utilization
       (67.1%, first placement record).
   * - 11
     - With five lanes and one chain for each lane, lane 4 was on no chain.
       A chain with two lanes misses the 10% balance unless the top has 2.3
       times a lane's flip-flops.
     - serious
     - Each lane holds four segments and chain *k* passes through segment
       *k* of every lane (specification, Test and clock gating).
     - CI scan check of chain lengths at the chosen lane count
       (``scripts/check_floorplan.py``, exists). Fault
       ``scan_one_segment`` in the lane's sign-off configuration.
   * - 12
     - The top's TopMetal1 straps over the whole core landed on the lanes'
       TopMetal1 supply pins, a short or a spacing error wherever the
       nets differ.
     - serious
     - The top's TopMetal1 stops at the lane outlines, and the lanes are
       joined from TopMetal2 (Elbe-TRK floorplan, Power grid).
     - Grid check and DRC of the top (planned, not run in this pass).
   * - 13
     - The lane clock-gate enable was given both to the scheduler and to
       ``trk_lane_ctrl``, which sits behind that gate and would stop its own
       clock.
     - minor
     - The scheduler's ``clk_en`` alone drives the gate (specification, Test
       and clock gating).
     - Back-to-back bursts on one lane in ``+test=workload`` and
       ``+test=load_bound``. Fault ``gate_enable_from_ctrl`` in the lane's
       sign-off configuration.
   * - 14
     - The kit has SRAM Liberty at 1.32 V and -55 C, none at -40 C.
     - minor
     - The -55 C view serves at the fast corner, and SRAM hold figures say
       that they rest on it.
     - The lane's whole sign-off, with hold at the fast corner (lane
       routing record). The top's SRAM hold at the fast corner is not
       timed yet.
   * - 15
     - The pad-row length was stated without its basis.
     - minor
     - 14 pads and two corners take 1,480 um, 1,760 um with the seal-ring
       offsets (Elbe-TRK floorplan, Die and core).
     - None needed.

Second review of the plan
-------------------------

A later review of the plan found five more cases in the scheduler, the
track commands and the number formats.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A burst missed with every lane busy, or aborted by a sample-path
       reset, left its next burst time in the past. The track then read as
       late at each scan visit and did not run again.
     - serious
     - A late track is counted as missed and its next time is advanced by
       one interval, at each visit until it is due again (specification,
       Scheduler).
     - ``+test=contention`` and ``+test=reset_sample``, each with the track
       running again at its next interval. Fault ``late_track_not_advanced``
       in the chip's sign-off configuration.
   * - 2
     - A scan read taken just before a write-back saw the old next time and
       a free lane, and started the same burst a second time.
     - serious
     - The in-flight check is made when the read starts and again when
       the data is evaluated (specification, Scheduler).
     - RTL assertion that no slot start names a track in flight
       (``trk_scheduler``), active in every run and seen to fire with the
       in-flight checks removed. ``+test=in_flight`` spreads 300 burst ends
       of one track over the scan's read of that track, with lanes free.
       Fault ``scan_reads_in_flight``, caught by ``+test=in_flight`` and by
       the busy lanes of ``+test=workload`` and ``+test=fifo_full``, in the
       chip's sign-off configuration. The check at evaluation alone cannot
       be removed visibly while the read check is in place (Elbe-TRK testbenches,
       section Review findings).
   * - 3
     - A reassigned track kept the points count and history of its former
       use, and its first rate fits mixed in points that were not its own.
     - serious
     - A host state write forces ``points`` to 0, and the host's rate is kept
       until the track has two new measured points (Elbe-TRK
       interface, Registers).
     - ``+test=reassign`` and the model test. Fault
       ``state_write_keeps_points`` in the chip's sign-off configuration.
   * - 4
     - The write-back of a burst still in flight overwrote the state that the
       host had just written for a reassigned track.
     - serious
     - Clearing the valid bit of a track in flight cancels its write-back,
       ``TRACK_STAT`` shows whether the track is in flight, and a state write
       to a track in flight is refused with ``IRQ_STATUS[4]`` (Elbe-TRK
       interface, Registers).
     - ``+test=reassign``. Fault ``state_write_in_flight`` in the chip's
       sign-off configuration.
   * - 5
     - One stored rate was applied both to elapsed time in 133 MHz core
       cycles and to 80 MHz samples in the NCO, so predictions were wrong by
       the ratio of the clocks.
     - serious
     - Every time in the track table counts samples, the unit the NCO steps
       on (specification, Number formats).
     - Model test of the rate LSB and ``+test=basic``. Fault
       ``time_in_core_cycles`` in the chip's sign-off configuration.

Release 1.1
-----------

Release 1.0's notes list the FLL's gain range as a known weakness. Release 1.1
changes it as an ECO on the signed-off layout, and the change is reviewed in
the same form. Its fault, ``tests/faults/fll_gain_range_1p0.patch``, was
applied to the release 1.1 copy of the sources and applies to ``rtl/`` since
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At the largest gain that FLL_CFG could hold (K1 = 255, KF = 15,
       ESHIFT = 0) a pilot dump of the basic case corrected about 15% of the
       frequency error, so a burst removed only about half of its start
       error and a track's first measurement was about 15 Hz off.
     - minor
     - ESHIFT is two's complement, and 16 to 31 shift the error left by
       1 to 16 bits before its saturation. The loop's gain, its stable limit
       and the recommended setting 0xFFC01F1F are given in the specification,
       section Frequency-locked loop.
     - ``+test=pull_in``, which plays the basic case's stimulus without
       noise at the recommended setting and requires each track's first
       measured frequency within 10% of its start error of the true
       frequency (94.4% and 91.9% removed). The model tests of the signed
       shift, the rate path, the stability limit and the unchanged release
       1.0 cases. Fault ``fll_gain_range_1p0``, caught by ``+test=pull_in``.

Release 2.0 power recovery
--------------------------

Release 2.0 gates the clocks of the top's register banks and rebuilds the
chip's clock tree. The plan of that change was reviewed in the same form
before the RTL changed (findings 16 to 18), and the gating plan as written
for the RTL and the layout was then worked through again against the
released RTL, constraints and flow (findings 19 to 24). Finding 25 comes
from a failing run of the reset tests from random start states.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Every top register resets on ``negedge rst_core_n``. In a random-start
       simulation the synchronizer output can start low, so no reset edge
       arrives and the registers take their reset at the first clock edge.
       A gate enabled only by its bank's load stays closed through the
       reset, and the 256-bit track-valid vector keeps random bits, so the
       scheduler commits random tracks.
     - major
     - Every gate's enable includes the reset of its clock domain
       (``|| !rst_core_n`` or the domain's own reset). The sample FIFO's
       entries have no reset and are the only exception (finding 21).
     - ``make reset-seeds``: the four reset runs of the testbench from 48
       random start states, 28 of them with the synchronizer output starting
       low. All 192 runs pass with finding 25's fix, and seed 16 of
       ``+test=reset_sample`` fails without it. With the reset term removed
       from the track-valid gate, 1 of 16 runs over 4 seeds failed. ``make
       xcheck`` passes.
   * - 17
     - The recommended tree gave 0.387 ns of skew with derates at the clock
       stage without gates, release 1.0 grew by 0.052 ns from the clock
       stage to the routed chip, and a gate adds 0.29 to 0.36 ns on its
       branch. A 0.40 ns budget fails.
     - major
     - Budget 0.45 ns, routed and extracted with the gates. Each gate stands
       in place of a leaf buffer, and the tree is built above the leaves.
     - ``make clock-report`` on the routed chip with the sign-off's
       parasitics, which fails above the pending list's figure. Not met:
       0.470 ns on release 2.3's final layout, after the routing and ECO
       stages' clock balance (runs/clock_balance.rst); release 2.2's layout
       gave 0.661 ns and 2.1's 0.607 ns, and release 2.0's three tree
       attempts 0.639 ns on its final layout and 0.521 ns at best on an
       earlier placement (runs/clock_tree.rst).
   * - 18
     - A gate written in the RTL ahead of a bank that keeps its own hold term
       makes an enable stuck at 1 change only the power, and the locked
       testbench cannot kill that mutant.
     - minor
     - No gated bank keeps a hold term, except the two accumulating banks
       (``missed``, ``irq_sticky``) and the one-bit writes of the track-valid
       vector. Mutants that change only the power are listed with their
       reason in the testbench notes.
     - The sign-off's mutant check (its prover replaces mutants that change
       no output).
   * - 19
     - One gate per bank drives up to 256 flip-flops, against the kit's
       fanout limit of 8, and a bank's flip-flops are spread over the die,
       so one gate and its subtree add a level on gated branches only.
     - major
     - The chip's clock step gives each gate a copy for every branch of its
       flip-flops (up to 4 leaves of 8 within 100 um), and each copy drives
       a branch buffer ahead of the leaf buffers, so that the gate's load is
       the same small pin everywhere. The free registers and the SRAM clock
       pins get a small buffer in the gate's place. The first split, by
       count alone, left groups up to 783 um wide and clock slews of 2.4 ns;
       copies of 4 flip-flops each made 1,099 gate cells and 2.22 mW.
     - The sign-off's electrical and clocks checks, ``make clock-report``.
   * - 20
     - The reset term makes the core reset synchronizer's output a setup
       path into every gate's enable, on a net of about 4,000 loads, where
       before it met only recovery and removal checks.
     - minor
     - The net is buffered by repair like any other, and the gating checks
       are timed at both corners.
     - The sign-off's slack check, ``make gating-paths``.
   * - 21
     - The sample FIFO's entries have no reset. With the write reset in
       their gates' enables an entry would change while not written, which
       breaks the qualified crossing of ``u_sample_fifo.entries``.
     - major
     - Each entry's gate is enabled by that entry's write alone.
     - The sign-off's crossings check, ``+test=fifo_full``,
       ``+test=overflow``.
   * - 22
     - A gate on the SPI clock with the core reset in its enable would put a
       reset that is not synchronized to ``spi_sclk`` into the gate's latch,
       and a release near an SCLK edge could clip the gated clock and toggle
       the frame request. The gate would save about 10 uW.
     - minor
     - The SPI registers stay on their free clock.
     - ``+test=reset_spi``, the sign-off's crossings check.
   * - 23
     - The FIFO entries, written from one gated clock each, made the mutant
       check's prover see a memory with eight write clocks, which it cannot
       model, so no survivor was tried for equivalence and the check caught
       23 of 30.
     - minor
     - The entries are a packed vector.
     - The sign-off's mutant check (its prover runs again, 26 of 30 or more).
   * - 24
     - Pipeline words that loaded don't-care data on every cycle now hold
       between loads, so the output words of the load path and of the FLL
       keep their last values. A reader that used them without their valid
       bit would see a change.
     - minor
     - Every reader takes them with their valid bit (``load_valid``,
       ``fll_corr_valid``), as the interface description states.
     - The whole testbench, ``make bench``.
   * - 25
     - The SPI frame register and its request toggle clear only on
       ``negedge rst_core_n`` and see no SCLK edge during a chip reset. In
       seed 16 of ``make reset-seeds`` the core reset synchronizer starts
       low, so the toggle keeps its start value 1 and the frame register its
       start bits, a write of 0x94D8AB6A to IRQ_ENABLE. The core's toggle
       synchronizer, cleared at a clock edge, passes the 1 on after the
       release, and the core takes that frame 15 ns later (IRQ_ENABLE reads
       0x0A). The sample-path reset of ``+test=reset_sample`` then counts
       missed bursts, and ``irq`` rises at 132.847 us with the host's
       IRQ_ENABLE at 0. Releases 1.0 and 1.1 have the same RTL here. This
       is a fault of the RTL in a simulation from such a start state, which
       silicon's level-sensitive reset cannot reach: with ``rst_n`` held low
       the frame register and its toggle clear on the reset level, so the
       chips of 1.0 and 1.1 are expected to start clean. The reset tests
       keep their random starts because they are stricter than silicon.
     - major
     - ``trk_spi`` takes no frame until the third core clock edge after the
       reset, when the synchronizer and ``toggle_previous`` both hold the
       toggle's value. A legal first frame ends 2 us or more after ``rst_n``
       rises (interface description, Resets), so none is lost.
     - ``make reset-seeds``, 192 runs over 48 seeds passing, of which 28
       seeds start the synchronizer low and 13 start both its stages low.
       Seed 16 of ``+test=reset_sample`` fails on the RTL without the fix
       (``tools/reset_seeds.sh`` takes that RTL's folder as its argument).


Findings after release 2.0
--------------------------

The unit testbenches of the predictor and the scheduler compare the RTL with
the reference model at every step, over the model's LEO passes and at the
limits of the history, interval and sample time fields (Elbe-TRK
testbenches, sections Predictor unit testbench and Scheduler unit
testbench). Finding 26 comes from a failing case of the scheduler's bench,
and finding 27 from the path of the chip reset to the track-table SRAMs.
Release 2.1 fixes both.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - A late evaluation that comes while another track's late write is
       still requested is dropped, because ``start_late`` requires the late
       write register to be free. Two late tracks of adjacent indices lose
       the second one's miss and its advance of ``next``, and with the late
       write held off by a write-back or a commit, tracks 2 and 3 indices on
       are lost too. The track is counted one scan (154 samples) or more
       later, and a track set valid behind a track that stays late, with
       ``next`` already past, never runs its burst.
     - major
     - Late writes wait in a queue of four (Elbe-TRK specification, section
       Scheduler). A late write holds off scan reads, so at most three
       reads issued before it can turn late behind it. A late outcome must
       not simply replace a late write that is still held off.
     - ``make unit-scheduler``, every evaluation and late write equal to
       the model, with four late writes waiting at once. The chip bench run
       ``late_behind_late`` at eight index pairs. The sign-off fault
       ``late_dropped_behind_late`` and the unit fault
       ``scheduler_late_dropped_when_pending``.
   * - 27
     - The core reset synchronizer asserted its output at once from
       ``rst_n``, so a chip reset near the clock edge of a track-table write
       cleared the write-back's state, track and result registers, the late
       write's request, track and data and the command registers with no
       relation to ``clk``. The table's multiplexers pass the change to the
       SRAM pins inside their setup and hold window (A_MEN setup 0.32 to
       0.85 ns and hold up to 0.38 ns at the slow corner), so an SRAM can
       write part of a word or write the track's state into track 0, and
       the five SRAMs can each take a different outcome.
     - major
     - The core synchronizer takes both edges of ``rst_n`` at ``clk``, so
       these registers clear after a clock edge. The reset tree and the
       paths behind it take longer than the rest of that cycle, so the five
       SRAM enables take the synchronized reset itself, a timed path, and
       are low from the next edge until the reset ends (Elbe-TRK
       specification, section Clocks and resets).
     - ``make sram-reset-check`` on the synthesized chip and
       ``make sram-reset-check-routed`` on the routed one, which fail on
       release 2.0's netlists, and ``make sram-reset-check-faults``. ``make
       flat-timing``: the assertion's earliest arrival at the SRAM pins
       after the asserting edge, and the synchronized reset's setup and hold
       to the five enables, at both corners.


Findings after release 2.1
--------------------------

Two faults of release 2.1's layout and of its sign-off configuration, which
the release run did not report. Release 2.2 fixes both (runs/ring_and_pad_views.rst).

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The chip's sign-off read six pad cells of the layout
       (sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadIOVdd,
       sg13g2_IOPadIOVss, sg13g2_IOPadVdd and sg13g2_IOPadVss) from two
       Liberty files at every corner: the view of the chip's core voltage,
       which each corner names, and the kit's view of a higher core voltage
       (1.35 V slow, 1.5 V typical, 1.65 V fast), which the sign-off took
       for the pad macro that named no views. Which definition timed a
       pad was left to the order of reading.
     - minor
     - The pad macro of the chip's sign-off configuration has an empty
       Liberty list, so each corner reads only its own pad view (1.08 V
       slow, 1.2 V typical, 1.32 V fast).
     - The library list of each timing session of the sign-off, read by
       hand for this change. The sign-off command here looks for cells
       defined twice only at a corner with a library of the project's own,
       and passed both configurations; no project check reads the list.
   * - 29
     - The two 10 um core rings were 4 um apart. On the north and south
       sides they are TopMetal2 over 1,790 um, below the kit's 5.0 um
       beside a TopMetal2 line wider than 5.0 um over a run of more than
       50 um (SG13G2 Layout Rules, section 5.25, TM2.bR, a recommended
       rule): two markers at (1239.84, 342.88) and (1239.84, 2136.80) um.
     - minor
     - The rings are 5 um apart and the inner ring 7 um from the core edge,
       so the outer ring, the pad straps and the ring's 32 um stay (Elbe-TRK
       floorplan, Power grid).
     - ``make tm2-wide-space`` on the chip's GDS, run by ``make signoff``,
       which fails with both markers on release 2.1's GDS, and ``make
       tm2-wide-space-cases`` in CI. The kit's deck, and with it the
       sign-off's layout check, reports no TM2.bR marker on release 2.1's
       GDS.


Findings after release 2.2
--------------------------

Two causes of release 2.2's core clock skew of 0.661 ns, where release 2.1
gave 0.607 ns. Release 2.3 fixes both (runs/clock_balance.rst); the skew
is 0.470 ns against finding 17's 0.45 ns budget, which stays missed.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The routed clock balance's smallest step, an ``sg13g2_buf_1`` ahead
       of a lane's clock pin, added 0.27 ns and overshot the target, so
       lanes 0 and 1 got no delay and their registers set the earliest
       arrival (2.482 ns), 0.18 ns before lane 2's.
     - major
     - The balance also tries ``sg13g2_buf_2`` to ``sg13g2_buf_8`` as
       steps, brings the latest groups down by their own cells' sizes,
       undoes changes that the legalizer moves over 25 um, and runs again
       on the routed chip in the ECO stage.
     - ``make clock-report``, which holds the core clock's skew to the
       pending list's figure and fails on release 2.2's layout.
   * - 31
     - The lane's timing views were written from the router's extraction,
       with the database's cut resistances and one capacitance for every
       corner. The slow view's clock tree path was 0.05 ns shorter than
       the lane's tree on the sign-off's parasitics, so the balance timed
       the lanes early.
     - minor
     - The views are written from an extraction as the sign-off extracts,
       one corner a session (``flow/common/extract.tcl``): the slow view's
       path is within 8 ps of the sign-off's.
     - The lanes' latest registers in ``make clock-report`` against the
       balance's own report of each lane (runs/clock_balance.rst); no
       check compares them.
