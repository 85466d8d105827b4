from functools import lru_cache

import numpy as np

from model import nr_tables

N = 512
CRC_LENGTH = 24
CRC24C_POLYNOMIAL = 0x1B2B117  # D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D + 1
AGGREGATION_CODES = {1: 4, 2: 8, 3: 16}


def aggregation(code):
    return AGGREGATION_CODES[code]


def rate_matched_length(aggregation_level):
    return 108 * aggregation_level


# GOLD SEQUENCE, TS 38.211 5.2.1
@lru_cache(maxsize=256)
def _gold(c_init, length):
    total = 1600 + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for bit in range(31):
        x2[bit] = (c_init >> bit) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    sequence = x1[1600:1600 + length] ^ x2[1600:1600 + length]
    sequence.flags.writeable = False
    return sequence


def gold(c_init, length):
    return _gold(int(c_init) & 0x7FFFFFFF, int(length))


def dmrs_c_init(slot, symbol, dmrs_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * dmrs_id + 1) + 2 * dmrs_id) % (1 << 31)


def scrambling_c_init(scrambling_rnti, scrambling_id):
    return (scrambling_rnti * (1 << 16) + scrambling_id) % (1 << 31)


# CRC, TS 38.212 5.1 and 7.3.2
def crc24c(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLYNOMIAL & 0xFFFFFF
    return register


def dci_parity(payload, rnti):
    # 24 ones ahead of the payload, then the RNTI on the last 16 parity bits
    parity = crc24c([1] * 24 + [int(b) for b in payload])
    parity ^= rnti & 0xFFFF
    return [(parity >> (23 - i)) & 1 for i in range(24)]


def dci_attach_crc(payload, rnti):
    return [int(b) for b in payload] + dci_parity(payload, rnti)


def crc_holds(block, rnti):
    payload_size = len(block) - CRC_LENGTH
    return dci_parity(block[:payload_size], rnti) == [int(b) for b in block[payload_size:]]


# CRC INTERLEAVER, TS 38.212 5.3.1.1
@lru_cache(maxsize=None)
def crc_interleaver(k):
    return tuple(nr_tables.crc_interleaver(k))


def crc_interleave(block):
    pattern = crc_interleaver(len(block))
    return [block[p] for p in pattern]


def crc_deinterleave(interleaved):
    pattern = crc_interleaver(len(interleaved))
    block = [0] * len(interleaved)
    for k, p in enumerate(pattern):
        block[p] = interleaved[k]
    return block


# CODE CONSTRUCTION, TS 38.212 5.3.1.2 (n_PC = 0)
@lru_cache(maxsize=None)
def subblock_index():
    pattern = nr_tables.subblock_pattern()
    return tuple(pattern[y // 16] * 16 + y % 16 for y in range(N))


@lru_cache(maxsize=None)
def _reliability():
    return tuple(nr_tables.reliability(N))


@lru_cache(maxsize=None)
def information_positions(k, aggregation_level):
    e = rate_matched_length(aggregation_level)
    excluded = set()
    if e < N:
        # puncturing, since K/E <= 7/16 for every K up to 164 at E = 432
        assert k / e <= 7 / 16
        excluded.update(subblock_index()[n] for n in range(N - e))
        if e >= 3 * N // 4:
            excluded.update(range(-(-(3 * N - 2 * e) // 4)))
        else:
            excluded.update(range(-(-(9 * N - 4 * e) // 16)))
    remaining = [q for q in _reliability() if q not in excluded]
    return tuple(sorted(remaining[len(remaining) - k:]))


def polar_transform(u):
    x = np.array(u, dtype=np.uint8).copy()
    half = 1
    while half < len(x):
        for start in range(0, len(x), 2 * half):
            x[start:start + half] ^= x[start + half:start + 2 * half]
        half *= 2
    return x


def polar_encode(block, aggregation_level):
    positions = information_positions(len(block), aggregation_level)
    u = np.zeros(N, dtype=np.uint8)
    u[list(positions)] = crc_interleave(block)
    return polar_transform(u)


# RATE MATCHING, TS 38.212 5.4.1 (no coded-bit interleaving on the downlink)
@lru_cache(maxsize=None)
def rate_matching_map(aggregation_level):
    e = rate_matched_length(aggregation_level)
    offset = N - e if e < N else 0
    index = subblock_index()
    return tuple(index[(bit + offset) % N] for bit in range(e))


def rate_match(codeword, aggregation_level):
    return np.array([codeword[j] for j in rate_matching_map(aggregation_level)], dtype=np.uint8)
