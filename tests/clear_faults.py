#!/usr/bin/env python3
import argparse
import contextlib
import io
import itertools
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import CLEAR_ALL, LANES, STATUS_CHECK, STATUS_WORD, UNDERRUN_SHIFT, Case  # noqa: E402

# Word bit of Case.status() that each mask bit names
WORD_BIT = [4, 0, 1, 2, 3] + [8 + k for k in range(LANES)] + [16 + k for k in range(LANES)]
NAMES = (['strobe', 'sample', 'packet', 'segment', 'ingest']
         + [f'underrun{k}' for k in range(LANES)] + [f'overflow{k}' for k in range(LANES)])
MASK_BITS = len(WORD_BIT)
LANE_NAMES = NAMES[5:]
LANE_EXTRA = (MASK_BITS - 1) * len(LANE_NAMES)   # a mask bit that clears a lane bit as well
GLOBAL_BITS = range(5)
LANE_BITS = range(5, MASK_BITS)
STICKY = sum(1 << bit for bit in WORD_BIT)
HEADER_FIELDS = (1 << 92) - 1
UNDERRUN_FIELD = 0xff << 5
OVERFLOW_FIELD = 0xff << 13

RUNS = ['clear_mask']


# HISTORY OF ONE RUN

def history(name):
    """Sets, clears, core resets and compares of the run's sticky bits, in
    stream order, and the underrun bits that the model leaves open. Each
    compare holds the generator's own value, which the fault-free replay must
    give again. A whole-word check is a compare of the bench since release
    3.3."""
    ops = []
    state = {'case': None, 'word': 0, 'clear': None, 'either': 0}

    def word(case):
        return case.status()[0] & STICKY

    def note(case):
        either = case.model.underrun_either << UNDERRUN_SHIFT
        if either != state['either']:
            ops.append(('either', either))
            state['either'] = either
        now = word(case)
        if state['word'] & ~now:
            raise SystemExit(f'{name}: sticky bits {state["word"] & ~now:08x} fell without a clear or reset')
        if now & ~state['word']:
            ops.append(('set', now & ~state['word'], now))
        state['word'] = now

    cycle, track, event, reset = Case.cycle, Case.track, Case.event, gen_cases.Convolver.reset

    def hooked_cycle(self, beat=None):
        note(self)
        accepted = cycle(self, beat)
        if state['clear'] is not None:
            fields, before = state['clear']
            state['clear'] = None
            now = word(self)
            cleared = wired(decode(fields), GOOD)
            ops.append(('clear', fields, now & ~(before & ~cleared), now))
            state['word'] = now
        note(self)
        return accepted

    def hooked_track(self, kind, data):
        if kind == 2 and data >> 92 == 4:
            state['clear'] = (data & HEADER_FIELDS, word(self))
        return track(self, kind, data)

    def hooked_event(self, code, argument=0, at=None, mask=0):
        if code == STATUS_CHECK:
            note(self)
            ops.append(('check', mask, state['word'] & mask))
        elif code == STATUS_WORD:
            note(self)
            ops.append(('word check', STICKY, state['word']))
        return event(self, code, argument, at, mask)

    def hooked_reset(model):
        if state['case'] is not None:
            note(state['case'])
            ops.append(('reset', 0))
            state['word'] = 0
        return reset(model)

    def hooked_init(self, *arguments):
        Case.__init__ = init
        init(self, *arguments)
        state['case'] = self

    init = Case.__init__
    Case.cycle, Case.track, Case.event, Case.__init__ = hooked_cycle, hooked_track, hooked_event, hooked_init
    gen_cases.Convolver.reset = hooked_reset
    try:
        run = getattr(gen_cases, name)
        case = run()
        with tempfile.TemporaryDirectory() as directory, contextlib.redirect_stdout(io.StringIO()):
            case.finish(directory)
        note(case)
        mask = case.mask & STICKY
        ops.append(('check', mask, state['word'] & mask))
    finally:
        Case.cycle, Case.track, Case.event, Case.__init__ = cycle, track, event, init
        gen_cases.Convolver.reset = reset
    return ops


# CLEAR LOGIC AND ITS FAULTS

GOOD = [1 << WORD_BIT[m] for m in range(MASK_BITS)]


def decode(fields):
    return fields & CLEAR_ALL or CLEAR_ALL


def wired(named, wires):
    cleared = 0
    for m in range(MASK_BITS):
        if named >> m & 1:
            cleared |= wires[m]
    return cleared


def replay(ops, wires=GOOD, decoder=decode, through=True):
    """The compares of the bench: with `through`, the whole sticky word after
    every set, clear and reset but the underrun bits left open, as the bench
    compares it at every core edge, and otherwise those of release 3.2 alone,
    the status checks and the final word."""
    word = 0
    either = 0
    seen = []
    for op in ops:
        if op[0] == 'set':
            word |= op[1]
        elif op[0] == 'reset':
            word = 0
        elif op[0] == 'clear':
            word = word & ~wired(decoder(op[1]), wires) | op[2]
        elif op[0] == 'either':
            either = op[1]
        elif op[0] == 'check' or through:
            seen.append(word & op[1])
        if through and op[0] in ('set', 'reset', 'clear'):
            seen.append(word & STICKY & ~either)
    return seen


def expected(ops, through=True):
    """The generator's own values of the same compares."""
    either = 0
    values = []
    for op in ops:
        if op[0] == 'either':
            either = op[1]
        elif op[0] in ('set', 'reset', 'clear'):
            if through:
                values.append(op[-1] & STICKY & ~either)
        elif op[0] == 'check' or through:
            values.append(op[2])
    return values


def swapped(a, b):
    wires = list(GOOD)
    wires[a], wires[b] = wires[b], wires[a]
    return wires


def stuck(m):
    wires = list(GOOD)
    wires[m] = 0
    return wires


def extra(m, s):
    wires = list(GOOD)
    wires[m] |= GOOD[s]
    return wires


def moved(m, s):
    wires = list(GOOD)
    wires[m] = GOOD[s]
    return wires


def arranged(order):
    return [GOOD[m] for m in order]


def per_field(fields):
    named = fields & CLEAR_ALL
    for field in (0x1f, UNDERRUN_FIELD, OVERFLOW_FIELD):
        if not named & field:
            named |= field
    return named


def field_faults():
    lanes = list(LANE_BITS)
    underrun, overflow = lanes[:LANES], lanes[LANES:]
    wiring = [
        ('lane fields swapped', arranged(list(GLOBAL_BITS) + overflow + underrun)),
        ('underrun field reversed', arranged(list(GLOBAL_BITS) + underrun[::-1] + overflow)),
        ('overflow field reversed', arranged(list(GLOBAL_BITS) + underrun + overflow[::-1])),
        ('global bits in word order', [1 << b for b in range(5)] + GOOD[5:]),
    ]
    decoders = [
        ('zero mask clears the global bits only', lambda f: f & CLEAR_ALL or 0x1f),
        ('zero mask misses the underrun field', lambda f: f & CLEAR_ALL or CLEAR_ALL & ~UNDERRUN_FIELD),
        ('zero mask misses the overflow field', lambda f: f & CLEAR_ALL or CLEAR_ALL & ~OVERFLOW_FIELD),
        ('zero test on each field alone', per_field),
        ('zero test on the whole header', lambda f: f & CLEAR_ALL if f else CLEAR_ALL),
    ]
    return wiring, decoders


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--runs', nargs='+', default=RUNS, help='generated runs whose histories are replayed')
    parser.add_argument('--final-only', action='store_true',
                        help="the compares of release 3.2's bench: status checks and the final word")
    arguments = parser.parse_args()
    through = not arguments.final_only

    histories = {}
    for name in arguments.runs:
        if not callable(getattr(gen_cases, name, None)) or getattr(gen_cases, name) not in gen_cases.RUNS:
            raise SystemExit(f'{name} is no generated run')
        ops = histories[name] = history(name)
        if replay(ops, through=through) != expected(ops, through):
            raise SystemExit(f'{name}: the replay without faults differs from the generator')
        clears = sum(1 for op in ops if op[0] == 'clear')
        checks = sum(1 for op in ops if op[0] == 'check')
        if through:
            print(f'{name}: {clears} clears, the whole sticky word compared after each of '
                  f'{len(expected(ops)) - checks} changes, {checks - 1} status checks and the final word')
        else:
            print(f'{name}: {clears} clears, {checks - 1} status checks and the final word')

    references = {name: replay(ops, through=through) for name, ops in histories.items()}

    def seen(wires=GOOD, decoder=decode):
        return any(replay(ops, wires, decoder, through) != references[name] for name, ops in histories.items())

    def count(title, faults):
        unseen = [label for label, wires in faults if not seen(wires)]
        print(f'{title}: {len(faults) - len(unseen)} of {len(faults)} seen')
        return unseen

    lane_swaps = [(f'{NAMES[a]}<>{NAMES[b]}', swapped(a, b)) for a, b in itertools.combinations(LANE_BITS, 2)]
    unseen_swaps = count('two lane bits swapped', lane_swaps)
    if unseen_swaps:
        print('  unseen: ' + ' '.join(unseen_swaps))
    count('any two bits swapped', [(f'{NAMES[a]}<>{NAMES[b]}', swapped(a, b))
                                   for a, b in itertools.combinations(range(MASK_BITS), 2)])
    count('a bit that clears nothing', [(NAMES[m], stuck(m)) for m in range(MASK_BITS)])
    pairs = [(m, s) for m in range(MASK_BITS) for s in range(MASK_BITS) if s != m]
    unseen_extra = count('a bit that clears another as well',
                         [(f'{NAMES[m]}+{NAMES[s]}', extra(m, s)) for m, s in pairs])
    lane_extra = [label for label in unseen_extra if label.split('+')[1] in LANE_NAMES]
    print(f'  of which a lane bit cleared besides: {len(lane_extra)} of {LANE_EXTRA} unseen')
    count('a bit that clears another instead', [(f'{NAMES[m]}>{NAMES[s]}', moved(m, s)) for m, s in pairs])
    wiring, decoders = field_faults()
    for title, wires in wiring:
        print(f'{title}: {"seen" if seen(wires) else "unseen"}')
    for title, decoder in decoders:
        print(f'{title}: {"seen" if seen(decoder=decoder) else "unseen"}')

    if unseen_swaps or lane_extra:
        print(f'CLEAR FAULTS FAIL: {len(unseen_swaps)} of {len(lane_swaps)} lane bit swaps and '
              f'{len(lane_extra)} of {LANE_EXTRA} lane bits cleared besides unseen')
        return 1
    print(f'CLEAR FAULTS PASS: all {len(lane_swaps)} lane bit swaps and {LANE_EXTRA} lane bits cleared besides seen')
    return 0


if __name__ == '__main__':
    sys.exit(main())
