import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model import nr_tables  # noqa: E402

N = 512
LEVELS = {1: 4, 2: 8, 3: 16}
ROWS = (2, 3, 6)


# GOLD SEQUENCE, TS 38.211 5.2.1
def gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[1600 + n] ^ x2[1600 + n] for n in range(length)]


# CCE-TO-REG MAPPING, TS 38.211 7.3.2.2
def candidate_rbs(case):
    size = 6 if (case["bundle6"] or not case["interleaved"]) else 3
    bundles = 3 * case["n_rb"] // size
    level = LEVELS[case["al"]]
    rbs = set()
    for cce in range(case["cce"], case["cce"] + level):
        for i in range(6 // size):
            x = 6 * cce // size + i
            if case["interleaved"]:
                rows = ROWS[case["r"]]
                c, r = divmod(x, rows)
                x = (r * (bundles // rows) + c + case["shift"]) % bundles
            rbs.update(range(x * size // 3, (x + 1) * size // 3))
    assert len(rbs) == 2 * level
    return sorted(rbs)


def cce_llr(words, symbol, rb, t):
    reg = 3 * rb + symbol
    value = (words[2 * reg + t // 9] >> (6 * (t % 9))) & 0x3F
    return value - 64 if value & 0x20 else value


# RATE RECOVERY, TS 38.212 5.4.1 REVERSED
def recover(case, words, pattern):
    e_total = 108 * LEVELS[case["al"]]
    c_init = (case["rnti"] * (1 << 16) + case["id"]) % (1 << 31)
    scrambling = gold(c_init, e_total)
    llrs = []
    for symbol in range(3):
        for rb in candidate_rbs(case):
            for t in range(18):
                value = cce_llr(words, symbol, rb, t)
                llrs.append(-value if scrambling[len(llrs)] else value)
    channel = [0] * N
    for e, value in enumerate(llrs):
        y = e % N if e_total >= N else e + N - e_total
        channel[pattern[y // 16] * 16 + y % 16] += value
    out = []
    for w in range(64):
        out.append(sum((channel[8 * w + j] & 0xFF) << (8 * j) for j in range(8)))
    return out


def model_words(case, words):
    from model import coreset, wus_rx
    config = coreset.Config(n_rb=case["n_rb"], interleaved=case["interleaved"], bundle6=case["bundle6"],
                            interleaver_r=case["r"], shift_index=case["shift"], scrambling_id=case["id"],
                            scrambling_rnti=case["rnti"])
    return wus_rx.rate_recover(config, words, case["al"], case["cce"]).words


# CASES
def valid(case):
    level = LEVELS[case["al"]]
    size = 6 if (case["bundle6"] or not case["interleaved"]) else 3
    bundles = 3 * case["n_rb"] // size
    if case["cce"] % level or case["cce"] + level > case["n_rb"] // 2:
        return False
    return not case["interleaved"] or bundles % ROWS[case["r"]] == 0


def draw(rng, al, interleaved, bundle6, r):
    for _ in range(1000):
        case = dict(al=al, interleaved=interleaved, bundle6=bundle6, r=r,
                    n_rb=2 * rng.randint(1, 16), shift=rng.randint(0, 274),
                    rnti=rng.randint(0, 0xFFFF), id=rng.randint(0, 0xFFFF))
        level = LEVELS[al]
        case["cce"] = level * rng.randint(0, max(0, case["n_rb"] // 2 // level - 1))
        if valid(case):
            return case
    return None


def cases(seed):
    rng = random.Random(seed)
    chosen = []
    for al in (1, 2, 3):
        for interleaved, bundle6, r in [(0, 1, 0), (0, 0, 0), (1, 1, 0), (1, 0, 0), (1, 1, 1), (1, 0, 1), (1, 1, 2),
                                        (1, 0, 2)]:
            for _ in range(3):
                case = draw(rng, al, interleaved, bundle6, r)
                if case is not None:
                    chosen.append(case)
    # largest CORESET at every level, for the cycle figures
    for al in (1, 2, 3):
        chosen.append(dict(al=al, interleaved=0, bundle6=1, r=0, n_rb=32, shift=0, rnti=0x1234, id=0x5678,
                           cce=16 - LEVELS[al]))
        chosen.append(dict(al=al, interleaved=1, bundle6=0, r=0, n_rb=32, shift=274, rnti=0xFFFF, id=0xFFFF,
                           cce=16 - LEVELS[al]))
    # configurations outside the specification, only to see that the unit ends and writes every word once
    chosen.append(dict(al=3, interleaved=1, bundle6=0, r=0, n_rb=16, shift=5, rnti=1, id=2, cce=0, unchecked=1))
    chosen.append(dict(al=2, interleaved=0, bundle6=1, r=0, n_rb=16, shift=0, rnti=3, id=4, cce=8, unchecked=1))
    chosen.append(dict(al=1, interleaved=1, bundle6=1, r=1, n_rb=10, shift=274, rnti=5, id=6, cce=0, unchecked=1))
    chosen.append(dict(al=0, interleaved=1, bundle6=0, r=3, n_rb=0, shift=511, rnti=7, id=8, cce=15, unchecked=1))
    return chosen


def pack(case):
    return (case["n_rb"] | case["interleaved"] << 6 | case["bundle6"] << 7 | case["r"] << 8 | case["shift"] << 10
            | case["rnti"] << 19 | case["id"] << 35 | case["al"] << 51 | case["cce"] << 53 | case["bank"] << 57
            | case["contention"] << 58 | case.get("unchecked", 0) << 59)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    rng = random.Random(args.seed + 1000)

    pattern = nr_tables.subblock_pattern()
    (out / "pattern.hex").write_text("".join(f"{p:02x}\n" for p in pattern))

    chosen = cases(args.seed)
    case_lines, cce_lines, expect_lines = [], [], []
    mismatches = 0
    for index, case in enumerate(chosen):
        case["bank"] = index % 2
        case["contention"] = index % 3 == 1
        words = []
        for _ in range(256):
            word = 0
            for t in range(9):
                word |= (rng.randint(-31, 31) & 0x3F) << (6 * t)
            words.append(word)
        if case.get("unchecked"):
            expected = [0] * 64
        else:
            expected = recover(case, words, pattern)
        if not case.get("unchecked") and model_words(case, words) != expected:
            print(f"model rate recovery differs from the reference in case {index}: {case}")
            mismatches += 1
        case_lines.append(f"{pack(case):016x}\n")
        cce_lines += [f"{w:016x}\n" for w in words]
        expect_lines += [f"{w:016x}\n" for w in expected]
    (out / "cases.hex").write_text("".join(case_lines))
    (out / "cce.hex").write_text("".join(cce_lines))
    (out / "expect.hex").write_text("".join(expect_lines))
    (out / "case_count.txt").write_text(f"{len(chosen)}\n")
    print(f"{len(chosen)} cases, model comparison: {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
