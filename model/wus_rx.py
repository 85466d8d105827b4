import importlib.util
import math
from dataclasses import dataclass, field

import numpy as np

from model import coreset, nr_coding, scl_reference

CORDIC_STEPS = 12
CORDIC_ANGLES = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(CORDIC_STEPS)]
ROTATOR_COS = [int(math.floor(1024 * math.cos(2 * math.pi * p / 256) + 0.5)) for p in range(256)]
ROTATOR_SIN = [int(math.floor(1024 * math.sin(2 * math.pi * p / 256) + 0.5)) for p in range(256)]
NO_CANDIDATE = 7


def saturate(x, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(x, -limit, limit)


def clamp_signed(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(x, shift):
    if shift > 0:
        return (x + (1 << (shift - 1))) >> shift
    return x


def wrap16(x):
    return ((int(x) + 0x8000) & 0xFFFF) - 0x8000


# CORDIC ANGLE
def cordic_angle(x, y):
    x = int(x)
    y = int(y)
    shift = 0
    while not (-32768 <= x >> shift <= 32767 and -32768 <= y >> shift <= 32767):
        shift += 1
    x >>= shift
    y >>= shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return wrap16(z)


# ROTATOR
def rotate(i, q, phase):
    p = (np.asarray(phase, dtype=np.int64) >> 8) & 0xFF
    cos_t = np.asarray(ROTATOR_COS, dtype=np.int64)[p]
    sin_t = np.asarray(ROTATOR_SIN, dtype=np.int64)[p]
    i_full = round_shift(i * cos_t + q * sin_t, 10)
    q_full = round_shift(q * cos_t - i * sin_t, 10)
    i_rot = clamp_signed(i_full, 12)
    q_rot = clamp_signed(q_full, 12)
    clamps = int(np.sum(i_rot != i_full) + np.sum(q_rot != q_full))
    return i_rot, q_rot, clamps


# SMOOTHING FIR
def fir_segments(config):
    count = 3 * config.n_rb
    if not config.per_bundle:
        return [(0, count)]
    size = config.bundle_size
    return [(start, start + size) for start in range(0, count, size)]


def signed12(value):
    value = int(value) & 0xFFF
    return value - 4096 if value & 0x800 else value


def smooth(config, pilots):
    coefficients = [signed12(c) for c in config.fir_coef]
    output = np.zeros_like(pilots)
    clamps = 0
    for start, end in fir_segments(config):
        for i in range(end - start):
            total = 0
            for t in range(5):
                index = start + min(max(i + t - 2, 0), end - start - 1)
                total += coefficients[t] * int(pilots[index])
            value = round_shift(total, 10)
            output[start + i] = clamp_signed(value, 13)
            clamps += int(output[start + i] != value)
    return output, clamps


@dataclass
class Events:
    rotator_clamps: int = 0
    ls_wide: int = 0
    fir_clamps: int = 0


@dataclass
class Estimate:
    frequency_out: int = 0
    phases: list = field(default_factory=list)            # phi_s
    errors: list = field(default_factory=list)            # e_s for s = 1, 2
    steps: list = field(default_factory=list)             # D_s for s = 0, 1, 2
    y_rot: list = field(default_factory=list)             # [s][antenna] (I, Q), 12 n_rb each
    ls: list = field(default_factory=list)                # [s][antenna] (I, Q), 3 n_rb each
    h: list = field(default_factory=list)                 # [s][antenna] (I, Q), 3 n_rb each
    sums: list = field(default_factory=list)              # [s][antenna] (I, Q)
    correlations: list = field(default_factory=list)      # C for s = 1, 2
    events: Events = field(default_factory=Events)


# PILOT ESTIMATOR
def estimate(config, lanes):
    result = Estimate()
    subcarriers = 12 * config.n_rb
    k = np.arange(subcarriers, dtype=np.int64)
    pilot_k = np.array([12 * rb + q for rb in range(config.n_rb) for q in coreset.PILOT_POSITIONS])
    step = wrap16(config.frequency)
    phase = 0
    for symbol in range(coreset.SYMBOLS):
        result.phases.append(phase)
        phi = (phase + k * (config.timing_ramp & 0xFFFF)) & 0xFFFF
        pilots = np.array(coreset.dmrs_bits(config, symbol), dtype=np.int64)
        a = pilots[:, 0]
        b = pilots[:, 1]
        y_symbol, ls_symbol, h_symbol, sum_symbol = [], [], [], []
        for i_lane, q_lane in lanes:
            i = np.asarray(i_lane[symbol], dtype=np.int64)
            q = np.asarray(q_lane[symbol], dtype=np.int64)
            i_rot, q_rot, clamps = rotate(i, q, phi)
            result.events.rotator_clamps += clamps

            # kept exactly: a rotated RE at -2048 gives 4096, one past the 13-bit range
            ls_i = a * i_rot[pilot_k] + b * q_rot[pilot_k]
            ls_q = a * q_rot[pilot_k] - b * i_rot[pilot_k]
            result.events.ls_wide += int(np.sum(ls_i > 4095) + np.sum(ls_q > 4095))

            h_i, clamps_i = smooth(config, ls_i)
            h_q, clamps_q = smooth(config, ls_q)
            result.events.fir_clamps += clamps_i + clamps_q
            y_symbol.append((i_rot, q_rot))
            ls_symbol.append((ls_i, ls_q))
            h_symbol.append((h_i, h_q))
            sum_symbol.append((int(ls_i.sum()), int(ls_q.sum())))
        result.y_rot.append(y_symbol)
        result.ls.append(ls_symbol)
        result.h.append(h_symbol)
        result.sums.append(sum_symbol)

        # frequency loop
        if symbol >= 1:
            real = 0
            imaginary = 0
            for (previous_i, previous_q), (current_i, current_q) in zip(result.sums[symbol - 1], sum_symbol):
                real += previous_i * current_i + previous_q * current_q
                imaginary += previous_i * current_q - previous_q * current_i
            error = cordic_angle(real, imaginary)
            result.correlations.append((real, imaginary))
            result.errors.append(error)
            step = wrap16(step + (error >> config.loop_shift))
        result.steps.append(step)
        phase = (phase + step) & 0xFFFF

    result.frequency_out = step & 0xFFFF
    return result


# DEMODULATOR
@dataclass
class Demodulated:
    stream: list = field(default_factory=list)   # (s, rb, d, llr_i, llr_q) in stream order
    llr: np.ndarray = None                       # [s, rb, t], t = 0..17
    cce_words: list = field(default_factory=list)
    llr_clamps: int = 0


def demodulate(config, estimate_result):
    result = Demodulated()
    result.llr = np.zeros((coreset.SYMBOLS, config.n_rb, 18), dtype=np.int64)
    result.cce_words = [0] * 256
    for symbol in range(coreset.SYMBOLS):
        real = 0
        imaginary = 0
        for antenna in range(2):
            y_i, y_q = estimate_result.y_rot[symbol][antenna]
            h_i, h_q = estimate_result.h[symbol][antenna]
            k = np.array([12 * rb + q for rb in range(config.n_rb) for q in coreset.DATA_POSITIONS])
            pilot = np.array([3 * rb + d // 3 for rb in range(config.n_rb) for d in range(9)])
            real = real + h_i[pilot] * y_i[k] + h_q[pilot] * y_q[k]
            imaginary = imaginary + h_i[pilot] * y_q[k] - h_q[pilot] * y_i[k]
        llr_i_full = round_shift(real, config.llr_shift)
        llr_q_full = round_shift(imaginary, config.llr_shift)
        llr_i = saturate(llr_i_full, 6)
        llr_q = saturate(llr_q_full, 6)
        result.llr_clamps += int(np.sum(llr_i != llr_i_full) + np.sum(llr_q != llr_q_full))
        for index in range(9 * config.n_rb):
            rb, d = divmod(index, 9)
            result.llr[symbol, rb, 2 * d] = llr_i[index]
            result.llr[symbol, rb, 2 * d + 1] = llr_q[index]
            result.stream.append((symbol, rb, d, int(llr_i[index]), int(llr_q[index])))

    # CCE buffer
    for symbol in range(coreset.SYMBOLS):
        for rb in range(config.n_rb):
            reg = 3 * rb + symbol
            for t in range(18):
                word = 2 * reg + t // 9
                result.cce_words[word] |= (int(result.llr[symbol, rb, t]) & 0x3F) << (6 * (t % 9))
    return result


def read_cce_llr(words, symbol, rb, t):
    reg = 3 * rb + symbol
    value = (words[2 * reg + t // 9] >> (6 * (t % 9))) & 0x3F
    return value - 64 if value & 0x20 else value


# RATE RECOVERY
@dataclass
class Recovered:
    llrs: list = None            # the candidate's E LLRs after descrambling
    channel: list = None         # L(j), j = 0..511
    words: list = None           # 64 channel-macro words


def rate_recover(config, cce_words, al_code, start_cce):
    level = nr_coding.aggregation(al_code)
    scrambling = coreset.scrambling_bits(config, nr_coding.rate_matched_length(level))
    llrs = []
    for symbol in range(coreset.SYMBOLS):
        for rb in coreset.candidate_rbs(config, level, start_cce):
            for t in range(18):
                value = read_cce_llr(cce_words, symbol, rb, t)
                llrs.append(-value if scrambling[len(llrs)] else value)

    mapping = nr_coding.rate_matching_map(level)
    channel = [0] * nr_coding.N
    for e, value in enumerate(llrs):
        channel[mapping[e]] += value
    assert all(-128 <= value <= 127 for value in channel)

    words = []
    for w in range(64):
        word = 0
        for j in range(8):
            word |= (channel[8 * w + j] & 0xFF) << (8 * j)
        words.append(word)
    return Recovered(llrs=llrs, channel=channel, words=words)


# DECODER
def polar_decoder():
    # the decoder's own model when it exists, else the reference written to the same rules
    spec = importlib.util.find_spec("model.polar_scl")
    if spec is None:
        return scl_reference.decode, "scl_reference"
    from model import polar_scl
    return polar_scl.decode, "polar_scl"


@dataclass
class Candidate:
    index: int
    al_code: int
    start_cce: int
    recovered: Recovered
    passed: int
    field: int
    metric: int


@dataclass
class Occasion:
    detected: int = 0
    wake: int = 0
    dormancy: int = 0
    candidate: int = NO_CANDIDATE
    frequency_out: int = 0
    error: int = 0
    estimate: Estimate = None
    demodulated: Demodulated = None
    candidates: list = field(default_factory=list)
    decoder_name: str = ""

    def expect_lines(self):
        return [f"{self.detected:x}", f"{self.wake:x}", f"{self.dormancy:02x}", f"{self.candidate:x}",
                f"{self.frequency_out:04x}", f"{self.error:x}"]


def run_occasion(config, lanes, decode=None, decoder_name=None):
    config.check()
    if decode is None:
        decode, decoder_name = polar_decoder()
    occasion = Occasion(decoder_name=decoder_name or "")
    occasion.estimate = estimate(config, lanes)
    occasion.frequency_out = occasion.estimate.frequency_out
    occasion.demodulated = demodulate(config, occasion.estimate)
    occasion.wake = config.default_wake

    for index, (enable, code, start) in enumerate(config.candidate_table()):
        if not enable:
            continue
        recovered = rate_recover(config, occasion.demodulated.cce_words, code, start)
        passed, field_bits, metric = decode(recovered.channel, config.k, code, config.ps_rnti, config.payload_size,
                                            config.ue_position, config.dormancy_width)
        occasion.candidates.append(Candidate(index, code, start, recovered, int(passed), int(field_bits), int(metric)))
        if passed:
            occasion.detected = 1
            occasion.candidate = index
            occasion.wake = int(field_bits) & 1
            occasion.dormancy = (int(field_bits) >> 1) & ((1 << config.dormancy_width) - 1)
            break
    return occasion
