#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import coreset, wus_rx  # noqa: E402

# ARITHMETIC


def round_shift(x, s):
    return (x + ((1 << (s - 1)) if s > 0 else 0)) >> s


def clamp(x, low, high):
    return max(low, min(high, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gold(c_init, length):
    total = 1600 + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def cos_sin(p):
    return (round(1024 * math.cos(2 * math.pi * p / 256)),
            round(1024 * math.sin(2 * math.pi * p / 256)))


CORDIC_ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12)]


def cordic_angle(x, y):
    shift = 0
    while not all(-32768 <= (v >> shift) <= 32767 for v in (x, y)):
        shift += 1
    x >>= shift
    y >>= shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return signed(z, 16)


# ESTIMATOR


PILOT_Q = (1, 5, 9)
DATA_Q = (0, 2, 3, 4, 6, 7, 8, 10, 11)
DATA_KPRIME = tuple(0 if q < 4 else 1 if q < 8 else 2 for q in DATA_Q)


def bundle_size(cfg):
    if not cfg["interleaved"]:
        return 6
    return 6 if cfg["bundle6"] else 3


def smooth(pilots, coefficients):
    count = len(pilots)
    out = []
    for i in range(count):
        total = 0
        for t in range(5):
            total += coefficients[t] * pilots[clamp(i + t - 2, 0, count - 1)]
        out.append(clamp(round_shift(total, 10), -4096, 4095))
    return out


def estimate(cfg, symbols):
    n_rb = cfg["n_rb"]
    coefficients = [signed(c, 12) for c in cfg["fir_coef"]]
    ramp = cfg["timing_ramp"]
    phase = 0
    step = signed(cfg["frequency"], 16)
    previous_sums = None
    stream = []
    for s in range(3):
        l = cfg["first_symbol"] + s
        c_init = ((1 << 17) * (14 * cfg["slot"] + l + 1) * (2 * cfg["dmrs_id"] + 1)
                  + 2 * cfg["dmrs_id"]) % (1 << 31)
        c = gold(c_init, 6 * (cfg["crb_start"] + n_rb))
        rotated = []
        for k in range(12 * n_rb):
            p = ((phase + k * ramp) % 65536) >> 8
            cos_t, sin_t = cos_sin(p)
            antennas = []
            for a in range(2):
                yi, yq = symbols[s][k][a]
                ri = clamp(round_shift(yi * cos_t + yq * sin_t, 10), -2048, 2047)
                rq = clamp(round_shift(yq * cos_t - yi * sin_t, 10), -2048, 2047)
                antennas.append((ri, rq))
            rotated.append(antennas)
        ls = [[], []]
        for i in range(n_rb):
            for kp in range(3):
                m = 3 * (cfg["crb_start"] + i) + kp
                a_sign = 1 - 2 * c[2 * m]
                b_sign = 1 - 2 * c[2 * m + 1]
                for a in range(2):
                    ri, rq = rotated[12 * i + PILOT_Q[kp]][a]
                    ls[a].append((a_sign * ri + b_sign * rq, a_sign * rq - b_sign * ri))
        segment = 3 * (bundle_size(cfg) // 3) if cfg["per_bundle"] else 3 * n_rb
        smoothed = [[], []]
        for a in range(2):
            for start in range(0, 3 * n_rb, segment):
                part = ls[a][start:start + segment]
                hi = smooth([v[0] for v in part], coefficients)
                hq = smooth([v[1] for v in part], coefficients)
                smoothed[a] += list(zip(hi, hq))
        for i in range(n_rb):
            for d, q in enumerate(DATA_Q):
                j = 3 * i + DATA_KPRIME[d]
                stream.append({
                    "symbol": s, "rb": i, "index": d,
                    "last": int(i == n_rb - 1 and d == 8),
                    "y0": rotated[12 * i + q][0], "y1": rotated[12 * i + q][1],
                    "h0": smoothed[0][j], "h1": smoothed[1][j],
                })
        sums = [(sum(v[0] for v in ls[a]), sum(v[1] for v in ls[a])) for a in range(2)]
        if s >= 1:
            real = sum(previous_sums[a][0] * sums[a][0] + previous_sums[a][1] * sums[a][1] for a in range(2))
            imag = sum(previous_sums[a][0] * sums[a][1] - previous_sums[a][1] * sums[a][0] for a in range(2))
            error = cordic_angle(real, imag)
            step = signed(step + (error >> cfg["loop_shift"]), 16)
        previous_sums = sums
        phase = (phase + step) % 65536
    return stream, step % 65536


# DEMODULATOR


def demodulate(cfg, stream):
    n_rb = cfg["n_rb"]
    words = [0] * (6 * n_rb)
    for beat in stream:
        (h0i, h0q), (h1i, h1q) = beat["h0"], beat["h1"]
        (y0i, y0q), (y1i, y1q) = beat["y0"], beat["y1"]
        real = h0i * y0i + h0q * y0q + h1i * y1i + h1q * y1q
        imag = h0i * y0q - h0q * y0i + h1i * y1q - h1q * y1i
        r = 3 * beat["rb"] + beat["symbol"]
        for offset, value in enumerate((real, imag)):
            llr = clamp(round_shift(value, cfg["llr_shift"]), -31, 31)
            t = 2 * beat["index"] + offset
            words[2 * r + t // 9] |= (llr & 63) << (6 * (t % 9))
    return words


# CASES


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)


def quantize(value):
    return (clamp(round(value.real), -2048, 2047), clamp(round(value.imag), -2048, 2047))


def random_symbols(rng, n_rb, low=-2048, high=2047):
    return [[[(rng.randint(low, high), rng.randint(low, high)) for _ in range(2)]
             for _ in range(12 * n_rb)] for _ in range(3)]


# QPSK PDCCH through a channel per RB, with a phase ramp and a frequency offset
def channel_symbols(rng, cfg, gains, noise, timing, frequency):
    n_rb = cfg["n_rb"]
    symbols = []
    for s in range(3):
        l = cfg["first_symbol"] + s
        c_init = ((1 << 17) * (14 * cfg["slot"] + l + 1) * (2 * cfg["dmrs_id"] + 1)
                  + 2 * cfg["dmrs_id"]) % (1 << 31)
        c = gold(c_init, 6 * (cfg["crb_start"] + n_rb))
        res = []
        for k in range(12 * n_rb):
            i, q = divmod(k, 12)
            if q in PILOT_Q:
                m = 3 * (cfg["crb_start"] + i) + PILOT_Q.index(q)
                x = complex(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]) / math.sqrt(2)
            else:
                x = qpsk(rng)
            turns = (s * frequency + k * timing) / 65536
            rotation = cmath.exp(2j * math.pi * turns)
            antennas = []
            for a in range(2):
                n = complex(rng.gauss(0, noise), rng.gauss(0, noise))
                antennas.append(quantize(gains[a][i] * x * rotation + n))
            res.append(antennas)
        symbols.append(res)
    return symbols


def base_config(rng):
    return {
        "n_rb": 32, "interleaved": 0, "bundle6": 1, "interleaver_r": 0, "shift_index": 0,
        "per_bundle": 0, "crb_start": rng.randint(0, 274), "slot": rng.randint(0, 255),
        "first_symbol": rng.randint(0, 11), "dmrs_id": rng.randint(0, 65535),
        "timing_ramp": 0, "frequency": 0, "loop_shift": 2, "llr_shift": 16,
        "fir_coef": [0, 0, 1024, 0, 0], "back_to_back": 0, "stall_permille": 125, "stall_burst": 1, "restart": 0,
    }


def make_cases(seed):
    rng = random.Random(seed)
    cases = {}

    cfg = base_config(rng)
    cfg.update(timing_ramp=rng.randint(0, 65535), frequency=rng.randint(0, 65535),
               loop_shift=rng.randint(0, 7), llr_shift=rng.randint(10, 24),
               fir_coef=[rng.randint(0, 4095) for _ in range(5)], stall_permille=0)
    cases["random_full_range"] = (cfg, random_symbols(rng, cfg["n_rb"]))

    cfg = base_config(rng)
    cfg.update(n_rb=2, crb_start=274, timing_ramp=rng.randint(0, 65535), llr_shift=0,
               fir_coef=[rng.randint(0, 4095) for _ in range(5)], back_to_back=1, stall_permille=400)
    cases["two_rb_back_to_back"] = (cfg, random_symbols(rng, cfg["n_rb"], -300, 300))

    for name, interleaved, bundle6 in (("per_bundle_three", 1, 0), ("per_bundle_six", 0, 0)):
        cfg = base_config(rng)
        cfg.update(interleaved=interleaved, bundle6=bundle6, per_bundle=1, llr_shift=17,
                   fir_coef=[4095 & -100, 200, 800, 200, 4095 & -100])
        size = bundle_size(cfg) // 3
        gains = [[0j] * cfg["n_rb"] for _ in range(2)]
        for a in range(2):
            for first in range(0, cfg["n_rb"], size):
                g = cmath.rect(rng.uniform(300, 1400), rng.uniform(0, 2 * math.pi))
                for i in range(first, first + size):
                    gains[a][i] = g
        # Long stalls after a segment's last pilot test the estimate store's reuse.
        if interleaved:
            cfg.update(stall_permille=40, stall_burst=24)
        else:
            cfg.update(stall_permille=0)
        cases[name] = (cfg, channel_symbols(rng, cfg, gains, 40, 0, 0))

    cfg = base_config(rng)
    cfg.update(timing_ramp=65536 - 700, frequency=1500, loop_shift=1, llr_shift=16,
               fir_coef=[150, 250, 300, 250, 150], stall_permille=68)
    gains = [[cmath.rect(900, 0.3)] * cfg["n_rb"], [cmath.rect(600, -1.2)] * cfg["n_rb"]]
    cases["timing_ramp"] = (cfg, channel_symbols(rng, cfg, gains, 30, -700, 1900))

    cfg = base_config(rng)
    cfg.update(per_bundle=1, interleaved=1, bundle6=0, llr_shift=20, stall_permille=0,
               fir_coef=[2047, 4095 & -2048, 1024, 2047, 4095 & -2048])
    symbols = [[[(rng.choice((-2048, -2048, 2047, 0)), rng.choice((-2048, -2048, 2047, 0))) for _ in range(2)]
                for _ in range(12 * cfg["n_rb"])] for _ in range(3)]
    cases["extremes_no_stall"] = (cfg, symbols)

    cfg = base_config(rng)
    cfg.update(interleaved=1, bundle6=1, per_bundle=1, llr_shift=17, stall_permille=40, stall_burst=24,
               timing_ramp=300, fir_coef=[4095 & -50, 150, 900, 150, 4095 & -50])
    gains = [[0j] * cfg["n_rb"] for _ in range(2)]
    for a in range(2):
        for first in range(0, cfg["n_rb"], 2):
            g = cmath.rect(rng.uniform(300, 1400), rng.uniform(0, 2 * math.pi))
            gains[a][first] = gains[a][first + 1] = g
    cases["per_bundle_six_bursts"] = (cfg, channel_symbols(rng, cfg, gains, 40, 300, 500))

    cfg = base_config(rng)
    cfg.update(timing_ramp=rng.randint(0, 65535), frequency=rng.randint(0, 65535), llr_shift=18,
               fir_coef=[rng.randint(0, 4095) for _ in range(5)], stall_permille=40, stall_burst=24)
    cases["whole_bursts"] = (cfg, random_symbols(rng, cfg["n_rb"], -1500, 1500))

    cfg = base_config(rng)
    cfg.update(per_bundle=1, interleaved=1, bundle6=0, timing_ramp=rng.randint(0, 65535),
               frequency=rng.randint(0, 65535), restart=330, fir_coef=[rng.randint(0, 4095) for _ in range(5)])
    cases["restart_mid_symbol"] = (cfg, random_symbols(rng, cfg["n_rb"], -1000, 1000))

    return cases


def pack_field(value, bits):
    return value & ((1 << bits) - 1)


CONFIG_ORDER = ("n_rb", "interleaved", "bundle6", "per_bundle", "crb_start", "slot", "first_symbol",
                "dmrs_id", "timing_ramp", "frequency", "loop_shift", "llr_shift", "back_to_back",
                "stall_permille", "stall_burst", "restart")


def model_values(cfg, symbols):
    config = coreset.Config(
        n_rb=cfg["n_rb"], interleaved=cfg["interleaved"], bundle6=cfg["bundle6"],
        per_bundle=cfg["per_bundle"], crb_start=cfg["crb_start"], slot=cfg["slot"],
        first_symbol=cfg["first_symbol"], dmrs_id=cfg["dmrs_id"], timing_ramp=cfg["timing_ramp"],
        frequency=cfg["frequency"], loop_shift=cfg["loop_shift"], llr_shift=cfg["llr_shift"],
        fir_coef=list(cfg["fir_coef"]))
    lanes = []
    for a in range(2):
        i_lane = [[symbols[s][k][a][0] for k in range(12 * cfg["n_rb"])] for s in range(3)]
        q_lane = [[symbols[s][k][a][1] for k in range(12 * cfg["n_rb"])] for s in range(3)]
        lanes.append((i_lane, q_lane))
    result = wus_rx.estimate(config, lanes)
    stream = []
    for s in range(3):
        for i in range(cfg["n_rb"]):
            for d, q in enumerate(DATA_Q):
                k = 12 * i + q
                j = 3 * i + DATA_KPRIME[d]
                beat = {"symbol": s, "rb": i, "index": d, "last": int(i == cfg["n_rb"] - 1 and d == 8)}
                for a in range(2):
                    y_i, y_q = result.y_rot[s][a]
                    h_i, h_q = result.h[s][a]
                    beat[f"y{a}"] = (int(y_i[k]), int(y_q[k]))
                    beat[f"h{a}"] = (int(h_i[j]), int(h_q[j]))
                stream.append(beat)
    words = wus_rx.demodulate(config, result).cce_words[:6 * cfg["n_rb"]]
    return stream, result.frequency_out, words, result.events


def write_case(folder, cfg, symbols):
    folder.mkdir(parents=True, exist_ok=True)
    stream, frequency_out, words, events = model_values(cfg, symbols)
    # The functions above are a second reading of the same rules, kept as a cross-check.
    own_stream, own_frequency = estimate(cfg, symbols)
    if (own_stream, own_frequency, demodulate(cfg, own_stream)) != (stream, frequency_out, words):
        sys.exit(f"{folder.name}: the model and the bench's own arithmetic differ")
    values = [cfg[name] for name in CONFIG_ORDER] + list(cfg["fir_coef"])
    (folder / "config.hex").write_text("".join(f"{v:x}\n" for v in values))
    lines = []
    for s in range(3):
        for res in symbols[s]:
            word = 0
            for a, (yi, yq) in enumerate(res):
                word |= ((pack_field(yi, 12) << 12) | pack_field(yq, 12)) << (24 * a)
            lines.append(f"{word:012x}\n")
    (folder / "re.hex").write_text("".join(lines))
    lines = []
    for beat in stream:
        value = beat["symbol"]
        for field, bits in (("rb", 5), ("index", 4), ("last", 1)):
            value = (value << bits) | beat[field]
        for field, bits in (("y0", 12), ("y1", 12), ("h0", 13), ("h1", 13)):
            value = (value << (2 * bits)) | (pack_field(beat[field][0], bits) << bits) | pack_field(beat[field][1], bits)
        lines.append(f"{value:028x}\n")
    (folder / "stream.hex").write_text("".join(lines))
    (folder / "cce.hex").write_text("".join(f"{w:016x}\n" for w in words))
    (folder / "frequency.hex").write_text(f"{frequency_out:04x}\n")
    llrs = [signed((w >> (6 * t)) & 63, 6) for w in words for t in range(9)]
    saturated = sum(abs(v) == 31 for v in llrs)
    print(f"{folder.name}: n_rb {cfg['n_rb']}, {len(stream)} data REs, {len(words)} CCE words, "
          f"{saturated} of {len(llrs)} LLRs saturated, frequency_out {frequency_out:04x}, "
          f"rotator clamps {events.rotator_clamps}, LS past 4095 {events.ls_wide}, FIR clamps {events.fir_clamps}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    for name, (cfg, symbols) in make_cases(args.seed).items():
        write_case(args.output / name, cfg, symbols)


if __name__ == "__main__":
    main()
