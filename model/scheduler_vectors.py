#!/usr/bin/env python3
# Scheduler unit vectors

import argparse
import random
import sys
from collections import Counter, deque
from dataclasses import dataclass, replace
from pathlib import Path

import test_model
from elbe_trk_model import MASK32, TrackState, hz_to_freq, update_track, visit_outcome

N_LANES = 3
BARRIER = 255

# Use even tracks below 232 only. Two scan reads then never come in consecutive
# cycles, and the scan needs over 20 cycles from the last of them to the
# barrier, in which the bench stops it there.
JOB_TRACKS = tuple(range(0, 232, 2))

# One scan of 256 core cycles, in samples
SCAN_SAMPLES = 154
INTERVAL_MAX = 0xFFFFFF
HOST_OPS_MAX = 24
PASS_SEEDS = range(20)
PASS_ACTIVE = 10
PASS_TARGETS = (("d1025", 1025), ("d1024", 1024), ("d64", 64), ("d63", 63))
CODES = {"not due": "N", "start": "D", "wait": "W", "late": "L"}


def interval_between(first, second):
    return min(((second - first) & MASK32) // 16, INTERVAL_MAX)


def ts2(state):
    return state.words()[2]


def words_text(state):
    return " ".join(f"{word:016x}" for word in state.words())


# Visit plans: each yields (now, label) and is sent the outcome
def relative_plan(targets, retry=False):
    def plan(job):
        for label, kind, value in targets:
            now = (job.state.next - value) & MASK32 if kind == "d" else value & MASK32
            tries = 0
            while True:
                outcome = yield now, label if not tries else f"{label}+{tries}"
                if outcome != "wait" or not retry:
                    break
                tries += 1
                now = (now + SCAN_SAMPLES) & MASK32
    return plan


def clock_plan(first_lead, visits, until_start=False, step=SCAN_SAMPLES):
    def plan(job):
        now = (job.state.next - first_lead) & MASK32
        for index in range(visits):
            outcome = yield now, f"visit{index + 1}"
            if until_start and outcome == "start":
                return
            now = (now + step) & MASK32
    return plan


def leads(*values):
    return [(f"d{value}", "d", value) for value in values]


@dataclass
class Job:
    name: str
    state: TrackState
    plan: object
    track: int = None
    hold_run: int = 0
    hold_writeback: int = 0
    writeback_request: tuple = None
    outcomes: list = None
    pending: tuple = None
    visits: object = None
    done: bool = False


@dataclass
class Lane:
    owner: int = None
    running: bool = False
    run_rounds: int = 0
    writeback_rounds: int = 0


class Scan:
    def __init__(self):
        self.lines = []
        self.counts = Counter()
        self.round = 0
        self.valid = {BARRIER}
        self.barrier = TrackState(freq=0x123456789ABCDEF, rate=-777, interval=0x800, phase=0x4321,
                                  last=0x9000_0000, next=0xA000_0000)
        self.jobs = {}
        self.lanes = [Lane() for _ in range(N_LANES)]
        self.free_tracks = deque(JOB_TRACKS)
        self.written = []
        self.reads = []
        self.host_reads = 0
        self.finished = []
        self.lines.append(f"B {BARRIER} {N_LANES} {words_text(self.barrier)}")

    def in_flight(self, track):
        return any(lane.owner == track for lane in self.lanes)

    def free_lane(self):
        for index, lane in enumerate(self.lanes):
            if lane.owner is None:
                return index
        return None

    def busy(self):
        return any(lane.owner is not None for lane in self.lanes)

    def idle(self):
        return not self.jobs and not self.busy() and not self.reads and not self.written

    # Release lanes at the round boundary
    def release_lanes(self, boundary):
        for index, lane in enumerate(self.lanes):
            if lane.owner is None:
                continue
            if lane.running:
                if lane.run_rounds:
                    lane.run_rounds -= 1
                    continue
                boundary.append(f"F {index}")
                lane.running = False
            elif lane.writeback_rounds:
                lane.writeback_rounds -= 1
            if not lane.writeback_rounds:
                boundary.append(f"G {index}")
                lane.owner = None

    def admit(self, job, host):
        if job.track is None:
            job.track = self.free_tracks.popleft()
        elif job.track in JOB_TRACKS:
            self.free_tracks.remove(job.track)
        assert job.track not in self.valid and job.track not in self.jobs
        job.state = replace(job.state)
        host.append(f"W {job.track} {words_text(job.state)}")
        job.state.points = 0
        job.outcomes = []
        job.visits = job.plan(job)
        job.pending = next(job.visits)
        self.jobs[job.track] = job
        self.written.append(job.track)

    def run_round(self, segment, admissions, enable=True, sample_reset=False):
        boundary = []
        host = []
        self.release_lanes(boundary)

        # Clear finished tracks, read them back in this round
        for track, job in list(self.jobs.items()):
            if job.done and not self.in_flight(track):
                boundary.append(f"C {track}")
                self.valid.discard(track)
                del self.jobs[track]
                self.reads.append((track, job.state, job.name))
                self.finished.append(job)
        for track, state, name in self.reads:
            host.append(f"Q {track} {words_text(state)} {name}/readback")
            if track in JOB_TRACKS:
                self.free_tracks.append(track)
            self.host_reads += 1
        self.reads = []

        # Set the tracks written in the last round, write the next ones
        for track in self.written:
            boundary.append(f"S {track}")
            self.valid.add(track)
        self.written = []
        for job in admissions:
            self.admit(job, host)
        assert len(host) <= HOST_OPS_MAX
        if sample_reset:
            assert not self.busy(), f"{segment}: sample-path reset with a lane busy"

        # Visit every valid track that is not in flight, barrier first
        visits = []
        order = [BARRIER] + sorted(track for track in self.valid
                                   if track != BARRIER and not self.in_flight(track))
        requests = [f"H {track} {self.jobs[track].writeback_request[0]} {self.jobs[track].writeback_request[1]}"
                    for track in order if track in self.jobs and self.jobs[track].writeback_request]
        assert len(requests) <= 1, f"{segment}: more than one write-back request in a round"
        for track in order:
            visits.append(self.visit(track, enable and not sample_reset))
        self.lines += boundary
        self.lines.append(f"R {self.round} {int(enable)} {int(sample_reset)} {len(visits)} {segment}")
        self.lines += host
        self.lines += requests
        self.lines += visits
        self.round += 1

    def visit(self, track, enabled):
        if track == BARRIER:
            lead = 1025 + (self.round * 2654435761) % ((1 << 31) - 1025)
            now = (self.barrier.next - lead) & MASK32
            state, label, job = self.barrier, f"barrier/round{self.round}", None
        else:
            job = self.jobs[track]
            assert not job.done, f"{job.name} visited after its last visit"
            now, label = job.pending
            state, label = job.state, f"{job.name}/{label}"
        free = self.free_lane()
        outcome, lane, next_time = visit_outcome(state.next, now, state.interval, enabled, free)
        if job is None:
            assert outcome == "not due"
        if outcome == "late":
            state.next = next_time
        if outcome == "start":
            self.lanes[lane] = Lane(owner=track, running=True, run_rounds=job.hold_run,
                                    writeback_rounds=job.hold_writeback)
        self.counts[outcome] += 1
        if job is not None:
            job.outcomes.append(outcome)
            try:
                job.pending = job.visits.send(outcome)
            except StopIteration:
                job.done = True
        return (f"V {track} {now:08x} {CODES[outcome]} {7 if lane is None else lane} "
                f"{ts2(state):016x} {label}")

    # Run jobs until every one is done, cleared and read back
    def run_segment(self, segment, jobs, enable=True, sample_reset=False, active=None):
        queue = deque(jobs)
        started = self.round
        while True:
            admissions = []
            while queue and (active is None or len(self.jobs) + len(admissions) < active):
                if queue[0].track is None and len(self.free_tracks) <= len(admissions):
                    break
                admissions.append(queue.popleft())
            if not queue and not admissions and self.idle():
                break
            self.run_round(segment, admissions, enable, sample_reset)
        return self.round - started


# Directed cases
def track_state(next_time, last, interval):
    return TrackState(freq=0x0A5A5A5A5A5A5A5, sync_ok=1, rate=-1234, interval=interval,
                      phase=0xBEEF, last=last & MASK32, next=next_time & MASK32)


def filler(case, track, hold_run=0, hold_writeback=0):
    return Job(f"{case}/fill{track}", track_state(0x4000_0000, 0x3FF0_0000, 0x1000),
               relative_plan(leads(500)), track=track, hold_run=hold_run,
               hold_writeback=hold_writeback)


def lane_patterns():
    segments = []
    for mask in range(1 << N_LANES):
        fillers = []
        for lane in range(N_LANES):
            held = bool(mask >> lane & 1)
            split = lane % 2 == 1
            fillers.append(filler(f"lanes_busy_{mask:03b}", 2 * lane, hold_run=int(held and not split),
                                  hold_writeback=int(held and split)))
        probe = Job(f"lanes_busy_{mask:03b}/probe", track_state(0x7000_0000, 0x6000_0000, 0x2000),
                    relative_plan(leads(100000, 500)), track=8)
        segments.append((f"lanes_busy_{mask:03b}", fillers + [probe], {}))
    return segments


def busy_lanes():
    late = Job("busy_then_late/probe", track_state(0x2000_0000, 0x1FF0_0000, 0x1000),
               clock_plan(1000, 10), track=8)
    fillers = [filler("busy_then_late", 2 * lane, hold_run=9) for lane in range(N_LANES)]
    start = Job("busy_then_start/probe", track_state(0x2100_0000, 0x20F0_0000, 0x1000),
                clock_plan(1000, 10, until_start=True), track=8)
    fillers_short = [filler("busy_then_start", 2 * lane, hold_run=3) for lane in range(N_LANES)]
    return [("busy_then_late", fillers + [late], {}), ("busy_then_start", fillers_short + [start], {})]


# Each late visit moves next on by 2,048 samples and now moves on by one scan,
# so the lead grows by 1,894 a visit until it reaches the window or passes it.
def missed_in_a_row():
    jobs = []
    step = 16 * 128 - SCAN_SAMPLES
    for index, (misses, final) in enumerate(((2, -900), (3, 40), (5, -300), (8, 63))):
        lead = final - (misses - 1) * step
        jobs.append(Job(f"missed_in_a_row/misses{misses}", track_state(0x5000_0000 + index * 0x100000,
                                                              0x4FF0_0000, 128),
                        clock_plan(lead, 20, until_start=True)))
    return [("missed_in_a_row", jobs, {})]


def wrap_cases():
    half = 1 << 31
    cases = [
        ("window_across_wrap", track_state(0x0000_0200, 0xFFFF_F000, 0x80), leads(1025, 1024, 64, 63)),
        ("late_add_wraps", track_state(0xFFFF_FFC0, 0xFFFF_0000, 0x10), leads(63, 1024)),
        ("lead_half_range", track_state(0x1234_5678, 0x1200_0000, 0x100),
         leads(half - 1, half, half - 2, -(half - 1), 1025)),
        ("next_at_half", track_state(0x8000_0000, 0x7F00_0000, 0x100),
         [("now0", "now", 0), ("now_max", "now", MASK32)]),
        ("now_max_due", track_state(0x0000_03FF, 0xFFFF_0000, 0x100),
         [("now_max", "now", MASK32)]),
        ("now_below_wrap", track_state(0x0000_0000, 0xFFFF_FF00, 0x100), leads(1025, 1024)),
        ("lower_bound_wrap", track_state(0x0000_003F, 0xFFFF_F000, 0x100),
         [("now_max", "now", MASK32)]),
        ("late_bound_wrap", track_state(0x0000_003E, 0xFFFF_F000, 0x100),
         [("now_max", "now", MASK32)]),
        ("last_after_next", track_state(0x0000_1000, 0x0000_2000, 0x100), leads(1024, 64)),
    ]
    jobs = [Job(f"wrap_{name}", state, relative_plan(targets)) for name, state, targets in cases]
    return [("wrap", jobs, {"active": 2})]


def interval_cases():
    jobs = [
        Job("interval_max/wrapping", track_state(0xF000_0000, 0xEF00_0000, INTERVAL_MAX),
            relative_plan(leads(63, -1, 1024))),
        Job("interval_max/half", track_state(0x7FFF_FFF0, 0x7F00_0000, INTERVAL_MAX),
            relative_plan(leads(0, 64))),
        Job("interval_max/top_bit", track_state(0x0000_0000, 0xFF00_0000, 0xFFFFFF),
            relative_plan([("now_half", "now", 1 << 31)] + leads(-(1 << 30), 1025))),
    ]
    return [("interval_max", jobs, {})]


def disabled_cases():
    segments = []
    for name, settings in (("scheduler_disabled", {"enable": False}),
                           ("sample_path_reset", {"sample_reset": True})):
        jobs = [Job(f"{name}/window", track_state(0x3000_0000, 0x2FF0_0000, 0x400),
                    relative_plan(leads(1025, 1024, 500, 64, 63, -5000))),
                Job(f"{name}/wrap", track_state(0x0000_0100, 0xFFFF_0000, 0x400),
                    relative_plan(leads(1024, 64, 63)))]
        segments.append((name, jobs, settings))
    return segments


# Tracks 100 and 101 are read in consecutive cycles, so the second late
# evaluation comes while the first one's late write is still pending.
def back_to_back_lates():
    jobs = [Job(f"late_back_to_back/track{track}", track_state(0x3000_0000, 0x2FF0_0000, 0x400),
                relative_plan(leads(-100)), track=track) for track in (100, 101)]
    return [("late_back_to_back", jobs, {})]


# The same pair visited again one and two scans later
def late_follow_on():
    jobs = [Job(f"late_follow_on/track{track}", track_state(0x3000_0000, 0x2FF0_0000, 0x400),
                clock_plan(-100, 3), track=track) for track in (100, 101)]
    return [("late_follow_on", jobs, {})]


# Track 100 needs 1 or 4 late visits to catch up, and track 101 is one
# interval late. Both see the same now. The second number of a segment is the
# lead of track 101's next burst at the first visit, after one interval is
# added. The leader's lead of -50 or -6192 leaves it not due once it is caught
# up, so that it never takes a lane.
BEHIND_INTERVAL = 128
BEHIND_NOW = 0x3000_0000
BEHIND_CASES = ((1, -50, (371, 372)), (4, -6192, (217, 218, 833, 834)))


def late_behind():
    segments = []
    for late_visits, leader_lead, aheads in BEHIND_CASES:
        for ahead in aheads:
            name = f"late_behind{late_visits}_{ahead}"
            jobs = []
            for track, lead in ((100, leader_lead), (101, ahead - 16 * BEHIND_INTERVAL)):
                state = track_state(BEHIND_NOW + lead, BEHIND_NOW - 0x10_0000, BEHIND_INTERVAL)
                jobs.append(Job(f"{name}/track{track}", state, clock_plan(lead, late_visits + 3), track=track))
            segments.append((name, jobs, {}))
    return segments


# Six late tracks in a row of indices, then the same with the first late
# write held 3 cycles, so that four late writes wait at once
RUN_TRACKS = range(100, 106)
RUN_HOLD = 3


def late_run():
    segments = []
    for name, hold in (("late_run", 0), (f"late_run_hold{RUN_HOLD}", RUN_HOLD)):
        jobs = [Job(f"{name}/track{track}", track_state(0x3000_0000, 0x2FF0_0000, 0x400), relative_plan(leads(-100)),
                    track=track,
                    writeback_request=(LATE_REQUEST_OFFSET, hold) if hold and track == RUN_TRACKS[0] else None)
                for track in RUN_TRACKS]
        segments.append((name, jobs, {}))
    return segments


# Two late tracks 1 to 4 indices apart. The bench holds the leader's late write
# off with a write-back read request from the cycle in which the late write is
# first requested, 4 cycles after the leader's scan read.
SPACING_DISTANCES = (1, 2, 3, 4)
SPACING_HOLDS = (0, 1, 2, 3)
LATE_REQUEST_OFFSET = 4


def late_spacing():
    segments = []
    for hold in SPACING_HOLDS:
        for distance in SPACING_DISTANCES:
            name = f"late_spacing_d{distance}_hold{hold}"
            request = (LATE_REQUEST_OFFSET, hold) if hold else None
            jobs = [Job(f"{name}/track{track}", track_state(0x3000_0000, 0x2FF0_0000, 0x400),
                        relative_plan(leads(-100)), track=track,
                        writeback_request=request if track == 100 else None)
                    for track in (100, 100 + distance)]
            segments.append((name, jobs, {}))

    # A due track between them adds its commit to a one-cycle write-back
    name = "late_spacing_d3_hold1_commit"
    jobs = [Job(f"{name}/track100", track_state(0x3000_0000, 0x2FF0_0000, 0x400), relative_plan(leads(-100)),
                track=100, writeback_request=(LATE_REQUEST_OFFSET, 1)),
            Job(f"{name}/track101", track_state(0x3000_0000, 0x2FF0_0000, 0x400), relative_plan(leads(500)),
                track=101),
            Job(f"{name}/track103", track_state(0x3000_0000, 0x2FF0_0000, 0x400), relative_plan(leads(-100)),
                track=103)]
    segments.append((name, jobs, {}))
    return segments


# The 20 passes of the rate-fit test, with three more gaps drawn after each so
# that its last write-backs also have a following burst
def pass_bursts(seed):
    rng = random.Random(seed)
    time = rng.uniform(-250.0, -100.0)
    sample = rng.randrange(1 << 32)
    first = TrackState(freq=hz_to_freq(test_model.pass_frequency(time)), rate=12345)
    bursts = []
    following = []
    while len(following) < 3:
        in_pass = time < 250.0
        gap = rng.uniform(0.05, 1.2) if rng.random() > 0.1 else rng.uniform(1.7, 5.0)
        time += gap
        sample += round(gap * 80e6)
        freq = hz_to_freq(test_model.pass_frequency(time) + rng.gauss(0.0, 2.0))
        if in_pass:
            bursts.append((sample, freq))
        else:
            following.append(sample)
    return first, bursts, following


def recorded_pass(seed):
    calls = []
    original = test_model.update_track

    def record(state, history, f_end, p_end, start, end, sync_ok):
        calls.append((start, end, f_end))
        return original(state, history, f_end, p_end, start, end, sync_ok)

    test_model.update_track = record
    try:
        test_model.simulate_pass(seed)
    finally:
        test_model.update_track = original
    return calls


def pass_jobs(seed):
    first, bursts, following = pass_bursts(seed)
    copy = [(sample - 8192, sample & MASK32, freq) for sample, freq in bursts]
    if copy != recorded_pass(seed):
        raise RuntimeError(f"pass {seed}: burst times differ from test_model.simulate_pass")
    samples = [sample for sample, _ in bursts] + following
    starts = [sample - 8192 for sample in samples]
    state = first
    history = [None, None, None]
    jobs = []
    clipped = 0
    for index, (sample, freq) in enumerate(bursts):
        state.interval = interval_between(starts[index], starts[index + 1])
        state, history, _ = update_track(state, history, freq, 0, starts[index], sample & MASK32, 1)
        table = replace(state, interval=interval_between(state.next, starts[index + 2]))

        # Check that a late visit moves next onto the following burst
        error = (starts[index + 2] - state.next - 16 * table.interval) & MASK32
        if table.interval < INTERVAL_MAX:
            assert error < 16
        else:
            clipped += 1
        targets = [(label, "d", lead) for label, lead in PASS_TARGETS]
        targets.append(("far", "now", samples[index + 3]))
        jobs.append(Job(f"pass{seed:02d}/burst{index:04d}", table, relative_plan(targets, retry=True)))
    return jobs, clipped


def main():
    parser = argparse.ArgumentParser(description="Generate the scheduler unit vectors.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--passes", type=int, default=len(PASS_SEEDS))
    args = parser.parse_args()

    scan = Scan()
    segments = (lane_patterns() + busy_lanes() + missed_in_a_row() + wrap_cases()
                + interval_cases() + disabled_cases())
    for name, jobs, settings in segments:
        rounds = scan.run_segment(name, jobs, **settings)
        print(f"{name}: {len(jobs)} tracks, {rounds} rounds")

    burst_count = 0
    clipped_count = 0
    for seed in list(PASS_SEEDS)[:args.passes]:
        jobs, clipped = pass_jobs(seed)
        burst_count += len(jobs)
        clipped_count += clipped
        rounds = scan.run_segment(f"pass{seed:02d}", jobs, active=PASS_ACTIVE)
        print(f"pass {seed:2d}: {len(jobs)} write-backs, {rounds} rounds")
    for name, jobs, settings in (back_to_back_lates() + late_follow_on() + late_behind() + late_spacing()
                                 + late_run()):
        rounds = scan.run_segment(name, jobs, **settings)
        print(f"{name}: {len(jobs)} tracks, {rounds} rounds")

    # Check that each directed case reaches the outcomes it is meant for
    sequences = {job.name: job.outcomes for job in scan.finished}
    expected = {
        "busy_then_late/probe": ["wait"] * 7 + ["late", "not due", "not due"],
        "busy_then_start/probe": ["wait"] * 4 + ["start"],
        "wrap_window_across_wrap": ["not due", "start", "start", "late"],
        "wrap_late_add_wraps": ["late", "start"],
        "wrap_lead_half_range": ["not due", "late", "not due", "late", "not due"],
        "wrap_next_at_half": ["late", "late"],
        "wrap_now_max_due": ["start"],
        "wrap_now_below_wrap": ["not due", "start"],
        "wrap_lower_bound_wrap": ["start"],
        "wrap_late_bound_wrap": ["late"],
        "wrap_last_after_next": ["start", "start"],
        "interval_max/wrapping": ["late", "late", "start"],
        "interval_max/half": ["late", "start"],
        "interval_max/top_bit": ["late", "late", "not due"],
        "late_back_to_back/track100": ["late"],
        "late_back_to_back/track101": ["late"],
        "late_follow_on/track100": ["late", "not due", "not due"],
        "late_follow_on/track101": ["late", "not due", "not due"],
        "late_spacing_d3_hold1_commit/track100": ["late"],
        "late_spacing_d3_hold1_commit/track101": ["start"],
        "late_spacing_d3_hold1_commit/track103": ["late"],
    }
    behind = {
        (1, 371): ["late", "start", "late", "not due"],
        (1, 372): ["late", "start", "start", "late"],
        (4, 217): ["late", "late"] + ["not due"] * 5,
        (4, 218): ["late", "start", "late"] + ["not due"] * 4,
        (4, 833): ["late"] + ["start"] * 4 + ["late", "not due"],
        (4, 834): ["late"] + ["start"] * 5 + ["late"],
    }
    for (late_visits, ahead), outcomes in behind.items():
        expected[f"late_behind{late_visits}_{ahead}/track100"] = ["late"] * late_visits + ["not due"] * 3
        expected[f"late_behind{late_visits}_{ahead}/track101"] = outcomes
    for track in RUN_TRACKS:
        expected[f"late_run/track{track}"] = ["late"]
        expected[f"late_run_hold{RUN_HOLD}/track{track}"] = ["late"]
    for hold in SPACING_HOLDS:
        for distance in SPACING_DISTANCES:
            for track in (100, 100 + distance):
                expected[f"late_spacing_d{distance}_hold{hold}/track{track}"] = ["late"]
    for name in ("scheduler_disabled", "sample_path_reset"):
        expected[f"{name}/window"] = ["not due", "wait", "wait", "wait", "late", "late"]
        expected[f"{name}/wrap"] = ["wait", "wait", "late"]
    for mask in range(1 << N_LANES):
        expected[f"lanes_busy_{mask:03b}/probe"] = ["not due", "wait" if mask == 7 else "start"]
    for name, outcomes in expected.items():
        if sequences[name] != outcomes:
            raise RuntimeError(f"{name}: outcomes {sequences[name]}, meant {outcomes}")
    for misses in (2, 3, 5, 8):
        outcomes = sequences[f"missed_in_a_row/misses{misses}"]
        if outcomes[:misses + 1] != ["late"] * misses + [outcomes[misses]] or outcomes[misses] == "late" \
                or outcomes[-1] != "start":
            raise RuntimeError(f"missed_in_a_row/misses{misses}: outcomes {outcomes}")

    counts = scan.counts
    total = sum(counts.values())
    scan.lines.append(f"E {scan.round} {total} {counts['start']} {counts['late']} "
                      f"{counts['wait']} {counts['not due']}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("# Scheduler unit vectors, generated by model/scheduler_vectors.py\n")
        out.write("\n".join(scan.lines) + "\n")
    print(f"{burst_count} pass write-backs, {clipped_count} with an interval clipped to 24 bits")
    print(f"{scan.round} rounds, {total} evaluations ({counts['start']} due, {counts['late']} late, "
          f"{counts['wait']} waiting, {counts['not due']} skipped), {scan.host_reads} host reads")
    print(f"vectors written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
