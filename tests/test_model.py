import pytest

from model import convolver_model
from model.convolver_model import (CLEAR_ALL, CLEAR_INGEST_OVERFLOW, CLEAR_LANE_OVERFLOW,
                                   CLEAR_PACKET_ERROR, CLEAR_SAMPLE_ERROR, CLEAR_SEGMENT_DROPPED,
                                   CLEAR_STROBE_ERROR, CLEAR_UNDERRUN, AmbiguousSchedule, Convolver,
                                   clear_packet, delay_packet, enable_packet, header, sample_beats,
                                   segment_packet, segment_words, signed)

PAIRS = 32
ZERO = [(0, 0)] * 8


# HELPERS

def feed(model, beats):
    for kind, data in beats:
        model.beat(kind, data)


def probe(gain, slope=(0, 0), pair=0):
    pairs = [(0, 0, 0, 0)] * PAIRS
    pairs[pair] = gain + slope
    return pairs


def sample(i, q, j=0):
    samples = list(ZERO)
    samples[j] = (i, q)
    return samples


def values(model, k=0):
    return [(signed(v >> 16, 16), signed(v, 16)) for tag, v in model.outputs[k] if tag == 0]


def tags(model, k=0):
    return [tag for tag, v in model.outputs[k]]


def started(*segments, delays=None):
    # Segments are queued ahead of the enable, so the lane starts at instant 0,
    # runs the start segment for instants 1 to 8 and the first segment from 9.
    model = Convolver()
    for length, pairs in segments:
        feed(model, segment_packet(0, length, pairs))
    if delays:
        feed(model, delay_packet(delays))
    feed(model, enable_packet(1))
    return model


def run(model, samples, count):
    for n in range(count):
        feed(model, sample_beats(samples(n) if callable(samples) else samples))
    return values(model)


# ARITHMETIC

def test_rounding_half_up():
    model = started((1000, probe((1, 0))))
    run(model, ZERO, 9)
    out = run(model, lambda n: sample(*[(512, 511), (-512, -513)][n]), 2)
    assert out[8:] == [(1, 0), (0, -1)]


def test_complex_product():
    model = started((1000, probe((700, -1100))))
    out = run(model, sample(300, 500), 10)
    assert out[8] == (742, 20)


def test_output_saturates_at_both_ends():
    model = started((1000, [(2047, 0, 0, 0)] * PAIRS))
    out = run(model, [(2047, -2048)] * 8, 10)
    assert out[8] == (32767, -32768)


def test_gain_accumulator_saturates_at_both_ends():
    model = started((1000, probe((2047, -2048), (2047, -2048))))
    out = run(model, sample(1024, 0), 12)
    assert out[8:] == [(2047, -2048)] * 3


def test_gain_used_is_floor_of_accumulator():
    model = started((1000, probe((0, 0), (-1, 1))))
    out = run(model, sample(1024, 0), 9 + 258)
    assert out[8:11] == [(0, 0), (-1, 0), (-1, 0)]
    assert out[8 + 256] == (-1, 1)
    assert out[8 + 257] == (-2, 1)


def test_ramp_after_use():
    model = started((1000, probe((10, -10), (128, -256))))
    out = run(model, sample(1024, 0), 14)
    assert out[8:] == [(10, -10), (10, -11), (11, -12), (11, -13), (12, -14)]


# HISTORY

def test_delay_zero_reads_current_instant():
    pairs = probe((1024, 0))
    pairs[8] = (0, 1024, 0, 0)
    model = started((1000, pairs), delays=[0, 5, 0, 0])
    out = run(model, lambda n: sample(n, -n), 20)
    assert [out[n - 1] for n in range(9, 20)] == [(2 * n - 5, -5) for n in range(9, 20)]


def test_delay_1023():
    model = started((5000, probe((1024, 0))), delays=[1023, 0, 0, 0])
    out = run(model, lambda n: sample(n % 2000 + 1, 7), 2100)
    assert all(v == (0, 0) for v in out[8:1022])
    assert out[1022] == (1, 7)
    assert all(out[n - 1] == ((n - 1023) % 2000 + 1, 7) for n in range(1023, 2100))


def test_delay_1023_needs_count_to_reach_1024(monkeypatch):
    monkeypatch.setattr(convolver_model, 'COUNT_LIMIT', 1023)
    model = started((5000, probe((1024, 0))), delays=[1023, 0, 0, 0])
    out = run(model, lambda n: sample(n % 2000 + 1, 7), 1100)
    assert all(v == (0, 0) for v in out)


def test_core_reset_zeroes_history():
    model = Convolver()
    run(model, sample(100, 100), 1024)
    model.reset()
    feed(model, segment_packet(0, 1000, probe((1024, 0))))
    feed(model, delay_packet([11, 0, 0, 0]))
    feed(model, enable_packet(1))
    out = run(model, lambda n: sample(n + 1, 0), 13)
    assert tags(model)[:3] == [1, 1, 1]
    assert out[8:] == [(0, 0), (0, 0), (1, 0), (2, 0)]


# STREAM ORDER

def test_delay_packet_applies_to_instant_that_completes_next():
    model = started((1000, probe((1024, 0))))
    run(model, lambda n: sample(n + 1, 0), 12)
    feed(model, sample_beats(sample(13, 0))[:1] + delay_packet([1, 0, 0, 0]) + sample_beats(sample(13, 0))[1:])
    run(model, lambda n: sample(n + 14, 0), 2)
    feed(model, delay_packet([2, 0, 0, 0]))
    out = run(model, lambda n: sample(n + 16, 0), 2)
    assert out[8:] == [(10, 0), (11, 0), (12, 0), (12, 0), (13, 0), (14, 0), (14, 0), (15, 0)]


def test_enable_between_sample_beats_applies_to_that_instant():
    model = Convolver()
    feed(model, segment_packet(0, 1000, probe((1024, 0))))
    run(model, lambda n: sample(n + 1, 0), 3)
    beats = sample_beats(sample(4, 0))
    feed(model, beats[:1] + enable_packet(1) + beats[1:])
    assert model.status['lane_enabled'] == 1
    out = run(model, lambda n: sample(n + 5, 0), 12)
    assert out == [(0, 0)] * 8 + [(13, 0), (14, 0), (15, 0), (16, 0)]


def test_lane_enabled_follows_the_instant():
    model = Convolver()
    feed(model, enable_packet(0x81))
    assert model.status['lane_enabled'] == 0
    run(model, ZERO, 1)
    assert model.status['lane_enabled'] == 0x81
    assert tags(model, 7) == [1, 1] and tags(model, 3) == [1]


# SEGMENTS

def test_start_segment_and_takeover():
    model = started((8, probe((5, 0))), (10, probe((0, 7))))
    out = run(model, sample(1024, 0), 30)
    assert out == [(0, 0)] * 8 + [(5, 0)] * 8 + [(0, 7)] * 13
    assert model.status['underrun'] == 1


def test_underrun_keeps_ramping():
    model = started((8, probe((0, 0), (256, 0))))
    out = run(model, sample(1024, 0), 17)
    assert model.status['underrun'] == 0
    out = run(model, sample(1024, 0), 3)
    assert out[8:] == [(n, 0) for n in range(11)]
    assert model.status['underrun'] == 1


def test_late_segment_leaves_lane_unchecked():
    model = started((8, probe((0, 0), (256, 0))))
    run(model, sample(1024, 0), 20)
    feed(model, segment_packet(0, 8, probe((9, 9))))
    out = run(model, sample(1024, 0), 10)
    assert out[8:] == [(n, 0) for n in range(11)]
    assert tags(model)[-1] == 3


@pytest.mark.parametrize('arrival, outcome', [(1, 'on time'), (2, 'ambiguous'), (9, 'ambiguous'), (10, 'late')])
def test_first_segment_deadline(arrival, outcome):
    model = Convolver()
    feed(model, enable_packet(1))
    run(model, ZERO, arrival)
    feed(model, segment_packet(0, 1000, probe((1024, 0))))
    if outcome == 'ambiguous':
        with pytest.raises(AmbiguousSchedule):
            run(model, sample(3, 4), 12 - arrival)
        return
    out = run(model, sample(3, 4), 12 - arrival)
    if outcome == 'on time':
        assert out[8:] == [(3, 4)] * 3
    else:
        assert out[8:] == [(0, 0)] and tags(model)[-1] == 3


@pytest.mark.parametrize('stop, following', [(20, 300), (17, 200)])
def test_disable_keeps_segments_that_did_not_take_over(stop, following):
    model = started((8, probe((100, 0))), (8, probe((200, 0))), (8, probe((300, 0))))
    run(model, sample(1024, 0), stop)
    feed(model, enable_packet(0))
    run(model, sample(1024, 0), 30 - stop)
    assert len(values(model)) == stop - 1
    feed(model, enable_packet(1))
    out = run(model, sample(1024, 0), 11)
    assert tags(model)[-11] == 1
    assert out[-10:] == [(0, 0)] * 8 + [(following, 0)] * 2


@pytest.mark.parametrize('stop, following', [(13, 50), (14, None), (21, 60), (29, 0)])
def test_disable_after_late_segment(stop, following):
    # Both segments arrive at instant 12, after the underrun at 9, so the first
    # takes over somewhere in 13 to 20 and the second in 21 to 28.
    model = started()
    run(model, ZERO, 12)
    feed(model, segment_packet(0, 8, probe((50, 0))) + segment_packet(0, 8, probe((60, 0))))
    run(model, ZERO, stop - 12)
    feed(model, enable_packet(0))
    if following is None:
        with pytest.raises(AmbiguousSchedule):
            run(model, ZERO, 1)
        return
    run(model, ZERO, 1)
    feed(model, enable_packet(1))
    out = run(model, sample(1024, 0), 11)
    assert out[-2:] == [(following, 0)] * 2 and tags(model)[-11] == 1


@pytest.mark.parametrize('here, outcome', [(13, 'dropped'), (14, 'ambiguous'), (22, 'ambiguous'), (23, 'kept')])
def test_room_check_after_late_segments(here, outcome):
    model = started()
    run(model, ZERO, 12)
    for index in range(10):
        feed(model, segment_packet(0, 8, probe((10, 0))))
    run(model, ZERO, here - 12)
    if outcome == 'ambiguous':
        with pytest.raises(AmbiguousSchedule):
            feed(model, segment_packet(0, 8, probe((10, 0))))
    else:
        feed(model, segment_packet(0, 8, probe((10, 0))))
        assert model.status['segment_dropped'] == (outcome == 'dropped')


def test_segment_below_minimum_length_is_dropped():
    model = started((7, probe((70, 0))), (8, probe((80, 0))))
    out = run(model, sample(1024, 0), 10)
    assert out[8] == (80, 0)
    assert model.status['segment_dropped'] == 1 and model.status['packet_error'] == 0


def test_full_queue_drops_segment_whole():
    model = Convolver()
    for index in range(10):
        feed(model, segment_packet(0, 8, probe((10 * index + 10, 0))))
    assert model.status['segment_dropped'] == 0
    feed(model, segment_packet(0, 8, probe((999, 0))))
    assert model.status['segment_dropped'] == 1 and model.status['packet_error'] == 0
    feed(model, enable_packet(1))
    out = run(model, sample(1024, 0), 92)
    assert out[8::8] == [(10 * index + 10, 0) for index in range(10)] + [(100, 0)]
    assert model.status['underrun'] == 1


@pytest.mark.parametrize('here, outcome', [(9, 'dropped'), (10, 'ambiguous'), (11, 'ambiguous'), (12, 'kept')])
def test_room_check_against_queue_free(here, outcome):
    model = started(*[(8, probe((10, 0)))] * 10)
    run(model, ZERO, here)
    if outcome == 'ambiguous':
        with pytest.raises(AmbiguousSchedule):
            feed(model, segment_packet(0, 8, probe((10, 0))))
    else:
        feed(model, segment_packet(0, 8, probe((10, 0))))
        assert model.status['segment_dropped'] == (outcome == 'dropped')


def test_header_inside_segment():
    model = Convolver()
    beats = segment_packet(0, 100, probe((1024, 0)))
    feed(model, beats[:6] + enable_packet(1) + beats[6:])
    assert model.status['segment_dropped'] == 1 and model.status['packet_error'] == 1
    run(model, ZERO, 10)
    assert model.status['lane_enabled'] == 1 and model.status['underrun'] == 1


def test_in_reset_mid_packet_drops_segment_and_held_beat():
    model = Convolver()
    beats = segment_packet(0, 100, probe((1024, 0)))
    feed(model, beats[:4])
    first = sample_beats(sample(1, 1))
    feed(model, first[:1])
    model.in_reset()
    assert model.status['segment_dropped'] == 1
    feed(model, beats[4:])
    assert model.status['packet_error'] == 1
    feed(model, enable_packet(1))
    feed(model, sample_beats(sample(2, 2)))
    assert model.status['sample_error'] == 0 and model.instant == 1
    run(model, ZERO, 9)
    assert model.status['underrun'] == 1


# BEATS AND STATUS

def test_lone_sample_beats():
    model = started((1000, probe((1024, 0))))
    feed(model, sample_beats(ZERO)[1:])
    assert model.status['sample_error'] == 1 and model.instant == 0
    run(model, ZERO, 9)
    feed(model, sample_beats(sample(7, 7))[:1] + sample_beats(sample(5, 3)))
    assert values(model)[8] == (5, 3) and model.instant == 10


def test_unknown_opcode_and_stray_payload():
    for beat in [header(0), header(9), (3, 12345)]:
        model = Convolver()
        feed(model, [beat])
        assert model.status == {'sample_error': 0, 'packet_error': 1, 'segment_dropped': 0,
                                'underrun': 0, 'lane_enabled': 0}


def test_clear_status():
    model = started()
    feed(model, [header(7), (3, 0)] + sample_beats(ZERO)[1:])
    run(model, ZERO, 12)
    assert model.status == {'sample_error': 1, 'packet_error': 1, 'segment_dropped': 0,
                            'underrun': 1, 'lane_enabled': 1}
    feed(model, clear_packet())
    assert model.status == {'sample_error': 0, 'packet_error': 0, 'segment_dropped': 0,
                            'underrun': 0, 'lane_enabled': 1}


@pytest.mark.parametrize('here, either', [(10, True), (11, True), (12, False)])
def test_clear_status_against_underrun(here, either):
    model = started()
    run(model, ZERO, here)
    feed(model, clear_packet())
    assert model.status['underrun'] == 0
    assert model.underrun_either == int(either)
    run(model, ZERO, 3)
    feed(model, clear_packet(1 << CLEAR_UNDERRUN))
    assert model.underrun_either == 0


def test_clear_status_while_takeovers_are_loose():
    model = started()
    run(model, ZERO, 12)
    feed(model, segment_packet(0, 8, probe((50, 0))))
    run(model, ZERO, 2)
    with pytest.raises(AmbiguousSchedule):
        feed(model, clear_packet())

    model = started()
    run(model, ZERO, 12)
    feed(model, clear_packet() + segment_packet(0, 8, probe((50, 0))))
    with pytest.raises(AmbiguousSchedule):
        run(model, ZERO, 1)


# CLEAR MASK

ERRORS = {'sample_error': CLEAR_SAMPLE_ERROR, 'packet_error': CLEAR_PACKET_ERROR,
          'segment_dropped': CLEAR_SEGMENT_DROPPED}


def all_errors():
    # Lane 1's segment is too short and dropped, so lane 1 underruns at instant 9
    # and lane 0 at 17.
    model = Convolver()
    feed(model, segment_packet(0, 8, probe((0, 0))) + segment_packet(1, 5, probe((0, 0))))
    feed(model, enable_packet(0b11) + [header(7)] + sample_beats(ZERO)[1:])
    run(model, ZERO, 20)
    assert model.status == {'sample_error': 1, 'packet_error': 1, 'segment_dropped': 1,
                            'underrun': 0b11, 'lane_enabled': 0b11}
    return model


@pytest.mark.parametrize('name', sorted(ERRORS))
def test_clear_mask_names_one_error(name):
    model = all_errors()
    feed(model, clear_packet(ERRORS[name]))
    expected = dict.fromkeys(ERRORS, 1)
    expected[name] = 0
    assert model.status == dict(expected, underrun=0b11, lane_enabled=0b11)


@pytest.mark.parametrize('lane', [0, 1])
def test_clear_mask_names_one_underrun(lane):
    model = all_errors()
    feed(model, clear_packet(1 << (CLEAR_UNDERRUN + lane)))
    expected = dict.fromkeys(ERRORS, 1) | {'underrun': 0b11 ^ 1 << lane, 'lane_enabled': 0b11}
    assert model.status == expected


@pytest.mark.parametrize('mask', [0, CLEAR_ALL, 1 << 21, 1 << 91 | 1 << 40])
def test_zero_and_full_mask_clear_everything(mask):
    model = all_errors()
    feed(model, [header(4, mask)])
    assert model.status == dict.fromkeys(ERRORS, 0) | {'underrun': 0, 'lane_enabled': 0b11}


def test_mask_bits_of_other_status_leave_the_model_alone():
    model = all_errors()
    others = (CLEAR_STROBE_ERROR | CLEAR_INGEST_OVERFLOW | 0xFF << CLEAR_LANE_OVERFLOW
              | 0xFC << CLEAR_UNDERRUN)
    feed(model, [header(4, others | 1 << 60)])
    assert model.status == dict.fromkeys(ERRORS, 1) | {'underrun': 0b11, 'lane_enabled': 0b11}


@pytest.mark.parametrize('mask', [0, CLEAR_SEGMENT_DROPPED, CLEAR_PACKET_ERROR, CLEAR_ALL])
def test_clear_keeps_the_drop_of_the_segment_it_interrupts(mask):
    model = Convolver()
    beats = segment_packet(0, 100, probe((0, 0)))
    feed(model, [header(7)] + segment_packet(0, 5, probe((0, 0))) + beats[:3])
    feed(model, clear_packet(mask))
    named = mask or CLEAR_ALL
    assert model.status['segment_dropped'] == 1
    assert model.status['packet_error'] == (0 if named & CLEAR_PACKET_ERROR else 1)
    feed(model, [(3, 0)])
    assert model.status['packet_error'] == 1


@pytest.mark.parametrize('here', [10, 11])
def test_clear_that_leaves_out_a_racing_underrun(here):
    model = started()
    run(model, ZERO, here)
    feed(model, clear_packet(CLEAR_ALL ^ 1 << CLEAR_UNDERRUN))
    assert model.status['underrun'] == 1 and model.underrun_either == 0
    feed(model, clear_packet(1 << CLEAR_UNDERRUN))
    assert model.status['underrun'] == 0 and model.underrun_either == 1


def test_clear_that_leaves_out_a_loose_lane():
    model = started()
    run(model, ZERO, 12)
    feed(model, segment_packet(0, 8, probe((50, 0))))
    run(model, ZERO, 2)
    feed(model, clear_packet(CLEAR_ALL ^ 1 << CLEAR_UNDERRUN))
    run(model, ZERO, 20)
    assert model.status['underrun'] == 1
    with pytest.raises(AmbiguousSchedule):
        feed(model, clear_packet(1 << CLEAR_UNDERRUN))


@pytest.mark.parametrize('lane, ambiguous', [(0, True), (1, False)])
def test_late_segment_after_a_masked_clear(lane, ambiguous):
    model = started()
    run(model, ZERO, 12)
    feed(model, clear_packet(1 << (CLEAR_UNDERRUN + lane)) + segment_packet(0, 8, probe((50, 0))))
    if ambiguous:
        with pytest.raises(AmbiguousSchedule):
            run(model, ZERO, 1)
    else:
        run(model, ZERO, 1)
        assert tags(model)[-1] == 3 and model.status['underrun'] == 1


def test_entry_tags():
    model = Convolver()
    model.lane_resync(2)
    model.unchecked_all()
    assert tags(model, 2) == [1, 2, 3] and tags(model, 0) == [1, 3]
    feed(model, enable_packet(1))
    run(model, ZERO, 3)
    assert model.outputs[0][2:] == [(1, 0), (0, 0), (0, 0)]


# FORMATS

def test_sample_beat_layout():
    samples = list(ZERO)
    samples[5] = (0x123, -1)
    samples[0] = (-2048, 1)
    assert sample_beats(samples) == [(0, 0x800001), (1, 0x123FFF << 24)]


def test_queue_words():
    pairs = [(0, 0, 0, 0)] * PAIRS
    pairs[0] = (1, 2, 3, 4)
    pairs[1] = (5, 6, 7, -8)
    pairs[31] = (-1, 0, 0, 0)
    words = segment_words(300, pairs)
    assert len(words) == 25
    assert words[0] == 300
    assert words[1] == 0x7FF8_001002003004
    assert words[2] == 0x00500600
    assert words[24] == 0xFFF0_0000_0000_0000
    assert words[3:24] == [0] * 21
    beats = segment_packet(3, 300, pairs)
    assert beats[0] == (2, 3 << 92 | 3 << 88 | 300)
    assert beats[1] == (3, 0x005006007FF8_001002003004)


@pytest.mark.parametrize('clusters', [3, 5, 6])
def test_other_cluster_counts(clusters):
    model = Convolver(clusters)
    pairs = [(0, 0, 0, 0)] * (8 * clusters)
    pairs[-1] = (1024, 0, 0, 0)
    feed(model, segment_packet(0, 100, pairs))
    feed(model, delay_packet([0] * (clusters - 1) + [2]))
    feed(model, enable_packet(1))
    out = run(model, lambda n: sample(n + 1, 0, j=7), 12)
    assert out[8:] == [(8, 0), (9, 0), (10, 0)]
    assert len(segment_words(100, pairs)) == 1 + 6 * clusters
