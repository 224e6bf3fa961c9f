from operator import add, mul

LANES = 8
INPUTS = 8
HISTORY_DEPTH = 1024
COUNT_LIMIT = 1024           # instant count stops here, one above the largest delay
QUEUE_WORDS = 256
MIN_LENGTH = 8
START_LENGTH = 8
ON_TIME = 8                  # instants a segment must be queued before its takeover
FREE_WINDOW = 2              # instants after a takeover in which the queue free lands
UNDERRUN_WINDOW = 2          # instants after an underrun in which its status bit lands

GAIN_MIN = -(1 << 19)
GAIN_MAX = (1 << 19) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

# clear-status mask
CLEAR_STROBE_ERROR = 1 << 0
CLEAR_SAMPLE_ERROR = 1 << 1
CLEAR_PACKET_ERROR = 1 << 2
CLEAR_SEGMENT_DROPPED = 1 << 3
CLEAR_INGEST_OVERFLOW = 1 << 4
CLEAR_UNDERRUN = 5           # lane k in bit 5 + k
CLEAR_LANE_OVERFLOW = 13     # lane k in bit 13 + k
CLEAR_ALL = (1 << 21) - 1
CLEAR_ERRORS = {'sample_error': CLEAR_SAMPLE_ERROR, 'packet_error': CLEAR_PACKET_ERROR,
                'segment_dropped': CLEAR_SEGMENT_DROPPED}

CHECK, EPOCH, RESYNC, UNCHECKED = 0, 1, 2, 3


class AmbiguousSchedule(Exception):
    pass


# NUMBER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return -top - 1 if value < -top - 1 else top if value > top else value


def round_output(total):
    return saturate((total + 512) >> 10, 16)


def ramp(gains, slopes):
    gains = list(map(add, gains, slopes))
    if min(gains) < GAIN_MIN or max(gains) > GAIN_MAX:
        gains = [GAIN_MIN if g < GAIN_MIN else GAIN_MAX if g > GAIN_MAX else g for g in gains]
    return gains


def pack_pair(pair):
    value = 0
    for part in pair:
        value = value << 12 | (part & 0xFFF)
    return value


def unpack_pair(value):
    return tuple(signed(value >> shift, 12) for shift in (36, 24, 12, 0))


# BEATS AND PACKETS

def sample_beats(samples):
    words = [0, 0]
    for j, (i, q) in enumerate(samples):
        words[j // 4] |= ((i & 0xFFF) << 12 | (q & 0xFFF)) << (24 * (j % 4))
    return [(0, words[0]), (1, words[1])]


def header(opcode, fields=0):
    return (2, (opcode & 0xF) << 92 | fields)


def delay_packet(delays):
    fields = 0
    for c, delay in enumerate(delays):
        fields |= (delay & 0x3FF) << (10 * c)
    return [header(1, fields)]


def enable_packet(mask):
    return [header(2, mask & 0xFF)]


def clear_packet(mask=0):
    return [header(4, mask & CLEAR_ALL)]


def cleared(mask):
    """The sticky bits that a clear-status header clears, in the layout of its mask."""
    return mask & CLEAR_ALL or CLEAR_ALL


def segment_packet(lane, length, pairs):
    beats = [header(3, (lane & 7) << 88 | (length & 0xFFFF))]
    for p in range(0, len(pairs), 2):
        beats.append((3, pack_pair(pairs[p + 1]) << 48 | pack_pair(pairs[p])))
    return beats


def queue_words(length, bits, pairs):
    return [length & 0xFFFF] + [(bits >> (64 * w)) & MASK64 for w in range(pairs * 48 // 64)]


def segment_words(length, pairs):
    bits = 0
    for p, pair in enumerate(pairs):
        bits |= pack_pair(pair) << (48 * p)
    return queue_words(length, bits, len(pairs))


# LANE STATE

class Segment:
    def __init__(self, arrival, length, bits, words):
        self.arrival = arrival
        self.length = length
        self.bits = bits             # payload beats concatenated, pair p at [48p+47:48p]
        self.words = words
        self.window = None           # (first, last) possible takeover instant

    def pairs(self, count):
        return [unpack_pair(self.bits >> (48 * p) & MASK48) for p in range(count)]


class Lane:
    def __init__(self):
        self.queue = []              # committed segments that have not taken over
        self.freeing = []            # (first, last, words) of segments that took over
        self.enabled = False
        self.checked = True
        self.loose = False           # takeover instants no longer fixed by stream order
        self.waiting = False         # expired with nothing queued
        self.underrun_at = None
        self.start = 0
        self.expiry = 0
        self.need = None

    def load(self, pairs):
        self.gain_i = [p[0] << 8 for p in pairs]
        self.gain_q = [p[1] << 8 for p in pairs]
        self.slope_i = [p[2] for p in pairs]
        self.slope_q = [p[3] for p in pairs]
        self.ramping = any(self.slope_i) or any(self.slope_q)

    def schedule(self, segment):
        first, last = self.need
        segment.window = (max(first, segment.arrival + 1), max(last, segment.arrival + ON_TIME))
        self.need = (segment.window[0] + segment.length, segment.window[1] + segment.length)

    def compute(self, operand_i, operand_q):
        used_i = [g >> 8 for g in self.gain_i]
        used_q = [g >> 8 for g in self.gain_q]
        real = sum(map(mul, operand_i, used_i)) - sum(map(mul, operand_q, used_q))
        imag = sum(map(mul, operand_i, used_q)) + sum(map(mul, operand_q, used_i))
        if self.ramping:
            self.gain_i = ramp(self.gain_i, self.slope_i)
            self.gain_q = ramp(self.gain_q, self.slope_q)
        return (round_output(real) & 0xFFFF) << 16 | (round_output(imag) & 0xFFFF)


# CONVOLVER

class Convolver:
    def __init__(self, clusters=4):
        self.clusters = clusters
        self.pairs = INPUTS * clusters
        self.payload_beats = self.pairs // 2
        self.segment_size = 1 + self.pairs * 48 // 64
        self.outputs = [[] for _ in range(LANES)]
        self.reset()

    def reset(self):
        self.instant = 0
        self.count = 0
        self.history = [None] * HISTORY_DEPTH
        self.delays = [0] * self.clusters
        self.enable_mask = 0
        self.applied_mask = 0
        self.held = None
        self.open = None
        self.errors = {'sample_error': 0, 'packet_error': 0, 'segment_dropped': 0}
        self.underrun = 0
        self.underrun_either = 0     # lanes whose underrun bit a clear may or may not have cleared
        self.lanes = [Lane() for _ in range(LANES)]
        for entries in self.outputs:
            entries.append((EPOCH, 0))

    def in_reset(self):
        if self.open is not None:
            self.errors['segment_dropped'] = 1
        self.open = None
        self.held = None

    def lane_resync(self, k):
        self.outputs[k].append((RESYNC, 0))

    def unchecked_all(self):
        for k, lane in enumerate(self.lanes):
            self.outputs[k].append((UNCHECKED, 0))
            lane.checked = False

    @property
    def status(self):
        return dict(self.errors, underrun=self.underrun, lane_enabled=self.applied_mask)

    # PARSER

    def beat(self, kind, data):
        if kind == 0:
            if self.held is not None:
                self.errors['sample_error'] = 1
            self.held = data
        elif kind == 1:
            if self.held is None:
                self.errors['sample_error'] = 1
            else:
                self.step(data << 96 | self.held)
                self.held = None
        elif kind == 2:
            self.header(data)
        elif self.open is None:
            self.errors['packet_error'] = 1
        else:
            self.payload(data)

    def header(self, data):
        interrupted = self.open is not None
        self.open = None

        opcode = data >> 92 & 0xF
        if opcode == 1:
            self.delays = [data >> (10 * c) & 0x3FF for c in range(self.clusters)]
        elif opcode == 2:
            self.enable_mask = data & 0xFF
        elif opcode == 3:
            lane = data >> 88 & 7
            length = data & 0xFFFF
            keep = length >= MIN_LENGTH and self.room(lane)
            if not keep:
                self.errors['segment_dropped'] = 1
            self.open = [lane, length, keep, 0, 0]
        elif opcode == 4:
            self.clear_status(data)
        else:
            self.errors['packet_error'] = 1

        # The drop of an interrupted segment lands in the cycle in which the
        # header is parsed, so it survives a clear carried by that header.
        if interrupted:
            self.errors['segment_dropped'] = 1

    def payload(self, data):
        lane, length, keep, bits, beats = self.open
        bits |= data << (96 * beats)
        beats += 1
        self.open = [lane, length, keep, bits, beats]
        if beats < self.payload_beats:
            return

        self.open = None
        if keep:
            segment = Segment(self.instant, length, bits, queue_words(length, bits, self.pairs))
            self.lanes[lane].queue.append(segment)
            if self.lanes[lane].loose:
                self.lanes[lane].schedule(segment)

    def room(self, k):
        # A segment is freed shortly after its takeover instant t. A header parsed
        # for instant t or earlier never sees the free, one parsed for t + 3 or later
        # always does.
        lane = self.lanes[k]
        here = self.instant
        lane.freeing = [f for f in lane.freeing if here < f[1] + 1 + FREE_WINDOW]
        if lane.loose:
            lane.queue = [s for s in lane.queue if here < s.window[1] + 1 + FREE_WINDOW]
        spans = lane.freeing + [s.window + (len(s.words),) for s in lane.queue if s.window]
        fixed = sum(len(s.words) for s in lane.queue if not s.window)
        most = fixed + sum(w for first, last, w in spans if here < last + 1 + FREE_WINDOW)
        least = fixed + sum(w for first, last, w in spans if here <= first)
        fits = most + self.segment_size <= QUEUE_WORDS
        if fits != (least + self.segment_size <= QUEUE_WORDS):
            raise AmbiguousSchedule(f'lane {k}: room check at instant {here} races a queue free')
        return fits

    def clear_status(self, mask=0):
        """A clear that names a lane within its underrun window may meet the
        bit before or after it is set, so the bit may end either way."""
        named = cleared(mask)
        lanes = named >> CLEAR_UNDERRUN & 0xFF
        either = 0
        for k, lane in enumerate(self.lanes):
            if not lanes >> k & 1:
                continue
            if lane.underrun_at is not None and self.instant <= lane.underrun_at + UNDERRUN_WINDOW:
                either |= 1 << k
            if lane.enabled and lane.loose:
                raise AmbiguousSchedule(f'lane {k}: status clear while takeovers are loose')
        for name, bit in CLEAR_ERRORS.items():
            if named & bit:
                self.errors[name] = 0
        self.underrun &= ~lanes
        self.underrun_either = self.underrun_either & ~lanes | either

    # SEQUENCER

    def step(self, word):
        n = self.instant
        self.history[n % HISTORY_DEPTH] = (
            [signed(word >> (24 * i + 12), 12) for i in range(INPUTS)],
            [signed(word >> (24 * i), 12) for i in range(INPUTS)])
        self.count = min(self.count + 1, COUNT_LIMIT)

        changed = self.enable_mask ^ self.applied_mask
        self.applied_mask = self.enable_mask
        for k in range(LANES):
            if changed >> k & 1:
                if self.enable_mask >> k & 1:
                    self.enable(k, n)
                else:
                    self.disable(k, n)

        operands = None
        for k, lane in enumerate(self.lanes):
            if lane.enabled and not lane.loose and n >= lane.start:
                if self.advance(k, lane, n):
                    operands = operands or self.operands(n)
                    value = lane.compute(*operands)
                    if lane.checked:
                        self.outputs[k].append((CHECK, value))
        self.instant = n + 1

    def operands(self, n):
        operand_i, operand_q = [], []
        zeros = [0] * INPUTS
        for delay in self.delays:
            if delay < self.count:
                sample_i, sample_q = self.history[(n - delay) % HISTORY_DEPTH]
            else:
                sample_i, sample_q = zeros, zeros
            operand_i += sample_i
            operand_q += sample_q
        return operand_i, operand_q

    def enable(self, k, n):
        lane = self.lanes[k]
        lane.enabled = True
        lane.checked = True
        lane.loose = lane.waiting = False
        lane.start = n + 1
        self.outputs[k].append((EPOCH, 0))

    def disable(self, k, n):
        lane = self.lanes[k]
        lane.enabled = False
        if lane.loose:
            for segment in list(lane.queue):
                first, last = segment.window
                if first < n <= last:
                    raise AmbiguousSchedule(f'lane {k}: disable at {n} races a late takeover')
                if last < n:
                    lane.queue.remove(segment)
                    lane.freeing.append(segment.window + (len(segment.words),))
            for segment in lane.queue:
                segment.window = None
        lane.loose = lane.waiting = False

    def advance(self, k, lane, n):
        if n == lane.start:
            lane.load([(0, 0, 0, 0)] * self.pairs)
            lane.expiry = n + START_LENGTH
        elif n == lane.expiry and lane.queue:
            segment = lane.queue[0]
            if segment.arrival > n - ON_TIME:
                raise AmbiguousSchedule(f'lane {k}: segment queued at {segment.arrival} is needed at {n}')
            lane.queue.pop(0)
            lane.load(segment.pairs(self.pairs))
            lane.expiry = n + segment.length
            lane.freeing.append((n, n, len(segment.words)))
        elif n == lane.expiry:
            lane.waiting = True
            lane.underrun_at = n
            self.underrun |= 1 << k
            self.underrun_either &= ~(1 << k)
        elif lane.waiting and lane.queue:
            # The late segment takes over a few instants after it is staged, at an
            # instant that depends on core timing, so the lane is no longer checked.
            if not (self.underrun | self.underrun_either) >> k & 1:
                raise AmbiguousSchedule(f'lane {k}: underrun status is loose after a clear')
            lane.loose = True
            lane.checked = False
            lane.need = (lane.expiry, lane.expiry)
            for segment in lane.queue:
                lane.schedule(segment)
            self.outputs[k].append((UNCHECKED, 0))
            return False
        return True
