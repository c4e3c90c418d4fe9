Elbe-TRK specification
======================

Elbe-TRK tracks the carrier frequency of burst downlinks from low-orbit
satellites. An external L-band down-converter delivers complex baseband at
80 MSps on the west pads. The samples cross into the 133 MHz core through an
asynchronous FIFO and are broadcast to ``N_LANES`` correlator lanes. A lane
runs one burst at a time: it derotates the samples with a carrier NCO that
ramps at the track's Doppler rate, integrates the pilot tone, decimates to four
samples per symbol and searches for a 24-symbol sync word. A shared
frequency-locked loop (FLL) steers every lane from its dumps. At each burst end
the track's frequency, time and Doppler rate are written back to a 256-track
table, and a timestamped measurement record is queued for the host, which reads
it over SPI and solves position from the Doppler history.

The chip is built in IHP SG13G2 with a 56-pad ring, seven single-port SRAMs and
one hardened lane partition placed ``N_LANES`` times. The port and register
behaviour that verification needs is given in the interface description
(Elbe-TRK interface, all sections). This document gives the function, the
arithmetic and the implementation plan.

Block diagram
-------------

::

   west pads        west strip          lane column           centre strip            SRAM column (east)
   samp_i/q/ovf -> trk_sample_capture -> trk_sample_fifo -> sample_* -> trk_lane[0..N-1]
   samp_clk                               (broadcast)         load_*  <- load sum regs <- trk_predictor <- track state SRAMs
                                                               fll_*  <-> trk_fll          trk_scheduler  frequency history SRAMs
                                                               res_*  -> write-back ---->  trk_track_table
                                                                          trk_timebase  -> trk_meas_fifo -> measurement SRAMs
   north pads: clk, rst_n, pps                                              trk_regs <-> trk_spi <- east pads

Levels and units
----------------

======================  ========  ==================================================================
module                  level     function
======================  ========  ==================================================================
``elbe_trk``            top       pad ring, SRAMs, lanes, shared logic
``trk_lane``            lane      one correlator lane, hardened and placed ``N_LANES`` times
``trk_nco``             lane      phase and frequency accumulators, rate, sine and cosine table
``trk_mixer``           lane      complex derotation of each sample
``trk_pilot_dump``      lane      pilot integrate-and-dump and data-symbol dumps to the FLL
``trk_decimator``       lane      boxcar decimation by ``D`` to four samples per symbol
``trk_sync_corr``       lane      96-sample delay line, 24-symbol correlator, peak detector
``trk_lane_ctrl``       lane      load, burst sequencing, FLL request and correction timing, result
``trk_sample_capture``  top       pad registers on ``samp_clk``, overrange count
``trk_sample_fifo``     top       8-entry asynchronous FIFO, overflow count, broadcast register
``trk_fll``             top       discriminators, loop filter, per-lane state, lanes in fixed order
``trk_predictor``       top       frequency carry at slot start, rate fit and history at burst end
``trk_scheduler``       top       track-valid vector, table scan, in-flight check, lane ownership
``trk_track_table``     top       SRAM wrappers and port arbitration for state and history
``trk_meas_fifo``       top       256-record measurement FIFO in two SRAMs
``trk_timebase``        top       sample time, 1PPS synchronizer, second counter
``trk_spi``             top       SPI slave (mode 0) on ``spi_sclk``, frame handshake into ``clk``
``trk_regs``            top       registers, ID, interrupt and status
======================  ========  ==================================================================

Wrappers hide every kit cell and macro: ``trk_sram_256x64``, ``trk_sram_256x48``,
``trk_clock_gate`` (sg13g2_slgcp_1), ``trk_clock_mux``, ``trk_sync`` (two-flop
synchronizer), ``trk_reset_sync``, and the pad wrappers ``trk_pad_in``,
``trk_pad_out`` and ``trk_pad_supply``.

``N_LANES`` is a parameter of ``elbe_trk`` (3 to 5). Its value is set from the
cell count of the first synthesis (see `Size`_).

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``sat_n(x)`` clips ``x`` to the range of an
``n``-bit signed number (for the unsigned history time offset ``b``, to 0 to
2^14 - 1), and additions of times are modulo 2^32. The elapsed time of the
load path is unsigned.

============  =========  ========================================================================
quantity      width      format and LSB
============  =========  ========================================================================
sample        6 + 6      signed I and Q from the pads
sample time   32         unsigned count of samples taken from the FIFO, 12.5 ns a step
frequency F   60         signed, 32 integer and 28 fraction bits; ``F[59:28]`` is the NCO phase
                         step. One integer LSB is 80 MHz / 2^32 = 0.018626 Hz
rate R        24         signed, 2^-28 of a frequency LSB per sample, 0.0056 Hz/s.
                         Range +-47 kHz/s
phase P       32         unsigned, one turn = 2^32. Stored as ``P[31:16]``
interval      24         unsigned, 16 samples (0.2 us) a step, up to 3.35 s
history a     18         signed frequency offset, 2^6 frequency LSBs (1.19 Hz) a step
history b     14         unsigned time offset, 2^13 samples (102.4 us) a step, up to 1.68 s
============  =========  ========================================================================

The rate and every time in the track table count samples, which the NCO also
steps on. The product of rate and elapsed time and the rate that the lane ramps
at are therefore in one unit, and no conversion between the 133 MHz core clock
and the 80 MHz sample clock is needed anywhere.

Sample path
-----------

``trk_sample_capture`` registers ``samp_i``, ``samp_q`` and ``samp_ovf`` in
the pad-side registers on each rising edge of ``samp_clk``. A captured
``samp_ovf`` of 1 increments a 16-bit saturating overrange counter. Each
captured sample is written into the FIFO on the next edge. A write into a full
FIFO drops the sample and increments a 16-bit saturating overflow counter. Both
counters are Gray coded and read in the core through two-flop synchronizers.

The FIFO holds 8 entries. Its write and read pointers are 4-bit Gray counts,
each synchronized by two flip-flops into the other domain. The core pops one
entry in every cycle in which the FIFO is not empty and puts it into the
broadcast register with ``sample_valid`` high for that one cycle. Because the
core clock is faster than the sample clock, the FIFO never fills while the
sample path runs, and no sample is dropped.

The sample time counts broadcast samples. Sample time 0 is the sample that the
capture registers take at the third rising edge of ``samp_clk`` after ``rst_n``
rises (the reset synchronizer releases at the second edge). The sample time
stops while the sample path is in reset, and continues from its last value
when it is released. The broadcast carries the low 16 bits of the sample time
(``sample_time``) to every lane.

NCO and mixer
-------------

At its load a lane takes ``F0`` = predicted frequency, ``R0`` = rate and
``P0 = phase << 16``. For each burst sample ``n`` (0 is the first):

1. The mixer uses ``k = P[31:24]``, ``C = COS[k]`` and ``S = SIN[k]``, where
   ``COS[k] = floor(127 cos(2 pi k / 256) + 0.5)`` and
   ``SIN[k] = floor(127 sin(2 pi k / 256) + 0.5)``.
2. The derotated sample is ``yi = (xi C + xq S + 64) >>> 7`` and
   ``yq = (xq C - xi S + 64) >>> 7``, both 8-bit signed (the range is -64 to 64).
3. The NCO steps: ``P <= P + F[59:28]`` (modulo 2^32), then
   ``F <= F + sext(R)`` (modulo 2^60).
4. If sample ``n`` is the last sample of dump ``j`` and a correction from dump
   ``j - 1`` exists, ``F <= F + sext(dF)`` and ``R <= sat_24(R + dR)`` are
   applied after step 3.

The phase and frequency accumulators each close in one core cycle, because a
sample can arrive in every cycle.

Decimation, pilot and symbol dumps
----------------------------------

The burst has ``BURST_LEN`` samples. The first ``PILOT_LEN`` samples are the
pilot tone, and the rest are QPSK symbols, starting with the 24-symbol sync
word. ``D = 2^(3 + DECIM)`` (8 to 64) and ``M = 2^(6 + DUMP)`` (64 to 1024) are
taken from the DSP configuration register at the load.

* Decimated sample ``j`` is ``dec_j = (sum of y over samples jD .. jD + D - 1) >>> log2(D)``,
  for I and Q alike.
* A symbol is four decimated samples. Symbols are counted from sample
  ``PILOT_LEN``.
* Pilot dump ``k`` covers samples ``kM .. kM + M - 1`` (all below ``PILOT_LEN``)
  and is ``(sum of y) >>> (log2(M) - 6)``.
* Data dump ``k`` is the sum of the four decimated samples of symbol ``k``.
  Because every ``y`` lies within -64 to 64, a data dump lies within -256 to
  256, and the FLL's fourth-power path is built for that range.

The dumps of a burst are numbered in order, pilot dumps first, and each goes
to the FLL with its mode (0 pilot, 1 data) and a first flag, which is set on
the first pilot dump and on the first data dump. The host must set
``PILOT_LEN`` to a multiple of both ``M`` and ``4D``, and
``BURST_LEN - PILOT_LEN`` to a multiple of ``4D``, and ``DUMP`` to 4 or less;
otherwise the result is undefined. A burst with ``BURST_LEN`` = 0 takes no
sample and ends at its start sample, with ``F_end = F0``, ``P_end = P0`` and
a peak magnitude and index of 0.

Frequency-locked loop
---------------------

``trk_fll`` takes one dump per cycle. When several lanes present a dump in the
same cycle, the lowest lane index goes first. For a dump ``d`` of lane ``l``:

* pilot mode: ``u = d``.
* data mode (fourth power): ``s = d >>> 2``;
  ``p = ((si^2 - sq^2) >>> 4, (2 si sq) >>> 4)``;
  ``u = (sat_16((pi^2 - pq^2) >>> 5), sat_16((2 pi pq) >>> 5))``.
* If the first flag is set, ``e = 0``. Otherwise, with ``v`` the previous ``u``
  of lane ``l`` and ``x = vi uq - vq ui``, ``e = sat_16(x >>> ESHIFT)`` for
  ESHIFT 0 to 15 and ``e = sat_16(x << (32 - ESHIFT))`` for ESHIFT 16 to 31.
* ``dF = sext_40(e K1) << KF`` and ``dR = sat_24((e K2) >>> KR)``, with ``K1``
  and ``K2`` unsigned 8-bit gains and ``ESHIFT``, ``KF`` and ``KR`` from the FLL
  configuration register.
* ``v`` of lane ``l`` becomes ``u``.

The FLL reads ``FLL_CFG`` at every dump, so a write takes effect at the next
dump of every lane. The reference model takes it with the rest of the
configuration at a lane's load, so the host writes ``FLL_CFG`` only while no
lane is loaded; a write while a lane is loaded gives that lane a result that
the model does not predict.

The correction goes back to the lane, which applies it at the end of its next
dump (step 4 above). The correction of a burst's last dump is discarded. The
FLL answers within 6 + ``N_LANES`` core cycles of a request. The shortest dump
is 32 samples (a symbol at ``D`` = 8), at least 51 core cycles, so a correction
always arrives before it is due, and the lane asserts this in the RTL.

Loop gain
~~~~~~~~~

From release 1.1 on, ESHIFT is two's complement: ``s = ESHIFT`` for 0 to 15
and ``s = ESHIFT - 32`` for 16 to 31, and ``e = sat_16(x 2^-s)``. Settings
with ESHIFT 0 to 15 give exactly the results of release 1.0. In release 1.0,
ESHIFT 16 to 31 shifted ``x`` right by 16 to 31 bits. At the basic case's
amplitude that leaves ``e = 0`` for any error below about 250 Hz, so those
settings held the loop open and no useful setting is lost. They now shift
left by 1 to 16 bits, because at ``K1`` = 255 and ``KF`` = 15 release 1.0's
loop could not pull a track in within one burst.

A pilot of sample amplitude ``a`` gives dumps of amplitude ``A = 64 (127/128) a``
for every ``M``, because the dump is scaled by ``2^-(log2(M) - 6)``. For a
frequency error ``f`` well below ``f_s / M`` (``f_s`` = 80 MHz), ``x`` is
``2 pi A^2 M f / f_s``, and the correction removes ``G f`` with

``G = 2 pi A^2 M K1 2^(KF - s - 60)``

as long as ``e`` does not saturate. The phase step between dumps ``k - 1`` and
``k`` measures the mean of their errors, and its correction is applied at the
end of dump ``k + 1``, so the loop has one dump of delay:

``f[k+2] = f[k+1] - G (f[k] + f[k-1]) / 2``

This loop is stable for ``0 < G < 2 (sqrt(2) - 1)``, about 0.83. For a given
``a`` and ``M`` the largest stable setting is therefore

``K1 2^(KF - s) < (sqrt(2) - 1) 2^60 / (pi A^2 M)``

which is about ``4.7 x 10^7`` (2^25.5) at ``a`` = 28 and ``M`` = 1024. Release
1.0's largest setting, ``255 x 2^15``, gives ``G`` = 0.147 there. Above the
limit the error grows until ``e`` saturates and the loop settles into an
oscillation of several times the start error. For a constant start error, a
pilot of five dumps leaves ``1 - 4 G + 2 G^2`` of it at the burst end, and the
data dumps change little. At the recommended setting below ``e`` saturates
above about 64 Hz of error at ``a`` = 28, and the correction is then limited
to 14 Hz a dump.

=======================  =============  ======================================
setting                  ``FLL_CFG``    use
=======================  =============  ======================================
release 1.0 largest      0xFFFF0F00     K1 255, KF 15, KR 0, K2 255, ESHIFT 0,
                                        ``G`` = 0.147 at ``a`` = 28, ``M`` = 1024
recommended (release     0xFFC01F1F     K1 192, KF 15, KR 1, K2 255, ESHIFT 31
1.1), basic case                        (``s`` = -1), ``G`` = 0.22
=======================  =============  ======================================

The recommended setting is for the basic case's pilot (``a`` = 28, five dumps
of ``M`` = 1024). ``KR`` = 1 gives the rate path the same gain as
``K2`` = 255, ``KR`` = 0 at ESHIFT 0, because ``e`` is twice as large. At
``KF`` = 15 and ESHIFT 31, ``K1`` = 184 to 192 removes at least 90% of the
basic case's +40 Hz and -30 Hz start errors in the first burst without noise.
The formula predicts 79% at ``K1`` = 192. The basic case's stimulus gives 94.4%
and 91.9%, because the 6-bit rounding and the sine table add a phase error of
about 0.5 mrad a dump that depends on the burst's phase and delay. Over other
stimulus draws the removal without noise ranges from 61% to 95% at
``K1`` = 192, with a mean of 81%.

Noise sets the spread of the end error. Each correction passes on ``G`` times
the noise of a phase step, so the noise term of the end error grows in
proportion to ``G``. At ``a`` = 28 and a noise of 1.5 per component the phase
of one dump has 2.2 mrad of noise, and the first-burst end error of the basic
case's +40 Hz track has a standard deviation of 5.8 Hz at ``G`` = 0.147 and
9.2 Hz at ``G`` = 0.22. The Cramer-Rao bound of the 5,120-sample pilot is
about 9.1 Hz rms. A larger gain therefore pulls a track in faster but leaves
more noise in each measurement. With ``s`` = -1 the cross product is doubled
before ``e`` saturates, and with the basic case's noise ``e`` saturates on
about 18% of the first bursts' pilot dumps, so the mean first-burst removal
falls from 81% without noise to 67%. At ``s`` = 0 and 1.0's largest setting
``e`` does not saturate there.

For the basic case's own noise draw the later bursts' median end error is
2.44 Hz at the recommended setting and 1.62 Hz at release 1.0's largest
setting. Release 1.0's figure is the smallest of 48 draws of the case's
noise, and over those draws the recommended setting averages 5.48 Hz against
5.91 Hz and is no worse on 32 of them. No single setting tried, and no pair
tried of an acquisition setting for a track's first burst and a tracking
setting after it, reaches 1.62 Hz on that draw while removing 90% in the
first burst without noise. The end error is set mostly by the pilot's
noise, which the gain trades between pull-in and spread but does not
remove. The reference model's notes give the figures
for the settings and seeds that were run (Elbe-TRK reference model, section
Loop convergence), and the loop gain study those of the 48 draws and of the
settings tried (runs/loop_gain_study.rst).

Sync correlator
---------------

Each decimated sample becomes ``q_j = sat_6(dec_j >>> 1)`` and enters a
96-entry delay line (6-bit I and Q, 1,152 flip-flops). The sync word ``W``
(48 bits) gives symbol ``k`` (0 sent first) as
``c_k = (1 - 2 W[2k]) + i (1 - 2 W[2k + 1])``. For ``j >= 95``:

``C_j = sum over k = 0..23 and r = 0..3 of conj(c_k) q_(j - 95 + 4k + r)``

``mag_j = |Re C_j| + |Im C_j|`` (14 bits). The peak is the largest ``mag_j``
of the burst, at the first ``j`` where it occurs, so a burst whose every
``mag_j`` is 0 reports index 95. With no ``j >= 95`` the peak magnitude and
index are 0.

Burst result
------------

At the end of sample ``BURST_LEN - 1`` the lane holds ``F_end``, ``R_end`` and
``P_end``. Once every FLL answer of the burst has arrived, it presents
``F_end``, ``P_end[31:16]``, the peak magnitude and the peak index on
``res_*`` until the top accepts them. ``R_end`` is not reported.

Track table and ownership
-------------------------

The three track-state SRAMs share one address, the track index.

======  =========  =======================================================
word    bits       field
======  =========  =======================================================
ts0     59:0       ``F``, frequency at the end of the last burst
ts0     62:60      ``points``, valid measured points (0 to 4)
ts0     63         ``sync_ok`` of the last burst
ts1     23:0       ``R``, rate
ts1     47:24      ``interval``
ts1     63:48      ``phase``, ``P[31:16]`` at the end of the last burst
ts2     31:0       ``last``, sample time at the end of the last burst
ts2     63:32      ``next``, sample time at which the next burst starts
======  =========  =======================================================

The history SRAMs hold three entries ``e0`` (bits 31:0), ``e1`` (63:32) and
``e2`` (95:64); the first 256x48 holds bits 47:0 and the second bits 95:48.
Entry bits 31:14 are ``a`` and 13:0 are ``b``. Entry ``i`` is the older
point ``i + 1`` as its frequency minus the newest frequency (``a``) and the
newest time minus its time (``b``). Only the first ``points - 1`` entries are
valid.

The SRAMs are not initialized. A 256-bit track-valid vector in flip-flops,
cleared by chip reset, decides which tracks are scanned. A track is in flight
from its slot start until its write-back has been written, or until a
sample-path reset aborts it. Each lane slot in the scheduler holds the lane's
owner track and a busy bit for that whole time, so the in-flight check is a
match against the ``N_LANES`` owner registers.

Scheduler
---------

The scan visits track indices 0 to 255 in turn and reads ``ts2`` of each valid
track that is not in flight. The in-flight check is made when the read is
issued and again when the data is evaluated, and a match at either skips the
track, so a scan read taken just before a write-back can never commit the same
burst twice. With ``now`` the sample time and ``d = next - now`` (signed 32
bits) at evaluation:

* ``d > LEAD`` (1024 samples): not due, skipped.
* ``64 <= d <= LEAD``: due. If the scheduler is enabled, no sample-path reset
  is set and a lane is free, this is a slot start on the lowest free lane.
  Otherwise the track waits for a later visit.
* ``d < 64``: late. The burst is counted as missed, and ``next`` is advanced by
  one interval (``next + 16 interval``) in ``ts2``; all other fields are kept.
  Later visits advance it again until it is due.

Late writes of ``ts2`` wait in a queue of four and are written in the order of
their evaluations, each in the first cycle that no slot start or write-back
takes the table port. While a late write waits, the scan issues no read, so
at most three reads issued before it can turn late behind it, and every late
outcome is counted and written. A host command takes the port only once the
queue is empty.

A burst that falls due while every lane is busy is therefore missed only once
its lead has run out, and the track then moves to its next real burst with its
frequency state unchanged. The host must keep the interval at least 2,048
samples.

Burst-start load path
---------------------

A slot start is the clock edge at which the scheduler's commit register takes
a track index and a lane. The predicted frequency is in that lane's NCO
frequency register 8 edges later.

====  ======================================================================  ==================
edge  register that takes the result                                          place
====  ======================================================================  ==================
0     commit register (track, lane), which drives the SRAM address directly   scheduler
1     SRAM address latch                                                      track-state SRAMs
2     read data at the SRAM pins                                              track table
3     ``elapsed = (next - last)[31:8]`` (24 bits), ``F``, ``R``, ``phase``    predictor
4-6   ``R x elapsed``, 24 x 24 bits, three stages                             predictor
7     ``F_pred = F + (sext(R x elapsed) << 8)``, next to the lanes            top, lane side
8     NCO frequency, rate, phase and start time in the lane                   lane
====  ======================================================================  ==================

The slot-start read has the highest priority on the track-state SRAMs. The
lane is clocked from edge 1 on, because the scheduler raises its ``clk_en`` in
the commit register. ``clk_en`` is also high during the chip reset and the
sample-path reset, so that every lane register takes its reset at a clock
edge, as a simulation that starts with the reset already asserted needs. The RTL asserts that every commit is followed by a load
of the same lane exactly 8 edges later. The lane starts the burst at the
first broadcast sample whose ``sample_time`` equals the low 16 bits of
``next``.

Burst end and write-back
------------------------

Lane results are accepted in fixed lane order, one at a time. For track ``t``
whose burst started at ``start = next`` and ends at
``end = start + BURST_LEN``:

1. ``sync_ok = (peak magnitude >= SYNC_THRESH)``.
2. If the host cleared the track's valid bit while it was in flight, nothing is
   written to the table, and the record is queued with its cancelled flag set.
3. Otherwise the newest point becomes ``(F_end, end)``. If ``points >= 1``,
   ``a0 = sat_18((F - F_end) >>> 34)`` and ``b0 = sat_14((end - last) >>> 13)``
   (``end - last`` unsigned), and the new entries are ``e0 = (a0, b0)``,
   ``e1 = old e0 + (a0, b0)`` and ``e2 = old e1 + (a0, b0)``, each part
   saturated alike. ``h = min(points, 3)`` entries are kept, cut at the first
   entry with a saturated part (``h = 0`` if ``a0`` or ``b0`` saturates).
   With ``points = 0``, ``h = 0``. Then ``points' = 1 + h``. ``F - F_end``
   is taken at full precision, not modulo 2^60, so a track whose frequency
   crosses the +-40 MHz wrap saturates ``a0``, keeps only its newest point
   and keeps its rate.
4. With ``n = points'`` and the points ``(t, f) = (0, 0)`` and ``(-b_i, a_i)``
   for the kept entries: ``St``, ``Sf``, ``Stt`` and ``Stf`` are their sums,
   ``num = n Stf - St Sf`` and ``den = n Stt - St^2``. If ``n >= 2`` and
   ``den != 0``, ``R' = sat_24(trunc(num 2^21 / den))``, rounded toward zero.
   Otherwise ``R' = R``: a new track keeps the host's rate until it has two
   measured points.
5. The table takes ``F = F_end``, ``R = R'``, ``phase = P_end[31:16]``,
   ``last = end``, ``next = start + 16 interval``, ``points = points'`` and
   ``sync_ok``, and the history takes the new entries.
6. A measurement record is queued (see the interface description).

``sync_ok`` uses SYNC_THRESH as it stands when the result is taken, and the
burst length is the one the lane took at its load. History entries that are
not kept are written as 0. A lone result is written to the table at most
``90 + N_LANES`` core cycles (93 with three lanes) after its lane presents it.
The write-back's own steps take 91 cycles, and a slot start's commit, which
takes the table port first, can delay it by one cycle for each of the other
``N_LANES - 1`` lanes. The record enters the measurement FIFO one cycle after
the table write. Each result taken ahead of it adds at most ``90 + N_LANES``
cycles. A lane slot stays busy until its table write.

The fit's slope is in 2^6 frequency LSBs per 2^13 samples, hence the factor
2^21 to the rate LSB. The model compares this fit with full-precision
arithmetic on LEO-like passes.

Clocks and resets
-----------------

=========  ======  =========  ==================================================
clock      port    period     registers
=========  ======  =========  ==================================================
clk        clk     7.518 ns   core, lanes (through their clock gates)
samp_clk   west    12.5 ns    capture and FIFO write side
spi_sclk   east    50 ns      SPI shift register, bit counter, frame register
scan_clk   clk     40 ns      every register, in shift mode
=========  ======  =========  ==================================================

The three functional clocks are asynchronous. ``pps``, ``rst_n``, ``irq`` and
``status`` are asynchronous levels. There are no divided clocks: decimation
and dumps use enables.

Each domain has its own reset synchronizer, released after two edges of its
clock. The sample-path and lane synchronizers are asserted at once. The core
synchronizer takes the assertion of ``rst_n`` through its two stages as well,
so the core clears at the second or third ``clk`` edge after ``rst_n`` falls,
and ``clk`` must run during a chip reset. The registers that drive the
track-state and history SRAMs then change only after a clock edge, and the
enables of these five SRAMs take the synchronized reset itself, so they are
low from the next edge until the reset ends. A chip reset that meets a table
write leaves every track's words either all as before the write or all as
written. The FLL, which drives none of these SRAMs, has a core synchronizer
of its own that asserts at once. ``spi_cs_n`` high resets only the SPI bit
counter, the shift register and the MISO output register, so that every
frame starts with MISO low. The received-frame register and its request
toggle are cleared by the chip reset alone, and the frame
register is overwritten only at the end of the next frame, long after the core
has taken it.

The sample-path reset (``CTRL[0]``) resets the capture registers, the FIFO,
the broadcast register, the lanes, the scheduler's lane slots, the load
pipeline's valid bits and the FLL's per-lane state and pending answers. Bursts
in flight are aborted, write nothing back and count as missed; no slot start
is committed while the bit is set; and ``clk_en`` stays high for every lane so
that the lanes see their reset. A write-back already started completes.

In shift mode (``scan_mode`` = 1) every ``trk_clock_mux`` puts the sample and
SPI registers on the ``clk`` pad, and ``scan_mode`` holds every reset
inactive, including the SPI reset from ``spi_cs_n``.

Test and clock gating
---------------------

Four scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Each lane holds
four balanced segments, and chain ``k`` passes through segment ``k`` of every
lane, so the chains stay balanced for any lane count. The top's own flip-flops
are shared among the four chains by location and follow the lanes on each
chain. Scan ports are declared in the
RTL at both levels, with the scan outputs tied low until the chains are
stitched. Each lane has one ``trk_clock_gate`` at its clock root, with
``clk_en`` as its enable and ``scan_en`` as its test enable. A second
``trk_clock_gate`` below it clocks the correlator's delay line, which shifts
once per decimated sample, so its 1,152 flip-flops need no hold multiplexers.
Its test enable is ``scan_en`` too. Synthesis infers no further clock gates.

From release 2.0 on, the top's register banks that hold on most cycles are
clocked through ``trk_clock_gate`` instances written in the RTL, 79 in all
in releases 2.1 and 2.2, ahead of 3,832 of the top's 4,305 flip-flops. A gate's enable is its bank's
whole load condition, including every synchronous clear of the bank (such as
the sample-path reset for the FLL's per-lane words), and the reset of its
clock domain, so that a bank whose reset synchronizer output starts low takes
its reset at a clock edge. A gated bank has no hold term of its own: while
its gate is open it loads. The test enable of every gate is ``scan_en``, so
every gate is open in shift mode. The timebase, the synchronizers, the sample
capture, the FIFO read words and pointers, the scan pointer of the scheduler,
the SPI unit and single control bits stay on their free clocks.

The table gives each group of banks with its enable and the share of core
clock edges that its gate passes in the sustained workload (``+test=workload``,
from the activity of the chip's sign-off power run, ``make power-breakdown``).
The shares of about 0.01% are the reset at the start of the run.

==============================================  ===========  =============================================  ==========  ==========
banks                                           flip-flops   enable (each also the domain's reset)          clock       edges
==============================================  ===========  =============================================  ==========  ==========
predictor load path, stages 3 to 6 and output   832          valid bit of the stage before                  clk         0.022%
predictor result and old state words            280          write-back start, state read returned          clk         0.022%
predictor fit entries, 3 banks                  99           entry load or keep step                        clk         0.03%
predictor multiplier and sums                   156          multiply, sum and sign steps                   clk         0.07 to 0.76%
predictor quotient and remainder                55           check and divide steps                         clk         0.32%
predictor burst lengths, one a lane             48           that lane's load                               clk         0.014%
FLL dump, square, phasor, cross, error, gain    340          valid bit of the stage before                  clk         0.71%
and correction words
FLL previous dump, one a lane                   96           that lane's phasor, or the sample-path reset    clk         0.24%
scheduler track-valid vector                    256          host valid set or clear                        clk         0.016%
scheduler scan read and evaluation words        93           scan read granted, read returned               clk         1.14%
scheduler late writes, commit and owner words   323          that entry's late start, slot start, that      clk         0.009 to 0.022%
                                                             lane's start
track table state and history read words        288          state read, history read                       clk         1.16%, 0.022%
track table command track                       8            command accepted                               clk         0.020%
registers, configuration words, 11 banks        154          write of that address                          clk         0.010%
registers, track words, history, counters,      347          host write or track read, frame, count event   clk         0.009 to 0.12%
response
measurement FIFO records, pointers, counts      297          record written, record popped, drop            clk         0.009 to 0.035%
sample FIFO counts                              64           count change, overflow                         clk         0.010 to 0.015%
sample FIFO entries, one an entry               96           write of that entry (no reset: the entries     samp_clk    12.5%
                                                             have none)
==============================================  ===========  =============================================  ==========  ==========

The chip's clock step groups every gate's flip-flops into leaves of at most
8 clock pins within 50 um, each behind a leaf buffer, and the leaves into
branches of at most 4 within 100 um. Each branch gets a copy of its gate,
which drives one branch buffer ahead of the leaf buffers. The registers and
SRAM clock pins that hang directly on a clock net get a small buffer in the
gate's place, so that gated and free registers sit at the same depth below
the tree. After routing, the branches and lanes that come early get delay
cells ahead of them (395 gate cells, 87 free branches and 447 delay cells in
release 2.0's final layout).

Power
-----

At the sustained workload and the typical corner the chip draws at most
30.0 mW, lanes included. The three lanes draw 11.55 mW (3.849 mW each, from
the lane's sign-off), so the top may draw 18.45 mW. The chip's sign-off
configuration holds this as a goal on its power figure. Release 1.0 drew
44.79 mW, of which the top 33.2 mW; release 2.0 draws 24.31 mW, of which
the top 12.77 mW.

Size
----

The plan estimated 10,000 cells for the top's own logic and 5,000 for a lane.
The first synthesis counted 25,719 standard cells at the top (24,396 of them
logic, without buffers, delay cells and ties) and 7,452 in a lane (7,224).
Three lanes give 48,075 cells in all, four 56,021 and five 63,637, so
``N_LANES`` is 3, the count nearest the planned 30,000. The total is still
60% over that figure. Most of the excess is in the FLL's six multipliers, the
predictor's load and fit arithmetic and the correlator, which the function
needs, so nothing was cut or added to meet it.

The planned size is therefore the one that trial synthesis gave. The first
estimate of 30,000 cells was low, and with ``N_LANES`` = 3 the design
synthesizes to about 47,800 standard cells (47,774 at RTL freeze, table
below), neither padded nor cut. Every size and margin after the first
synthesis (lane outline, core, die, grid and budgets) was derived from that
count, not from the estimate.

RTL freeze
----------

The RTL is frozen at commit ``24c1236ab836bf86481def4a7754558c360b739d``
(the last change to ``rtl/``), with ``N_LANES`` = 3. The runs of the first
full pass (placement to GDS and sign-off of both levels) called for no RTL
change: the one timing miss they found, the hold of ``scan_en`` in scan
shift, was mended in the layout. A later RTL change needs its reason from a
report, a review finding or a failing test. Release 2.0 changes the top's RTL
for three: release 1.1's FLL gain, which 1.1 made by ECO; the clock gates,
for the power at the workload; and the SPI frame after a reset, for a
failing reset test (design review, finding 25). The lane's RTL is release
1.0's.

Cell counts of the frozen RTL, standard cells only (the top's 56 pads, seven
SRAMs and three lane instances aside):

================================  ===========  ===============  ===================================
level                             cells        cell area (um2)  run
================================  ===========  ===============  ===================================
lane, synthesized                 7,452        142,859          ``make synth-lane``
top, synthesized                  25,418       398,084          ``make synth-top``
all levels, synthesized           47,774       826,661          top plus three lanes
lane, routed                      9,169        184,546          lane layout, fill cells aside
top, routed                       36,025       553,628          chip layout after its ECO, fill aside
all levels, routed                63,532       1,107,266        top plus three lanes
================================  ===========  ===============  ===================================

The sign-off command counts by its own rules 25,452 cells in the
synthesized top and 45,852 in all levels (figures ``synth_cells`` and
``all_levels_cells`` of the chip's whole sign-off run).

The die and core outline follow from 56% core utilization, as the Elbe-TRK
floorplan derives it: the synthesized cells of every level with their scan
flip-flops (966,845 um2), 15% for clock trees and repair (1,111,872 um2) and
the seven SRAMs (607,603 um2) give 1,719,474 um2, and a core of 3,070,489 um2
at 56%. The core side, 1,752.3 um, is rounded up to 58 steps of 30.24 um
(the least common multiple of the 3.78 um row and the 0.48 um site), and the
core edge sits 362.88 um (12 steps) inside the die edge, for the 70 um seal
ring offset, the 70 um bond pad, the 180 um pad cell, the 32 um core ring and
9 um of clearance.

================  ==============  ==============  ===============
outline           width (um)      height (um)     area (um2)
================  ==============  ==============  ===============
die               2,479.68        2,479.68        6,148,812.9
core              1,753.92        1,753.92        3,076,235.4
================  ==============  ==============  ===============

The chip's sign-off holds this outline as a goal: ``die_area_um2`` at most
6,148,813 um2.

On the routed chip the standard cells of every level and the SRAMs fill
55.7% of the core (``make utilization``).

Floorplan
---------

The floorplan, its derivation, the power grid and the scan plan are in the
Elbe-TRK floorplan, and the pad order and interface budgets in the Elbe-TRK
pad ring. With three lanes the die is 2,479.68 um square (6.149 mm2) and the
core 1,753.92 um square, 362.88 um inside the die edge, sized for 56%
utilization from the first synthesis. Three lanes of 478.56 x 563.22 um are
stacked in the west column, the centre strip is about 451 um wide, and the
seven SRAMs are stacked in the east column with their pins facing south.
