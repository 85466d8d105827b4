import argparse
import pathlib
import sys
from collections import Counter

ROOT = pathlib.Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import gen_decoder_tables as tables  # noqa: E402

N = 512
CRC_QUEUE_DEPTH = 8
LEAF_LOOP = 3          # metric, selection, prune
CHOOSE = 8             # one path a cycle
FINISH = 1


def root_length(pes):
    # 64 channel reads, two-cycle request and capture latency, element and write stages
    return 69 if pes == 4 else 133


def operation_length(sigma, penalty, pes):
    # node of 2^sigma leaves, produced from its parent's level
    words = 1 << (sigma - 2) if sigma >= 2 else 0
    if sigma >= 3:
        # stored source: a read every cycle (4) or every second cycle (2), a cycle to the elements
        if penalty:
            return words + 2 if pes == 4 else 2 * words + 2
        if sigma == 3:
            return 3 if pes == 4 else 5
        # at 4, two reads and one cycle writing both banks for each pair of words
        return 3 * (words // 2) + 1 if pes == 4 else 2 * words + 2
    # flop source: the elements read the level directly, the penalty adds a cycle
    elements = 2 if (pes == 2 and sigma == 2) else 1
    return elements + (1 if penalty else 0)


def combine_length(sigma):
    # left partial sums of 2^sigma bits, one stored word of 32 bits a path at a time
    if sigma == 5:
        return 1
    total = 0
    for word in range(1 << (sigma - 5)):
        reads = 1 + sum(1 for v in range(5, sigma - 1) if not (word >> (v - 4)) & 1)
        total += reads + 1
    return total


def schedule(k, al, pes):
    mask = tables.information_mask(k, al)
    events = Counter()
    cycle = 0
    prune_cycles = []

    def spend(kind, cycles):
        nonlocal cycle
        events[kind] += cycles
        cycle += cycles

    position = 0
    sigma = 8
    first_seen = False
    spend("root", root_length(pes))
    sigma = 7
    while True:
        advance = False
        if sigma == 8:
            spend("root", root_length(pes))
            sigma = 7
        else:
            rate0 = not any(mask[position:position + (1 << sigma)])
            if rate0 and not first_seen:
                spend("skip", 1)
                advance = True
            elif rate0:
                spend(f"penalty {1 << sigma}", operation_length(sigma, True, pes))
                advance = True
            elif sigma == 0:
                spend("leaf element", 1)
                spend("leaf loop", LEAF_LOOP)
                prune_cycles.append(cycle)
                first_seen = True
                advance = True
            else:
                spend(f"node {1 << (sigma + 1)}", operation_length(sigma, False, pes))
                sigma -= 1
        if advance:
            position += 1 << sigma
            if position == N:
                break
            sigma = (position & -position).bit_length() - 1
            if sigma >= 5 and first_seen:
                spend("combine", combine_length(sigma))
    spend("choose", CHOOSE + FINISH)
    # done is seen the cycle after the last state
    return cycle + 1, events, prune_cycles


def crc_queue_holds(k, prune_cycles):
    # scanner of the CRC interleaver, one entry a cycle from the cycle after start
    offset = tables.K_MAX - k
    valid = [value >= offset for value, _ in tables.crc_columns()]
    entry = 0
    fill = 0
    pops = set(prune_cycles)
    for cycle in range(1, max(prune_cycles) + 1):
        pop = cycle in pops
        if pop and fill == 0:
            return False
        push = entry < len(valid) and valid[entry] and (fill < CRC_QUEUE_DEPTH or pop)
        if entry < len(valid) and (not valid[entry] or push):
            entry += 1
        fill += int(push) - int(pop)
    return True


def candidate_cycles(k, al, pes):
    return schedule(k, al, pes)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--all", action="store_true", help="check every K and AL")
    arguments = parser.parse_args()
    for pes in (4, 2):
        for al in (4, 8, 16):
            cycles, events, prunes = schedule(164, al, pes)
            detail = ", ".join(f"{name} {value}" for name, value in sorted(events.items()))
            print(f"DECODER_PES {pes} K 164 AL {al:2d}: {cycles} cycles ({detail})")
    if arguments.all:
        worst = {}
        for pes in (4, 2):
            for al in (4, 8, 16):
                for k in range(tables.K_MIN, tables.K_MAX + 1):
                    cycles, _, prunes = schedule(k, al, pes)
                    assert crc_queue_holds(k, prunes), (k, al, pes)
                    worst[pes] = max(worst.get(pes, (0,)), (cycles, k, al))
        for pes, (cycles, k, al) in worst.items():
            print(f"DECODER_PES {pes}: longest candidate {cycles} cycles at K {k}, AL {al}; CRC queue never empty")


if __name__ == "__main__":
    main()
