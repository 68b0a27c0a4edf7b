# ============================================================================
# oahu_sfd_model.py : bit-accurate reference model of oahu_sfd
# ============================================================================

import numpy as np

# ============================================================================
# Constants
# ============================================================================

SYMBOL          = 508
CODE_LENGTH     = 127
SPREAD          = 4
LANES           = 6
WARM_UP_CYCLES  = 85
DELAY           = 1016
STROBE_LATENCY  = 11
SEARCH_BUDGET   = 240
SFD_PATTERN     = (0, 1, 0, -1, 1, 0, 0, -1)
TIME_MASK       = (1 << 40) - 1

RESULT_NONE          = 0
RESULT_RECORD        = 1
RESULT_FALSE_START   = 2
RESULT_TIMEOUT       = 3
RESULT_CODE_MISMATCH = 4

REG_CTRL        = 0x004
REG_CODE_INDEX  = 0x00C
REG_CODE0       = 0x010
REG_SEED_CFG    = 0x030
REG_DET_CFG     = 0x034
REG_FP_CFG      = 0x038
REG_FRAME_LIMIT = 0x03C

# Cycles around a frame end whose exact position depends on the RTL (search
# length, decision pipeline). A stimulus event inside them has no single
# expected outcome, so the model refuses it instead of guessing.
END_MARGIN      = 24
LIMIT_MARGIN    = 8


class AmbiguousStimulus(Exception):
    pass


class ContractConflict(Exception):
    pass


# ============================================================================
# Arithmetic primitives
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low  = -(1 << (bits - 1))
    return max(low, min(high, value))


def requantize(rail, sample_bits):
    return 2 * (rail >> (4 - sample_bits)) + 1


def seed_passes(peak, total, seed_ratio):
    return 512 * peak >= seed_ratio * total


def classify(detector_sum, reference, class_thr):
    if reference is None:
        return 1 if detector_sum > 0 else 0
    if 16 * detector_sum >= class_thr * reference:
        return 1
    if 16 * detector_sum <= -class_thr * reference:
        return -1
    return 0


# A strobe at most limit_cycles after the start cycle is in time. The one a
# cycle later is loaded at the edge that ends the frame, so it is still sent,
# without a record. None comes later.
def time_out_outcome(strobe_offset, limit_cycles):
    if strobe_offset <= limit_cycles:
        return "record"
    if strobe_offset == limit_cycles + 1:
        return "strobe"
    return "none"


def interpolate(m0, m1, threshold):
    if m0 >= threshold:
        return 0
    if m1 < threshold:
        return 128
    return (128 * (threshold - m0)) // (m1 - m0)


def place_peak(anchor, peak_tap):
    """Frame sample of the CIR peak, taken nearest the final window's peak."""
    offset = (peak_tap - anchor) % SYMBOL
    if offset >= SYMBOL // 2:
        offset -= SYMBOL
    return anchor + offset


def timestamp(tb_start, a_first, frac):
    return (tb_start + 128 * (a_first - 1) + frac + 512) & TIME_MASK


def pack_record(ts, frame_number, first_tap, n_acc):
    return ((ts & TIME_MASK)
            | ((frame_number & 0xFF) << 40)
            | ((first_tap & 0x1FF) << 48)
            | (min(n_acc, 127) << 57))


def encode_code(chips):
    words = [0] * 8
    for k, chip in enumerate(chips):
        field = {1: 0b01, -1: 0b11, 0: 0b00}[chip]
        words[k // 16] |= field << (2 * (k % 16))
    return words


def decode_code(words):
    chips = []
    for k in range(CODE_LENGTH):
        field = (words[k // 16] >> (2 * (k % 16))) & 0b11
        chips.append({0b01: 1, 0b11: -1}.get(field, 0))
    return chips


# ============================================================================
# Configuration
# ============================================================================

class Config:
    def __init__(self, code, code_index=9, seed_ratio=8, det_pre=32,
                 det_post=6, class_thr=8, fp_window=64, noise_gain=32,
                 peak_frac=64, frame_limit=0x4000, host_hold=0,
                 sample_bits=2):
        self.code        = list(code)
        self.code_index  = code_index
        self.seed_ratio  = seed_ratio
        self.det_pre     = det_pre
        self.det_post    = det_post
        self.class_thr   = class_thr
        self.fp_window   = fp_window
        self.noise_gain  = noise_gain
        self.peak_frac   = peak_frac
        self.frame_limit = frame_limit
        self.host_hold   = host_hold
        self.sample_bits = sample_bits

    @property
    def post(self):
        return min(max(self.det_post, 3), 12)

    @property
    def limit_cycles(self):
        return 16 * max(self.frame_limit, 1)

    def registers(self):
        words = encode_code(self.code)
        regs = [(REG_CODE_INDEX, self.code_index & 0x1F)]
        regs += [(REG_CODE0 + 4 * w, words[w]) for w in range(8)]
        regs += [
            (REG_SEED_CFG,    self.seed_ratio & 0xFF),
            (REG_DET_CFG,     (self.det_pre & 0x7F)
                              | ((self.det_post & 0xF) << 8)
                              | ((self.class_thr & 0xF) << 16)),
            (REG_FP_CFG,      (self.fp_window & 0x1FF)
                              | ((self.noise_gain & 0xFF) << 16)
                              | ((self.peak_frac & 0xFF) << 24)),
            (REG_FRAME_LIMIT, self.frame_limit & 0xFFFF),
        ]
        if self.host_hold:
            regs.append((REG_CTRL, 1))
        return regs

    @classmethod
    def from_registers(cls, regs, sample_bits=2):
        det = regs.get(REG_DET_CFG, 0x00080620)
        fp  = regs.get(REG_FP_CFG, 0x40200040)
        return cls(
            code        = decode_code([regs.get(REG_CODE0 + 4 * w, 0) for w in range(8)]),
            code_index  = regs.get(REG_CODE_INDEX, 9) & 0x1F,
            seed_ratio  = regs.get(REG_SEED_CFG, 8) & 0xFF,
            det_pre     = det & 0x7F,
            det_post    = (det >> 8) & 0xF,
            class_thr   = (det >> 16) & 0xF,
            fp_window   = fp & 0x1FF,
            noise_gain  = (fp >> 16) & 0xFF,
            peak_frac   = (fp >> 24) & 0xFF,
            frame_limit = regs.get(REG_FRAME_LIMIT, 0x4000) & 0xFFFF,
            host_hold   = regs.get(REG_CTRL, 0) & 1,
            sample_bits = sample_bits,
        )


# ============================================================================
# Stream
# ============================================================================

class Stream:
    def __init__(self, valid, start, code_index, rail_i, rail_q, tb_time):
        self.valid      = np.asarray(valid, dtype=np.int64)
        self.start      = np.asarray(start, dtype=np.int64)
        self.code_index = np.asarray(code_index, dtype=np.int64)
        self.rail_i     = np.asarray(rail_i, dtype=np.int64).reshape(-1, LANES)
        self.rail_q     = np.asarray(rail_q, dtype=np.int64).reshape(-1, LANES)
        self.tb_time    = [int(t) & TIME_MASK for t in tb_time]

    def __len__(self):
        return len(self.valid)

    def sample_word(self, cycle):
        word = 0
        for lane in range(LANES):
            byte = ((int(self.rail_q[cycle, lane]) & 0xF) << 4) | (int(self.rail_i[cycle, lane]) & 0xF)
            word |= byte << (8 * lane)
        return word

    def lines(self):
        for c in range(len(self)):
            yield "%x %x %02x %012x %010x" % (
                self.valid[c], self.start[c], self.code_index[c],
                self.sample_word(c), self.tb_time[c])

    @classmethod
    def parse(cls, lines):
        rows = [line.split() for line in lines if line.strip() and not line.startswith("#")]
        valid, start, index, rail_i, rail_q, tb = [], [], [], [], [], []
        for fields in rows:
            valid.append(int(fields[0], 16))
            start.append(int(fields[1], 16))
            index.append(int(fields[2], 16))
            word = int(fields[3], 16)
            for lane in range(LANES):
                byte = (word >> (8 * lane)) & 0xFF
                rail_i.append(((byte & 0xF) ^ 8) - 8)
                rail_q.append(((byte >> 4) ^ 8) - 8)
            tb.append(int(fields[4], 16))
        return cls(valid, start, index, rail_i, rail_q, tb)


# ============================================================================
# Correlator
# ============================================================================

def correlate(levels, code, sample_bits):
    count  = len(levels)
    padded = np.concatenate([np.zeros(SYMBOL - SPREAD, dtype=np.int64),
                             np.asarray(levels, dtype=np.int64)])
    total  = np.zeros(count, dtype=np.int64)
    for k, chip in enumerate(code):
        if chip:
            total += chip * padded[SPREAD * k : SPREAD * k + count]
    return np.clip(total >> (sample_bits - 1), -128, 127)


def correlate_reference(levels, code, sample_bits, n):
    total = 0
    for k, chip in enumerate(code):
        index = n - (SYMBOL - SPREAD) + SPREAD * k
        if index >= 0:
            total += chip * int(levels[index])
    return saturate(total >> (sample_bits - 1), 8)


# ============================================================================
# First-path search
# ============================================================================

def first_path(cir_i, cir_q, fp_window, noise_gain, peak_frac):
    mag       = [abs(i) + abs(q) for i, q in zip(cir_i, cir_q)]
    peak      = max(mag)
    peak_tap  = mag.index(peak)
    floor     = sum(mag) >> 9
    threshold = max((floor * noise_gain) >> 3, (peak * peak_frac) >> 8)

    window = min(max(fp_window, 1), SYMBOL)
    back   = 0
    for k in range(window):
        if mag[(peak_tap - k) % SYMBOL] >= threshold:
            back = k

    tap  = (peak_tap - back) % SYMBOL
    m1   = mag[tap]
    m0   = mag[(tap - 1) % SYMBOL]
    frac = interpolate(m0, m1, threshold)
    return {"peak": peak, "peak_tap": peak_tap, "floor": floor,
            "threshold": threshold, "back": back, "tap": tap, "frac": frac}


# ============================================================================
# One frame in frame samples
# ============================================================================

class FrameTrace:
    def __init__(self):
        self.outcome = "incomplete"
        self.classes = []
        self.opens   = [0, SYMBOL, 2 * SYMBOL]
        self.closes  = [SYMBOL - 1, 2 * SYMBOL - 1, 3 * SYMBOL - 1]
        self.peaks   = []
        self.sums    = []
        self.windows = []
        self.close   = None
        self.final   = None
        self.n_acc   = 0
        self.cir_i   = None
        self.cir_q   = None


def run_frame(y_i, y_q, origin, cfg, reference=None):
    trace     = FrameTrace()
    available = len(y_i) - origin
    post      = cfg.post
    pre       = cfg.det_pre

    # seed symbols
    for s in range(3):
        if available < SYMBOL * (s + 1):
            return trace
        low  = origin + SYMBOL * s
        m8   = np.abs(y_i[low:low + SYMBOL]) + np.abs(y_q[low:low + SYMBOL])
        peak = int(m8.max())
        passed = seed_passes(peak, int(m8.sum()), cfg.seed_ratio)
        trace.classes.append(1 if passed else 0)
        trace.peaks.append(SYMBOL * s + int(m8.argmax()))
        if s == 0 and not passed:
            trace.outcome = "false_start"
            trace.close   = SYMBOL - 1
            return trace

    close3 = trace.peaks[0] + 3 * SYMBOL + post
    trace.opens.append(max(trace.closes[2] + 1, close3 - pre - post))
    trace.closes.append(close3)

    # accumulation and detection
    live_i = y_i[origin:].tolist()
    live_q = y_q[origin:].tolist()
    cir_i  = [0] * SYMBOL
    cir_q  = [0] * SYMBOL
    opens, closes, classes = trace.opens, trace.closes, trace.classes

    symbol    = 3
    region    = 0
    detector  = 0
    best_mag  = -1
    best_at   = None
    window    = []

    for a in range(DELAY, available):
        tap = a % SYMBOL
        h_i = cir_i[tap]
        h_q = cir_q[tap]

        if a >= opens[symbol]:
            detector += h_i * live_i[a] + h_q * live_q[a]
            window.append((h_i, h_q))
            mag = abs(h_i) + abs(h_q)
            if mag > best_mag:
                best_mag = mag
                best_at  = a

        delayed = a - DELAY
        while region + 1 < len(opens) and delayed >= opens[region + 1]:
            region += 1
        if region + 1 >= len(opens):
            raise ContractConflict("delayed stream passed the last known region open")
        if classes[region] == 1:
            add_i = live_i[delayed]
            add_q = live_q[delayed]
        else:
            add_i = 0
            add_q = 0
        if a < DELAY + SYMBOL:
            cir_i[tap] = add_i
            cir_q[tap] = add_q
        else:
            cir_i[tap] = saturate(h_i + add_i, 16)
            cir_q[tap] = saturate(h_q + add_q, 16)

        if a == closes[symbol]:
            decided = classify(detector, reference, cfg.class_thr)
            classes.append(decided)
            trace.sums.append(detector)
            trace.windows.append(window)
            trace.peaks.append(best_at)
            if decided == 1:
                reference = detector
            if symbol >= 7 and tuple(classes[symbol - 7:symbol + 1]) == SFD_PATTERN:
                trace.outcome = "sfd"
                trace.close   = a
                trace.final   = symbol
                break
            next_close = best_at + SYMBOL + post
            opens.append(max(a + 1, next_close - pre - post))
            closes.append(next_close)
            symbol  += 1
            detector = 0
            best_mag = -1
            window   = []

    if trace.outcome != "sfd":
        return trace

    # The stated final CIR assumes the delayed stream has left every added
    # region by the strobe decision. A channel whose peak moved early in the
    # last symbols can break that, and then the RTL and the statement differ.
    if trace.close - DELAY < opens[trace.final - 2]:
        raise ContractConflict("region of symbol s_f-3 still open at the strobe decision")

    trace.n_acc = sum(1 for s in range(trace.final - 2) if classes[s] == 1)
    trace.cir_i = cir_i
    trace.cir_q = cir_q
    return trace


# ============================================================================
# Whole stream
# ============================================================================

class FrameResult:
    def __init__(self, number, start_cycle):
        self.number             = number
        self.start_cycle        = start_cycle
        self.result             = RESULT_NONE
        self.strobe             = None
        self.record             = None
        self.overrun            = 0
        self.start_during_frame = 0
        self.gap                = 0
        self.host_page          = None
        self.trace              = None
        self.search             = None
        self.ts                 = None
        self.origin             = None

    @property
    def ts_deadline(self):
        return None if self.record is None else self.strobe + SEARCH_BUDGET


def stream_outputs(stream, cfg):
    valid_cycles = np.flatnonzero(stream.valid)
    rail_i = stream.rail_i[valid_cycles].reshape(-1)
    rail_q = stream.rail_q[valid_cycles].reshape(-1)
    y_i = correlate(requantize(rail_i, cfg.sample_bits), cfg.code, cfg.sample_bits)
    y_q = correlate(requantize(rail_q, cfg.sample_bits), cfg.code, cfg.sample_bits)
    return valid_cycles, y_i, y_q


def run(stream, cfg, ready_delay=None):
    valid_cycles, y_i, y_q = stream_outputs(stream, cfg)
    valid_before = np.concatenate([[0], np.cumsum(stream.valid)])
    cycles = len(stream)

    frames  = []
    number  = 0
    active  = None
    certain = -1
    settle  = -1

    # frame control
    for c in range(cycles):
        valid = int(stream.valid[c])
        start = int(stream.start[c])

        if active is not None and c > settle:
            active = None
        if active is not None:
            if c <= certain:
                if not valid:
                    active.gap = 1
                if start and valid:
                    active.start_during_frame = 1
                if start and not valid:
                    raise AmbiguousStimulus("fe_start with fe_valid low in frame %d at cycle %d" % (active.number, c))
            elif start or not valid:
                raise AmbiguousStimulus("event at cycle %d while frame %d ends" % (c, active.number))
            continue

        if not (start and valid) or valid_before[c] < WARM_UP_CYCLES:
            continue

        number = (number + 1) & 0xFF
        frame  = FrameResult(number, c)
        frames.append(frame)
        active = frame

        if int(stream.code_index[c]) != cfg.code_index:
            frame.result = RESULT_CODE_MISMATCH
            certain = c
            settle  = c + END_MARGIN
            continue

        # The frame needs no sample past the last strobe the limit allows.
        origin = LANES * int(valid_before[c])
        limit  = cfg.limit_cycles
        end    = LANES * int(valid_before[min(c + limit + 2, cycles)])
        trace  = run_frame(y_i[:end], y_q[:end], origin, cfg)
        frame.trace  = trace
        frame.origin = origin

        def cycle_of(a):
            return int(valid_cycles[(origin + a) // LANES])

        if trace.outcome == "sfd":
            strobe  = cycle_of(trace.close) + STROBE_LATENCY
            outcome = time_out_outcome(strobe - c, limit)
            if outcome == "record":
                frame.result = RESULT_RECORD
                frame.strobe = strobe
                certain = strobe
                settle  = strobe + SEARCH_BUDGET + END_MARGIN
                search = first_path(trace.cir_i, trace.cir_q, cfg.fp_window,
                                    cfg.noise_gain, cfg.peak_frac)
                a_peak  = place_peak(trace.peaks[-1], search["peak_tap"])
                a_first = a_peak - search["back"]
                frame.search = search
                frame.ts     = timestamp(stream.tb_time[c], a_first, search["frac"])
                frame.record = pack_record(frame.ts, number, search["tap"], trace.n_acc)
                continue
            if outcome == "strobe":
                frame.strobe = strobe
        elif trace.outcome == "false_start":
            decided = cycle_of(trace.close)
            if decided + STROBE_LATENCY - c < limit - LIMIT_MARGIN:
                frame.result = RESULT_FALSE_START
                certain = decided
                settle  = decided + END_MARGIN
                continue
            if decided - c <= limit + LIMIT_MARGIN:
                raise AmbiguousStimulus("false start of frame %d at the time-out" % number)
        elif c + limit + LIMIT_MARGIN >= cycles:
            raise AmbiguousStimulus("stream ends inside frame %d" % number)

        frame.result = RESULT_TIMEOUT
        certain = c + limit - LIMIT_MARGIN
        settle  = c + limit + END_MARGIN

    # record handshake
    held = None
    for frame in frames:
        if frame.result != RESULT_RECORD:
            continue
        if ready_delay is None or held is None:
            held = frame
            continue
        earliest_transfer = held.strobe + 1 + ready_delay
        latest_transfer   = held.strobe + SEARCH_BUDGET + ready_delay
        if frame.strobe + SEARCH_BUDGET < earliest_transfer:
            frame.overrun = 1
        elif frame.strobe + 1 > latest_transfer:
            held = frame
        else:
            raise AmbiguousStimulus("record of frame %d near the transfer of frame %d" % (frame.number, held.number))

    # pages
    host = None
    for frame in frames:
        if frame.result != RESULT_RECORD:
            continue
        if not cfg.host_hold:
            host = (list(frame.trace.cir_i), list(frame.trace.cir_q))
        frame.host_page = host

    return frames
