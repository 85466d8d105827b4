import numpy as np

from model import nr_coding

LIST_SIZE = 8
LLR_MAX = 127
METRIC_MAX = 0xFFFF


def aggregation_level(al):
    # accepts the register code (1, 2, 3) or the level itself (4, 8, 16)
    return nr_coding.aggregation(al) if al in (1, 2, 3) else int(al)


def f_function(a, b):
    return np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))


def g_function(a, b, u):
    return np.clip(b + (1 - 2 * u) * a, -LLR_MAX, LLR_MAX)


class _Decoder:
    def __init__(self, information):
        self.information = information
        self.metrics = np.zeros(1, dtype=np.int64)
        self.bits = np.zeros((1, 0), dtype=np.uint8)
        self.prefix_penalty = None   # metric of the lone path when the first information bit is reached

    def add_penalty(self, penalty):
        self.metrics = np.minimum(self.metrics + penalty, METRIC_MAX)

    # node over leaves [start, start + length)
    def node(self, alpha, start):
        length = alpha.shape[1]
        paths = alpha.shape[0]
        if not self.information[start:start + length].any():
            self.add_penalty(np.where(alpha < 0, -alpha, 0).sum(axis=1))
            return np.zeros((paths, length), dtype=np.int64), np.arange(paths)
        if length == 1:
            return self.leaf(alpha[:, 0])

        half = length // 2
        left_alpha = f_function(alpha[:, :half], alpha[:, half:])
        left_beta, left_parent = self.node(left_alpha, start)
        alpha = alpha[left_parent]
        right_alpha = g_function(alpha[:, :half], alpha[:, half:], left_beta)
        right_beta, right_parent = self.node(right_alpha, start + half)
        left_beta = left_beta[right_parent]
        beta = np.concatenate([left_beta ^ right_beta, right_beta], axis=1)
        return beta, left_parent[right_parent]

    def leaf(self, alpha):
        paths = len(alpha)
        if self.prefix_penalty is None:
            self.prefix_penalty = int(self.metrics[0])
        candidates = np.arange(2 * paths)
        parent = candidates // 2
        decision = candidates % 2
        leaf_alpha = alpha[parent]
        penalty = np.where(decision == 0, np.where(leaf_alpha < 0, -leaf_alpha, 0),
                           np.where(leaf_alpha > 0, leaf_alpha, 0))
        metrics = np.minimum(self.metrics[parent] + penalty, METRIC_MAX)
        if 2 * paths > LIST_SIZE:
            order = np.lexsort((candidates, metrics))
            survivors = np.sort(order[:LIST_SIZE])
        else:
            survivors = candidates
        self.metrics = metrics[survivors]
        self.bits = np.concatenate([self.bits[parent[survivors]], decision[survivors, None].astype(np.uint8)], axis=1)
        return decision[survivors, None].astype(np.int64), parent[survivors]


def decode(channel_llrs, K, al, ps_rnti, payload_size, ue_position, dormancy_width):
    level = aggregation_level(al)
    positions = nr_coding.information_positions(K, level)
    information = np.zeros(nr_coding.N, dtype=bool)
    information[list(positions)] = True

    decoder = _Decoder(information)
    alpha = np.asarray(channel_llrs, dtype=np.int64).reshape(1, nr_coding.N)
    decoder.node(alpha, 0)

    best = None
    for path in range(len(decoder.metrics)):
        block = nr_coding.crc_deinterleave([int(b) for b in decoder.bits[path]])
        if nr_coding.crc_holds(block, ps_rnti):
            if best is None or decoder.metrics[path] < decoder.metrics[best[0]]:
                best = (path, block)
    if best is None:
        return 0, 0, int(decoder.metrics.min())

    path, block = best
    field = block[ue_position]
    for i in range(dormancy_width):
        field |= block[ue_position + 1 + i] << (1 + i)
    return 1, field, int(decoder.metrics[path])


def decode_paths(channel_llrs, K, al):
    # every surviving path's bits and metric, and the penalty taken before the first information bit
    level = aggregation_level(al)
    information = np.zeros(nr_coding.N, dtype=bool)
    information[list(nr_coding.information_positions(K, level))] = True
    decoder = _Decoder(information)
    decoder.node(np.asarray(channel_llrs, dtype=np.int64).reshape(1, nr_coding.N), 0)
    return decoder.bits.copy(), decoder.metrics.copy(), decoder.prefix_penalty
