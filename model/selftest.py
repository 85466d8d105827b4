import importlib.util
import math
import sys
import time

import numpy as np
import py3gpp
from py3gpp import helper

from model import coreset, make_cases, nr_coding, nr_tables, scl_reference, wus_model, wus_rx, wus_tx


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def must_fail(check, *arguments):
    # a check is only trusted once it has been seen to reject a bad input
    try:
        check(*arguments)
    except (CheckFailed, nr_tables.TableError):
        return
    raise CheckFailed(f"{check.__name__} accepted a corrupted input")


# STANDARD TABLES
def check_tables():
    nr_tables.check_all()
    original = helper.frozen_pos_table.copy()
    try:
        helper.frozen_pos_table[[3, 4]] = helper.frozen_pos_table[[4, 3]]
        must_fail(nr_tables.reliability, 512)
        helper.frozen_pos_table[:] = original
        helper.frozen_pos_table[700] = helper.frozen_pos_table[701]
        must_fail(nr_tables.reliability, 512)
    finally:
        helper.frozen_pos_table[:] = original
    nr_tables.check_all()

    # first information bit for K = 164, as derived in the plan
    require(nr_coding.information_positions(164, 8)[0] == 127, "first information bit at AL 8")
    require(nr_coding.information_positions(164, 16)[0] == 127, "first information bit at AL 16")
    require(nr_coding.information_positions(164, 4)[0] == 189, "first information bit at AL 4")
    for k in (36, 100, 164):
        punctured = nr_coding.information_positions(k, 4)
        require(len(punctured) == k and min(punctured) >= 168, "AL 4 frozen set")


# CRC AGAINST py3gpp.nrCRCEncode
def crc_matches(payload, rnti, mine):
    reference = py3gpp.nrCRCEncode(np.array([1] * 24 + payload), "24C", mask=rnti)[:, 0]
    require(list(reference[24:]) == mine, "CRC differs from nrCRCEncode")


def check_crc(rng):
    for payload_size in (12, 40, 97, 140):
        payload = [int(b) for b in rng.integers(0, 2, payload_size)]
        rnti = int(rng.integers(0, 65536))
        block = nr_coding.dci_attach_crc(payload, rnti)
        crc_matches(payload, rnti, block)
        require(nr_coding.crc_holds(block, rnti), "CRC check of own block")
        require(not nr_coding.crc_holds(block, rnti ^ 1), "CRC accepts another RNTI")
        corrupted = list(block)
        corrupted[-1] ^= 1
        must_fail(crc_matches, payload, rnti, corrupted)


# POLAR ENCODER AND RATE MATCHING AGAINST py3gpp
def encoder_matches(block, level, codeword):
    reference = py3gpp.nrPolarEncode(np.array(block), nr_coding.rate_matched_length(level), nmax=9, iil=True)
    require(np.array_equal(reference, codeword), "polar codeword differs from nrPolarEncode")


def rate_matching_matches(codeword, k, level, rate_matched):
    reference = py3gpp.nrRateMatchPolar(np.array(codeword, dtype=int), k, nr_coding.rate_matched_length(level))
    require(np.array_equal(reference, rate_matched), "rate matching differs from nrRateMatchPolar")


def check_encoder(rng):
    for level in (8, 16):
        for payload_size in (12, 41, 140):
            payload = [int(b) for b in rng.integers(0, 2, payload_size)]
            block = nr_coding.dci_attach_crc(payload, 0x5A5A)
            codeword = nr_coding.polar_encode(block, level)
            encoder_matches(block, level, codeword)
            rate_matched = nr_coding.rate_match(codeword, level)
            rate_matching_matches(codeword, len(block), level, rate_matched)

            wrong = codeword.copy()
            wrong[int(rng.integers(0, 512))] ^= 1
            must_fail(encoder_matches, block, level, wrong)
            wrong = rate_matched.copy()
            wrong[-1] ^= 1
            must_fail(rate_matching_matches, codeword, len(block), level, wrong)

    # AL 4 has no py3gpp counterpart: punctured positions and frozen set must agree
    mapping = nr_coding.rate_matching_map(4)
    require(len(mapping) == 432 and len(set(mapping)) == 432, "AL 4 rate matching map")
    punctured = set(range(512)) - set(mapping)
    require(punctured == set(range(80)), "AL 4 punctures J(0..79)")


# GOLD SEQUENCE AND QPSK AGAINST py3gpp
def gold_matches(c_init, length, sequence):
    require(np.array_equal(py3gpp.nrPRBS(c_init, length), sequence), "Gold sequence differs from nrPRBS")


def check_sequences():
    for c_init in (0, 1, nr_coding.dmrs_c_init(7, 5, 1007), nr_coding.scrambling_c_init(0xFFFF, 0xFFFF)):
        sequence = nr_coding.gold(c_init, 400)
        gold_matches(c_init, 400, sequence)
        wrong = sequence.copy()
        wrong[399] ^= 1
        must_fail(gold_matches, c_init, 400, wrong)
    bits = np.array([0, 0, 0, 1, 1, 0, 1, 1])
    require(np.allclose(wus_tx.qpsk(bits), py3gpp.nrSymbolModulate(bits, "qpsk")), "QPSK mapping")


# FIXED-POINT BUILDING BLOCKS
def check_fixed_point(rng):
    require(wus_rx.CORDIC_ANGLES[:4] == [8192, 4836, 2555, 1297], "CORDIC angle table")
    for p in range(64):
        require(wus_rx.ROTATOR_COS[p + 64] == -wus_rx.ROTATOR_SIN[p], "rotator quarter symmetry")
        require(wus_rx.ROTATOR_SIN[p + 64] == wus_rx.ROTATOR_COS[p], "rotator quarter symmetry")
    worst = 0
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-(1 << 40), 1 << 40, 2))
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (wus_rx.cordic_angle(x, y) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    require(worst <= 8, f"CORDIC error {worst} turns/65536")
    require(wus_rx.round_shift(np.int64(-3), 1) == -1 and wus_rx.round_shift(np.int64(3), 1) == 2, "round_shift")


# END TO END, NOISE-FREE
def check_chain(rng):
    layouts = [
        dict(n_rb=8, interleaved=0, bundle6=1),
        dict(n_rb=12, interleaved=1, bundle6=1, interleaver_r=1, shift_index=5),
        dict(n_rb=16, interleaved=1, bundle6=0, interleaver_r=0, shift_index=13),
        dict(n_rb=24, interleaved=1, bundle6=0, interleaver_r=2, shift_index=274),
        dict(n_rb=32, interleaved=1, bundle6=1, interleaver_r=0, shift_index=31),
    ]
    for layout in layouts:
        for level in (4, 8, 16):
            if level > layout["n_rb"] // 2:
                continue
            starts = range(0, layout["n_rb"] // 2 - level + 1, level)
            start = starts[int(rng.integers(0, len(starts)))]
            payload_size = int(rng.integers(12, 141))
            config = coreset.Config(
                crb_start=int(rng.integers(0, 243)), slot=int(rng.integers(0, 20)), first_symbol=int(rng.integers(0, 12)),
                dmrs_id=int(rng.integers(0, 65536)), scrambling_id=int(rng.integers(0, 65536)),
                scrambling_rnti=int(rng.integers(0, 65536)), ps_rnti=int(rng.integers(0, 65536)),
                payload_size=payload_size, ue_position=payload_size - 6, dormancy_width=5, llr_shift=15,
                candidates=[(1, {4: 1, 8: 2, 16: 3}[level], start)], **layout)
            payload = wus_tx.make_payload(config, rng, 1, int(rng.integers(0, 32)))
            transmission = wus_tx.Transmission(level, start, config.ps_rnti, payload)
            lanes = wus_tx.transmit(config, [transmission], wus_tx.Channel(gains=(0.9j, -0.7), seed=1))
            occasion = wus_rx.run_occasion(config, lanes, decode=scl_reference.decode)
            name = f"AL {level} at CCE {start}, {layout}"

            # the recovered channel LLRs must carry the codeword's hard bits where anything was received
            codeword = nr_coding.polar_encode(nr_coding.dci_attach_crc(payload, config.ps_rnti), level)
            channel = np.array(occasion.candidates[0].recovered.channel)
            received = channel != 0
            require(received.sum() == min(512, nr_coding.rate_matched_length(level)), f"{name}: received count")
            require(np.array_equal((channel[received] < 0).astype(np.uint8), codeword[received]),
                    f"{name}: channel LLR signs differ from the codeword")
            require(occasion.detected and occasion.wake == 1, f"{name}: not detected")
            field = payload[config.ue_position + 1:config.ue_position + 6]
            require(occasion.dormancy == sum(b << i for i, b in enumerate(field)), f"{name}: dormancy bits")

            # same occasion for another PS-RNTI must not pass
            other = wus_rx.run_occasion(config.copy(ps_rnti=config.ps_rnti ^ 0x8000), lanes, decode=scl_reference.decode)
            require(not other.detected, f"{name}: detected for another PS-RNTI")


# ESTIMATOR, DEMODULATOR AND RATE RECOVERY AGAINST THE UNIT BENCHES' OWN REFERENCES
def load_reference(relative):
    path = make_cases.ROOT / relative
    spec = importlib.util.spec_from_file_location(path.stem, path)
    if spec is None or not path.is_file():
        raise CheckFailed(f"{relative} missing")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def estimator_matches(reference, config, lanes, estimate_result, demodulated):
    values = {name: getattr(config, name) for name in config.__dataclass_fields__}
    symbols = [[[(int(lanes[a][0][s][k]), int(lanes[a][1][s][k])) for a in range(2)] for k in range(12 * config.n_rb)]
               for s in range(3)]
    stream, frequency_out = reference.estimate(values, symbols)
    words = reference.demodulate(values, stream)
    beat = 0
    for s in range(3):
        for rb in range(config.n_rb):
            for d, q in enumerate(coreset.DATA_POSITIONS):
                k = 12 * rb + q
                pilot = 3 * rb + d // 3
                mine = tuple((int(estimate_result.y_rot[s][a][0][k]), int(estimate_result.y_rot[s][a][1][k]))
                             for a in range(2))
                mine += tuple((int(estimate_result.h[s][a][0][pilot]), int(estimate_result.h[s][a][1][pilot]))
                              for a in range(2))
                theirs = (stream[beat]["y0"], stream[beat]["y1"], stream[beat]["h0"], stream[beat]["h1"])
                require(mine == theirs, f"estimator stream differs at symbol {s} RB {rb} index {d}")
                beat += 1
    require(frequency_out == estimate_result.frequency_out, "FREQUENCY_OUT differs")
    require(words == demodulated.cce_words[:6 * config.n_rb], "CCE buffer differs")


def check_estimator(rng):
    reference = load_reference("tests/units/estimator/expected.py")
    for trial in range(6):
        n_rb = 2 * int(rng.integers(1, 17))
        config = coreset.Config(
            n_rb=n_rb, interleaved=int(rng.integers(0, 2)), bundle6=int(rng.integers(0, 2)),
            per_bundle=int(rng.integers(0, 2)), crb_start=int(rng.integers(0, 275)), slot=int(rng.integers(0, 256)),
            first_symbol=int(rng.integers(0, 12)), dmrs_id=int(rng.integers(0, 65536)),
            timing_ramp=int(rng.integers(0, 65536)), frequency=int(rng.integers(0, 65536)),
            loop_shift=int(rng.integers(0, 8)), llr_shift=int(rng.integers(0, 25)),
            fir_coef=[int(v) for v in rng.integers(0, 4096, 5)])
        limit = (2048, 300, 40)[trial % 3]
        lanes = [tuple(rng.integers(-limit, limit, (3, 12 * n_rb)) for _ in range(2)) for _ in range(2)]
        estimate_result = wus_rx.estimate(config, lanes)
        demodulated = wus_rx.demodulate(config, estimate_result)
        estimator_matches(reference, config, lanes, estimate_result, demodulated)
        if trial == 0:
            estimate_result.h[1][1][0][3] += 1
            must_fail(estimator_matches, reference, config, lanes, estimate_result, demodulated)


def check_rate_recovery(rng):
    reference = load_reference("tests/units/rate/rate_reference.py")
    pattern = nr_tables.subblock_pattern()
    for trial in range(12):
        code = 1 + trial % 3
        level = nr_coding.aggregation(code)
        layout = [(0, 1, 0, 8), (1, 0, 0, 32), (1, 1, 1, 24), (1, 0, 2, 12)][trial % 4]
        interleaved, bundle6, r_index, n_rb = layout
        if level > n_rb // 2:
            continue
        case = dict(al=code, interleaved=interleaved, bundle6=bundle6, r=r_index, n_rb=n_rb,
                    shift=int(rng.integers(0, 275)), rnti=int(rng.integers(0, 65536)), id=int(rng.integers(0, 65536)),
                    cce=level * int(rng.integers(0, n_rb // 2 // level)))
        words = [sum((int(v) & 0x3F) << (6 * t) for t, v in enumerate(rng.integers(-31, 32, 9))) for _ in range(256)]
        config = coreset.Config(n_rb=n_rb, interleaved=interleaved, bundle6=bundle6, interleaver_r=r_index,
                                shift_index=case["shift"], scrambling_id=case["id"], scrambling_rnti=case["rnti"])
        mine = wus_rx.rate_recover(config, words, code, case["cce"]).words
        require(mine == reference.recover(case, words, pattern), f"rate recovery differs: {case}")


# SCL DECODERS
def noisy_channel(rng, k, level, snr_db):
    payload = [int(b) for b in rng.integers(0, 2, k - 24)]
    rnti = int(rng.integers(0, 65536))
    codeword = nr_coding.polar_encode(nr_coding.dci_attach_crc(payload, rnti), level)
    bits = nr_coding.rate_match(codeword, level)
    sigma = 10 ** (-snr_db / 20)
    llr = np.clip(np.round((1 - 2 * bits.astype(float) + sigma * rng.standard_normal(len(bits))) * 10), -31, 31)
    channel = np.zeros(512, dtype=np.int64)
    for e, j in enumerate(nr_coding.rate_matching_map(level)):
        channel[j] += int(llr[e])
    return channel, rnti, payload


class NaivePath:
    def __init__(self, u, metric):
        self.u = u
        self.metric = metric


def naive_alpha(channel, u, start, length):
    # LLRs of a subtree recomputed from the channel through its ancestors
    if length == len(channel):
        return channel
    parent_start = start - start % (2 * length)
    parent = naive_alpha(channel, u, parent_start, 2 * length)
    first, second = parent[:length], parent[length:]
    if start == parent_start:
        return np.sign(first) * np.sign(second) * np.minimum(np.abs(first), np.abs(second))
    beta = nr_coding.polar_transform(u[parent_start:start]).astype(np.int64)
    return np.clip(second + (1 - 2 * beta) * first, -127, 127)


def naive_decode(channel, k, level, rnti, payload_size, ue_position, width):
    information = np.zeros(512, dtype=bool)
    information[list(nr_coding.information_positions(k, level))] = True
    channel = np.asarray(channel, dtype=np.int64)
    paths = [NaivePath(np.zeros(512, dtype=np.uint8), 0)]
    index = 0
    while index < 512:
        if information[index]:
            candidates = []
            for path in paths:
                alpha = int(naive_alpha(channel, path.u, index, 1)[0])
                for bit in (0, 1):
                    penalty = abs(alpha) if (alpha < 0 if bit == 0 else alpha > 0) else 0
                    u = path.u.copy()
                    u[index] = bit
                    candidates.append(NaivePath(u, min(path.metric + penalty, 0xFFFF)))
            if len(candidates) > 8:
                keep = sorted(range(len(candidates)), key=lambda c: (candidates[c].metric, c))[:8]
                candidates = [candidates[c] for c in sorted(keep)]
            paths = candidates
            index += 1
            continue
        # largest all-frozen subtree starting here
        length = 1
        while (index % (2 * length) == 0 and 2 * length <= 512
               and not information[index:index + 2 * length].any()):
            length *= 2
        for path in paths:
            alpha = naive_alpha(channel, path.u, index, length)
            path.metric = min(path.metric + int(-alpha[alpha < 0].sum()), 0xFFFF)
        index += length

    best = None
    positions = nr_coding.information_positions(k, level)
    for number, path in enumerate(paths):
        block = nr_coding.crc_deinterleave([int(path.u[p]) for p in positions])
        if nr_coding.crc_holds(block, rnti) and (best is None or path.metric < paths[best[0]].metric):
            best = (number, block)
    if best is None:
        return 0, 0, min(p.metric for p in paths)
    number, block = best
    field = block[ue_position] | sum(block[ue_position + 1 + i] << (1 + i) for i in range(width))
    return 1, field, paths[number].metric


def same_decision(mine, theirs):
    require(tuple(int(v) for v in mine) == tuple(int(v) for v in theirs), f"decoders differ: {mine} against {theirs}")


def check_scl_naive(rng, trials=6):
    must_fail(same_decision, (1, 3, 10), (1, 3, 11))
    for trial in range(trials):
        level = (4, 8, 16)[trial % 3]
        k = int(rng.integers(30, 165))
        channel, rnti, _ = noisy_channel(rng, k, level, float(rng.uniform(-4, 4)))
        ue_position = int(rng.integers(0, k - 29))
        width = int(rng.integers(0, 6))
        mine = scl_reference.decode(channel, k, level, rnti, k - 24, ue_position, width)
        same_decision(mine, naive_decode(channel, k, level, rnti, k - 24, ue_position, width))
        bits, metrics, _ = scl_reference.decode_paths(channel, k, level)
        require(len(metrics) == 8, "list not full at the end")


def check_scl_reference(rng):
    # must decode clean inputs and reject another RNTI
    for level in (4, 8, 16):
        channel, rnti, payload = noisy_channel(rng, 164, level, 30)
        passed, field, _ = scl_reference.decode(channel, 164, level, rnti, 140, 3, 5)
        expected = sum(b << i for i, b in enumerate(payload[3:9]))
        require(passed and field == expected, f"reference SCL on a clean AL {level} input")
        passed, _, _ = scl_reference.decode(channel, 164, level, rnti ^ 0x10, 140, 3, 5)
        require(not passed, "reference SCL passed another RNTI")


def compare_decoders(rng, trials):
    # metrics may differ by the penalty taken before the first information bit, which polar_scl leaves out
    if importlib.util.find_spec("model.polar_scl") is None:
        return "model/polar_scl.py absent, reference decoder used alone"
    from model import polar_scl
    differences = []
    offsets = 0
    for trial in range(trials):
        level = (4, 8, 16)[trial % 3]
        k = int(rng.integers(36, 165))
        snr_db = float(rng.uniform(-3, 6))
        channel, rnti, _ = noisy_channel(rng, k, level, snr_db)
        ue_position = int(rng.integers(0, k - 24 - 5))
        width = int(rng.integers(0, 6))
        code = {4: 1, 8: 2, 16: 3}[level]
        mine = scl_reference.decode(channel, k, code, rnti, k - 24, ue_position, width)
        theirs = tuple(int(v) for v in polar_scl.decode([int(v) for v in channel], k, code, rnti, k - 24,
                                                        ue_position, width))
        prefix = scl_reference.decode_paths(channel, k, code)[2]
        offsets += int(prefix != 0)
        if mine[:2] != theirs[:2] or mine[2] - prefix != theirs[2]:
            differences.append((trial, level, k, round(snr_db, 1), mine, theirs, prefix))
    if differences:
        raise CheckFailed(f"polar_scl and scl_reference differ in {len(differences)} of {trials}: {differences[:5]}")
    return (f"polar_scl and scl_reference agree on {trials} random inputs "
            f"({offsets} with a penalty before the first information bit)")


# ARM CHECK OF RELEASE 1.1
def held(n_rb=8, payload_size=40, candidates=(), interleaved=0, bundle6=0, r_index=0):
    config = wus_model.reset_config().copy(n_rb=n_rb, payload_size=payload_size, interleaved=interleaved,
                                           bundle6=bundle6, interleaver_r=r_index)
    config.candidates = list(candidates) + [(0, 0, 0)] * (8 - len(candidates))
    return config


def arm_table():
    al4, al8, al16 = (1, 1, 0), (1, 2, 0), (1, 3, 0)
    return [
        ("everything at reset", wus_model.reset_config(), True),
        ("n_rb 0 with the DCI and a candidate", held(n_rb=0, candidates=[al4]), True),
        ("payload_size 0, no candidate", held(n_rb=2, payload_size=0), False),
        ("payload_size 0, AL 4 enabled", held(payload_size=0, candidates=[al4]), True),
        ("payload_size 0, AL 4 disabled", held(payload_size=0, candidates=[(0, 1, 0)]), False),
        ("payload_size 12, AL 4 enabled", held(payload_size=12, candidates=[al4]), False),
        ("AL 4 at CCE 0, n_rb 6", held(n_rb=6, candidates=[al4]), True),
        ("AL 4 at CCE 0, n_rb 8", held(n_rb=8, candidates=[al4]), False),
        ("AL 8 at CCE 0, n_rb 14", held(n_rb=14, candidates=[al8]), True),
        ("AL 8 at CCE 0, n_rb 16", held(n_rb=16, candidates=[al8]), False),
        ("AL 16 at CCE 0, n_rb 30", held(n_rb=30, candidates=[al16]), True),
        ("AL 16 at CCE 0, n_rb 32", held(n_rb=32, candidates=[al16]), False),
        ("AL 4 at CCE 12, n_rb 30", held(n_rb=30, candidates=[(1, 1, 12)]), True),
        ("AL 4 at CCE 12, n_rb 32", held(n_rb=32, candidates=[(1, 1, 12)]), False),
        ("AL 8 at CCE 8, n_rb 30", held(n_rb=30, candidates=[(1, 2, 8)]), True),
        ("AL 8 at CCE 8, n_rb 32", held(n_rb=32, candidates=[(1, 2, 8)]), False),
        ("AL 4 at CCE 4 in entry 7, n_rb 8", held(candidates=[al4] * 7 + [(1, 1, 4)]), True),
        ("AL 16 disabled, n_rb 2", held(n_rb=2, candidates=[(0, 3, 0)]), False),
        ("R 2, bundle 6, one bundle, no candidate", held(n_rb=2, interleaved=1, bundle6=1, r_index=0), False),
        ("R 2, bundle 6, 5 bundles", held(n_rb=10, interleaved=1, bundle6=1, r_index=0, candidates=[al4]), True),
        ("R 2, bundle 6, 4 bundles", held(n_rb=8, interleaved=1, bundle6=1, r_index=0, candidates=[al4]), False),
        ("R 2, bundle 3, 10 bundles", held(n_rb=10, interleaved=1, bundle6=0, r_index=0, candidates=[al4]), False),
        ("R 3, bundle 3, 8 bundles", held(n_rb=8, interleaved=1, bundle6=0, r_index=1, candidates=[al4]), True),
        ("R 3, bundle 3, 12 bundles", held(n_rb=12, interleaved=1, bundle6=0, r_index=1, candidates=[al4]), False),
        ("R 3, bundle 6, 4 bundles", held(n_rb=8, interleaved=1, bundle6=1, r_index=1, candidates=[al4]), True),
        ("R 3, bundle 6, 9 bundles", held(n_rb=18, interleaved=1, bundle6=1, r_index=1, candidates=[al4]), False),
        ("R 6, bundle 3, 8 bundles", held(n_rb=8, interleaved=1, bundle6=0, r_index=2, candidates=[al4]), True),
        ("R 6, bundle 3, 12 bundles", held(n_rb=12, interleaved=1, bundle6=0, r_index=2, candidates=[al4]), False),
        ("R 6, bundle 6, 4 bundles", held(n_rb=8, interleaved=1, bundle6=1, r_index=2, candidates=[al4]), True),
        ("R 6, bundle 6, 9 bundles", held(n_rb=18, interleaved=1, bundle6=1, r_index=2, candidates=[al4]), True),
        ("R 6, bundle 6, 6 bundles", held(n_rb=12, interleaved=1, bundle6=1, r_index=2, candidates=[al4]), False),
        ("R 6, bundle 6, 9 bundles, no candidate", held(n_rb=18, interleaved=1, bundle6=1, r_index=2), False),
        ("R 6, bundle 6, 9 bundles, not interleaved", held(n_rb=18, bundle6=1, r_index=2, candidates=[al4]), False),
        ("R 2, bundle 6, 3 bundles, AL 4 past the CORESET", held(n_rb=6, interleaved=1, bundle6=1, candidates=[al4]),
         True),
    ]


def table_holds(table):
    wrong = [name for name, config, refused in table if wus_model.arm_refused(config) != refused]
    require(not wrong, f"arm verdicts differ from the table: {wrong}")


# Every legal held CORESET with one enabled candidate, against the configuration check of the case generator
def sweep_agrees(rule):
    count = 0
    for n_rb in range(2, 33, 2):
        for interleaved, bundle6, r_index in [(0, 1, 0)] + [(1, b, r) for b in (0, 1) for r in (0, 1, 2)]:
            for code, start in [(code, start) for code in (1, 2, 3) for start in range(0, 16, 4 << (code - 1))]:
                config = held(n_rb=n_rb, candidates=[(1, code, start)], interleaved=interleaved, bundle6=bundle6,
                              r_index=r_index)
                try:
                    config.check()
                    legal = True
                except ValueError:
                    legal = False
                require(rule(config) != legal, f"arm verdict at n_rb {n_rb}, AL code {code}, CCE {start}, "
                        f"interleaved {interleaved}, bundle6 {bundle6}, R index {r_index}")
                count += 1
    return count


def check_arm_rule():
    table = arm_table()
    table_holds(table)
    must_fail(table_holds, [(name, config, not refused) for name, config, refused in table[:1]])
    must_fail(table_holds, [(name, config, not refused) for name, config, refused in table[-1:]])
    count = sweep_agrees(wus_model.arm_refused)
    must_fail(sweep_agrees, lambda config: wus_model.arm_refused(config.copy(n_rb=config.n_rb - 2)))
    for case in make_cases.case_list():
        config, _ = wus_model.read_case(make_cases.CASES / case.name)
        require(not wus_model.arm_refused(config), f"case {case.name} would be refused at its arm")
    return f"{len(table)} table entries, {count} held configurations against Config.check, every case accepted"


def refusal_table():
    al4 = (1, 1, 0)
    names = wus_model.ARM_REFUSAL_BITS
    value = lambda *bits: sum(1 << names.index(bit) for bit in bits)
    return [
        ("accepted arm", held(candidates=[al4]), {}, 0),
        ("everything at reset", wus_model.reset_config(), {}, value("refused", "no_coreset")),
        ("reset values, handshake pending", wus_model.reset_config(), {"handshake": True},
         value("refused", "handshake", "no_coreset")),
        ("n_rb 0 with a candidate", held(n_rb=0, candidates=[al4]), {}, value("refused", "no_coreset", "outside")),
        ("payload_size 0, AL 4 enabled", held(payload_size=0, candidates=[al4]), {}, value("refused", "no_dci")),
        ("AL 4 at CCE 0, n_rb 6", held(n_rb=6, candidates=[al4]), {}, value("refused", "outside")),
        ("R 3, bundle 3, 8 bundles", held(n_rb=8, interleaved=1, r_index=1, candidates=[al4]), {},
         value("refused", "columns")),
        ("good configuration, occasion active", held(candidates=[al4]), {"occasion": True},
         value("refused", "occasion")),
        ("occasion and handshake, AL 4 past the CORESET", held(n_rb=6, candidates=[al4]),
         {"occasion": True, "handshake": True}, value("refused", "occasion", "handshake", "outside")),
    ]


def check_refusal_rule():
    table = refusal_table()
    wrong = lambda rows: [name for name, config, state, expected in rows
                          if wus_model.arm_refusal(config, **state) != expected]
    require(not wrong(table), f"refusal causes differ from the table: {wrong(table)}")
    require(wrong([(name, config, state, expected ^ 1) for name, config, state, expected in table[:1]]),
            "a wrong refusal value was not seen")
    agree = lambda config: (wus_model.arm_refusal(config) != 0) != wus_model.arm_refused(config)
    require(not [name for name, config, _ in arm_table() if agree(config)], "refusal causes and arm verdict differ")
    count = sweep_agrees(lambda config: wus_model.arm_refusal(config) != 0)
    events = check_refusal_events(table)
    return f"{len(table)} table entries, {count} held configurations agree with the arm verdict, {events} event rows"


# The rows of the interface's requests table that concern ARM_REFUSAL, as event sequences
def check_refusal_events(table):
    _, good, _, _ = table[0]
    _, reset_values, _, reset_causes = table[1]
    _, narrow, _, narrow_causes = table[5]
    rows = 0

    def expect(register, value, row):
        nonlocal rows
        require(register.read() == value, f"{row}: ARM_REFUSAL {register.read():#04x}, expected {value:#04x}")
        rows += 1

    register = wus_model.RefusalRegister()
    register.arm(narrow)
    expect(register, narrow_causes, "refused arm, then a read")
    expect(register, narrow_causes, "a second read")
    register.arm(reset_values)
    expect(register, reset_causes, "two refused arms in a row")
    require(register.arm(good), "good arm refused")
    expect(register, 0, "a good arm after a refused one")
    register.arm(narrow, handshake=True)
    expect(register, narrow_causes | 4, "refused during a reset handshake")
    for domain in ("core", "lane0", "lane1"):
        register.reset(domain)
        expect(register, narrow_causes | 4, f"{domain} reset with a cause held")
    register.reset("apb")
    expect(register, 0, "APB reset with a cause held")
    return rows


# ARM AROUND A CORE RESET
# The interface's table, with the handshake seen in cycle 10 and ended in cycle 20
def core_reset_table():
    return [
        (5, False, ("abort", 11)),
        (8, False, ("abort", 11)),
        (9, False, ("abort", 12)),
        (10, False, ("refused", None)),
        (15, False, ("refused", None)),
        (20, False, ("refused", None)),
        (21, False, ("judged", None)),
        (3, True, ("result", None)),
    ]


def check_core_reset_rule():
    table = core_reset_table()
    wrong = lambda rows: [setup for setup, result_in, expected in rows
                          if wus_model.arm_around_core_reset(setup, 10, 20, result_in) != expected]
    require(not wrong(table), f"arm outcomes around a core reset differ from the table: setup cycles {wrong(table)}")
    require(wrong([(setup, result_in, ("abort", 12)) for setup, result_in, _ in table[:1]]),
            "a wrong outcome was not seen")
    abort = wus_model.abort_result(1)
    require(abort["valid"] and abort["error"] and abort["wake"] == 1 and not abort["detected"], "abort result")
    return f"{len(table)} table entries"


# GENERATED CASES
def check_cases():
    if not (make_cases.CASES / "README.rst").is_file():
        raise CheckFailed("tests/cases not generated")
    if make_cases.main(["--check"]) != 0:
        raise CheckFailed("tests/cases differ from model/make_cases.py")


def check_case_files():
    names = [case.name for case in make_cases.case_list()]
    for name in names:
        folder = make_cases.CASES / name
        occasion = wus_model.run_case(folder)
        expected = [int(v, 16) for v in (folder / "expect.hex").read_text().split()]
        require(expected == [int(v, 16) for v in occasion.expect_lines()], f"{name}: files read back give another result")
    config, _ = wus_model.read_case(make_cases.CASES / names[0])
    config.fir_coef[0] += 1
    must_fail(lambda: require(coreset.apb_writes(config) == coreset.apb_writes(
        wus_model.read_case(make_cases.CASES / names[0])[0]), "APB image differs"))
    return f"{len(names)} case folders read back through apb.hex and the lane files"


def main():
    rng = np.random.default_rng(2026)
    checks = [
        ("standard tables", check_tables),
        ("CRC against nrCRCEncode", lambda: check_crc(rng)),
        ("polar encoder and rate matching against py3gpp", lambda: check_encoder(rng)),
        ("Gold sequence and QPSK against py3gpp", check_sequences),
        ("fixed-point blocks", lambda: check_fixed_point(rng)),
        ("noise-free chain, every AL and mapping", lambda: check_chain(rng)),
        ("estimator and demodulator against the unit reference", lambda: check_estimator(rng)),
        ("rate recovery against the unit reference", lambda: check_rate_recovery(rng)),
        ("reference SCL decoder", lambda: check_scl_reference(rng)),
        ("reference SCL against a naive SCL", lambda: check_scl_naive(rng)),
        ("SCL decoders compared", lambda: compare_decoders(rng, 60)),
        ("arm check of release 1.1", check_arm_rule),
        ("refusal cause of release 2.1", check_refusal_rule),
        ("arm around a core reset, release 3.0", check_core_reset_rule),
        ("generated cases current", check_cases),
        ("case files read back", check_case_files),
    ]
    failures = 0
    for name, check in checks:
        start = time.time()
        try:
            note = check()
            status = "pass"
        except Exception as error:
            note = f"{type(error).__name__}: {error}"
            status = "FAIL"
            failures += 1
        print(f"{status}  {name} ({time.time() - start:.1f} s){'  ' + note if note else ''}")
    print(f"selftest: {failures} failed of {len(checks)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
