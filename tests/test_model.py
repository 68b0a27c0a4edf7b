# ============================================================================
# test_model.py : unit tests of the oahu_sfd reference model
# ============================================================================

import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import oahu_sfd_model as model

CASE_DIR = ROOT / "tests" / "cases"

# ============================================================================
# Checkers
# ============================================================================

LEVELS = {
    1: [-1] * 8 + [1] * 8,
    2: [-3] * 4 + [-1] * 4 + [1] * 4 + [3] * 4,
    3: [-7, -7, -5, -5, -3, -3, -1, -1, 1, 1, 3, 3, 5, 5, 7, 7],
}


def levels_match(requantize, bits):
    return [int(requantize(x, bits)) for x in range(-8, 8)] == LEVELS[bits]


def saturation_matches(saturate):
    cases = [((200, 8), 127), ((-129, 8), -128), ((-128, 8), -128), ((127, 8), 127),
             ((40000, 16), 32767), ((-40000, 16), -32768), ((-5, 16), -5)]
    return all(saturate(*args) == want for args, want in cases)


def seed_rule_matches(seed_passes):
    return (seed_passes(24, 512, 24)
            and not seed_passes(23, 512, 24)
            and seed_passes(0, 0, 0)
            and not seed_passes(10, 1000, 255))


def class_rule_matches(classify):
    cases = [((1, None, 8), 1), ((0, None, 8), 0), ((-7, None, 8), 0),
             ((500, 1000, 8), 1), ((499, 1000, 8), 0), ((-500, 1000, 8), -1),
             ((-499, 1000, 8), 0), ((0, 1000, 0), 1), ((-1, 1000, 0), -1)]
    return all(classify(*args) == want for args, want in cases)


def timeout_rule_matches(outcome):
    offsets = [100, 159, 160, 161, 162, 400]
    return [outcome(offset, 160) for offset in offsets] == ["record", "record", "record", "strobe", "none", "none"]


def frac_rule_matches(interpolate):
    cases = [((40, 90, 40), 0), ((10, 30, 35), 128), ((10, 110, 35), 32),
             ((10, 110, 36), 33), ((10, 110, 37), 34), ((0, 1, 1), 128),
             ((39, 400, 40), 0)]
    return all(interpolate(*args) == want for args, want in cases)


def timestamp_matches(timestamp):
    wrap = (1 << 40) - 1000
    return (timestamp(wrap, 10, 64) == 728
            and timestamp(0, 1, 0) == 512
            and timestamp(5000, 1000, 128) == 5000 + 128 * 999 + 640)


# ============================================================================
# Arithmetic
# ============================================================================

@pytest.mark.parametrize("bits", [1, 2, 3])
def test_requantizer_levels(bits):
    assert levels_match(model.requantize, bits)
    rails = np.arange(-8, 8)
    assert list(model.requantize(rails, bits)) == LEVELS[bits]


def test_requantizer_check_fails_on_wrong_shift():
    assert not levels_match(lambda x, bits: 2 * (x >> (3 - bits)) + 1, 2)


def test_saturation():
    assert saturation_matches(model.saturate)


def test_saturation_check_fails_on_wrap():
    assert not saturation_matches(lambda v, bits: ((v + (1 << (bits - 1))) % (1 << bits)) - (1 << (bits - 1)))


def test_correlator_saturates_and_shifts():
    code = [1] * model.CODE_LENGTH
    high = np.full(600, 7)
    low  = np.full(600, -8)
    assert model.correlate(model.requantize(high, 2), code, 2)[-1] == 127
    assert model.correlate(model.requantize(low, 2), code, 2)[-1] == -128
    sparse = [1] + [0] * 126
    assert model.correlate(model.requantize(high, 3), sparse, 3)[-1] == 1
    assert model.correlate(model.requantize(low, 3), sparse, 3)[-1] == -2
    assert model.correlate(model.requantize(low, 1), code, 1)[-1] == -127


def test_correlator_matches_direct_sum():
    rng    = np.random.default_rng(1)
    code   = list(rng.integers(-1, 2, model.CODE_LENGTH))
    rails  = rng.integers(-8, 8, 1500)
    for bits in (1, 2, 3):
        levels = model.requantize(rails, bits)
        fast   = model.correlate(levels, code, bits)
        for n in list(range(500, 520)) + list(range(1480, 1500)):
            assert fast[n] == model.correlate_reference(levels, code, bits, n)


def test_correlator_check_fails_on_wrong_offset():
    rng    = np.random.default_rng(2)
    code   = list(rng.integers(-1, 2, model.CODE_LENGTH))
    levels = model.requantize(rng.integers(-8, 8, 1200), 2)
    fast   = model.correlate(levels, code, 2)
    assert any(fast[n] != model.correlate_reference(levels, code, 2, n + 1) for n in range(600, 700))


def test_seed_rule():
    assert seed_rule_matches(model.seed_passes)


def test_seed_check_fails_on_strict_compare():
    assert not seed_rule_matches(lambda peak, total, ratio: 512 * peak > ratio * total)


def test_class_rule():
    assert class_rule_matches(model.classify)


def test_class_check_fails_on_minus_first():
    def wrong(d, ref, thr):
        if ref is None:
            return 1 if d > 0 else 0
        if 16 * d <= -thr * ref:
            return -1
        return 1 if 16 * d >= thr * ref else 0
    assert not class_rule_matches(wrong)


def test_timeout_rule():
    assert timeout_rule_matches(model.time_out_outcome)


def test_timeout_check_fails_on_limit_counted_from_start():
    assert not timeout_rule_matches(lambda offset, limit: model.time_out_outcome(offset + 1, limit))


def test_frac_rule():
    assert frac_rule_matches(model.interpolate)


def test_frac_check_fails_on_rounding():
    assert not frac_rule_matches(lambda m0, m1, thr: 0 if m0 >= thr else 128 if m1 < thr
                                 else round(128 * (thr - m0) / (m1 - m0)))


def test_timestamp_formula():
    assert timestamp_matches(model.timestamp)


def test_timestamp_check_fails_without_wrap():
    assert not timestamp_matches(lambda tb, a, frac: tb + 128 * (a - 1) + frac + 512)


def test_record_fields():
    record = model.pack_record(0x12_3456_789A, 0x1AB, 0x1FC, 300)
    assert record & model.TIME_MASK == 0x12_3456_789A
    assert (record >> 40) & 0xFF == 0xAB
    assert (record >> 48) & 0x1FF == 0x1FC
    assert record >> 57 == 127
    assert model.pack_record(0, 1, 0, 5) >> 57 == 5


def test_code_registers():
    rng   = np.random.default_rng(3)
    chips = [int(c) for c in rng.integers(-1, 2, model.CODE_LENGTH)]
    assert model.decode_code(model.encode_code(chips)) == chips
    assert model.decode_code([0b10] + [0] * 7)[0] == 0
    assert model.decode_code([0b11 << 30] + [0] * 7)[15] == -1


def test_config_register_round_trip_and_post_clamp():
    code = [1, -1, 0] * 42 + [1]
    cfg  = model.Config(code, code_index=17, seed_ratio=9, det_pre=100, det_post=15,
                        class_thr=5, fp_window=300, noise_gain=7, peak_frac=200, frame_limit=77)
    back = model.Config.from_registers(dict(cfg.registers()))
    assert vars(back) == vars(cfg)
    assert back.post == 12
    assert model.Config(code, det_post=0).post == 3


# ============================================================================
# First-path search
# ============================================================================

def search_matches(search, cir_i, want):
    found = search(cir_i, [0] * model.SYMBOL, 64, 32, 64)
    return all(found[key] == value for key, value in want.items())


def test_search_back_from_peak():
    cir = [0] * model.SYMBOL
    cir[10] = 400
    cir[5]  = 50
    cir[2]  = 150
    cir[1]  = 40
    want = {"peak": 400, "peak_tap": 10, "floor": 1, "threshold": 100,
            "back": 8, "tap": 2, "frac": 69}
    assert search_matches(model.first_path, cir, want)


def test_search_wraps_below_tap_zero():
    cir = [0] * model.SYMBOL
    cir[3]   = -400
    cir[505] = 120
    cir[504] = 20
    want = {"peak_tap": 3, "back": 6, "tap": 505, "frac": 102}
    assert search_matches(model.first_path, cir, want)


def test_search_check_fails_on_first_crossing():
    def nearest(cir_i, cir_q, window, gain, frac):
        found = model.first_path(cir_i, cir_q, window, gain, frac)
        mag = [abs(i) + abs(q) for i, q in zip(cir_i, cir_q)]
        back = 0
        while back + 1 < window and mag[(found["peak_tap"] - back - 1) % model.SYMBOL] >= found["threshold"]:
            back += 1
        found["back"] = back
        found["tap"]  = (found["peak_tap"] - back) % model.SYMBOL
        return found
    cir = [0] * model.SYMBOL
    cir[10] = 400
    cir[2]  = 150
    assert not search_matches(nearest, cir, {"tap": 2})


# ============================================================================
# Frame decisions against a closed form
# ============================================================================

def closed_form_frame(y_i, y_q, origin, cfg):
    yi   = np.asarray(y_i[origin:], dtype=np.int64)
    yq   = np.asarray(y_q[origin:], dtype=np.int64)
    post = min(max(cfg.det_post, 3), 12)
    pre  = cfg.det_pre
    S    = model.SYMBOL

    classes, peaks, sums = [], [], []
    opens  = [0, S, 2 * S]
    closes = [S - 1, 2 * S - 1, 3 * S - 1]
    for s in range(3):
        m8 = np.abs(yi[S * s:S * s + S]) + np.abs(yq[S * s:S * s + S])
        classes.append(1 if 512 * int(m8.max()) >= cfg.seed_ratio * int(m8.sum()) else 0)
        peaks.append(S * s + int(np.argmax(m8)))
    closes.append(peaks[0] + 3 * S + post)
    opens.append(max(3 * S, closes[3] - pre - post))

    added = np.zeros(len(yi), dtype=bool)
    for s in range(3):
        added[opens[s]:opens[s + 1]] = classes[s] == 1

    def held(taps_at, last):
        h_i = np.zeros(len(taps_at), dtype=np.int64)
        h_q = np.zeros(len(taps_at), dtype=np.int64)
        for j in range(0, last // S + 1):
            d  = taps_at - 3 * S - S * j
            ok = d >= 0
            h_i[ok] += np.where(added[d[ok]], yi[d[ok]], 0)
            h_q[ok] += np.where(added[d[ok]], yq[d[ok]], 0)
        return h_i, h_q

    reference = None
    s = 3
    while True:
        window = np.arange(opens[s], closes[s] + 1)
        h_i, h_q = held(window, closes[s])
        total = int(np.sum(h_i * yi[window] + h_q * yq[window]))
        peak  = opens[s] + int(np.argmax(np.abs(h_i) + np.abs(h_q)))
        decided = model.classify(total, reference, cfg.class_thr)
        classes.append(decided)
        peaks.append(peak)
        sums.append(total)
        if decided == 1:
            reference = total
        if s >= 7 and tuple(classes[s - 7:s + 1]) == model.SFD_PATTERN:
            break
        closes.append(peak + S + post)
        opens.append(max(closes[s] + 1, closes[-1] - pre - post))
        added[opens[s]:opens[s + 1]] = decided == 1
        s += 1

    last = closes[s] - 2 * S
    cir_i = [int(np.sum(np.where(added[t:last + 1:S], yi[t:last + 1:S], 0))) for t in range(S)]
    cir_q = [int(np.sum(np.where(added[t:last + 1:S], yq[t:last + 1:S], 0))) for t in range(S)]
    return {"classes": classes, "peaks": peaks, "sums": sums, "close": closes[s],
            "cir_i": cir_i, "cir_q": cir_q}


def frame_differences(trace, closed):
    differences = []
    for key in ("classes", "peaks", "sums"):
        if list(getattr(trace, key)) != closed[key]:
            differences.append(key)
    if trace.close != closed["close"]:
        differences.append("close")
    if trace.cir_i != closed["cir_i"] or trace.cir_q != closed["cir_q"]:
        differences.append("cir")
    return differences


@pytest.fixture(scope="module")
def moving_peak_case():
    case = gen_cases.case_peak_moves()
    case.build()
    case.evaluate()
    return case


def test_frame_matches_closed_form(moving_peak_case):
    case = moving_peak_case
    _, y_i, y_q = model.stream_outputs(case.stream, case.cfg)
    frame  = case.frames[0]
    closed = closed_form_frame(y_i, y_q, frame.origin, case.cfg)
    assert max(map(abs, closed["cir_i"] + closed["cir_q"])) < 32767
    assert frame_differences(frame.trace, closed) == []
    assert frame.trace.peaks[0] % model.SYMBOL == 130
    assert frame.trace.peaks[-1] % model.SYMBOL == 100


def test_closed_form_check_fails_on_altered_class(moving_peak_case):
    case = moving_peak_case
    _, y_i, y_q = model.stream_outputs(case.stream, case.cfg)
    frame  = case.frames[0]
    closed = closed_form_frame(y_i, y_q, frame.origin, case.cfg)
    closed["classes"][5] = 0
    closed["cir_i"][100] += 1
    assert frame_differences(frame.trace, closed) == ["classes", "cir"]


# ============================================================================
# Frame control
# ============================================================================

def small_stream(case, edit):
    stream = case.stream
    start  = stream.start.copy()
    valid  = stream.valid.copy()
    edit(start, valid)
    return model.Stream(valid, start, stream.code_index, stream.rail_i, stream.rail_q, stream.tb_time)


@pytest.fixture(scope="module")
def gap_case():
    case = gen_cases.case_gap()
    case.build()
    case.evaluate()
    return case


def test_gap_case_outcome(gap_case):
    assert gen_cases.check_case(gap_case) == []
    frame = gap_case.frames[0]
    assert frame.result == model.RESULT_RECORD and frame.gap == 1 and frame.number == 1


def test_case_check_fails_on_late_strobe(gap_case):
    frame, intended, latency, ts_error = gap_case.rows[0]
    gap_case.rows[0] = (frame, intended, 15, ts_error)
    try:
        assert gen_cases.check_case(gap_case) == ["frame 1 latency 15"]
    finally:
        gap_case.rows[0] = (frame, intended, latency, ts_error)


def test_start_during_search_is_refused(gap_case):
    strobe = gap_case.frames[0].strobe
    def edit(start, valid):
        start[strobe + 100] = 1
    with pytest.raises(model.AmbiguousStimulus):
        model.run(small_stream(gap_case, edit), gap_case.cfg)


def test_start_during_frame_sets_flag_and_keeps_number(gap_case):
    first = gap_case.frames[0].start_cycle
    def edit(start, valid):
        start[first + 10] = 1
    frames = model.run(small_stream(gap_case, edit), gap_case.cfg)
    assert len(frames) == 1
    assert frames[0].start_during_frame == 1
    assert frames[0].record == gap_case.frames[0].record


def test_warm_up_ignores_early_start(gap_case):
    def edit(start, valid):
        start[84] = 1
    frames = model.run(small_stream(gap_case, edit), gap_case.cfg)
    assert [f.start_cycle for f in frames] == [gap_case.frames[0].start_cycle]
    def edit_late(start, valid):
        start[:] = 0
        valid[:] = 1
        start[85] = 1
    frames = model.run(small_stream(gap_case, edit_late), gap_case.cfg)
    assert [(f.start_cycle, f.result) for f in frames] == [(85, model.RESULT_FALSE_START)]


# ============================================================================
# Generated files
# ============================================================================

def parse_expect(path):
    expect = {"regs": {}, "frames": []}
    frame  = None
    lines  = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    index = 1
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        key = fields[0]
        if key == "sample_bits":
            expect["sample_bits"] = int(fields[1])
        elif key == "reg":
            expect["regs"][int(fields[1], 16)] = int(fields[2], 16)
        elif key == "ready":
            expect["ready"] = None if fields[1] == "always" else int(fields[2])
        elif key == "frame":
            frame = {"number": int(fields[1])}
            expect["frames"].append(frame)
        elif key == "cir":
            if len(fields) > 1:
                frame["cir"] = None
                continue
            rows = [lines[index + t].split() for t in range(model.SYMBOL)]
            index += model.SYMBOL
            frame["cir"] = [(int(r[0], 16), int(r[1], 16), int(r[2], 16)) for r in rows]
        else:
            frame[key] = fields[1:]
    return expect


def expect_differences(expect, frames):
    differences = []
    if len(expect["frames"]) != len(frames):
        return ["frame count"]
    for want, got in zip(expect["frames"], frames):
        pairs = [
            ("number", want["number"], got.number),
            ("result", int(want["result"][0]), got.result),
            ("strobe", want["strobe"][0], "none" if got.strobe is None else str(got.strobe)),
            ("record", want["record"][0], "none" if got.record is None else "%016x" % got.record),
            ("flags", [int(f) for f in want["flags"]], [got.overrun, got.start_during_frame, got.gap]),
            ("ts_deadline", want["ts_deadline"][0], "none" if got.strobe is None else str(got.ts_deadline)),
        ]
        if "cir" in want and want["cir"] is not None:
            page = [(t, i & 0xFFFF, q & 0xFFFF) for t, (i, q) in enumerate(zip(*got.host_page))]
            pairs.append(("cir", want["cir"], page))
        differences += ["frame %d %s" % (got.number, name) for name, a, b in pairs if a != b]
    return differences


CASE_FILES = sorted(CASE_DIR.glob("*.expect"))


@pytest.mark.parametrize("path", CASE_FILES, ids=[p.stem for p in CASE_FILES])
def test_case_files_match_model(path):
    expect = parse_expect(path)
    lines  = path.with_suffix(".stim").read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    stream = model.Stream.parse(lines[1:])
    cfg    = model.Config.from_registers(expect["regs"], expect["sample_bits"])
    frames = model.run(stream, cfg, expect["ready"])
    assert expect_differences(expect, frames) == []
    for frame in expect["frames"]:
        if frame["result"] == ["1"]:
            assert frame["record"] != ["none"]
            assert int(frame["latency"][0]) <= latency_bound(stream, frame)


# The spare cycle of the budget covers one cycle without fe_valid between the
# completing sample and C_f; each further one may add a cycle.
def latency_bound(stream, frame):
    strobe  = int(frame["strobe"][0])
    latency = int(frame["latency"][0])
    late    = int(np.sum(stream.valid[strobe - latency + 1:strobe - model.STROBE_LATENCY] == 0))
    return gen_cases.MAX_LATENCY + max(late - 1, 0)


def case_frames(name):
    path   = CASE_DIR / (name + ".expect")
    expect = parse_expect(path)
    stream = model.Stream.parse(path.with_suffix(".stim").read_text().splitlines()[1:])
    return model.run(stream, model.Config.from_registers(expect["regs"], expect["sample_bits"]), expect["ready"])


# Each frame holds exactly one symbol within 4 of its test's edge.
def test_class_edges_sit_on_the_margins():
    found = []
    for frame, (test, margin, kind) in zip(case_frames("class_edges"), gen_cases.CLASS_EDGES):
        trace = frame.trace
        for symbol in range(4, len(trace.sums) + 3):
            if gen_cases.reference_of(trace, symbol) is None:
                continue
            _, _, plus, minus = gen_cases.margins(trace, symbol, gen_cases.CLASS_EDGE_THR)
            edge = plus if test == "plus" else minus
            if abs(edge) <= 4:
                found.append((frame.number, edge, trace.classes[symbol]))
    assert found == [(1, -4, 0), (2, 0, 1), (3, 4, 1), (4, -4, -1), (5, 0, -1), (6, 4, 0)]


def test_latency_bound_follows_late_gaps():
    path   = CASE_DIR / "final_gaps.expect"
    expect = parse_expect(path)
    stream = model.Stream.parse(path.with_suffix(".stim").read_text().splitlines()[1:])
    bounds = [(int(f["latency"][0]), latency_bound(stream, f)) for f in expect["frames"]]
    assert bounds == [(13, 14), (14, 14), (15, 15), (15, 15)]


def test_case_file_check_fails_on_edited_record():
    path   = CASE_DIR / "gap.expect"
    expect = parse_expect(path)
    stream = model.Stream.parse(path.with_suffix(".stim").read_text().splitlines()[1:])
    frames = model.run(stream, model.Config.from_registers(expect["regs"]), expect["ready"])
    expect["frames"][0]["record"] = ["%016x" % (frames[0].record ^ 1)]
    expect["frames"][0]["cir"][7] = (7, 0, 0)
    assert expect_differences(expect, frames) == ["frame 1 record", "frame 1 cir"]


def place_peak_matches(place_peak):
    """Peak placement near the final window's peak, both sides and the fold."""
    return (place_peak(1000, 1000 % 508) == 1000
            and place_peak(1000, (1000 + 253) % 508) == 1253
            and place_peak(1000, (1000 - 254) % 508) == 746
            and place_peak(1000 + 507, (1000 + 507 + 20) % 508) == 1527)


def test_place_peak():
    assert place_peak_matches(model.place_peak)


def test_place_peak_check_fails_on_close_based_placement():
    assert not place_peak_matches(lambda anchor, tap: anchor - ((anchor - tap) % 508))
