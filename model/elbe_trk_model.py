# Elbe-TRK reference model

import bisect
import heapq
import math
import random
from collections import deque
from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK60 = (1 << 60) - 1

N_TRACKS = 256
FIFO_DEPTH = 256
LEAD = 1024
LATE = 64
HISTORY_A_BITS = 18
HISTORY_B_BITS = 14
B_LIMIT = (1 << HISTORY_B_BITS) - 1

SAMPLE_RATE = 80e6
FREQ_LSB_HZ = SAMPLE_RATE / 2 ** 60
RATE_LSB_HZ_PER_S = SAMPLE_RATE * SAMPLE_RATE / 2 ** 60

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
IRQ_THRESH = 0x05
BURST_LEN = 0x08
PILOT_LEN = 0x09
DSP_CFG = 0x0A
SYNC_LO = 0x0B
SYNC_HI = 0x0C
SYNC_THRESH = 0x0D
FLL_CFG = 0x0E
TIME = 0x10
PPS_COUNT = 0x11
PPS_TIME = 0x12
MISSED = 0x13
SAMPLE_ERR = 0x14
MEAS_DROP = 0x15
TRACK_SEL = 0x18
TRACK_CMD = 0x19
TRACK_STAT = 0x19
TRACK_W0 = 0x1A
HIST_W0 = 0x20
MEAS_POP = 0x28
MEAS_W0 = 0x29

# Writable fields
WRITE_MASKS = {
    CTRL: 0x3, IRQ_ENABLE: 0x1F, IRQ_THRESH: 0x1FF, BURST_LEN: 0xFFFF,
    PILOT_LEN: 0xFFFF, DSP_CFG: 0x73, SYNC_LO: 0xFFFFFF, SYNC_HI: 0xFFFFFF,
    SYNC_THRESH: 0x3FFF, FLL_CFG: 0xFFFFFF1F, TRACK_SEL: 0xFF,
}

CMD_READ = 0x1
CMD_WRITE = 0x2
CMD_SET_VALID = 0x4
CMD_CLEAR_VALID = 0x8

IRQ_LEVEL = 0x01
IRQ_MISSED = 0x02
IRQ_DROPPED = 0x08
IRQ_REFUSED = 0x10


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def freq_to_hz(freq):
    return to_signed(freq, 60) * FREQ_LSB_HZ


def hz_to_freq(hz):
    return round(hz / FREQ_LSB_HZ) & MASK60


def hz_per_s_to_rate(hz_per_s):
    return saturate(round(hz_per_s / RATE_LSB_HZ_PER_S), 24)


COS = tuple(math.floor(127 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(256))
SIN = tuple(math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(256))


@dataclass(frozen=True)
class DspConfig:
    burst_len: int
    pilot_len: int
    decim: int
    dump: int
    sync_word: int
    eshift: int
    kf: int
    kr: int
    k1: int
    k2: int

    @property
    def decim_len(self):
        return 1 << (3 + self.decim)

    @property
    def dump_len(self):
        return 1 << (6 + self.dump)

    def check(self):
        symbol = 4 * self.decim_len
        if self.dump > 4:
            raise ValueError(f"DUMP {self.dump} is above 4")
        if self.pilot_len > self.burst_len:
            raise ValueError("PILOT_LEN exceeds BURST_LEN")
        if self.pilot_len % self.dump_len or self.pilot_len % symbol:
            raise ValueError(f"PILOT_LEN {self.pilot_len} is not a multiple of M and 4D")
        if (self.burst_len - self.pilot_len) % symbol:
            raise ValueError("BURST_LEN - PILOT_LEN is not a multiple of 4D")


@dataclass
class BurstResult:
    freq: int
    rate: int
    phase: int
    peak_mag: int
    peak_index: int
    dumps: list = field(default_factory=list)


def sync_taps(sync_word):
    taps = []
    for position in range(96):
        symbol = position // 4
        taps.append((1 - 2 * ((sync_word >> (2 * symbol)) & 1),
                     1 - 2 * ((sync_word >> (2 * symbol + 1)) & 1)))
    return taps


# ESHIFT is two's complement: 16 to 31 shift the cross product left by 32 - ESHIFT
def shift_error(cross, eshift):
    if eshift >= 16:
        return cross << (32 - eshift)
    return cross >> eshift


def signed_eshift(eshift):
    return eshift - 32 if eshift >= 16 else eshift


# Frequency correction per pilot dump as a fraction of the error, for dump amplitude A
def loop_gain(amplitude, dump_len, k1, kf, eshift):
    return 2 * math.pi * amplitude ** 2 * dump_len * k1 * 2.0 ** (kf - signed_eshift(eshift) - 60)


# The loop f[k+2] = f[k+1] - G (f[k] + f[k-1]) / 2 is stable for G below 2 (sqrt(2) - 1)
LARGEST_STABLE_GAIN = 2 * (math.sqrt(2) - 1)


class FllLane:
    def __init__(self, cfg):
        self.cfg = cfg
        self.last = (0, 0)

    def correction(self, dump_i, dump_q, mode, first):
        cfg = self.cfg

        # Select the discriminator input
        if mode:
            si = dump_i >> 2
            sq = dump_q >> 2
            pi = (si * si - sq * sq) >> 4
            pq = (2 * si * sq) >> 4
            ui = saturate((pi * pi - pq * pq) >> 5, 16)
            uq = saturate((2 * pi * pq) >> 5, 16)
        else:
            ui = dump_i
            uq = dump_q

        # Cross product with the previous dump
        if first:
            error = 0
        else:
            vi, vq = self.last
            error = saturate(shift_error(vi * uq - vq * ui, cfg.eshift), 16)
        self.last = (ui, uq)

        # Loop filter
        delta_freq = (error * cfg.k1) << cfg.kf
        delta_rate = saturate((error * cfg.k2) >> cfg.kr, 24)
        return error, delta_freq, delta_rate


def run_burst(sample_i, sample_q, load_freq, load_rate, load_phase, cfg, trace=False):
    cfg.check()
    burst_len = cfg.burst_len
    pilot_len = cfg.pilot_len
    decim_log = 3 + cfg.decim
    decim_mask = (1 << decim_log) - 1
    dump_log = 6 + cfg.dump
    dump_mask = (1 << dump_log) - 1
    pilot_shift = dump_log - 6
    taps = sync_taps(cfg.sync_word)
    tap_i = [tap[0] for tap in taps]
    tap_q = [tap[1] for tap in taps]
    fll = FllLane(cfg)

    freq = load_freq & MASK60
    rate = to_signed(load_rate, 24)
    phase = load_phase & MASK32
    pilot_i = pilot_q = 0
    decim_i = decim_q = 0
    symbol_i = symbol_q = 0
    symbol_count = 0
    first_pilot = first_data = True
    pending = None
    line_i = deque(maxlen=96)
    line_q = deque(maxlen=96)
    decimated = 0
    peak_mag = 0
    peak_index = 0
    dumps = []

    for n in range(burst_len):
        # Derotate the sample
        k = phase >> 24
        cos = COS[k]
        sin = SIN[k]
        xi = sample_i[n]
        xq = sample_q[n]
        yi = (xi * cos + xq * sin + 64) >> 7
        yq = (xq * cos - xi * sin + 64) >> 7

        # Step the NCO
        phase = (phase + (freq >> 28)) & MASK32
        freq = (freq + rate) & MASK60

        dump = None

        # Integrate the pilot
        if n < pilot_len:
            pilot_i += yi
            pilot_q += yq
            if n & dump_mask == dump_mask:
                dump = (pilot_i >> pilot_shift, pilot_q >> pilot_shift, 0, first_pilot)
                first_pilot = False
                pilot_i = pilot_q = 0

        # Decimate
        decim_i += yi
        decim_q += yq
        if n & decim_mask == decim_mask:
            dec_i = decim_i >> decim_log
            dec_q = decim_q >> decim_log
            decim_i = decim_q = 0

            # Correlate with the sync word
            line_i.append(saturate(dec_i >> 1, 6))
            line_q.append(saturate(dec_q >> 1, 6))
            if decimated >= 95:
                corr_i = 0
                corr_q = 0
                for ti, tq, qi, qq in zip(tap_i, tap_q, line_i, line_q):
                    corr_i += ti * qi + tq * qq
                    corr_q += ti * qq - tq * qi
                mag = abs(corr_i) + abs(corr_q)
                if mag > peak_mag or decimated == 95:
                    peak_mag = mag
                    peak_index = decimated
            decimated += 1

            # Sum the symbol
            if n >= pilot_len:
                symbol_i += dec_i
                symbol_q += dec_q
                symbol_count += 1
                if symbol_count == 4:
                    dump = (symbol_i, symbol_q, 1, first_data)
                    first_data = False
                    symbol_i = symbol_q = symbol_count = 0

        if dump is None:
            continue

        # Apply the previous dump's correction
        if pending is not None:
            freq = (freq + pending[0]) & MASK60
            rate = saturate(rate + pending[1], 24)

        error, delta_freq, delta_rate = fll.correction(*dump)
        pending = (delta_freq, delta_rate)
        if trace:
            dumps.append((n, dump[2], dump[3], dump[0], dump[1], error, delta_freq,
                          delta_rate, freq))

    return BurstResult(freq, rate, phase, peak_mag, peak_index, dumps)


def predict(state):
    elapsed = ((state.next - state.last) & MASK32) >> 8
    product = to_signed(state.rate, 24) * elapsed
    return (state.freq + (product << 8)) & MASK60


@dataclass
class TrackState:
    freq: int = 0
    points: int = 0
    sync_ok: int = 0
    rate: int = 0
    interval: int = 0
    phase: int = 0
    last: int = 0
    next: int = 0

    def words(self):
        ts0 = (self.freq & MASK60) | (self.points & 7) << 60 | (self.sync_ok & 1) << 63
        ts1 = (self.rate & 0xFFFFFF) | (self.interval & 0xFFFFFF) << 24 | (self.phase & MASK16) << 48
        ts2 = (self.last & MASK32) | (self.next & MASK32) << 32
        return ts0, ts1, ts2

    def staging(self):
        words = []
        for word in self.words():
            words += [word & MASK32, word >> 32]
        return words

    @classmethod
    def from_staging(cls, staging):
        ts0 = staging[0] | staging[1] << 32
        ts1 = staging[2] | staging[3] << 32
        ts2 = staging[4] | staging[5] << 32
        return cls(freq=ts0 & MASK60, points=(ts0 >> 60) & 7, sync_ok=ts0 >> 63,
                   rate=to_signed(ts1, 24), interval=(ts1 >> 24) & 0xFFFFFF,
                   phase=ts1 >> 48, last=ts2 & MASK32, next=ts2 >> 32)


def pack_entry(entry):
    a, b = entry
    return (a & 0x3FFFF) << 14 | b


def unpack_entry(word):
    return to_signed(word >> 14, 18), word & 0x3FFF


def fit_rate(points, entries, rate):
    if points < 2:
        return rate
    times = [0] + [-b for _, b in entries]
    freqs = [0] + [a for a, _ in entries]
    sum_t = sum(times)
    sum_f = sum(freqs)
    sum_tt = sum(t * t for t in times)
    sum_tf = sum(t * f for t, f in zip(times, freqs))
    num = points * sum_tf - sum_t * sum_f
    den = points * sum_tt - sum_t * sum_t
    if den == 0:
        return rate
    quotient = (abs(num) << 21) // abs(den)
    if (num < 0) != (den < 0):
        quotient = -quotient
    return saturate(quotient, 24)


def update_track(state, history, f_end, p_end, start, end, sync_ok):
    entries = [None, None, None]
    kept = 0
    if state.points >= 1:
        a_raw = (to_signed(state.freq, 60) - to_signed(f_end, 60)) >> 34
        b_raw = ((end - state.last) & MASK32) >> 13
        a0 = saturate(a_raw, HISTORY_A_BITS)
        b0 = min(b_raw, B_LIMIT)
        clipped = [a0 != a_raw or b0 != b_raw]
        entries[0] = (a0, b0)
        limit = min(state.points, 3)
        for index in (1, 2):
            old = history[index - 1]
            if old is None:
                if index < limit:
                    raise RuntimeError("fit would read an undefined history entry")
                clipped.append(True)
                continue
            a_sum = old[0] + a0
            b_sum = old[1] + b0
            a_new = saturate(a_sum, HISTORY_A_BITS)
            b_new = min(b_sum, B_LIMIT)
            entries[index] = (a_new, b_new)
            clipped.append(a_new != a_sum or b_new != b_sum)

        # Keep entries up to the first saturated one
        while kept < limit and not clipped[kept]:
            kept += 1

    points = 1 + kept
    rate = fit_rate(points, entries[:kept], state.rate)
    new_state = TrackState(freq=f_end & MASK60, points=points, sync_ok=sync_ok, rate=rate,
                           interval=state.interval, phase=(p_end >> 16) & MASK16,
                           last=end & MASK32,
                           next=(start + 16 * state.interval) & MASK32)
    new_history = [entries[index] if index < kept else (0, 0) for index in range(3)]
    return new_state, new_history, kept


@dataclass(frozen=True)
class Record:
    track: int
    lane: int
    sync_ok: int
    cancelled: int
    pps_seen: int
    pps_count: int
    start_offset: int
    freq_word: int
    peak_mag: int
    peak_index: int
    start: int

    def words(self):
        w3 = (self.track << 24 | self.lane << 21 | self.sync_ok << 20 | self.cancelled << 19
              | self.pps_seen << 18 | self.pps_count)
        w0 = self.peak_mag << 16 | self.peak_index
        return w3, self.start_offset, self.freq_word, w0

    def key(self):
        return self.track, self.start


@dataclass(frozen=True)
class HostAction:
    time: int
    kind: str
    addr: int = 0
    data: int = 0
    mask: int = MASK32

    def text(self):
        if self.kind == "W":
            return f"{self.time} W {self.addr:02x} {self.data:08x}"
        if self.kind == "R":
            return f"{self.time} R {self.addr:02x} {self.data:08x} {self.mask:08x}"
        return f"{self.time} {self.kind}"


@dataclass(frozen=True)
class Timing:
    frame: int = 200
    command_delay: int = 24
    read_frames: int = 1
    scan_period: int = 174
    scan_phase: int = 0
    writeback_min: int = 60
    writeback_max: int = 60
    pps_delay: int = 0
    overrange_delay: int = 4
    seed: int = 0


NOMINAL = Timing()


class SampleStream:
    """Samples from sample 0 on, or segments of samples with zeros between them."""

    def __init__(self, words=None, segments=None):
        if segments is None:
            segments = [(0, words)]
        self.starts = []
        self.stops = []
        self.sample_i = []
        self.sample_q = []
        self.overrange = []
        before = 0
        for start, segment in segments:
            segment = list(segment)
            if self.stops and start < self.stops[-1]:
                raise ValueError(f"sample segment at {start} overlaps the one before")
            self.starts.append(start)
            self.stops.append(start + len(segment))
            self.sample_i.append([to_signed(word >> 6, 6) for word in segment])
            self.sample_q.append([to_signed(word, 6) for word in segment])
            counts = [before]
            for word in segment:
                counts.append(counts[-1] + ((word >> 12) & 1))
            before = counts[-1]
            self.overrange.append(counts)
        self.cache = {}

    @property
    def span(self):
        return self.stops[-1] if self.stops else 0

    def window(self, start, length):
        stop = start + length
        if len(self.starts) == 1 and self.starts[0] == 0:
            sample_i = self.sample_i[0][start:stop]
            sample_q = self.sample_q[0][start:stop]
            missing = length - len(sample_i)
            return sample_i + [0] * missing, sample_q + [0] * missing

        # Fill from every segment that overlaps the window
        sample_i = [0] * length
        sample_q = [0] * length
        first = max(0, bisect.bisect_right(self.stops, start))
        for index in range(first, len(self.starts)):
            begin = max(start, self.starts[index])
            end = min(stop, self.stops[index])
            if begin >= stop:
                break
            if end <= begin:
                continue
            offset = begin - self.starts[index]
            sample_i[begin - start:end - start] = self.sample_i[index][offset:offset + end - begin]
            sample_q[begin - start:end - start] = self.sample_q[index][offset:offset + end - begin]
        return sample_i, sample_q

    def overrange_count(self, time):
        index = bisect.bisect_right(self.starts, time) - 1
        if index < 0:
            return 0
        counts = self.overrange[index]
        return counts[max(0, min(time - self.starts[index], len(counts) - 1))]

    def burst(self, start, load_freq, load_rate, load_phase, cfg):
        key = (start, load_freq, load_rate, load_phase, cfg)
        if key not in self.cache:
            sample_i, sample_q = self.window(start, cfg.burst_len)
            self.cache[key] = run_burst(sample_i, sample_q, load_freq, load_rate, load_phase, cfg)
        return self.cache[key]


def read_samples(path):
    """Sample stream of a case's samples.hex. A line @N moves to sample N (hex), and zeros
    fill the samples that no line gives."""
    segments = []
    position = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("@"):
                target = int(line[1:], 16)
                if target < position:
                    raise ValueError(f"{path}:{number}: @{line[1:]} goes back to an earlier sample")
                position = target
                segments.append((position, []))
                continue
            word = int(line, 16)
            if word >> 13:
                raise ValueError(f"{path}:{number}: sample {line} has more than 13 bits")
            if not segments or segments[-1][0] + len(segments[-1][1]) != position:
                segments.append((position, []))
            segments[-1][1].append(word)
            position += 1
    return SampleStream(segments=[segment for segment in segments if segment[1]] or [(0, [])])


@dataclass
class Slot:
    track: int
    lane: int
    commit: int
    start: int
    stream_start: int
    cfg: DspConfig
    load_freq: int
    load_rate: int
    load_phase: int
    serial: int
    cancel: bool = False


@dataclass
class BurstLog:
    track: int
    lane: int
    commit: int
    start: int
    end: int
    cancelled: bool = False
    aborted: bool = False
    load_freq: int = 0
    load_rate: int = 0
    result: BurstResult = None
    record: Record = None
    kept: int = 0


@dataclass
class MissLog:
    track: int
    time: int
    next: int


@dataclass
class RunResult:
    records: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    popped: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    bursts: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    effects: dict = field(default_factory=dict)
    refused: list = field(default_factory=list)
    finish: int = 0


def visit_outcome(next_time, now, interval, enabled, free_lane):
    """Returns the outcome ("not due", "start", "wait" or "late"), the lane and next."""
    ahead = to_signed(next_time - now, 32)
    if ahead > LEAD:
        return "not due", None, next_time
    if ahead < LATE:
        return "late", None, (next_time + 16 * interval) & MASK32
    if not enabled or free_lane is None:
        return "wait", None, next_time
    return "start", free_lane, next_time


class Chip:
    def __init__(self, n_lanes, stream, timing=NOMINAL, time_base=0):
        if not 1 <= n_lanes <= 5:
            raise ValueError("N_LANES must be 1 to 5")
        self.n_lanes = n_lanes
        self.stream = stream
        self.timing = timing
        self.rng = random.Random(timing.seed)
        self.now = 0
        self.time_base = time_base
        self.held_since = None
        self.held_spans = []
        self.regs = {address: 0 for address in WRITE_MASKS}
        self.irq_sticky = 0
        self.missed = 0
        self.meas_drop = 0
        self.pps_count = 0
        self.pps_seen = 0
        self.pps_time = 0
        self.valid = [False] * N_TRACKS
        self.table = [None] * N_TRACKS
        self.history = [[None, None, None] for _ in range(N_TRACKS)]
        self.staging = [0] * 6
        self.staging_defined = [MASK32] * 6
        self.hist_staging = [0] * 3
        self.hist_defined = [MASK32] * 3
        self.meas_words = [0] * 4
        self.fifo = deque()
        self.slots = [None] * n_lanes
        self.results = []
        self.writing = None
        self.logs = {}
        self.serial = 0
        self.events = []
        self.sequence = 0
        self.result = RunResult()

    # Configuration
    def dsp_config(self):
        dsp = self.regs[DSP_CFG]
        fll = self.regs[FLL_CFG]
        sync_word = self.regs[SYNC_HI] << 24 | self.regs[SYNC_LO]
        return DspConfig(burst_len=self.regs[BURST_LEN], pilot_len=self.regs[PILOT_LEN],
                         decim=dsp & 3, dump=(dsp >> 4) & 7, sync_word=sync_word,
                         eshift=fll & 0x1F, kf=(fll >> 8) & 0xF, kr=(fll >> 12) & 0xF,
                         k1=(fll >> 16) & 0xFF, k2=fll >> 24)

    # The sample time counts on from time_base and is not wrapped here: fields and reads
    # take it modulo 2^32
    def sample_time(self):
        held = sum(stop - begin for begin, stop in self.held_spans)
        if self.held_since is not None:
            return self.time_base + self.held_since - held
        return self.time_base + self.now - held

    def captured_overrange(self, time):
        if self.held_since is not None:
            return 0
        released = self.held_spans[-1][1] if self.held_spans else 0
        return self.stream.overrange_count(time) - self.stream.overrange_count(min(released, time))

    def scheduler_enabled(self):
        return self.regs[CTRL] & 3 == 2

    def in_flight(self, track):
        return any(slot is not None and slot.track == track for slot in self.slots)

    def free_lane(self):
        for lane, slot in enumerate(self.slots):
            if slot is None:
                return lane
        return None

    # Event queue
    def push(self, time, priority, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.events, (time, priority, self.sequence, kind, payload))

    # Register access
    def irq_status(self):
        level = IRQ_LEVEL if len(self.fifo) >= self.regs[IRQ_THRESH] else 0
        return self.irq_sticky | level

    def irq(self):
        return int(self.irq_status() & self.regs[IRQ_ENABLE] != 0)

    def status_pins(self):
        return int(self.scheduler_enabled()), int(len(self.fifo) > 0)

    def read(self, address):
        """Returns the value and the mask of its defined bits."""
        if address == ID:
            return 0x4554 << 16 | 0x01 << 8 | self.n_lanes, MASK32
        if address in WRITE_MASKS:
            return self.regs[address], MASK32
        if address == STATUS:
            busy = sum(1 << lane for lane, slot in enumerate(self.slots) if slot is not None)
            return busy | (self.regs[CTRL] & 1) << 8 | len(self.fifo) << 16, MASK32
        if address == IRQ_STATUS:
            return self.irq_status(), MASK32
        if address == TIME:
            return self.sample_time() & MASK32, MASK32
        if address == PPS_COUNT:
            return self.pps_count | self.pps_seen << 16, MASK32
        if address == PPS_TIME:
            return self.pps_time, MASK32
        if address == MISSED:
            return self.missed, MASK32
        if address == SAMPLE_ERR:
            count = self.captured_overrange(self.now - self.timing.overrange_delay)
            return min(count, MASK16) << 16, MASK32
        if address == MEAS_DROP:
            return self.meas_drop, MASK32
        if address == TRACK_STAT:
            track = self.regs[TRACK_SEL]
            return int(self.valid[track]) | int(self.in_flight(track)) << 1, MASK32
        if TRACK_W0 <= address < TRACK_W0 + 6:
            index = address - TRACK_W0
            return self.staging[index], self.staging_defined[index]
        if HIST_W0 <= address < HIST_W0 + 3:
            index = address - HIST_W0
            return self.hist_staging[index], self.hist_defined[index]
        if address == MEAS_POP:
            return self.pop(), MASK32
        if MEAS_W0 <= address < MEAS_W0 + 4:
            return self.meas_words[address - MEAS_W0], MASK32
        return 0, MASK32

    def write(self, address, data):
        data &= MASK32
        if address == CTRL:
            before = self.regs[CTRL]
            self.regs[CTRL] = data & 3

            # Hold the sample time while the sample path is in reset
            if data & 1 and not before & 1:
                self.held_since = self.now
                self.abort_lanes()
            if before & 1 and not data & 1:
                self.held_spans.append((self.held_since, self.now))
                self.held_since = None
        elif address in WRITE_MASKS:
            self.regs[address] = data & WRITE_MASKS[address]
        elif address == IRQ_STATUS:
            self.irq_sticky &= ~data & 0x1E
        elif address == MISSED:
            self.missed = 0
        elif address == MEAS_DROP:
            self.meas_drop = 0
        elif address == TRACK_CMD:
            self.track_command(data & 0xF)
        elif TRACK_W0 <= address < TRACK_W0 + 6:
            self.staging[address - TRACK_W0] = data
            self.staging_defined[address - TRACK_W0] = MASK32

    def track_command(self, command):
        track = self.regs[TRACK_SEL]

        # Clear valid, cancelling a burst in flight
        if command & CMD_CLEAR_VALID:
            self.valid[track] = False
            for slot in self.slots:
                if slot is not None and slot.track == track:
                    slot.cancel = True

        # Write state, points forced to 0
        if command & CMD_WRITE:
            if self.in_flight(track):
                self.irq_sticky |= IRQ_REFUSED
                self.result.refused.append((track, self.now))
            else:
                if self.staging_defined != [MASK32] * 6:
                    raise RuntimeError(f"track {track} written from undefined staging")
                state = TrackState.from_staging(self.staging)
                state.points = 0
                self.table[track] = state

        if command & CMD_SET_VALID:
            if self.table[track] is None:
                raise RuntimeError(f"track {track} set valid with undefined state")
            self.valid[track] = True

        # Read state and history
        if command & CMD_READ:
            state = self.table[track]
            if state is None:
                self.staging = [0] * 6
                self.staging_defined = [0] * 6
            else:
                self.staging = state.staging()
                self.staging_defined = [MASK32] * 6
            for index, entry in enumerate(self.history[track]):
                self.hist_staging[index] = pack_entry(entry) if entry is not None else 0
                self.hist_defined[index] = MASK32 if entry is not None else 0

    # Measurement FIFO
    def pop(self):
        count = len(self.fifo)
        if not count:
            return 0
        record = self.fifo.popleft()
        self.meas_words = list(record.words())[::-1]
        self.result.popped.append(record)
        return 1 << 31 | count

    def queue_record(self, record):
        if len(self.fifo) >= FIFO_DEPTH:
            self.meas_drop = min(self.meas_drop + 1, MASK16)
            self.irq_sticky |= IRQ_DROPPED
            self.result.dropped.append(record)
        else:
            self.fifo.append(record)
            self.result.records.append(record)

    # Scheduler
    def count_missed(self):
        self.missed = min(self.missed + 1, MASK16)
        self.irq_sticky |= IRQ_MISSED

    def visit_time(self, track, after):
        period = self.timing.scan_period
        phase = (self.timing.scan_phase + track * period // N_TRACKS) % period
        return after + (phase - after) % period

    def next_visit(self):
        best = None
        can_start = self.scheduler_enabled() and self.free_lane() is not None
        now = self.sample_time()
        for track in range(N_TRACKS):
            if not self.valid[track] or self.in_flight(track):
                continue
            ahead = to_signed(self.table[track].next - now, 32)
            if self.held_since is not None:
                if ahead >= LATE:
                    continue
                threshold = self.now
            elif can_start:
                threshold = self.now + ahead - LEAD
            else:
                threshold = self.now + ahead - LATE + 1
            time = self.visit_time(track, max(self.now, threshold))
            if best is None or time < best[0]:
                best = (time, track)
        return best

    def visit(self, track):
        state = self.table[track]
        outcome, lane, next_time = visit_outcome(state.next, self.sample_time(), state.interval,
                                                 self.scheduler_enabled(), self.free_lane())

        # Late: count the miss and move to the next interval
        if outcome == "late":
            self.count_missed()
            self.result.misses.append(MissLog(track, self.now, state.next))
            state.next = next_time
            return
        if outcome != "start":
            return

        # Slot start and load
        ahead = to_signed(state.next - self.sample_time(), 32)
        cfg = self.dsp_config()
        cfg.check()
        self.serial += 1
        slot = Slot(track=track, lane=lane, commit=self.now, start=self.sample_time() + ahead,
                    stream_start=self.now + ahead, cfg=cfg, load_freq=predict(state),
                    load_rate=state.rate, load_phase=state.phase << 16, serial=self.serial)
        self.slots[lane] = slot
        log = BurstLog(track=track, lane=lane, commit=self.now, start=slot.start,
                       end=slot.start + cfg.burst_len, load_freq=slot.load_freq,
                       load_rate=slot.load_rate)
        self.logs[slot.serial] = log
        self.result.bursts.append(log)
        self.push(slot.stream_start + cfg.burst_len, 10 + lane, "result", slot)

    def abort_lanes(self):
        for lane, slot in enumerate(self.slots):
            if slot is not None and slot is not self.writing:
                self.logs[slot.serial].aborted = True
                self.slots[lane] = None
                self.count_missed()
        self.results = [slot for slot in self.results if self.slots[slot.lane] is slot]

    # Results are written back one at a time, lowest lane first
    def take_result(self):
        if self.writing is not None or not self.results:
            return
        slot = min(self.results, key=lambda item: item.lane)
        self.results.remove(slot)
        self.writing = slot
        service = self.rng.randint(self.timing.writeback_min, self.timing.writeback_max)
        self.push(self.now + service, 0, "writeback", slot)

    def write_back(self, slot):
        if self.slots[slot.lane] is not slot:
            return
        log = self.logs[slot.serial]
        result = self.stream.burst(slot.stream_start, slot.load_freq, slot.load_rate,
                                   slot.load_phase, slot.cfg)
        end = (slot.start + slot.cfg.burst_len) & MASK32
        sync_ok = int(result.peak_mag >= self.regs[SYNC_THRESH])
        if not slot.cancel:
            state, history, kept = update_track(self.table[slot.track],
                                                self.history[slot.track], result.freq,
                                                result.phase, slot.start, end, sync_ok)
            self.table[slot.track] = state
            self.history[slot.track] = history
            log.kept = kept
        record = Record(track=slot.track, lane=slot.lane, sync_ok=sync_ok,
                        cancelled=int(slot.cancel), pps_seen=self.pps_seen,
                        pps_count=self.pps_count,
                        start_offset=(slot.start - self.pps_time) & MASK32,
                        freq_word=result.freq >> 28, peak_mag=result.peak_mag,
                        peak_index=result.peak_index, start=slot.start)
        log.cancelled = slot.cancel
        log.result = result
        log.record = record
        self.slots[slot.lane] = None
        self.queue_record(record)

    def pps_edge(self):
        self.pps_count = (self.pps_count + 1) & MASK16
        self.pps_seen = 1
        self.pps_time = self.sample_time() & MASK32

    # Host port
    def host(self, actions):
        timing = self.timing
        busy = 0
        for index, action in enumerate(actions):
            if action.kind == "PPS":
                continue
            begin = max(action.time, busy)
            if action.kind == "W":
                delay = timing.command_delay if action.addr == TRACK_CMD else 0
                yield begin + timing.frame + delay
                self.write(action.addr, action.data)
                self.result.effects[index] = self.now
                busy = begin + timing.frame
            elif action.kind == "R":
                yield begin + timing.frame
                self.result.reads[index] = self.read(action.addr)
                self.result.effects[index] = self.now
                busy = begin + timing.read_frames * timing.frame
            elif action.kind in ("DRAIN", "END"):
                while True:
                    yield begin + timing.frame
                    popped = self.pop()
                    if not popped:
                        busy = begin + 2 * timing.frame
                        break
                    begin += 5 * timing.read_frames * timing.frame
                self.result.effects[index] = busy
                if action.kind == "END":
                    yield busy
                    return
            else:
                raise ValueError(f"unknown host action {action.kind}")

    def run(self, actions):
        for index, action in enumerate(actions):
            if action.kind == "PPS":
                self.push(action.time + self.timing.pps_delay, 20, "pps")
        host = self.host(actions)
        self.push(next(host), 30, "host", host)
        finished = False
        while not finished:
            visit = self.next_visit()
            if self.events and (visit is None or self.events[0][0] <= visit[0]):
                time, _, _, kind, payload = heapq.heappop(self.events)
                self.now = time
                if kind == "result":
                    if self.slots[payload.lane] is payload:
                        self.results.append(payload)
                    self.take_result()
                elif kind == "writeback":
                    self.writing = None
                    self.write_back(payload)
                    self.take_result()
                elif kind == "pps":
                    self.pps_edge()
                elif kind == "host":
                    try:
                        self.push(next(payload), 30, "host", payload)
                    except StopIteration:
                        finished = True
            elif visit is not None:
                self.now = visit[0]
                self.visit(visit[1])
            else:
                raise RuntimeError("host actions ended without END")
        self.result.finish = self.now
        return self.result


def run_case(n_lanes, words, actions, timing=NOMINAL, stream=None, time_base=0):
    if stream is None:
        stream = SampleStream(words)
    chip = Chip(n_lanes, stream, timing, time_base)
    return chip, chip.run(actions)
