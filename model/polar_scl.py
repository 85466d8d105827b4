import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import gen_decoder_tables as tables  # noqa: E402

N = 512
LIST_SIZE = 8
AL_CODES = {1: 4, 2: 8, 3: 16}


def f_function(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) != (b < 0), -magnitude, magnitude) * ((a != 0) & (b != 0))


def g_function(a, b, u):
    return np.clip(np.where(u == 1, b - a, b + a), -127, 127)


def negative_sum(alpha):
    return np.where(alpha < 0, -alpha, 0).sum(axis=1)


class Decoder:
    def __init__(self, mask, k, ue_position, dormancy_width, trace=None):
        self.mask = mask
        self.trace = trace
        self.metric = np.zeros(1, dtype=np.int64)
        self.syndrome = np.zeros(1, dtype=np.int64)
        self.field = np.zeros(1, dtype=np.int64)
        self.decided = 0
        offset = tables.K_MAX - k
        self.columns = [(value - offset, column) for value, column in tables.crc_columns() if value >= offset]
        self.ue_position = ue_position
        self.dormancy_width = dormancy_width

    def node(self, alpha, start):
        length = alpha.shape[1]
        if not any(self.mask[start:start + length]):
            # the lone path before the first information bit takes no penalty
            if self.decided:
                self.metric = self.metric + negative_sum(alpha)
            return np.zeros_like(alpha), np.arange(alpha.shape[0])
        if length == 1:
            return self.leaf(alpha[:, 0])
        half = length // 2
        left_beta, left_parent = self.node(f_function(alpha[:, :half], alpha[:, half:]), start)
        alpha = alpha[left_parent]
        right_alpha = g_function(alpha[:, :half], alpha[:, half:], left_beta)
        right_beta, right_parent = self.node(right_alpha, start + half)
        beta = np.concatenate([left_beta[right_parent] ^ right_beta, right_beta], axis=1)
        return beta, left_parent[right_parent]

    def leaf(self, alpha):
        if self.trace is not None:
            self.trace.append((list(alpha), list(self.metric)))
        paths = len(alpha)
        candidate = np.arange(2 * paths)
        parent = candidate >> 1
        bit = candidate & 1
        leaf_alpha = alpha[parent]
        penalty = np.where(bit == 0, np.maximum(-leaf_alpha, 0), np.maximum(leaf_alpha, 0))
        # every leaf adds at most 127 once, so the 16-bit metric never reaches its saturation
        metric = self.metric[parent] + penalty
        if 2 * paths > LIST_SIZE:
            order = sorted(candidate, key=lambda c: (metric[c], c))
            survivors = np.array(sorted(order[:LIST_SIZE]))
        else:
            survivors = candidate
        position, column = self.columns[self.decided]
        self.decided += 1
        parent = parent[survivors]
        bit = bit[survivors]
        self.metric = metric[survivors]
        self.syndrome = self.syndrome[parent] ^ (bit * column)
        field = self.field[parent]
        offset = position - self.ue_position
        if 0 <= offset <= self.dormancy_width:
            field = (field & ~(1 << offset)) | (bit << offset)
        self.field = field
        return bit[:, None].astype(np.int64), parent


def aggregation_level(al):
    return AL_CODES.get(al, al)


def decode(channel_llrs, K, al, ps_rnti, payload_size, ue_position, dormancy_width, trace=None):
    al = aggregation_level(al)
    mask = tables.information_mask(K, al)
    decoder = Decoder(mask, K, ue_position, dormancy_width, trace)
    decoder.node(np.asarray(channel_llrs, dtype=np.int64).reshape(1, N), 0)
    target = tables.crc_target(K, ps_rnti)
    best = None
    for path in range(len(decoder.metric)):
        if decoder.syndrome[path] == target:
            if best is None or decoder.metric[path] < decoder.metric[best]:
                best = path
    if best is None:
        return 0, 0, int(decoder.metric.min())
    return 1, int(decoder.field[best]), int(decoder.metric[best])
