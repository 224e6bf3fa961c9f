#!/usr/bin/env python3
"""Writes the stimulus and expected files of every testbench run to tests/cases/."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from convolver_model import (CLEAR_ALL, CLEAR_INGEST_OVERFLOW, CLEAR_LANE_OVERFLOW,  # noqa: E402
                             CLEAR_PACKET_ERROR, CLEAR_SAMPLE_ERROR, CLEAR_SEGMENT_DROPPED,
                             CLEAR_STROBE_ERROR, CLEAR_UNDERRUN, START_LENGTH, AmbiguousSchedule,
                             Convolver, cleared)

LANES = 8
CLUSTERS = 4
PAIRS = 8 * CLUSTERS
SEGMENT_BEATS = PAIRS // 2
QUEUE_SEGMENTS = 256 // (1 + 6 * CLUSTERS)
MIN_LENGTH = 8
OUTPUT_DEPTH = 8         # outputs that a lane's output FIFO holds
HELD_BEATS = 17          # beats that the ingest FIFO and its head register keep behind a held instant

# Event codes in events.hex. Codes 1 to 8 are the ones the bench was specified
# with, 9 to 17 are added here.
LANE_RESET_LOW = 1
LANE_RESET_HIGH = 2
LANE_CLOCK_STOP = 3
LANE_CLOCK_START = 4
STROBE_MODE = 5          # 0 in phase, 1 one cycle early, 2 one cycle late, 3 missing, 4 twice
MEASURE_START = 6
MEASURE_END = 7
RUN_END = 8
EPOCH_MARK = 9           # outputs delivered from here on start at entry [63:48] of lane [47:40]
FIRST_OUTPUT = 10        # the lane must deliver soon after its next reset release
STATUS_CHECK = 11        # status bits [4:0] must equal the argument where [52:48] is set
DELIVERED_CHECK = 12     # lane [47:40] has delivered exactly the entries before [63:48]
KEPT_CHECK = 13          # lane [47:40] restarts its clock: a full FIFO's outputs follow in order
STATUS_WORD = 14         # status bits [23:0] must equal the argument
CORE_CLOCK_STOP = 15     # CORE_CLK stops while low, by the argument below, until a start
CORE_CLOCK_START = 16     # after the argument in 25 ps steps
RESET_PHASE = 17         # the next core reset falls the argument in 10 ps after a falling core edge

STOP_AT_ONCE = 0         # on the next falling edge, or before the first edge
STOP_AFTER_TAKE = 1      # on the falling edge behind the edge that follows slot 0

STROBE_IN_PHASE = 0
STROBE_EARLY = 1
STROBE_LATE = 2
STROBE_MISSING = 3
STROBE_TWICE = 4         # three cycles late, then again in the added idle cycles
STROBE_HOLD = 6          # a strobe on every core edge, so the sequencer takes no instant

# Entries of the status trace, tests/cases/status/<run>.hex: kind in [63:60],
# flags in [59:56], stimulus row in [55:32], value in [31:0]. Bits of the
# status word are those of Case.status().
TRACE_PARSE = 1          # a parsed beat: parse-ordered bits after it in [26:24], bits a clear names in [23:0]
TRACE_ENABLE = 2         # lane enables from the instant that this beat completes, in [7:0]
TRACE_RESET = 3          # core reset
TRACE_OPEN = 4           # the bits in [23:0] may rise from here
TRACE_CLOSE = 5          # ... and no longer from here; flag 1: each must have been seen high
TRACE_IN_RESET = 6       # IN_CLK reset: parse-ordered bits from its fourth core edge in [26:24]
TRACE_DROP = 7           # this beat is dropped at the ingest FIFO for certain
TRACE_SEEN = 8           # lane [31:28] delivering entry [15:0] shows the previous close's instant taken
OPTIONAL = 1             # flag of a parse entry that the block may reach early or never
MUST = 1                 # close flags
BY_TAKE = 2              # the row completes an instant: close 9 (underrun) or 24 (overflow) edges after it is seen taken
BY_JUMP = 4              # close 24 edges after the lane's kept outputs end in a jump past dropped ones
BY_EDGES = 8             # close at the fourth core edge after the edge that takes the row
NO_LANE = 15

SAMPLE_BIT = 1 << 0
INGEST_BIT = 1 << 3
STROBE_BIT = 1 << 4
UNDERRUN_SHIFT = 8
OVERFLOW_SHIFT = 16

# Idle cycles before stopped lane clocks start again. The bench fails a must
# window of the stop that has not closed by the start, since an output
# written after it may find room.
START_MARGIN = 8

# Idle cycles after CORE_CLK starts again behind instants that the probe port
# kept while it was stopped. The sender keeps to its average rate, so that the
# core takes the instants it holds before more arrive.
RESTART_IDLE = 24

# Margin in instants, beyond the specification's 8, by which every segment
# reaches its queue ahead of its takeover.
SEGMENT_MARGIN = 6

# Instants a lane stays disabled before it is enabled again, so that no output
# of the old epoch is still on its way when the epoch mark is applied.
REENABLE_GAP = 40


class ScheduleError(Exception):
    pass


# BEAT ENCODING

def field(value, bits):
    return value & ((1 << bits) - 1)


def sample_beats(samples):
    words = [0, 0]
    for i, (real, imag) in enumerate(samples):
        words[i // 4] |= ((field(real, 12) << 12) | field(imag, 12)) << (24 * (i % 4))
    return [(0, words[0]), (1, words[1])]


def header(opcode, fields=0):
    return (2, (opcode << 92) | fields)


def delay_packet(delays):
    fields = 0
    for c, delay in enumerate(delays):
        fields |= field(delay, 10) << (10 * c)
    return [header(1, fields)]


def enable_packet(mask):
    return [header(2, mask)]


def clear_packet(mask=0):
    return [header(4, mask)]


def word_bits(named):
    """Bits of the status word that the clear-mask bits in `named` stand for."""
    return ((named >> 1 & 0xf) | (named & 1) << 4
            | (named >> CLEAR_UNDERRUN & 0xff) << UNDERRUN_SHIFT
            | (named >> CLEAR_LANE_OVERFLOW & 0xff) << OVERFLOW_SHIFT)


def pair_bits(pair):
    gain_real, gain_imag, slope_real, slope_imag = pair
    return ((field(gain_real, 12) << 36) | (field(gain_imag, 12) << 24)
            | (field(slope_real, 12) << 12) | field(slope_imag, 12))


def segment_packet(lane, length, pairs):
    beats = [header(3, (lane << 88) | field(length, 16))]
    for b in range(SEGMENT_BEATS):
        beats.append((3, pair_bits(pairs[2 * b]) | (pair_bits(pairs[2 * b + 1]) << 48)))
    return beats


# ONE RUN

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Convolver(clusters=CLUSTERS)
        self.rows = []
        self.events = []
        self.core_reset = True
        self.in_reset = True
        self.accept_from = 0
        self.fed = True
        self.pending = []
        self.credit = 0.0
        self.idle_credit = 0.0
        self.burst_slots = 4
        self.auto = set()
        self.lengths = (200, 320)
        self.threshold = 300
        self.gain_range = 300
        self.slope_range = 600
        self.filler = None
        self.strobe_error = 0
        self.lane_overflow = 0
        self.ingest_overflow = 0
        self.mask = 0xffffffff
        self.trace = []
        self.loose_lanes = 0
        self.stopped = set()
        self.instant_log = []
        self.model.reset()
        self.clear_lanes()

    # STREAM STATE KEPT BY THE GENERATOR

    def clear_lanes(self):
        self.instants = 0
        self.held = False
        self.enabled = 0
        self.enable_next = 0
        self.lane_end = [None] * LANES
        self.lane_queue = [[] for _ in range(LANES)]
        self.lane_flight = [[] for _ in range(LANES)]
        self.lane_disabled_at = [-REENABLE_GAP] * LANES
        self.lane_broken = [False] * LANES
        self.open_segment = None

    def run_out(self, k):
        if self.lane_end[k] is None:
            return None
        return self.lane_end[k] + sum(length for length, _ in self.lane_queue[k]) + sum(self.lane_flight[k])

    def instant_done(self):
        n = self.instants
        for k in range(LANES):
            bit = 1 << k
            if self.enable_next & bit and not self.enabled & bit:
                if n - self.lane_disabled_at[k] < REENABLE_GAP:
                    raise ScheduleError(f'{self.name}: lane {k} enabled again too soon at {n}')
                self.lane_end[k] = n + 9
                self.lane_broken[k] = False
            elif self.enabled & bit and not self.enable_next & bit:
                self.lane_end[k] = None
                self.lane_disabled_at[k] = n
        self.enabled = self.enable_next

        for k in range(LANES):
            if not self.enabled >> k & 1 or self.lane_end[k] != n:
                continue
            if self.lane_queue[k]:
                length, joined = self.lane_queue[k].pop(0)
                if joined > n - MIN_LENGTH - SEGMENT_MARGIN and not self.lane_broken[k]:
                    raise ScheduleError(f'{self.name}: lane {k} segment joined at {joined}, needed at {n}')
                self.lane_end[k] = n + length
            else:
                self.lane_broken[k] = True
                self.lane_end[k] = None
        self.instants += 1

    def track(self, kind, data):
        if kind == 0:
            self.held = True
        elif kind == 1:
            if self.held:
                self.instant_done()
            self.held = False
        elif kind == 2:
            self.open_segment = None
            opcode = data >> 92
            if opcode == 2:
                for k in range(LANES):
                    if data >> k & 1 and not self.enable_next >> k & 1:
                        self.mark(k)
                self.enable_next = data & 0xff
            elif opcode == 3:
                lane = data >> 88 & 7
                length = data & 0xffff
                room = len(self.lane_queue[lane]) < QUEUE_SEGMENTS
                self.open_segment = [lane, length, 0, length >= MIN_LENGTH and room]
            elif opcode == 4:
                named = cleared(data)
                if named & CLEAR_STROBE_ERROR:
                    self.strobe_error = 0
                if named & CLEAR_INGEST_OVERFLOW:
                    self.ingest_overflow = 0
                self.lane_overflow &= ~(named >> CLEAR_LANE_OVERFLOW)
        elif self.open_segment is not None:
            self.open_segment[2] += 1
            if self.open_segment[2] == SEGMENT_BEATS:
                lane, length, _, kept = self.open_segment
                self.open_segment = None
                if self.lane_flight[lane] and self.lane_flight[lane][0] == length:
                    self.lane_flight[lane].pop(0)
                if kept:
                    self.lane_queue[lane].append((length, self.instants))

    # STATUS TRACE

    def parse_bits(self):
        errors = self.model.errors
        return errors['sample_error'] | errors['packet_error'] << 1 | errors['segment_dropped'] << 2

    def window(self, bits, start, end, must=True, flags=0):
        """An end of None is the end of the run."""
        self.trace.append((max(start, 0), TRACE_OPEN, 0, bits))
        self.trace.append((end, TRACE_CLOSE, int(must) | flags, bits))

    def witness(self, instant):
        """A lane whose delivered output shows that `instant` was taken, and the
        index of that output, from a lane whose clock runs where there is one."""
        _, lengths, outputs = self.instant_log[instant]
        lanes = [k for k in range(LANES) if outputs >> k & 1]
        lanes.sort(key=lambda k: k in self.stopped)
        if not lanes:
            return NO_LANE << 28
        return lanes[0] << 28 | lengths[lanes[0]] - 1

    def due(self, bits, start, instant):
        """The bits may rise from row `start` and must have been seen high 9
        (underrun) or 24 (overflow) core edges after the bench sees that
        `instant` was taken."""
        row = self.instant_log[instant][0]
        self.window(bits, start, row, flags=BY_TAKE)
        self.trace.append((row, TRACE_SEEN, 0, self.witness(instant)))

    def log_instant(self, index, lengths):
        lanes = self.model.lanes
        n = self.model.instant - 1
        outputs = sum(1 << k for k in range(LANES)
                      if len(self.model.outputs[k]) == lengths[k] + 1 and self.model.outputs[k][-1][0] == 0)
        self.instant_log.append((index, [len(entries) for entries in self.model.outputs], outputs))

    def trace_beat(self, index, kind, data, parse, enables, underrun, instant, lengths):
        named = word_bits(cleared(data)) if kind == 2 and data >> 92 == 4 else 0
        if named or self.parse_bits() != parse:
            self.trace.append((index, TRACE_PARSE, 0, self.parse_bits() << 24 | named))
        if self.model.applied_mask != enables:
            self.trace.append((index, TRACE_ENABLE, 0, self.model.applied_mask))
        if self.model.instant == instant:
            return
        self.log_instant(index, lengths)
        n = self.model.instant - 1

        # A lane restarted at n ends the window of its later underruns.
        restarted = self.model.applied_mask & ~enables & self.loose_lanes
        if restarted:
            self.loose_lanes &= ~restarted
            self.trace.append((index, TRACE_CLOSE, BY_TAKE, restarted << UNDERRUN_SHIFT))
            self.trace.append((index, TRACE_SEEN, 0, self.witness(n)))

        risen = self.model.underrun & ~underrun
        if risen:
            self.due(risen << UNDERRUN_SHIFT, index, n)

        # A late segment took over, so later underruns of the lane may come at
        # any instant until it is restarted.
        loose = sum(1 << k for k, lane in enumerate(self.model.lanes) if lane.loose) & ~self.loose_lanes
        if loose:
            self.loose_lanes |= loose
            self.trace.append((index, TRACE_OPEN, 0, loose << UNDERRUN_SHIFT))

    def close_underruns(self):
        if self.loose_lanes:
            self.trace.append((len(self.rows), TRACE_CLOSE, 0, self.loose_lanes << UNDERRUN_SHIFT))
        self.loose_lanes = 0

    def loose_samples(self):
        """Beats that the ingest FIFO may drop follow, so the sample error may
        rise at any time from here."""
        self.trace.append((len(self.rows), TRACE_PARSE, OPTIONAL, (self.parse_bits() | SAMPLE_BIT) << 24))

    # CYCLES

    def event(self, code, argument=0, at=None, mask=0):
        self.events.append((len(self.rows) if at is None else at, code, argument | mask << 8))
        if code == LANE_CLOCK_STOP:
            self.stopped.add(argument)
        elif code == LANE_CLOCK_START:
            self.stopped.discard(argument)

    def mark(self, k, at=None):
        """The model starts lane k's next epoch at the next entry it appends."""
        self.event(EPOCH_MARK, k | len(self.model.outputs[k]) << 8, at=at)

    def check_status(self):
        """Compare the five single status bits now. Call it only after enough
        traffic for the last beats to have reached the parser."""
        word, _ = self.status()
        self.event(STATUS_CHECK, word & 0x1f, mask=0x1f)

    def cycle(self, beat=None):
        index = len(self.rows)
        valid = beat is not None
        kind, data = beat if valid else (0, 0)
        accepted = (valid and not self.core_reset and not self.in_reset
                    and index >= self.accept_from)
        if accepted and self.fed:
            before = (self.parse_bits(), self.model.applied_mask, self.model.underrun, self.model.instant,
                      [len(entries) for entries in self.model.outputs])
            self.track(kind, data)
            try:
                self.model.beat(kind, data)
            except AmbiguousSchedule as error:
                raise ScheduleError(f'{self.name}: cycle {index}: {error}') from error
            self.trace_beat(index, kind, data, *before)
        self.rows.append(data | kind << 96 | int(valid) << 98
                         | int(self.in_reset) << 99 | int(self.core_reset) << 100)
        return accepted

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def burst(self, beats):
        self.flush(self.burst_slots)
        for beat in beats:
            self.cycle(beat)

    def send(self, beats):
        self.pending.extend(beats)

    def samples(self):
        return [(self.random.randint(-2048, 2047), self.random.randint(-2048, 2047))
                for _ in range(8)]

    def slot(self):
        if not self.pending:
            self.refill()
        if self.pending:
            self.cycle(self.pending.pop(0))
        else:
            self.cycle()

    def traffic(self, instants, slots=0.5, idle=0):
        """Sample instants with `slots` packet slots per instant on average.
        Below half a slot, idle cycles make up the difference, so that the
        bus never carries more than two instants in five cycles, the core's
        own rate."""
        for _ in range(instants):
            self.credit += slots
            self.idle_credit += max(0.0, 0.5 - slots)
            count = int(self.credit)
            self.credit -= count
            pause = int(self.idle_credit)
            self.idle_credit -= pause
            places = sorted(self.random.randint(0, 2) for _ in range(count))
            first, second = sample_beats(self.samples())
            for place in range(3):
                for _ in range(places.count(place)):
                    self.slot()
                if place == 0:
                    self.cycle(first)
                elif place == 1:
                    self.cycle(second)
            self.idle(idle + pause)

    def flush(self, slots=0.5):
        auto, filler = self.auto, self.filler
        self.auto, self.filler = set(), None
        while self.pending:
            self.traffic(1, slots)
        self.auto, self.filler = auto, filler

    def until(self, instant, slots=0.5):
        while self.instants < instant:
            self.traffic(1, slots)

    # SEGMENTS

    def pairs(self, gain=None, slope=None):
        gain = self.gain_range if gain is None else gain
        slope = self.slope_range if slope is None else slope
        return [(self.random.randint(-gain, gain), self.random.randint(-gain, gain),
                 self.random.randint(-slope, slope), self.random.randint(-slope, slope))
                for _ in range(PAIRS)]

    def saturating_pairs(self):
        """Some gains start at full scale and ramp further out, so that the
        accumulators clamp at both ends."""
        pairs = self.pairs(gain=2047, slope=2047)
        for p in range(0, PAIRS, 4):
            pairs[p] = (2047, -2048, 2047, -2048)
            pairs[p + 2] = (-2048, 2047, -2048, 2047)
        return pairs

    def segment(self, lane, length, pairs=None):
        self.lane_flight[lane].append(length)
        return segment_packet(lane, length, pairs or self.pairs())

    def refill(self):
        needy = []
        for k in sorted(self.auto):
            end = self.run_out(k)
            if end is not None and len(self.lane_queue[k]) + len(self.lane_flight[k]) < 8:
                needy.append((end - self.instants, k))
        if needy:
            slack, k = min(needy)
            if slack < self.threshold:
                self.send(self.segment(k, self.random.randint(*self.lengths)))
                return
        if self.filler:
            self.send(self.filler())

    def delays_filler(self):
        # Delays stay below the instant count, so that outputs are seldom zero
        # and a resync can find its place.
        if self.random.random() < 0.5:
            return enable_packet(self.enable_next)
        top = max(0, min(1023, self.instants - 16))
        return delay_packet([self.random.randint(0, top) for _ in range(CLUSTERS)])

    # RESETS

    def junk(self):
        choice = self.random.randint(0, 3)
        if choice == 0:
            return delay_packet([self.random.randint(1, 1023) for _ in range(CLUSTERS)])[0]
        if choice == 1:
            return (self.random.randint(0, 1), self.random.getrandbits(96))
        if choice == 2:
            return enable_packet(self.random.getrandbits(8))[0]
        return (3, self.random.getrandbits(96))

    def release(self, first, lost=None):
        """Release the reset edge: three junk beats, a delay packet on the fourth
        edge, which must be dropped, and `first` from the fifth edge on. With
        `lost`, that beat goes on each of the first four edges instead."""
        early = [lost] * 4 if lost else [self.junk() for _ in range(3)]
        for beat in early[:3]:
            if self.cycle(beat):
                raise ScheduleError(f'{self.name}: beat accepted before the fifth edge')
        if self.cycle(early[3] if lost else delay_packet([5, 6, 7, 8])[0]):
            raise ScheduleError(f'{self.name}: beat accepted on the fourth edge')
        beats = list(first)
        if not self.cycle(beats[0]):
            raise ScheduleError(f'{self.name}: beat on the fifth edge not accepted')
        for beat in beats[1:]:
            self.cycle(beat)

    def power_up(self, first=None, clock_idle=False):
        """With `clock_idle`, CORE_CLK starts only after both resets are released,
        so the core reset acts first on its first edge."""
        if clock_idle:
            self.event(CORE_CLOCK_STOP, STOP_AT_ONCE)
        self.idle(2)
        for k in range(LANES):
            self.event(LANE_RESET_HIGH, k)
        for _ in range(6):
            self.cycle(self.junk())
        self.core_reset = False
        self.in_reset = False
        self.accept_from = len(self.rows) + 4
        if clock_idle:
            self.event(CORE_CLOCK_START, at=len(self.rows) + 6)
        self.release(first or sample_beats(self.samples()))

    def pulse_core_reset(self, cycles, first=None, stopped_lane=None, late_strobe=False,
                         clock_stop=False, restart=None, phase=0):
        """With `late_strobe`, the strobe comes one cycle late in the first period
        after the release, so that its bit is set before the first accepted beat
        is parsed. With `clock_stop`, CORE_CLK stops on the falling edge that the
        reset follows by `phase` times 10 ps, and starts again `restart` cycles
        after the fall, or two cycles after the beats of `first` when `restart`
        is None."""
        self.flush()
        if stopped_lane is not None:
            self.event(LANE_CLOCK_STOP, stopped_lane)
            self.cycle()
        fall = len(self.rows)
        if clock_stop:
            if phase:
                self.event(RESET_PHASE, phase)
            self.event(CORE_CLOCK_STOP, STOP_AT_ONCE)
            if restart is not None:
                if restart >= max(cycles, 20):
                    raise ScheduleError(f'{self.name}: CORE_CLK starts after the core reset is released')
                self.event(CORE_CLOCK_START, at=fall + restart)
        self.core_reset = True
        for k in range(LANES):
            self.mark(k, at=len(self.rows) + 16)
        self.close_underruns()
        self.trace.append((len(self.rows), TRACE_RESET, 0, 0))
        self.model.reset()
        self.instant_log = []
        self.clear_lanes()
        self.pending = []
        self.strobe_error = 0
        self.lane_overflow = 0
        self.ingest_overflow = 0
        if late_strobe:
            self.strobe(STROBE_LATE)
        for _ in range(max(cycles, 20)):
            self.cycle(self.junk())
        self.core_reset = False
        self.accept_from = len(self.rows) + 4
        if stopped_lane is not None:
            self.event(LANE_CLOCK_START, stopped_lane, at=len(self.rows) + 10)
        self.release(first or sample_beats(self.samples()))
        if clock_stop and restart is None:
            self.idle(2)
            self.event(CORE_CLOCK_START)
            self.idle(RESTART_IDLE)

    def pulse_in_reset(self, cycles, first=None, lost=None):
        """With `lost`, that beat is sent on every cycle of the reset and on the
        four edges after it, none of which takes a beat."""
        if self.pending:
            raise ScheduleError(f'{self.name}: packet beats still waiting at an IN_CLK reset')
        self.in_reset = True
        self.model.in_reset()
        self.trace.append((len(self.rows), TRACE_IN_RESET, 0, self.parse_bits() << 24))
        self.held = False
        self.open_segment = None
        for _ in range(cycles):
            if self.cycle(lost or self.junk()):
                raise ScheduleError(f'{self.name}: beat accepted in an IN_CLK reset')
        self.in_reset = False
        self.accept_from = len(self.rows) + 4
        self.release(first or sample_beats(self.samples()), lost)

    def stopped_in_reset(self, cycles, lane, later, start=0):
        """An IN_CLK reset of `cycles` cycles with every lane disabled and CORE_CLK
        stopped behind a take. The beats that the ingest FIFO and the parser held
        are lost, so the model does not see the traffic around the stop. Ten
        cycles after the release six instants follow, which the probe port keeps
        until CORE_CLK starts again, `start` 25 ps steps after a falling in_clk
        edge. `later` instants on, `lane` is enabled, and its cluster delays
        reach back to the first of the six instants, so that its outputs show
        them written to the history once and in order."""
        if self.enabled or self.enable_next:
            raise ScheduleError(f'{self.name}: CORE_CLK stopped with a lane enabled')
        self.send(delay_packet([15 + later, 13 + later, 11 + later, 9 + later]) + self.segment(lane, 120))
        self.flush()
        self.traffic(20)
        self.fed = False
        self.traffic(16)
        self.event(CORE_CLOCK_STOP, STOP_AFTER_TAKE)
        self.traffic(2)
        self.in_reset = True
        self.model.in_reset()
        self.trace.append((len(self.rows), TRACE_IN_RESET, 0, self.parse_bits() << 24))
        self.held = False
        self.open_segment = None
        for _ in range(cycles):
            if self.cycle(self.junk()):
                raise ScheduleError(f'{self.name}: beat accepted in an IN_CLK reset')
        self.in_reset = False
        self.accept_from = len(self.rows) + 4
        self.fed = True
        self.idle(10)
        self.traffic(6, slots=0)
        self.idle(4)
        self.event(CORE_CLOCK_START, start)
        self.idle(RESTART_IDLE)
        self.traffic(later)
        self.send(enable_packet(1 << lane))
        self.flush()
        self.auto.add(lane)

    def lane_reset(self, k, instants, stop_clock=False):
        """Reset lane k's output side for about `instants` lane cycles in
        traffic. The resync mark goes well ahead of the reset, because outputs
        already on their way through the ingest FIFO, the core and the output
        FIFO are lost too."""
        self.model.lane_resync(k)
        self.traffic(20)
        self.event(FIRST_OUTPUT, k)
        if stop_clock:
            self.event(LANE_CLOCK_STOP, k)
            self.traffic(1)
        self.event(LANE_RESET_LOW, k)
        self.traffic(instants)
        if stop_clock:
            self.event(LANE_CLOCK_START, k)
            self.traffic(4)
        self.event(LANE_RESET_HIGH, k)

    def stop_lane_clock(self, k, instants, lead=20, kept=False):
        self.model.lane_resync(k)
        self.traffic(lead)
        if not kept:
            self.stop_lane_clocks(1 << k, instants)
            return
        self.event(LANE_CLOCK_STOP, k)
        stopped = len(self.rows)
        self.traffic(instants)
        self.event(LANE_CLOCK_START, k)
        self.event(KEPT_CHECK, k)
        self.window(1 << (OVERFLOW_SHIFT + k), stopped, stopped, flags=BY_TAKE | BY_JUMP)
        self.lane_overflow |= 1 << k

    def stop_lane_clocks(self, lanes, instants):
        """Stop the clocks of `lanes` over `instants` instants. Each lane drops
        its output of the ninth instant taken after the stop at the latest, and
        every dropped output sets the bit on the 24th edge after the take of its
        instant. So the bits must be high 24 edges after the bench sees that
        ninth instant taken, and may rise no later than 24 edges after it sees
        the last one taken. The packet error is toggled behind each of the two
        instants, since its parse shows the take at once."""
        self.event_lanes(LANE_CLOCK_STOP, lanes)
        stopped = len(self.rows)
        first = self.model.instant
        after = []
        while len(after) < OUTPUT_DEPTH + 1:
            self.traffic(1)
            after = [n for n in range(first, self.model.instant) if self.instant_log[n][0] > stopped]
        if len(after) > instants:
            raise ScheduleError(f'{self.name}: {len(after)} instants to fill the output FIFOs, {instants} wanted')
        self.due(lanes << OVERFLOW_SHIFT, stopped, after[OUTPUT_DEPTH])
        self.toggle_packet_error()
        self.traffic(instants - len(after))
        last = self.model.instant - 1
        row = self.instant_log[last][0]
        self.window(lanes << OVERFLOW_SHIFT, stopped, row, must=False, flags=BY_TAKE)
        self.trace.append((row, TRACE_SEEN, 0, self.witness(last)))
        self.toggle_packet_error()
        self.idle(START_MARGIN)
        self.event_lanes(LANE_CLOCK_START, lanes)
        self.lane_overflow |= lanes

    def toggle_packet_error(self):
        beats = [header(7)] + clear_packet(CLEAR_PACKET_ERROR)
        if self.parse_bits() & 2:
            beats.reverse()
        for beat in beats:
            self.cycle(beat)

    def event_lanes(self, code, lanes):
        for k in range(LANES):
            if lanes >> k & 1:
                self.event(code, k)

    def strobe(self, mode):
        """The bench places the strobes and checks their bit itself."""
        self.event(STROBE_MODE, mode)
        if mode in (STROBE_EARLY, STROBE_LATE, STROBE_TWICE, STROBE_HOLD):
            self.strobe_error = 1

    # START LEVELS

    def group(self, instants, fillers):
        """Sample instants and then filler beats back to back, after an idle
        bus. Fillers write the enables again, which changes nothing."""
        for _ in range(instants):
            for beat in sample_beats(self.samples()):
                self.cycle(beat)
        for _ in range(fillers):
            self.cycle(enable_packet(self.enable_next)[0])

    def delivered(self, lanes, counts=None):
        """Lane k must have delivered exactly its first counts[k] entries, by
        default all that the model holds, since the model runs in stream order."""
        for k in lanes:
            count = len(self.model.outputs[k]) if counts is None else counts[k]
            self.event(DELIVERED_CHECK, k | count << 8)

    def start_lanes(self, lanes, first_lengths):
        """Queue a first segment for each lane, then enable them together."""
        mask = self.enable_next
        for k, length in zip(lanes, first_lengths):
            self.send(self.segment(k, length))
            mask |= 1 << k
        self.flush(slots=4)
        self.traffic(SEGMENT_MARGIN, slots=0)
        self.send(enable_packet(mask))
        self.flush(slots=4)

    # OUTPUT

    def status(self):
        status = self.model.status
        word = (status.get('sample_error', 0) | status.get('packet_error', 0) << 1
                | status.get('segment_dropped', 0) << 2 | self.ingest_overflow << 3
                | self.strobe_error << 4 | (status.get('underrun', 0) & 0xff) << 8
                | (self.lane_overflow & 0xff) << 16
                | (status.get('lane_enabled', self.enabled) & 0xff) << 24)
        return word, self.mask & ~(self.model.underrun_either << UNDERRUN_SHIFT)

    def finish(self, directory):
        if self.fed:
            self.flush()
            self.traffic(4)
        self.idle(80)
        self.event(RUN_END)
        end = len(self.rows)
        self.close_underruns()
        self.idle(2)
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, 'stimulus.hex'), 'w') as out:
            out.writelines(f'{row:026x}\n' for row in self.rows)
        with open(os.path.join(path, 'events.hex'), 'w') as out:
            for cycle, code, argument in sorted(self.events, key=lambda e: e[0]):
                out.write(f'{cycle | code << 32 | argument << 40:016x}\n')
        for k in range(LANES):
            entries = self.model.outputs[k]
            with open(os.path.join(path, f'lane{k}.hex'), 'w') as out:
                out.write(f'{len(entries):09x}\n')
                out.writelines(f'{tag << 32 | value:09x}\n' for tag, value in entries)
        word, mask = self.status()
        with open(os.path.join(path, 'status.hex'), 'w') as out:
            out.write(f'{word:08x}\n{mask:08x}\n')
        os.makedirs(os.path.join(directory, 'status'), exist_ok=True)
        entries = sorted(((end if row is None else min(row, end), kind, flags, value)
                          for row, kind, flags, value in self.trace),
                         key=lambda entry: entry[0])
        with open(os.path.join(directory, 'status', f'{self.name}.hex'), 'w') as out:
            out.writelines(f'{kind << 60 | flags << 56 | row << 32 | value:016x}\n'
                           for row, kind, flags, value in entries)
        checked = sum(1 for k in range(LANES) for tag, _ in self.model.outputs[k] if tag == 0)
        print(f'{self.name}: {len(self.rows)} cycles, {checked} outputs, status {word:08x}/{mask:08x}')


# RUNS

def workload():
    case = Case('workload', 1)
    case.power_up()
    case.filler = case.delays_filler
    case.start_lanes(range(LANES), [120 + 40 * k for k in range(LANES)])
    case.auto = set(range(LANES))
    case.lengths = (280, 340)
    case.threshold = 420
    case.traffic(300)
    case.event(MEASURE_START)
    case.traffic(1000)
    case.event(MEASURE_END)
    case.traffic(20)
    return case


def disabled():
    case = Case('disabled', 2)
    case.power_up()
    case.filler = case.delays_filler
    case.start_lanes([2, 5], [60, 90])
    case.auto = {2, 5}
    case.lengths = (40, 120)
    case.threshold = 150
    case.traffic(500)
    return case


def resets():
    case = Case('resets', 3)
    case.power_up()
    case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
    case.auto = set(range(LANES))
    case.lengths = (280, 360)
    case.threshold = 420
    case.traffic(60)

    # lane resets alone, each lane at its own clock phase and with the
    # assertion moved by a cycle or two, then one with its clock stopped
    sweep = [(1, 8 + shift, shift) for shift in range(10)]
    for k, instants, shift in sweep + [(0, 8, 1), (2, 20, 2), (4, 10, 1), (6, 15, 2), (7, 9, 0)]:
        case.idle(shift)
        case.lane_reset(k, instants)
        case.traffic(30)
    case.lane_reset(3, 30, stop_clock=True)
    case.traffic(60)

    # IN_CLK reset in mid-packet: samples stop first so that the ingest FIFO
    # holds nothing but payload of the open segment when the reset arrives
    case.check_status()
    case.flush()
    auto, case.auto = case.auto, set()
    case.traffic(2)
    case.cycle(header(3, 4 << 88 | 100))
    case.idle(4)
    for _ in range(SEGMENT_BEATS - 4):
        case.cycle((3, case.random.getrandbits(96)))
    case.idle(6)
    case.pulse_in_reset(12)
    case.auto = auto
    case.traffic(40)
    case.check_status()
    case.traffic(40)

    # core reset in traffic, lane 5 clock stopped through it
    case.flush()
    case.pulse_core_reset(24, stopped_lane=5)
    case.traffic(16)
    case.check_status()
    case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
    case.traffic(80)

    # two more core resets in traffic, released at other phases
    for shift in (1, 3):
        case.idle(shift)
        case.pulse_core_reset(20 + shift)
        case.traffic(16)
        case.check_status()
        case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
        case.traffic(80)
    return case


def stopped_core_resets(case):
    """Core resets in traffic, each falling between two core edges, at 100,
    200 and 300 ps after the falling one, where CORE_CLK stops for 31 cycles
    (100.9 ns) and then runs again before the release."""
    for phase in (10, 20, 30):
        case.traffic(20)
        case.pulse_core_reset(40, clock_stop=True, restart=31, phase=phase)
        case.traffic(16)
        case.check_status()
        case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
        case.traffic(60)


def released_core_resets(case):
    """Core resets of 22, 40 and 60 cycles (71.6, 130.2 and 195.3 ns) with
    CORE_CLK stopped from the fall, released before it runs again. Six instants
    are sent once the probe port opens, and the delays set after them reach
    back to the first of them when the lanes' first segments take over."""
    for low, phase in ((22, 5), (40, 15), (60, 35)):
        case.traffic(20)
        first = [beat for _ in range(6) for beat in sample_beats(case.samples())]
        case.pulse_core_reset(low, first=first, clock_stop=True, phase=phase)
        case.traffic(4)
        case.check_status()
        case.send(delay_packet([40, 41, 42, 43]))
        case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
        case.traffic(60)


def stopped_in_resets(case):
    """IN_CLK resets of 11, 19 and 30 cycles (35.8, 61.8 and 97.7 ns) with
    CORE_CLK stopped, each with every lane disabled, and a lane enabled 0, 30
    or 100 instants after the restart. The restart moves by 250 ps from one
    reset to the next, over a whole in_clk period, because whether the probe
    port sees the read side's reset depends on that phase."""
    case.flush()
    case.auto = set()
    case.send(enable_packet(0))
    case.flush()
    case.traffic(REENABLE_GAP)
    for index, start in enumerate(range(0, 130, 10)):
        cycles = (11, 19, 30)[index % 3]
        later = (0, 30, 100)[index % 3]
        lane = (1 + 3 * index) % LANES
        case.stopped_in_reset(cycles, lane, later, start)
        case.traffic(40)
        case.flush()
        case.auto = set()
        case.send(enable_packet(0))
        case.flush()
        case.traffic(20)
        case.check_status()


def delays():
    case = Case('delays', 4)
    case.power_up(delay_packet([0, 1023, 1, 1022]) + sample_beats(case.samples()))
    case.start_lanes([0, 3, 6], [100, 140, 180])
    case.auto = {0, 3, 6}
    case.lengths = (150, 300)
    case.threshold = 250
    case.until(1040)
    case.traffic(20)

    # changes in traffic, some between the two sample beats of an instant
    for delays in ([0, 1023, 1023, 0], [17, 0, 512, 1023], [1, 2, 3, 4], [1023, 800, 0, 60]):
        case.flush()
        first, second = sample_beats(case.samples())
        case.burst([first] + delay_packet(delays) + [second])
        case.traffic(25)

    # history written before a core reset must read as zero after it
    case.flush()
    case.pulse_core_reset(24, first=delay_packet([1023, 3, 700, 2]) + sample_beats(case.samples()))
    case.start_lanes([0, 3, 6], [100, 150, 200])
    case.traffic(120)
    return case


def segments():
    case = Case('segments', 5)
    case.power_up(delay_packet([0, 3, 17, 200]) + sample_beats(case.samples()))

    # short segments back to back on lanes 0 and 1, queued ahead of the enable
    for length in [8, 9, 8, 10, 8, 12, 8, 9, 11]:
        case.burst(case.segment(0, length, case.pairs(slope=2047)))
    for length in [8, 16, 8, 13, 8]:
        case.burst(case.segment(1, length, case.pairs(gain=2047, slope=2047)))
    case.burst(case.segment(1, 12, case.saturating_pairs()))
    case.burst(case.segment(2, 30) + case.segment(3, 40))
    case.traffic(SEGMENT_MARGIN + 2)
    case.burst(enable_packet(0b1111))
    case.auto = {0, 1, 2, 3}
    case.lengths = (30, 80)
    case.threshold = 150
    case.traffic(120, slots=2)

    # dropped segments: short length, header inside a segment, then a good one
    case.flush(slots=2)
    case.burst(segment_packet(2, 5, case.pairs()))
    case.traffic(20)
    case.check_status()
    case.burst(clear_packet())
    case.burst(segment_packet(2, 50, case.pairs())[:8] + delay_packet([0, 3, 17, 9]))
    case.traffic(20, slots=2)
    case.check_status()
    case.burst(clear_packet())
    case.traffic(20, slots=2)

    # queue full on lane 7, disabled: ten segments fit and the eleventh is dropped
    case.flush(slots=2)
    for index in range(QUEUE_SEGMENTS + 1):
        case.burst(case.segment(7, 20 + index))
        case.traffic(1)
        if index == QUEUE_SEGMENTS - 1:
            case.traffic(20)
            case.check_status()
    case.lane_flight[7] = []
    case.traffic(30, slots=2)
    case.check_status()
    case.burst(clear_packet())
    case.traffic(20, slots=2)

    # IN_CLK reset while lane 3's segment is open
    case.flush(slots=2)
    case.check_status()
    auto, case.auto = case.auto, set()
    case.traffic(2)
    case.cycle(header(3, 3 << 88 | 40))
    for _ in range(6):
        case.cycle((3, case.random.getrandbits(96)))
    case.idle(12)
    case.pulse_in_reset(10)
    case.auto = auto
    case.traffic(30, slots=2)
    case.check_status()
    case.traffic(30, slots=2)

    # lane 7 runs through the queue it was given
    case.flush(slots=2)
    case.burst(enable_packet(0b10001111))
    case.auto.add(7)
    case.traffic(40, slots=2)

    # packet and sample errors, cleared, then packet errors again
    case.flush(slots=2)
    case.burst([(3, 1), header(7), header(15)])
    case.traffic(20)
    case.check_status()
    first, second = sample_beats(case.samples())
    case.burst([second, first, first, second])
    case.traffic(20)
    case.check_status()
    case.burst(clear_packet())
    case.traffic(20)
    case.check_status()
    case.burst([(3, 2), header(0)])
    case.traffic(20, slots=2)
    case.check_status()
    case.burst(segment_packet(3, 7, case.pairs()))
    case.traffic(20, slots=2)
    case.check_status()

    # underrun on lane 2: its queue runs dry, a late segment follows, and a
    # restart brings the lane back under check
    case.auto = {0, 1, 3, 7}
    dry = case.run_out(2)
    case.until(dry + 12, slots=2)
    case.flush(slots=2)
    case.send(case.segment(2, 8))
    case.flush(slots=2)
    case.lane_flight[2] = []
    case.lane_queue[2] = []
    case.traffic(30, slots=2)
    case.burst(enable_packet(0b10001011))
    case.traffic(REENABLE_GAP + 2, slots=2)
    case.send(case.segment(2, 30))
    case.flush(slots=2)
    case.traffic(SEGMENT_MARGIN, slots=0)
    case.burst(enable_packet(0b10001111))
    case.auto = {0, 1, 2, 3, 7}
    case.traffic(80, slots=2)

    # a staged segment holds its queue space until it takes over: lanes 4 and
    # 5 each get two segments back to back with the staging file empty, so
    # that the transfer of the first meets the queue writes of the second,
    # then eight more, and the next one no longer fits
    case.flush(slots=2)
    case.burst(clear_packet())
    case.start_lanes([4, 5], [300, 300])
    case.traffic(12, slots=2)
    for k in (4, 5):
        case.burst(case.segment(k, 20) + case.segment(k, 20))
        case.traffic(2, slots=2)
    for _ in range(QUEUE_SEGMENTS - 2):
        for k in (4, 5):
            case.burst(case.segment(k, 20))
        case.traffic(1, slots=2)
    case.traffic(20, slots=2)
    case.check_status()
    for k in (4, 5):
        case.burst(case.segment(k, 20))
        case.lane_flight[k] = []
        case.traffic(20, slots=2)
        case.check_status()
        case.burst(clear_packet())
    case.burst(enable_packet(0b10001111))
    case.traffic(20, slots=2)
    case.auto = set()
    return case


def enables():
    case = Case('enables', 6)
    case.power_up()
    case.filler = case.delays_filler
    case.start_lanes([0, 1, 2, 3], [100, 50, 20, 70])
    case.auto = {0, 1, 2, 3}
    case.lengths = (80, 140)
    case.threshold = 200
    case.traffic(60, slots=2)

    # lane 1 off in mid-period, segments keep joining its queue
    case.flush(slots=2)
    first, second = sample_beats(case.samples())
    case.burst([first] + enable_packet(0b1101) + [second])
    case.send(case.segment(1, 24))
    case.traffic(REENABLE_GAP + 5, slots=2)
    case.flush(slots=2)
    case.burst(enable_packet(0b1111))
    case.traffic(60, slots=2)

    # lane 2 off one instant after a takeover, while the next segment is on
    # its way to the lane
    case.flush(slots=2)
    takeover = case.lane_end[2]
    case.until(takeover + 1, slots=0)
    case.burst(enable_packet(0b1011))
    case.traffic(REENABLE_GAP + 5, slots=2)
    case.burst(enable_packet(0b1111))
    case.auto.add(2)
    case.traffic(60, slots=2)

    # lanes 4 to 7 join in traffic, the same enables written again
    case.flush(slots=2)
    case.auto = set(range(LANES))
    case.start_lanes([4, 5, 6, 7], [80, 100, 120, 140])
    case.burst(enable_packet(0xff) + enable_packet(0xff))
    case.traffic(60, slots=2)

    # several lanes off and on again with segments waiting
    case.flush(slots=2)
    case.burst(enable_packet(0b01010101))
    case.traffic(REENABLE_GAP + 5, slots=2)
    case.flush(slots=2)
    case.burst(enable_packet(0xff))
    case.traffic(80, slots=2)
    case.auto = set()
    case.flush(slots=2)
    case.burst(enable_packet(0b00001111))
    case.traffic(20, slots=2)
    return case


def strobe():
    case = Case('strobe', 7)
    case.power_up()
    case.start_lanes([0, 4], [60, 60])
    case.auto = {0, 4}
    case.lengths = (40, 80)
    case.threshold = 100
    case.traffic(40, slots=2)
    case.check_status()

    case.strobe(STROBE_EARLY)
    case.traffic(30, slots=2)
    case.check_status()
    case.flush(slots=2)
    case.burst(clear_packet())
    case.strobe_error = 0
    case.traffic(30, slots=2)
    case.check_status()

    case.strobe(STROBE_MISSING)
    case.traffic(60, slots=2)
    case.check_status()
    case.strobe(STROBE_IN_PHASE)
    case.traffic(30, slots=2)
    case.check_status()

    case.strobe(STROBE_LATE)
    case.traffic(30, slots=2)
    case.check_status()
    case.traffic(30, slots=2)

    # a second strobe in the idle cycles that the first one added
    case.strobe(STROBE_TWICE)
    case.traffic(30, slots=2)
    case.check_status()
    case.flush(slots=2)
    case.burst(clear_packet())
    case.strobe_error = 0
    case.traffic(30, slots=2)
    case.check_status()
    return case


def fifos():
    case = Case('fifos', 8)
    case.power_up()
    case.filler = case.delays_filler
    case.start_lanes(range(LANES), [100 + 40 * k for k in range(LANES)])
    case.auto = set(range(LANES))
    case.lengths = (400, 600)
    case.threshold = 500
    case.traffic(60)

    # output FIFO overflow on every lane, three times, so that the read
    # pointer stops at different places
    for turn in range(3):
        for k in range(LANES):
            case.stop_lane_clock(k, 14, lead=6, kept=True)
            case.traffic(turn + k % 3)
    case.traffic(40)

    # underflow: slow input, and single instants that leave one output waiting
    case.traffic(40, idle=3)
    for gap in (6, 9, 14, 30):
        case.traffic(1)
        case.idle(gap)
    case.traffic(40)

    # start levels after an empty period: two instants and four fillers are
    # taken and both outputs delivered, two instants alone are not taken
    lanes = range(LANES)
    case.flush()
    case.traffic(4)
    case.idle(60)
    case.group(2, 4)
    case.idle(60)
    case.delivered(lanes)
    before = [len(case.model.outputs[k]) for k in lanes]
    case.group(2, 0)
    case.idle(60)
    case.delivered(lanes, before)
    case.group(0, 4)
    case.idle(60)
    case.delivered(lanes)

    # lane resets released with the lane clocks stopped: one output reaches
    # each FIFO before the clocks run again, and waits there for a second
    for k in lanes:
        case.event(LANE_CLOCK_STOP, k)
    case.idle(4)
    for k in lanes:
        case.event(LANE_RESET_LOW, k)
    case.idle(8)
    for k in lanes:
        case.event(LANE_RESET_HIGH, k)
    case.idle(8)
    before = [len(case.model.outputs[k]) for k in lanes]
    case.group(1, 6)
    case.idle(40)
    for k in lanes:
        case.event(LANE_CLOCK_START, k)
    case.idle(60)
    case.delivered(lanes, before)
    case.group(1, 6)
    case.idle(60)
    case.delivered(lanes)
    case.traffic(40)

    # ingest overflow: sample beats on every cycle, the last thing in the run
    case.flush()
    case.model.unchecked_all()
    case.fed = False
    case.loose_samples()
    case.window(INGEST_BIT, len(case.rows), None)
    for _ in range(160):
        case.burst(sample_beats(case.samples()))
    word, _ = case.status()
    case.ingest_overflow = 1
    case.mask &= ~(1 | (~word & 0xff00))
    return case


def written(case, k):
    """Outputs that lane k has written since its partition reset. In a run
    without lane resets all of them are checked entries after its last epoch
    start."""
    entries = case.model.outputs[k]
    last_epoch = max(i for i, (tag, _) in enumerate(entries) if tag == 1)
    return len(entries) - last_epoch - 1


def full():
    case = Case('full', 9)
    case.power_up()
    case.start_lanes(range(LANES), [200 + 20 * k for k in range(LANES)])
    case.traffic(20)

    # Each output FIFO is filled to exactly its depth with its clock stopped,
    # and the clock is started again. No output meets a full FIFO, so all of
    # them are delivered and no overflow is flagged. The write pointer starts
    # the first fill at 0 and the second at 12, across its wrap.
    lanes = range(LANES)
    for start in (0, OUTPUT_DEPTH + OUTPUT_DEPTH // 2):
        case.flush()
        case.traffic((start - written(case, 0) - 2) % (2 * OUTPUT_DEPTH))
        case.idle(60)

        # two instants after an idle bus leave every FIFO empty
        case.group(2, 4)
        case.idle(60)
        case.delivered(lanes)

        for k in lanes:
            case.event(LANE_CLOCK_STOP, k)
        case.idle(4)
        case.group(OUTPUT_DEPTH, 0)
        case.idle(100)
        for k in lanes:
            case.event(LANE_CLOCK_START, k)
        case.idle(60)
        case.delivered(lanes)
    case.traffic(20)
    return case


def restart():
    case = Case('restart', 10)
    case.power_up(clock_idle=True)
    case.filler = case.delays_filler
    case.start_lanes([0, 1, 2, 3], [40, 60, 80, 100])
    case.auto = {0, 1, 2, 3}
    case.lengths = (40, 80)
    case.threshold = 150
    case.traffic(60, slots=2)

    def disable_after_takeover(after):
        # The idle bus empties a period, so that the core starts again with
        # eight beats in hand and takes the instants around the disable nine
        # cycles apart.
        case.flush(slots=2)
        case.idle(20)
        case.traffic(6, slots=0)
        case.until(case.lane_end[0] + after, slots=0)
        case.burst(enable_packet(0b1110))
        case.traffic(4, slots=0)

    def enable_again():
        case.flush(slots=2)
        case.burst(enable_packet(0b1111))
        case.traffic(60, slots=2)

    # Lane 0 off one instant after a takeover. The top reads traj_ready until
    # the gate closes, so the segment that took over is still freed and not
    # sent again after the enable. Another segment joins the queue while the
    # lane is off.
    disable_after_takeover(1)
    case.send(case.segment(0, 30))
    case.traffic(REENABLE_GAP, slots=2)
    enable_again()

    # Lane 0 off just after its output FIFO has filled with the lane clock
    # stopped. The gate stays open until the lane has written its output of
    # the instant before the disable, which meets the full FIFO. Whether that
    # output sets the overflow bit is left open by the interface, so the bit
    # may rise on the 15th edge after the take of that instant, and the final
    # word leaves it out. The FIFO is empty at the stop, so no earlier output
    # can overflow. Instants come back to back, so that the last two takes
    # are nine cycles apart.
    case.flush(slots=2)
    case.idle(60)
    case.group(2, 4)
    case.idle(60)
    case.delivered([0])
    case.event(LANE_CLOCK_STOP, 0)
    case.idle(4)
    case.group(OUTPUT_DEPTH + 1, 0)
    full = case.model.instant - 1
    case.burst(enable_packet(0b1110))
    case.traffic(10, slots=0)
    case.lane_overflow |= 1
    case.mask &= ~(1 << OVERFLOW_SHIFT)
    case.event(LANE_CLOCK_START, 0)
    row = case.instant_log[full][0]
    case.window(1 << OVERFLOW_SHIFT, row, row, must=False, flags=BY_TAKE)
    case.trace.append((row, TRACE_SEEN, 0, case.witness(full)))
    case.traffic(REENABLE_GAP, slots=2)
    enable_again()

    # Lane 0 off while its next segment is on its way to the lane, at the
    # takeover that would have used it, and with it staged. Each time the
    # segment is sent again whole after the enable.
    for after in (2, 0, 8):
        disable_after_takeover(after)
        case.traffic(REENABLE_GAP, slots=2)
        enable_again()

    # lane 0 off between the two sample beats of an instant
    case.flush(slots=2)
    first, second = sample_beats(case.samples())
    case.burst([first] + enable_packet(0b1110) + [second])
    case.traffic(REENABLE_GAP + 4, slots=2)
    enable_again()

    # resets with CORE_CLK stopped, every lane in traffic
    case.flush(slots=2)
    case.filler = None
    case.lengths = (280, 360)
    case.threshold = 420
    case.auto = set(range(LANES))
    stopped_core_resets(case)
    released_core_resets(case)
    stopped_in_resets(case)
    return case


def clear_mask():
    case = Case('clear_mask', 11)
    case.power_up()
    case.traffic(20)

    def clear(mask):
        case.burst(clear_packet(mask))
        case.traffic(10)
        case.check_status()

    def overflow_ingest():
        # Sample beats back to back outrun the core, which drops some of them at
        # the full ingest FIFO. Which ones depends on timing, so the model is not
        # fed. With every lane disabled and all delays 0 nothing but the sample
        # error can show the loss, and the next instant starts with two type-0
        # beats in case a lone one was left held.
        if case.enabled or case.enable_next:
            raise ScheduleError(f'{case.name}: ingest overflow with a lane enabled')
        case.flush()
        case.fed = False
        case.loose_samples()
        start = len(case.rows)
        for _ in range(60):
            for beat in sample_beats(case.samples()):
                case.cycle(beat)
        case.window(INGEST_BIT, start, len(case.rows) - 1, flags=BY_EDGES)
        case.fed = True
        case.ingest_overflow = 1
        case.idle(60)
        first, second = sample_beats(case.samples())
        case.burst([first, first, second])

    def set_global(bit):
        if bit == CLEAR_STROBE_ERROR:
            case.strobe(STROBE_EARLY)
        elif bit == CLEAR_SAMPLE_ERROR:
            case.burst(sample_beats(case.samples())[1:])
        elif bit == CLEAR_PACKET_ERROR:
            case.burst([header(7)])
        elif bit == CLEAR_SEGMENT_DROPPED:
            case.burst(segment_packet(0, 5, case.pairs()))
        else:
            overflow_ingest()
        case.traffic(10)

    def set_globals():
        for bit in (CLEAR_INGEST_OVERFLOW, CLEAR_STROBE_ERROR, CLEAR_SAMPLE_ERROR,
                    CLEAR_PACKET_ERROR, CLEAR_SEGMENT_DROPPED):
            set_global(bit)
        case.check_status()

    def interrupted(mask):
        case.burst(segment_packet(0, 50, case.pairs())[:4] + clear_packet(mask))
        case.traffic(10)
        case.check_status()

    # a clear in the first accepted beat after a core reset
    for mask in (CLEAR_SAMPLE_ERROR, CLEAR_STROBE_ERROR):
        first = clear_packet(mask) + sample_beats(case.samples())
        case.pulse_core_reset(24, first=first, late_strobe=True)
        case.traffic(10)
        case.check_status()

    # a clear in the first accepted beat after an IN_CLK reset, which dropped
    # an open segment
    case.strobe(STROBE_EARLY)
    case.burst([header(7)] + sample_beats(case.samples())[1:])
    case.traffic(10)
    case.check_status()
    case.cycle(header(3, 40))
    for _ in range(6):
        case.cycle((3, case.random.getrandbits(96)))
    case.idle(32)
    case.pulse_in_reset(10, first=clear_packet(CLEAR_SEGMENT_DROPPED | CLEAR_PACKET_ERROR)
                        + sample_beats(case.samples()))
    case.traffic(10)
    case.check_status()

    # Clears sent while the IN_CLK reset is held and on the four edges after
    # it are lost, so the five single bits stay set.
    set_globals()
    case.idle(32)
    case.pulse_in_reset(10, lost=clear_packet()[0])
    case.traffic(10)
    case.check_status()
    clear(0)

    # each single bit cleared alone with the other four set, after a clear
    # that names every lane bit and none of them
    set_globals()
    clear(0xffff << CLEAR_UNDERRUN)
    for bit in (CLEAR_STROBE_ERROR, CLEAR_SAMPLE_ERROR, CLEAR_PACKET_ERROR, CLEAR_SEGMENT_DROPPED):
        clear(bit)
        set_global(bit)
        case.check_status()
    clear(CLEAR_INGEST_OVERFLOW)

    # zero mask, full mask, a zero mask under unnamed header bits, and a mask
    # under unnamed header bits
    junk = case.random.getrandbits(71) << 21 | 1 << 91
    for mask in (0, CLEAR_ALL, junk):
        set_globals()
        clear(mask)
    set_globals()
    clear(junk | CLEAR_PACKET_ERROR)

    # A header in an open segment drops it in the cycle in which the header is
    # parsed. The clear keeps that drop whether it names the bit or not.
    clear(CLEAR_SEGMENT_DROPPED)
    set_global(CLEAR_PACKET_ERROR)
    interrupted(CLEAR_PACKET_ERROR)
    interrupted(CLEAR_SEGMENT_DROPPED | CLEAR_SAMPLE_ERROR)
    set_global(CLEAR_SAMPLE_ERROR)
    interrupted(0)

    # Error beats right before and right after a clear. They queue behind a
    # complete instant, which holds the parser until the core takes it, so
    # that the three packet beats are parsed back to back.
    def beside(before, mask, after):
        first, second = sample_beats(case.samples())
        case.burst([first, second] + before + clear_packet(mask) + after)
        case.traffic(10)
        case.check_status()

    lone = sample_beats(case.samples())[1]
    beside([header(7)], CLEAR_PACKET_ERROR, [])
    beside([], CLEAR_PACKET_ERROR, [header(7)])
    beside([lone], CLEAR_SAMPLE_ERROR | CLEAR_PACKET_ERROR, [])
    beside([], CLEAR_SAMPLE_ERROR, [lone])
    beside([header(7)], CLEAR_PACKET_ERROR | CLEAR_SAMPLE_ERROR, [lone])

    # A clear dropped at a full ingest FIFO clears nothing. Strobes on every
    # core edge keep the next slot 0 nine cycles away, so the sequencer takes
    # no instant and the parser stops at the complete instant that follows.
    # The FIFO keeps the next 17 beats, the 18th is the first dropped, and the
    # clear comes eight beats after it. The fillers write the enables again,
    # so their loss or keeping changes nothing. Seven fillers behind the last
    # instant of the traffic get it taken even after an empty period, so
    # that no earlier instant is still held when the strobes start.
    clear(0)
    for bit in (CLEAR_SAMPLE_ERROR, CLEAR_PACKET_ERROR, CLEAR_SEGMENT_DROPPED):
        set_global(bit)
    case.flush()
    for _ in range(7):
        case.cycle(enable_packet(case.enable_next)[0])
    case.idle(12)
    case.strobe(STROBE_HOLD)
    case.idle(12)
    for beat in sample_beats(case.samples()):
        case.cycle(beat)
    case.fed = False
    filler = enable_packet(case.enable_next)[0]
    filled = len(case.rows)
    case.trace.append((filled + HELD_BEATS, TRACE_DROP, 0, INGEST_BIT))
    for _ in range(HELD_BEATS + 8):
        case.cycle(filler)
    case.cycle(clear_packet(CLEAR_ALL)[0])
    for _ in range(8):
        case.cycle(filler)
    case.fed = True
    case.idle(4)
    case.strobe(STROBE_IN_PHASE)
    case.ingest_overflow = 1
    case.idle(40)
    case.traffic(10)
    case.check_status()
    clear(0)

    # Lane 7's two lane bits are cleared by a zero mask and never set again,
    # so the final word shows whether a zero mask reaches both lane fields.
    case.start_lanes([7], [30])
    underrun = case.model.lanes[7].start + START_LENGTH + 30
    case.stop_lane_clock(7, 14, lead=6)
    case.idle(30)
    case.until(underrun + 8)
    clear(0)
    case.burst(enable_packet(0))
    case.traffic(10)

    # The other lane bits are set one at a time, with the five single bits set
    # throughout. Lane 0's two bits stay set to the end, and each clear after
    # one of them names every lane bit that is clear at the time but lane 7's.
    # Each of the twelve bits that follow is cleared alone before the next one
    # is set. The final word thus shows a mask bit that misses its own bit or
    # clears another, and a clear that reaches beyond its mask.
    set_globals()
    lengths = [16] + [66 + 16 * k for k in range(6)]
    case.start_lanes(range(7), lengths)
    underruns = [case.model.lanes[k].start + START_LENGTH + lengths[k] for k in range(7)]
    fields = 0x7f7f << CLEAR_UNDERRUN

    def lane_bits():
        return case.model.underrun << CLEAR_UNDERRUN | case.lane_overflow << CLEAR_LANE_OVERFLOW

    def set_underrun(k):
        case.until(underruns[k] + 8)
        if not lane_bits() >> (CLEAR_UNDERRUN + k) & 1:
            raise ScheduleError(f'{case.name}: lane {k} did not underrun at {underruns[k]}')

    def set_overflow(k):
        if any(case.instants <= u < case.instants + 30 for u in underruns):
            raise ScheduleError(f'{case.name}: lane {k} overflow meets an underrun')
        case.stop_lane_clock(k, 14, lead=6)
        case.idle(30)

    set_underrun(0)
    clear(fields & ~lane_bits())
    set_overflow(0)
    clear(fields & ~lane_bits())
    for k in range(1, 7):
        set_underrun(k)
        clear(1 << (CLEAR_UNDERRUN + k))
    for k in range(1, 7):
        set_overflow(k)
        clear(1 << (CLEAR_LANE_OVERFLOW + k))
    clear(0x1f)

    # The whole word as the run of release 3.2 ended, then a core reset
    case.flush()
    case.traffic(4)
    case.idle(80)
    word, _ = case.status()
    case.event(STATUS_WORD, word & 0xffffff)
    case.pulse_core_reset(24)
    case.traffic(20)

    # Lanes 0 and 7 set their four lane bits one at a time, and each bit is
    # cleared alone before the next is set. A swap of two of these mask bits
    # changes nothing in the part above, which leaves lane 0's bits set and
    # names no bit of lane 7 after its zero-mask clear.
    def clear_alone(bit):
        if not lane_bits() >> bit & 1:
            raise ScheduleError(f'{case.name}: mask bit {bit} names no bit that is set')
        case.burst(clear_packet(1 << bit))
        case.traffic(10)

    for k in (0, 7):
        case.start_lanes([k], [16])
        case.until(case.model.lanes[k].start + START_LENGTH + 16 + 8)
        clear_alone(CLEAR_UNDERRUN + k)
        case.stop_lane_clock(k, 14, lead=6)
        case.idle(30)
        clear_alone(CLEAR_LANE_OVERFLOW + k)

    # Clears that name an underrun bit one and two instants after the
    # underrun, each of which may meet the bit before or after it is set. The
    # bit must be high for a cycle at least, and either value may follow. A
    # clear well after the underrun then leaves it low.
    for k, after in ((3, 1), (4, 2)):
        case.start_lanes([k], [16])
        case.until(case.model.lanes[k].start + START_LENGTH + 16 + after)
        case.cycle(clear_packet(1 << (CLEAR_UNDERRUN + k))[0])
        if not case.model.underrun_either >> k & 1:
            raise ScheduleError(f'{case.name}: the clear of lane {k} missed its underrun window')
        case.traffic(30)
        clear(1 << (CLEAR_UNDERRUN + k))

    # All 21 bits set, then each cleared alone while the bits cleared after
    # it are still set, once in mask order and once in reverse, so that a
    # mask bit that clears another bit as well shows at once.
    def set_all():
        case.flush()
        case.burst(enable_packet(0))
        case.traffic(REENABLE_GAP)
        set_globals()
        case.start_lanes(range(LANES), [16] * LANES)
        case.until(max(lane.start for lane in case.model.lanes) + START_LENGTH + 16 + 8)
        for k in range(LANES):
            case.model.lane_resync(k)
        case.traffic(6)
        case.stop_lane_clocks(0xff, 14)
        case.idle(30)
        if lane_bits() != CLEAR_ALL & ~0x1f:
            raise ScheduleError(f'{case.name}: lane bits {lane_bits():06x} set, all were wanted')

    for order in (range(21), range(20, -1, -1)):
        set_all()
        for bit in order:
            clear(1 << bit)
    return case


RUNS = [workload, disabled, resets, delays, segments, enables, strobe, fifos, full, restart,
        clear_mask]


def main():
    arguments = sys.argv[1:]
    directory = os.path.join(ROOT, 'tests', 'cases')
    if arguments[:1] == ['--out']:
        directory = arguments[1]
        arguments = arguments[2:]
    names = arguments
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        case = run()
        case.finish(directory)


if __name__ == '__main__':
    main()
