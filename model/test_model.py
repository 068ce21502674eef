# ==============================================================
# test_model.py  Tests of the reference model
# ==============================================================

import math
import os
import re
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cpr_model as model
import gen_cases as cases
import occupancy
from gen_cases import Channel, Frame, SHORT, NORMAL


# ==============================================================
# Helpers
# ==============================================================

def unpack(word):
    out_i = (word >> 10) & 0x3FF
    out_q = word & 0x3FF
    out_i -= (out_i >> 9) << 10
    out_q -= (out_q >> 9) << 10
    return complex(out_i, out_q)


def transmit(seed, frames, channel, kp=0, kf=11, lock_misses=3, threshold=0x14,
             pls_threshold=0x1000, pilot_threshold=0x0800, track_threshold=0x0C,
             weaken=None):
    """Model run over a transmitted stream.

    weaken maps a frame index to the number of its SOF symbols sent
    negated, each of which lowers the clean SOF metric by 2.
    """
    rng = np.random.default_rng(seed)
    layout = cases.build_stream(rng, frames)
    clean = list(layout.symbols)
    for frame, count in (weaken or {}).items():
        start = layout.headers[frame]
        for n in range(count):
            clean[start + 2 * n] = -clean[start + 2 * n]
    symbols = cases.apply_channel(rng, clean, channel)
    settings = model.Settings(threshold=threshold, lock_misses=lock_misses, kp=kp, kf=kf,
                              pls_threshold=pls_threshold, pilot_threshold=pilot_threshold,
                              track_threshold=track_threshold)
    return layout, model.run_carrier(symbols, 0, settings)


def decision_errors(layout, run):
    """Count output symbols whose nearest point is not the one sent."""
    errors = 0
    checked = 0
    scale = 4 * cases.AMPLITUDE
    for event in run.events:
        if event.kind != "reference" or event.reference == model.REFERENCE_FIRST:
            continue
        words = run.words[event.output_index:event.output_index + event.segment_length]
        for j, word in enumerate(words):
            position = event.segment_start + j
            modcod = layout.data[position]
            points = cases.constellation(modcod)
            received = unpack(word) / scale
            nearest = points[np.argmin(np.abs(points - received))]
            errors += abs(nearest - layout.symbols[position]) > 1e-9
            checked += 1
    return errors, checked


def references(run, kind=None):
    return [event for event in run.events if event.kind == "reference"
            and (kind is None or event.reference == kind)]


def headers(run):
    return [event for event in run.events if event.kind == "header"]


def flushes(run):
    return [event for event in run.events if event.kind == "flush"]


def data_rejections_only(layout, run, reasons):
    """The flushes are the listed reasons, and no candidate on data is taken."""
    on_data = [event for event in headers(run) if event.search
               and event.index not in layout.headers]
    return [event.reason for event in flushes(run)] == reasons and \
        not any(event.hit for event in on_data)


def acquired(run):
    """Header starts taken by search and accepted by the decoder."""
    return [event.index for event in headers(run) if event.search and event.hit]


# ==============================================================
# Arithmetic units
# ==============================================================

def test_cordic_angles_follow_definition():
    expected = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    assert model.CORDIC_ANGLES == expected


def test_cordic_accuracy():
    rng = np.random.default_rng(1)
    worst = 0
    for _ in range(4000):
        x, y = rng.integers(-32768, 32768, 2).tolist()
        if abs(x) + abs(y) < 256:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (model.cordic(x, y) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst < 8


def test_recip_is_rounded():
    for distance in model.reference_distances():
        assert model.recip(distance) == math.floor(2 ** 24 / distance + 0.5)
    assert len(model.reference_distances()) == 31
    assert model.recip_table(1000) == 0


def test_sine_table_values():
    assert len(model.SINE_TABLE) == 257
    for k, value in enumerate(model.SINE_TABLE):
        assert value == round(2047 * math.sin(2 * math.pi * k / 1024))


def test_rotation_matches_exact():
    """Every table phase, against a floating-point rotation."""
    for step in range(1024):
        accumulator = step << 22
        angle = 2 * math.pi * step / 1024
        for i, q in ((100, 0), (0, -100), (90, 60), (-80, 85)):
            exact = complex(i, q) * complex(math.cos(angle), -math.sin(angle)) * 2047 / 512
            out_i, out_q = model.rotate(i, q, accumulator)
            assert abs(out_i - exact.real) <= 1.0
            assert abs(out_q - exact.imag) <= 1.0


def test_rotation_rounds_half_up_and_saturates():
    assert model.rotate(127, 127, 0) == (508, 508)
    assert model.rotate(-128, -128, 0) == (-512, -512)
    assert model.rotate(-128, 0, 0x20000000) == (-362, 362)


def rtl_text(name):
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        return handle.read()


def octant_entries():
    pattern = r"8'd(\d+):\s+value = \{11'd(\d+),\s+11'd(\d+)\};"
    found = re.findall(pattern, rtl_text("cpr_octant_table.v"))
    return {int(k): (int(sine), int(cosine)) for k, sine, cosine in found}, len(found)


def test_rtl_tables_match_model():
    found = re.findall(r"11'd(\d+):\s+reciprocal = 17'd(\d+);", rtl_text("cpr_recip_table.v"))
    recip = {int(key): int(value) for key, value in found}
    assert recip == {d: math.floor(2 ** 24 / d + 0.5) for d in model.reference_distances()}

    entries, count = octant_entries()
    assert count == 129
    exact = {k: (round(2047 * math.sin(2 * math.pi * k / 1024)),
                 round(2047 * math.sin(2 * math.pi * (256 - k) / 1024))) for k in range(129)}
    assert entries == exact
    assert re.search(r"default:\s+value = 22'd0;", rtl_text("cpr_octant_table.v"))


def test_octant_fold_gives_model_sine_and_cosine():
    """The derotator's fold of the octant table, at every table phase."""
    entries, _ = octant_entries()
    for phase in range(1024):
        offset = phase & 255
        quadrant = phase >> 8
        index = (256 - offset) & 255 if offset & 128 else offset
        exchange = bool(offset & 128) ^ bool(quadrant & 1)
        high, low = entries[index]
        sine, cosine = (low, high) if exchange else (high, low)
        if quadrant & 2:
            sine = -sine
        if (quadrant >> 1) ^ (quadrant & 1):
            cosine = -cosine
        assert (sine, cosine) == model.sincos(phase << 22)


def test_rtl_tables_are_generated():
    import gen_tables
    assert rtl_text("cpr_recip_table.v") == "\n".join(gen_tables.recip_table()) + "\n"
    assert rtl_text("cpr_octant_table.v") == "\n".join(gen_tables.octant_table()) + "\n"


# ==============================================================
# SOF correlator
# ==============================================================

def direct_sof_metric(symbols):
    """L of 26 symbols, written out from the definition with complex sums."""
    total = 0j
    for n, (i, q) in enumerate(symbols):
        sign_i = 1 if i >= 0 else -1
        sign_q = 1 if q >= 0 else -1
        a = (sign_i + sign_q) / 2
        b = (sign_q - sign_i) / 2
        h = complex(a, b) if n % 2 == 0 else complex(b, -a)
        total += (1 - 2 * model.SOF[n]) * h
    return abs(total.real) + abs(total.imag)


def test_hard_limited_metric_matches_direct_computation():
    rng = np.random.default_rng(21)
    for span in (3, 128):
        parts = rng.integers(-span, span, (5000, 2))
        parts[rng.random(parts.shape) < 0.1] = 0
        symbols = [tuple(pair) for pair in parts.tolist()]
        metrics = model.sof_metrics(symbols)
        assert not metrics[:model.SOF_LENGTH - 1].any()
        for t in range(model.SOF_LENGTH - 1, len(symbols)):
            window = symbols[t - model.SOF_LENGTH + 1:t + 1]
            expected = direct_sof_metric(window)
            assert metrics[t] == expected
            assert model.metric(*model.sof_correlation(window)) == expected


def test_sof_metric_of_clean_header_is_full_at_any_phase_and_level():
    for step in range(64):
        turns = step / 64
        for scale in (0.05, 1.0):
            symbols = [(int(round(i * scale)) if scale < 1 else i,
                        int(round(q * scale)) if scale < 1 else q)
                       for i, q in clean_header(model.make_code(5, NORMAL), turns)]
            metrics = model.sof_metrics(symbols)
            assert metrics[model.SOF_LENGTH - 1] == 26
            assert metrics.max() <= 26


def exact_false_alarm_rate(threshold):
    """P(L >= threshold) for 26 hard-limited symbols of random data."""
    size = 2 * model.SOF_LENGTH + 1
    centre = model.SOF_LENGTH
    dist = np.zeros((size, size))
    dist[centre, centre] = 1.0
    for _ in range(model.SOF_LENGTH):
        dist = sum(np.roll(np.roll(dist, dx, 0), dy, 1)
                   for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1))) / 4
    index = np.arange(size) - centre
    metric = np.abs(index)[:, None] + np.abs(index)[None, :]
    return dist[metric >= threshold].sum()


@pytest.mark.parametrize("modcod", [1, 12, 24])
def test_false_alarm_rate_on_random_data(modcod):
    """Random data of a four-fold symmetric constellation hard-limits to
    equally likely axes, so the rate on data follows the exact count."""
    rng = np.random.default_rng(22 + modcod)
    count = 1000000
    clean = np.array(cases.data_symbols(rng, modcod, count))
    channel = Channel(phase=0.3, frequency=2e-5, snr=14.0)
    symbols = cases.apply_channel(rng, clean, channel)
    rate = (model.sof_metrics(symbols) >= 19).mean()
    expected = exact_false_alarm_rate(19)
    assert abs(expected - 1.7595e-4) < 1e-7
    assert abs(rate - expected) < 0.15 * expected


# ==============================================================
# Header decoder
# ==============================================================

def clean_header(code, turns):
    rotation = np.exp(2j * math.pi * turns)
    symbols = []
    for value in cases.header_symbols(code):
        z = 64 * value * rotation
        symbols.append((int(math.floor(z.real + 0.5)), int(math.floor(z.imag + 0.5))))
    return symbols


def test_decode_every_code():
    for code in range(128):
        turns = (code * 0.137) % 1.0
        symbols = clean_header(code, turns)
        sof = model.sof_sum(symbols[:model.SOF_LENGTH])
        decoded, tracked, header_sum = model.decode_header(symbols[model.SOF_LENGTH:], sof)
        assert decoded == code
        assert tracked == model.is_tracked(code)
        angle = model.cordic(*header_sum)
        error = (angle - turns * 65536 + 32768) % 65536 - 32768
        assert abs(error) < 160


def test_tracked_codes():
    tracked = [code for code in range(128) if model.is_tracked(code)]
    assert len(tracked) == 52
    assert all(code & 1 for code in tracked)
    assert model.make_code(11, SHORT) not in tracked
    assert model.make_code(28, NORMAL) in tracked


# ==============================================================
# Tracking
# ==============================================================

@pytest.mark.parametrize("modulation, short, frequency, turns", [
    ("QPSK", NORMAL, 4e-5, 0.37),
    ("8PSK", SHORT, -4e-5, 0.81),
    ("16APSK", NORMAL, 2e-5, 0.55),
    ("32APSK", SHORT, -5e-5, 0.12),
])
def test_decisions_from_first_segment(modulation, short, frequency, turns):
    rng = np.random.default_rng(7)
    frames = [Frame(cases.random_code(rng, modulation, short)) for _ in range(3)]
    frames.append(cases.closing_header(frames[0].code))
    channel = Channel(phase=turns, frequency=frequency, phase_noise=2e-4, snr=32.0)
    layout, run = transmit(11, frames, channel)
    errors, checked = decision_errors(layout, run)
    first = references(run, model.REFERENCE_PILOT)[0]
    assert first.output_index == 0 and first.segment_start == model.HEADER_LENGTH
    assert checked == sum(model.frame_length(f.code) for f in frames[:3]) \
        - 3 * model.HEADER_LENGTH - sum(36 * model.frame_shape(f.code)[1] for f in frames[:3])
    assert errors == 0


def test_frame_and_slot_flags():
    rng = np.random.default_rng(8)
    frames = [Frame(cases.random_code(rng, "32APSK", SHORT)) for _ in range(2)]
    frames.append(cases.closing_header(frames[0].code))
    layout, run = transmit(12, frames, Channel(phase=0.2, snr=25.0))
    frame_starts = [k for k, word in enumerate(run.words) if word >> 31]
    slot_starts = [k for k, word in enumerate(run.words) if (word >> 30) & 1]
    assert frame_starts == [0, 3240]
    assert len(slot_starts) == 2 * 36
    assert all((word >> 23) & 127 == frames[0].code for word in run.words[:3240])
    assert all((word >> 23) & 127 == frames[1].code for word in run.words[3240:])


def test_slips_move_the_header():
    rng = np.random.default_rng(9)
    slips = [0, -2, -1, 1, 2]
    frames = [Frame(cases.random_code(rng, "32APSK", SHORT))]
    frames += [Frame(cases.random_code(rng, "32APSK", SHORT), slip=slip) for slip in slips]
    frames.append(cases.closing_header(frames[0].code))
    channel = Channel(phase=0.6, frequency=1e-5, phase_noise=2e-4, snr=32.0)
    layout, run = transmit(13, frames, channel)
    found = headers(run)
    assert [event.index for event in found] == layout.headers
    assert [event.offset for event in found[1:]] == slips + [0]
    closing = references(run, model.REFERENCE_HEADER)
    assert [event.segment_length for event in closing] == \
        [360 + slip for slip in slips] + [360]
    assert [event.distance for event in closing] == [423 + slip for slip in slips] + [423]
    assert decision_errors(layout, run)[0] == 0
    assert not flushes(run)


def missed_frames(corrupted, count=8):
    rng = np.random.default_rng(10)
    code = cases.random_code(rng, "16APSK", SHORT)
    frames = [Frame(code, corrupt_sof=index in corrupted, corrupt_pls=index in corrupted)
              for index in range(count)]
    frames.append(cases.closing_header(code))
    return frames


def test_single_miss_keeps_timing():
    frames = missed_frames({3})
    layout, run = transmit(14, frames, Channel(phase=0.3, frequency=2e-5, snr=25.0))
    assert [event.hit for event in headers(run)] == [True, True, True, False] + [True] * 5
    missed = references(run, model.REFERENCE_MISSED)
    assert len(missed) == 1
    assert missed[0].distance == 63 + 90 * 13 and missed[0].step == \
        references(run)[references(run).index(missed[0]) - 1].frequency
    assert not flushes(run)
    assert decision_errors(layout, run)[0] == 0


def test_consecutive_misses_lose_lock():
    frames = missed_frames({3, 4}, count=9)
    layout, run = transmit(15, frames, Channel(phase=0.3, snr=25.0), lock_misses=2)
    assert data_rejections_only(layout, run, ["lock"])
    lock = [event for event in flushes(run) if event.reason == "lock"]
    assert lock[0].index == layout.headers[4] + model.SOF_LENGTH + 1
    assert acquired(run) == [0, layout.headers[5]]
    assert run.words.count(model.EPISODE_MARK) == 1


def test_two_misses_survive_at_three():
    frames = missed_frames({3, 4}, count=9)
    layout, run = transmit(15, frames, Channel(phase=0.3, snr=25.0), lock_misses=3)
    assert not flushes(run)
    assert len(references(run, model.REFERENCE_MISSED)) == 2


def test_lock_misses_zero_counts_as_one():
    frames = missed_frames({3})
    layout, run = transmit(14, frames, Channel(phase=0.3, snr=25.0), lock_misses=0)
    assert data_rejections_only(layout, run, ["lock"])


def test_unconfirmed_miss_flushes():
    frames = missed_frames({1})
    layout, run = transmit(16, frames, Channel(phase=0.3, snr=25.0))
    assert data_rejections_only(layout, run, ["unconfirmed"])
    assert acquired(run) == [0, layout.headers[2]]


def test_untracked_code_counts_as_miss():
    rng = np.random.default_rng(17)
    code = cases.random_code(rng, "8PSK", SHORT)
    untracked = model.make_code(code >> 2, SHORT, 0)
    frames = [Frame(code) for _ in range(3)] + [Frame(code, header_code=untracked)]
    frames += [Frame(code), cases.closing_header(code)]
    layout, run = transmit(17, frames, Channel(phase=0.7, snr=25.0))
    assert [event.hit for event in headers(run)] == [True, True, True, False, True, True]
    assert headers(run)[3].code == untracked
    assert len(references(run, model.REFERENCE_MISSED)) == 1
    assert not flushes(run)


def test_untracked_code_keeps_expected_timing():
    rng = np.random.default_rng(20)
    code = cases.random_code(rng, "8PSK", SHORT)
    untracked = model.make_code(code >> 2, SHORT, 0)
    frames = [Frame(code) for _ in range(3)] + [Frame(code, slip=1, header_code=untracked)]
    frames += [Frame(code), cases.closing_header(code)]
    layout, run = transmit(20, frames, Channel(phase=0.2, snr=25.0))
    found = headers(run)
    assert [event.offset for event in found[3:5]] == [1, 1]
    assert [event.hit for event in found] == [True, True, True, False, True, True]
    missed = references(run, model.REFERENCE_MISSED)[0]
    assert missed.segment_length == 90 * 12 and missed.distance == 63 + 90 * 12
    later = references(run, model.REFERENCE_HEADER)[-2]
    assert later.segment_length == 90 * 12 + 1


def test_untracked_first_header_returns_to_search():
    rng = np.random.default_rng(18)
    code = cases.random_code(rng, "8PSK", SHORT)
    frames = [Frame(code, header_code=model.make_code(0, SHORT))] + [Frame(code)] * 3
    frames.append(cases.closing_header(code))
    layout, run = transmit(18, frames, Channel(phase=0.4, snr=25.0))
    assert data_rejections_only(layout, run, [])
    first = headers(run)[0]
    assert first.index == 0 and first.search and not first.hit and not first.tracked
    assert acquired(run) == [layout.headers[1]]


# ==============================================================
# Thresholds
# ==============================================================

def test_pls_threshold_boundary():
    symbols = clean_header(model.make_code(14, SHORT), 0.23)
    sof = model.sof_sum(symbols[:model.SOF_LENGTH])
    code, tracked, winner, header_sum = model.decode(symbols[model.SOF_LENGTH:], sof)
    assert tracked and 5793 <= winner <= 8192
    assert model.decode_header(symbols[model.SOF_LENGTH:], sof, winner)[1]
    assert not model.decode_header(symbols[model.SOF_LENGTH:], sof, winner + 1)[1]


@pytest.mark.parametrize("raise_by, kept", [(0, True), (1, False)])
def test_pls_threshold_boundary_in_search(raise_by, kept):
    rng = np.random.default_rng(29)
    code = cases.random_code(rng, "32APSK", SHORT)
    frames = [Frame(code) for _ in range(2)] + [cases.closing_header(code)]
    channel = Channel(phase=0.3, snr=25.0)
    layout, run = transmit(29, frames, channel)
    winner = headers(run)[0].pls_metric
    layout, run = transmit(29, frames, channel, pls_threshold=winner + raise_by)
    assert headers(run)[0].hit == kept
    assert not [event for event in flushes(run) if event.index < layout.headers[1]]
    first = references(run, model.REFERENCE_FIRST)[0]
    assert (first.index == model.HEADER_LENGTH - 1) == kept


def test_pls_threshold_rejects_every_search_hit():
    rng = np.random.default_rng(23)
    code = cases.random_code(rng, "16APSK", SHORT)
    frames = [Frame(code) for _ in range(3)] + [cases.closing_header(code)]
    layout, run = transmit(23, frames, Channel(phase=0.6, snr=25.0), pls_threshold=0x2001)
    assert run.words == []
    assert not flushes(run)
    candidates = [event.index for event in headers(run) if event.search and not event.hit]
    assert set(layout.headers[:3]) <= set(candidates)
    assert not references(run)


def test_weak_pls_is_a_miss_in_track():
    rng = np.random.default_rng(24)
    code = cases.random_code(rng, "32APSK", SHORT)
    frames = [Frame(code) for _ in range(3)] + [Frame(code, corrupt_pls=True)]
    frames += [Frame(code), cases.closing_header(code)]
    channel = Channel(phase=0.1, frequency=1e-5, phase_noise=2e-4, snr=32.0)
    layout, run = transmit(24, frames, channel)
    found = headers(run)
    assert [event.hit for event in found] == [True, True, True, False, True, True]
    assert found[3].sof_metric >= 19 and found[3].pls_metric < 0x1000
    assert len(references(run, model.REFERENCE_MISSED)) == 1
    assert not flushes(run)
    assert decision_errors(layout, run)[0] == 0


def first_pilot_metric(seed, frames, channel):
    layout, run = transmit(seed, frames, channel)
    return references(run, model.REFERENCE_PILOT)[0].pilot_metric


@pytest.mark.parametrize("raise_by, kept", [(0, True), (1, False)])
def test_pilot_threshold_boundary(raise_by, kept):
    rng = np.random.default_rng(25)
    code = cases.random_code(rng, "8PSK", SHORT)
    frames = [Frame(code) for _ in range(2)] + [cases.closing_header(code)]
    channel = Channel(phase=0.4, snr=25.0)
    value = first_pilot_metric(25, frames, channel)
    assert 3258 - 300 <= value <= 4608 + 300
    layout, run = transmit(25, frames, channel, pilot_threshold=value + raise_by)
    if kept:
        assert not flushes(run)
    else:
        assert flushes(run)[0].reason == "pilot"
        assert flushes(run)[0].index == model.FIRST_PILOT + model.PILOT_LENGTH - 1
        assert acquired(run)[:2] == [0, layout.headers[1]]


def test_corrupt_first_pilot_flushes_without_record():
    rng = np.random.default_rng(26)
    code = cases.random_code(rng, "16APSK", SHORT)
    frames = [Frame(code, corrupt_pilot=1)] + [Frame(code) for _ in range(2)]
    frames.append(cases.closing_header(code))
    layout, run = transmit(26, frames, Channel(phase=0.8, snr=20.0))
    assert data_rejections_only(layout, run, ["pilot"])
    pilot_event = [event for event in run.events if event.kind == "pilot"][0]
    assert pilot_event.index == model.FIRST_PILOT and pilot_event.metric < 0x0800
    assert acquired(run) == [0, layout.headers[1]]
    assert references(run, model.REFERENCE_PILOT)[0].index > layout.headers[1]
    assert run.words.count(model.EPISODE_MARK) == 0


def test_pilot_threshold_only_after_search():
    rng = np.random.default_rng(27)
    code = cases.random_code(rng, "16APSK", SHORT)
    frames = [Frame(code), Frame(code, corrupt_pilot=1), Frame(code, corrupt_pilot=2)]
    frames.append(cases.closing_header(code))
    layout, run = transmit(27, frames, Channel(phase=0.8, snr=20.0))
    assert not flushes(run)
    assert [event.index for event in headers(run)] == layout.headers


def test_search_over_data_does_not_lock():
    rng = np.random.default_rng(28)
    code = cases.random_code(rng, "QPSK", SHORT)
    lead = ((1, 8000), (12, 8000), (18, 8000), (24, 8000))
    frames = [Frame(code, lead=lead), Frame(code), cases.closing_header(code)]
    layout, run = transmit(28, frames, Channel(phase=0.1, frequency=-3e-5, snr=14.0))
    false_hits = [event for event in headers(run) if event.index < layout.headers[0]]
    assert false_hits and not any(event.hit for event in false_hits)
    assert all(event.pls_metric < 0x1000 for event in false_hits)
    assert acquired(run) == [layout.headers[0]]
    assert data_rejections_only(layout, run, [])


def test_rejected_candidate_leaves_search_blind_for_its_header():
    rng = np.random.default_rng(28)
    code = cases.random_code(rng, "QPSK", SHORT)
    lead = ((1, 20000), (24, 20000))
    frames = [Frame(code, lead=lead), Frame(code), cases.closing_header(code)]
    rng = np.random.default_rng(28)
    layout = cases.build_stream(rng, frames)
    symbols = cases.apply_channel(rng, layout.symbols, Channel(phase=0.3, snr=14.0))
    run = model.run_carrier(symbols, 0, model.Settings())
    metrics = model.sof_metrics(symbols)
    candidates = [event.index for event in headers(run) if event.search]
    assert len(candidates) > 3 and not flushes(run)
    resume = model.SOF_LENGTH - 1
    for candidate in candidates:
        found = resume + int(np.argmax(metrics[resume:] >= 0x14))
        assert candidate == found - model.SOF_LENGTH + 1
        resume = candidate + model.HEADER_LENGTH


def test_header_inside_a_rejected_candidate_is_not_seen():
    """An SOF that ends before the candidate's header has ended falls in
    the blind span, and search takes the header after it."""
    rng = np.random.default_rng(34)
    code = cases.random_code(rng, "8PSK", SHORT)
    frames = [Frame(code, corrupt_pls=True, keep=50), Frame(code), Frame(code),
              cases.closing_header(code)]
    layout, run = transmit(34, frames, Channel(phase=0.5, snr=25.0))
    assert layout.headers[:2] == [0, 50]
    first = headers(run)[0]
    assert first.index == 0 and not first.hit
    assert layout.headers[1] not in [event.index for event in headers(run)]
    assert acquired(run)[0] == layout.headers[2]
    assert not flushes(run)


@pytest.mark.parametrize("threshold, hit", [(0x0C, True), (0x10, True), (0x12, False)])
def test_track_threshold_in_the_window(threshold, hit):
    """Five negated SOF symbols give a clean metric of 16."""
    rng = np.random.default_rng(31)
    code = cases.random_code(rng, "32APSK", SHORT)
    frames = [Frame(code) for _ in range(4)] + [cases.closing_header(code)]
    layout, run = transmit(31, frames, Channel(phase=0.2, snr=30.0), weaken={2: 5},
                           track_threshold=threshold)
    weak = headers(run)[2]
    assert weak.sof_metric == 16 and not weak.search
    assert weak.hit == hit
    assert not flushes(run)


def test_search_threshold_misses_a_weak_first_sof():
    rng = np.random.default_rng(32)
    code = cases.random_code(rng, "32APSK", SHORT)
    frames = [Frame(code) for _ in range(3)] + [cases.closing_header(code)]
    layout, run = transmit(32, frames, Channel(phase=0.7, snr=30.0), weaken={0: 4})
    assert acquired(run) == [layout.headers[1]]
    layout, run = transmit(32, frames, Channel(phase=0.7, snr=30.0), weaken={0: 4},
                           threshold=0x11)
    assert acquired(run) == [0]


def test_track_threshold_at_the_lowest_operating_point():
    """QPSK 1/4 works at an Es/N0 of -2.4 dB, where the search threshold
    would miss most headers in track."""
    results = {}
    for threshold in (0x0C, 0x14):
        missed = 0
        tracked = 0
        for turns in (0.0, 0.125):
            rng = np.random.default_rng(30)
            code = cases.random_code(rng, "QPSK", SHORT)
            frames = [Frame(code) for _ in range(40)] + [cases.closing_header(code)]
            channel = Channel(phase=turns, frequency=1e-5, snr=-2.4)
            layout, run = transmit(30, frames, channel, kp=2, kf=16, lock_misses=7,
                                   track_threshold=threshold)
            in_track = [event for event in headers(run) if not event.search]
            missed += sum(not event.hit for event in in_track)
            tracked += len(in_track)
        results[threshold] = missed / tracked
    assert results[0x0C] < 0.15
    assert results[0x14] > 0.4


# ==============================================================
# Recursion
# ==============================================================

@pytest.mark.parametrize("error", [-0x1000, 0x1000])
def test_error_sign_sets_correction_sign(error):
    theta = 0x40000000
    frequency = 1000
    distance = 1476
    predicted = (theta + frequency * distance) & 0xFFFFFFFF
    angle = ((predicted >> 16) + error) & 0xFFFF
    new_theta, new_frequency, step, phase0 = model.update(
        theta, frequency, angle, distance, 2, 16, False, model.REFERENCE_PILOT)
    sign = 1 if error > 0 else -1
    assert sign * model.signed(new_theta - predicted, 32) > 0
    assert sign * (new_frequency - frequency) > 0
    assert sign * (step - frequency) > 0
    assert phase0 == (theta + step * model.PILOT_CENTRE) & 0xFFFFFFFF


@pytest.mark.parametrize("frequency", [-4e-5, 4e-5])
def test_frequency_estimate_sign(frequency):
    rng = np.random.default_rng(19)
    frames = [Frame(cases.random_code(rng, "QPSK", SHORT)) for _ in range(4)]
    frames.append(cases.closing_header(frames[0].code))
    channel = Channel(phase=0.5, frequency=frequency, phase_noise=2e-4, snr=25.0)
    layout, run = transmit(19, frames, channel)
    final = references(run)[-1].frequency / 2.0 ** 32
    assert abs(final - frequency) < 0.2 * abs(frequency)


def test_missed_header_extrapolates():
    new_theta, new_frequency, step, phase0 = model.update(
        0x10000000, -5000, 0x1234, 423, 0, 11, True, model.REFERENCE_PILOT)
    assert new_theta == (0x10000000 - 5000 * 423) & 0xFFFFFFFF
    assert new_frequency == -5000 and step == -5000


def test_first_pilot_takes_whole_error():
    theta = 0x30000000
    angle = 0x3400
    distance = model.FIRST_PILOT_DISTANCE
    new_theta, new_frequency, step, phase0 = model.update(
        theta, 0, angle, distance, 2, 16, False, model.REFERENCE_HEADER, True)
    error = model.signed((angle << 16) - theta, 32)
    assert new_theta == angle << 16
    assert step == ((error >> 8) * model.recip(distance)) >> 16
    assert new_frequency == step
    assert phase0 == (theta + step * model.HEADER_CENTRE) & 0xFFFFFFFF


@pytest.mark.parametrize("frequency", [-0.95e-4, 0.95e-4])
def test_residual_frequency_pulled_in_at_reset_gains(frequency):
    rng = np.random.default_rng(33)
    frames = [Frame(cases.random_code(rng, "QPSK")) for _ in range(2)]
    frames.append(cases.closing_header(frames[0].code))
    channel = Channel(phase=0.9, frequency=frequency, phase_noise=2e-4, snr=25.0)
    layout, run = transmit(33, frames, channel, kp=2, kf=16)
    assert decision_errors(layout, run)[0] == 0
    first = references(run, model.REFERENCE_PILOT)[0]
    assert abs(first.frequency / 2.0 ** 32 - frequency) < 0.05 * abs(frequency)


# ==============================================================
# Occupancy
# ==============================================================

@pytest.mark.parametrize("pass_turn, overrun", [(False, False), (True, True)])
def test_refused_read_keeps_its_turn(pass_turn, overrun):
    """A carrier on one cycle in ten beside one on nine in ten."""
    import occupancy
    fast = model.make_code(24, NORMAL)
    slow = model.make_code(24, SHORT)
    references, _ = occupancy.frame_references(slow, 1)
    header = [reference for reference in references if reference.kind == "header"][0]
    carriers, _ = occupancy.fast_and_slow(fast, slow, header.first + model.SOF_LENGTH, 0,
                                          pass_turn=pass_turn)
    assert (carriers[0].overrun_cycle is not None) == overrun


def contention_cases():
    end, (lead, header_lead, pilot_after) = occupancy.CONTENTION_WORST
    runs = [(end + step, (lead, header_lead, pilot_after + shift))
            for step in (-5, 0, 5) for shift in (-1, 0, 1)]
    runs.append((end, (lead, header_lead + 1, pilot_after)))
    return runs


@pytest.mark.parametrize("stall_end, timing", contention_cases())
def test_contention_allowance(stall_end, timing):
    """Worst header wait under contention of the occupancy study, and its
    neighbours, with the allowance stall."""
    peak, _, overrun = occupancy.contention_peak(stall_end, timing)
    assert not overrun
    assert peak <= model.RING_SYMBOLS
