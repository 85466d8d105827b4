import numpy as np
from py3gpp import helper


class TableError(Exception):
    pass


def _require(condition, message):
    if not condition:
        raise TableError(message)


def _check_permutation(values, size, name):
    _require(len(values) == size, f"{name}: {len(values)} entries, expected {size}")
    _require(sorted(int(v) for v in values) == list(range(size)), f"{name}: not a permutation of 0..{size - 1}")


def _check_figures(values, head, tail, name):
    _require([int(v) for v in values[:len(head)]] == head, f"{name}: first entries differ from the standard")
    _require([int(v) for v in values[len(values) - len(tail):]] == tail, f"{name}: last entries differ from the standard")


# FIGURES TYPED FROM TS 38.212
# Table 5.3.1.2-1, Q_0 .. Q_15 and Q_1016 .. Q_1023
RELIABILITY_HEAD = [0, 1, 2, 4, 8, 16, 32, 3, 5, 64, 9, 6, 17, 10, 18, 128]
RELIABILITY_TAIL = [991, 1020, 1007, 1015, 1019, 1021, 1022, 1023]
# Table 5.4.1.1-1, P(0) .. P(11) and P(26) .. P(31)
SUBBLOCK_HEAD = [0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17]
SUBBLOCK_TAIL = [26, 28, 27, 29, 30, 31]
# Table 5.3.1.1-1, first ten entries and the last six
CRC_INTERLEAVER_HEAD = [0, 2, 4, 7, 9, 14, 19, 20, 24, 25]
CRC_INTERLEAVER_TAIL = [158, 159, 160, 161, 162, 163]
# entries 64 .. 67, where the second run starts
CRC_INTERLEAVER_MIDDLE = [139, 140, 1, 3]


# RELIABILITY SEQUENCE, TS 38.212 Table 5.3.1.2-1 (py3gpp.helper.frozen_pos_table)
def reliability_1024():
    sequence = [int(v) for v in helper.frozen_pos_table]
    _check_permutation(sequence, 1024, "reliability sequence")
    _check_figures(sequence, RELIABILITY_HEAD, RELIABILITY_TAIL, "reliability sequence")
    return sequence


def reliability(n=512):
    full = reliability_1024()
    restricted = [q for q in full if q < n]
    _check_permutation(restricted, n, f"reliability sequence N = {n}")

    # package's own restriction must keep the order of the full table
    frozen, _ = helper.generate_5g_ranking(0, n, sort=False)
    _require([int(v) for v in frozen] == restricted, f"py3gpp ranking for N = {n} differs from the restricted sequence")
    return restricted


# SUB-BLOCK INTERLEAVER, TS 38.212 Table 5.4.1.1-1 (py3gpp.nrRateMatchPolar)
def subblock_pattern():
    # the package keeps the table inside its interleaver, so read it back from a 32-point run
    from py3gpp.nrRateMatchPolar import subblock_interleaving
    pattern = [int(v) for v in subblock_interleaving(np.arange(32))]
    _check_permutation(pattern, 32, "sub-block interleaver")
    _check_figures(pattern, SUBBLOCK_HEAD, SUBBLOCK_TAIL, "sub-block interleaver")
    return pattern


# CRC INTERLEAVER, TS 38.212 Table 5.3.1.1-1, K_max = 164 (py3gpp.helper.polar_precode_interleave)
def crc_interleaver_max():
    pattern = [int(v) for v in helper.polar_precode_interleave(164)]
    _check_permutation(pattern, 164, "CRC interleaver")
    _check_figures(pattern, CRC_INTERLEAVER_HEAD, CRC_INTERLEAVER_TAIL, "CRC interleaver")
    _require(pattern[64:68] == CRC_INTERLEAVER_MIDDLE, "CRC interleaver: entries 64..67 differ from the standard")
    return pattern


def crc_interleaver(k):
    full = crc_interleaver_max()
    _require(24 <= k <= 164, f"CRC interleaver: K = {k} out of range")
    offset = 164 - k
    pattern = [value - offset for value in full if value >= offset]
    _check_permutation(pattern, k, f"CRC interleaver K = {k}")

    package = [int(v) for v in helper.polar_precode_interleave(k)]
    _require(package == pattern, f"py3gpp CRC interleaver for K = {k} differs")
    return pattern


def check_all():
    reliability(1024)
    reliability(512)
    subblock_pattern()
    crc_interleaver_max()
    for k in (36, 100, 164):
        crc_interleaver(k)


if __name__ == "__main__":
    check_all()
    print("nr_tables: all checks passed")
