Elbe-TRK interface
==================

This is what you see at the chip's pins and registers. The arithmetic behind
the figures is in the Elbe-TRK specification.

Pins
----

=============  =====  ========  ===============================================================
pin            dir    side      function
=============  =====  ========  ===============================================================
samp_clk       in     west      forwarded sample clock, 80 MHz
samp_i[5:0]    in     west      in-phase sample, signed, taken on the rising edge of samp_clk
samp_q[5:0]    in     west      quadrature sample, signed
samp_ovf       in     west      down-converter overrange, counted
clk            in     north      core clock, 133 MHz; scan clock in shift mode (25 MHz)
rst_n          in     north     chip reset, active low, asynchronous
pps            in     north     1PPS, rising edge counts, asynchronous
spi_sclk       in     east      SPI clock, mode 0, up to 20 MHz
spi_cs_n       in     east      SPI chip select, active low
spi_mosi       in     east      SPI data in, sampled on the rising edge
spi_miso       out    east      SPI data out, launched on the rising edge
irq            out    east      interrupt, active high level
status[1:0]    out    east      status levels
scan_en        in     south     scan shift enable
scan_mode      in     south     test mode: clock muxes to clk, resets held inactive
scan_in[3:0]   in     south     scan chain inputs
scan_out[3:0]  out    south     scan chain outputs
=============  =====  ========  ===============================================================

In functional use ``scan_en`` and ``scan_mode`` are held low.

Lane ports
----------

Every lane has the same ports. ``load_*`` signals other than ``load_valid``
and every ``sample_*`` signal are shared by all lanes.

=======================  ====  ======================================================
port                     dir   function
=======================  ====  ======================================================
clk, rst_n               in    core clock and the lane reset (chip or sample-path)
clk_en                   in    clock-gate enable from the scheduler
scan_en, scan_in[3:0]    in    scan
scan_out[3:0]            out   scan
sample_valid             in    one broadcast sample this cycle
sample_i[5:0]            in
sample_q[5:0]            in
sample_time[15:0]        in    low bits of the sample's time
load_valid               in    slot-start load (edge 8), one cycle
load_freq[59:0]          in    predicted frequency
load_rate[23:0]          in
load_phase[15:0]         in
load_start[15:0]         in    low bits of the burst's start time
load_burst_len[15:0]     in    configuration, taken at the load
load_pilot_len[15:0]     in
load_decim[1:0]          in
load_dump[2:0]           in
load_sync_word[47:0]     in
fll_req                  out   a dump is waiting; held until fll_ack
fll_mode                 out   0 pilot, 1 data
fll_first                out   first dump of its mode in the burst
fll_dump_i[15:0]         out
fll_dump_q[15:0]         out
fll_ack                  in    the FLL took the dump
fll_corr_valid           in    one cycle, the correction for the oldest open dump
fll_corr_freq[39:0]      in    dF
fll_corr_rate[23:0]      in    dR
res_valid                out   result waiting; held until res_ready
res_freq[59:0]           out   F_end
res_phase[15:0]          out   P_end[31:16]
res_peak_mag[13:0]       out
res_peak_index[15:0]     out   decimated sample index of the peak
res_ready                in    the top took the result
busy                     out   from the load until the result is taken
=======================  ====  ======================================================

SPI
---

The SPI port is a mode 0 slave (clock idles low, data sampled on the rising
edge). A frame is 40 SCLK cycles with ``spi_cs_n`` low. MOSI carries, MSB
first:

=======  ====================================================
bits     content
=======  ====================================================
39       1 read, 0 write
38:32    register address
31:0     write data (ignored in a read)
=======  ====================================================

The register is read or written when the core takes the frame, at most 8 core
cycles after the 40th rising edge. The value of a read is returned during the
next frame. MISO is launched on each rising edge and the host samples it on
the next rising edge: the host's first sampled bit is 0, the next 7 are
``STATUS[6:0]`` of the time the frame was taken, and the last 32 are the read
data (0 after a write). Both fields are sent MSB first, as MOSI.

==============================================  ===================
timing                                          limit
==============================================  ===================
SCLK period                                     50 ns or more
MOSI and ``spi_cs_n`` change after SCLK rise    20 ns max, 0 ns min
``spi_cs_n`` rise after the 40th edge           20 ns or more
``spi_cs_n`` high between frames                400 ns or more
==============================================  ===================

A frame shorter than 40 edges is discarded when ``spi_cs_n`` rises, and the
response that was waiting for it is kept for the next full frame. While the
chip reset is asserted no frame is taken. The first frame after it must keep
the host rules in section Resets, and it shifts out 40 zeros.

Registers
---------

Addresses are 7 bits. Unlisted addresses, and bits outside the listed fields,
read 0 and ignore writes.

=======  ============  =====  ==================================================================
addr     name          acc    fields
=======  ============  =====  ==================================================================
0x00     ID            R      [31:16] 0x4554, [15:8] version 0x01, [7:0] N_LANES
0x01     CTRL          RW     [0] sample-path reset, [1] scheduler enable
0x02     STATUS        R      [4:0] lane busy, [8] sample-path reset active,
                              [24:16] measurement FIFO count (0 to 256)
0x03     IRQ_STATUS    R/W1C  [0] FIFO count >= IRQ_THRESH (level), [1] burst missed,
                              [2] sample overflow, [3] record dropped, [4] track write refused
0x04     IRQ_ENABLE    RW     [4:0] one enable for each IRQ_STATUS bit
0x05     IRQ_THRESH    RW     [8:0]
0x08     BURST_LEN     RW     [15:0] samples a burst
0x09     PILOT_LEN     RW     [15:0] pilot samples at the start of a burst
0x0A     DSP_CFG       RW     [1:0] DECIM (D = 2^(3 + DECIM)), [6:4] DUMP (M = 2^(6 + DUMP), 0 to 4)
0x0B     SYNC_LO       RW     [23:0] sync word bits 23:0
0x0C     SYNC_HI       RW     [23:0] sync word bits 47:24
0x0D     SYNC_THRESH   RW     [13:0]
0x0E     FLL_CFG       RW     [4:0] ESHIFT, two's complement from release 1.1 (16 to 31 shift
                              left by 32 - ESHIFT), [11:8] KF, [15:12] KR, [23:16] K1, [31:24] K2
0x10     TIME          R      sample time
0x11     PPS_COUNT     R      [15:0] 1PPS edges since chip reset, [16] at least one seen
0x12     PPS_TIME      R      sample time at the last 1PPS edge
0x13     MISSED        R/W    [15:0] missed bursts, saturating; a write clears it
0x14     SAMPLE_ERR    R      [15:0] samples dropped at the FIFO, [31:16] overrange samples
0x15     MEAS_DROP     R/W    [15:0] records dropped with the FIFO full; a write clears it
0x18     TRACK_SEL     RW     [7:0] track for the commands below
0x19     TRACK_CMD     W      [0] read state and history into the staging registers,
                              [1] write the staging registers to the state,
                              [2] set valid, [3] clear valid
0x19     TRACK_STAT    R      [0] valid, [1] in flight, [2] command pending
0x1A-1F  TRACK_W0-W5   RW     staging: ts0[31:0], ts0[63:32], ts1[31:0], ts1[63:32], ts2[31:0], ts2[63:32]
0x20-22  HIST_W0-W2    R      staging: history bits 31:0, 63:32, 95:64
0x28     MEAS_POP      R      pops the oldest record into MEAS_W0-W3; [31] a record was popped,
                              [8:0] FIFO count before the pop
0x29-2C  MEAS_W0-W3    R      record bits 31:0, 63:32, 95:64, 127:96
=======  ============  =====  ==================================================================

Release 1.1 reads ESHIFT as a signed shift of the FLL's error, so values
16 to 31 raise the loop gain instead of holding the loop open as in release
1.0 (Elbe-TRK specification, section Frequency-locked loop). FLL_CFG's
fields, reset value, read-back and write mask are the same in both releases.

Reset values are 0, except for ID and IRQ_STATUS[0], which reads 1 because
the FIFO count and IRQ_THRESH are both 0. The sample-path reset also clears
both SAMPLE_ERR counters. IRQ_STATUS[2] is set when the overflow count rises.
A new event wins over a write-1-to-clear in the same cycle, and a write that
clears MISSED or MEAS_DROP keeps an event counted in that cycle. PPS_COUNT
wraps at 2^16, and the other counters saturate at 0xFFFF. ``irq`` and
``status`` are registered.

When one TRACK_CMD write sets several bits, they act in the order clear valid,
write state, set valid, read. A TRACK_CMD write while a command is pending is
ignored. The scan and its late path run while the scheduler is disabled, so a
valid track whose burst passes with the scheduler off is counted as missed and
moves to its next interval. The enable only gates slot starts.

Track commands take effect within 64 core cycles, well before the next frame.
A state write always sets ``points`` to 0, whatever the staging holds, so the
rate fit of a new or reused track never reads history of an earlier one. A
state write to a track in flight is refused, the table is unchanged and
IRQ_STATUS[4] is set. Clearing the valid bit of a track in flight cancels its
write-back: the burst's record is still queued, with its cancelled flag set,
and the table is left as the host writes it. To reassign a track, clear its
valid bit, read TRACK_STAT until bit 1 is 0, write the state, and set the valid
bit.

Measurement record
------------------

=========  ===============================================================
bits       field
=========  ===============================================================
127:120    track
119:117    lane
116        sync_ok
115        cancelled
114        a 1PPS edge has been seen
113:112    0
111:96     1PPS count at the time the record is written
95:64      burst start time minus the sample time of the last 1PPS edge, signed.
           Before the first edge PPS_TIME is 0, so this is the start time
63:32      ``F_end[59:28]``
31:30      0
29:16      peak magnitude
15:0       peak index
=========  ===============================================================

Records are queued in write-back order. With 256 records in the FIFO a new
record is dropped and counted in MEAS_DROP. MEAS_POP of an empty FIFO returns
bit 31 low and leaves MEAS_W0-W3 unchanged.

Interrupt and status
--------------------

``irq`` is high while any enabled IRQ_STATUS bit is set. ``status[0]`` is high
while the scheduler is enabled and the sample path is out of reset.
``status[1]`` is high while the measurement FIFO holds a record. All three
come from core registers.

1PPS timestamps
---------------

``pps`` passes a two-flop synchronizer into the core. At each rising edge the
1PPS count increments and PPS_TIME takes the sample time. A level that is
already high when the chip reset ends is not an edge. The edge is seen 2
to 3 core cycles after it arrives, so a timestamp is exact to about two
samples.

Where requests meet
-------------------

======================================  ===============================================================
case                                    outcome
======================================  ===============================================================
track-state SRAMs                       slot-start read first, then write-back, then the scan's
                                        late write, then host commands, then scan reads
history SRAMs                           write-back first, then host reads
two tracks due at once                  the scan takes them in index order; each is started if a
                                        lane is free at its visit
burst due with every lane busy          waits; missed once it is less than 64 samples from its start
host write to a track in flight         refused, IRQ_STATUS[4]
valid bit cleared with track in flight  write-back cancelled, record marked cancelled; a clear
                                        that meets the write-back's table write waits for it,
                                        and that burst is written back as usual
host command during the scan's visit    the host's state stands. A state write or valid clear between
                                        the scan's read of the track and its evaluation drops that
                                        visit's outcome (no slot start, missed count or late write).
                                        Late writes already requested are written before the command
                                        takes the port. A state write after a slot start is refused
                                        because the track is in flight
measurement FIFO full                   record dropped, MEAS_DROP counts
measurement FIFO empty                  MEAS_POP returns bit 31 low
FLL requests from several lanes         lowest lane first, one a cycle
results from several lanes              lowest lane first, one write-back at a time
======================================  ===============================================================

Resets
------

=====================  ========================================================  ==============
reset                  what it clears                                            minimum
=====================  ========================================================  ==============
``rst_n`` low          everything: registers, valid vector, FIFOs, lanes, SPI     100 ns
                       frame register and toggle. SRAM contents are kept
``spi_cs_n`` high      SPI bit counter, shift register and MISO register only     400 ns
CTRL[0] set            sample path, lanes, lane slots, load pipeline,            one SPI frame
                       FLL lane state (see the specification)
=====================  ========================================================  ==============

Each minimum covers two edges of every clock that the reset must clear, with
margin. The core takes the chip reset at the second or third rising edge of
``clk`` after ``rst_n`` falls, so ``clk`` must run while ``rst_n`` is low. A
write to the track-state or history SRAMs in the cycles before is either done
in full or not started, so every track's words are either all as before the
write or all as written. No port takes a transfer while the logic behind it is in reset:
samples arriving during the chip or sample-path reset are not captured, and an
SPI frame during the chip reset is not taken. Registers in the core can be
written during a sample-path reset. ``samp_clk`` may stop and start again at
any time: the chip counts only the samples it takes, and a loaded burst waits
for its own start sample.

The SPI frame register and its request toggle are clocked by ``spi_sclk`` but
cleared by the synchronized core reset, whose release has no relation to
SCLK. They load only on the 40th rising SCLK edge of a frame, and that edge
must not meet the release. You must keep these host rules around a chip
reset:

==============================================  ==================================================
host rule                                       limit
==============================================  ==================================================
first ``spi_cs_n`` fall after ``rst_n`` rises   50 ns or more
frame in progress when ``rst_n`` falls          cut short, ``spi_cs_n`` rising before its 40th edge
==============================================  ==================================================

The 50 ns follows from the time the release takes after ``rst_n`` rises at
its pin. Because ``rst_n`` has no phase relation to ``clk``, the first edge
that takes the release at the synchronizer can come up to one full period
after it arrives there, and the second stage follows one period later. The
frame toggle's two-flop synchronizer in the core is released by the same
edge and is timed against the next ``clk`` edge, which adds nothing.

=================================================  ===========  ==============
step                                               slow corner  sign-off bound
=================================================  ===========  ==============
``rst_n`` pin to the synchronizer, with setup      2.53 ns      7.518 ns
first ``clk`` edge at the synchronizer             7.518 ns     7.518 ns
second stage                                       7.518 ns     7.518 ns
synchronizer to the SPI frame register, with       1.59 ns      7.518 ns
recovery
release complete                                   19.2 ns      30.1 ns
=================================================  ===========  ==============

The slow-corner delays are those that ``make flat-timing`` prints on the
slow-corner parasitics of the release runs of releases 2.1 and 2.2. The bounds are
the one-cycle limits that sign-off timing holds on the two paths. With
``spi_cs_n`` falling 50 ns after ``rst_n`` rises, at most 20 ns after an SCLK
rise, the first rising SCLK edge of the frame comes 30 ns later, at 80 ns or
later, over twice the bound, and its 40th edge at 2,030 ns or later. The whole first frame is
then shifted with the logic behind the port out of reset.

If you break the first rule, a frame whose 40th edge meets the release can be
lost, or its request toggle can go metastable. A frame that the chip reset
interrupts and that you still complete to 40 edges after ``rst_n`` rises can
be taken with bits that were shifted during the reset.
