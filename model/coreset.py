from dataclasses import dataclass, field, replace

from model import nr_coding

SYMBOLS = 3
PILOT_POSITIONS = (1, 5, 9)
DATA_POSITIONS = (0, 2, 3, 4, 6, 7, 8, 10, 11)
INTERLEAVER_SIZES = (2, 3, 6)


@dataclass
class Config:
    n_rb: int = 8
    interleaved: int = 0
    bundle6: int = 1
    interleaver_r: int = 0
    shift_index: int = 0
    per_bundle: int = 0
    crb_start: int = 0
    slot: int = 0
    first_symbol: int = 0
    dmrs_id: int = 0
    scrambling_id: int = 0
    scrambling_rnti: int = 0
    ps_rnti: int = 0
    payload_size: int = 40
    ue_position: int = 0
    dormancy_width: int = 0
    default_wake: int = 0
    timing_ramp: int = 0
    frequency: int = 0
    loop_shift: int = 1
    llr_shift: int = 14
    fir_coef: list = field(default_factory=lambda: [0, 0, 1024, 0, 0])
    candidates: list = field(default_factory=list)  # (enable, al code, start CCE), up to eight

    def copy(self, **changes):
        return replace(self, fir_coef=list(self.fir_coef), candidates=list(self.candidates), **changes)

    @property
    def k(self):
        return self.payload_size + nr_coding.CRC_LENGTH

    @property
    def bundle_size(self):
        return 6 if (self.bundle6 or not self.interleaved) else 3

    @property
    def n_cce(self):
        return self.n_rb // 2

    def candidate_table(self):
        table = list(self.candidates) + [(0, 1, 0)] * (8 - len(self.candidates))
        return table[:8]

    def check(self):
        problems = []
        if self.n_rb % 2 or not 2 <= self.n_rb <= 32:
            problems.append("n_rb")
        if self.interleaver_r > 2:
            problems.append("interleaver_r")
        if not 12 <= self.payload_size <= 140:
            problems.append("payload_size")
        if self.dormancy_width > 5 or self.ue_position + self.dormancy_width >= self.payload_size:
            problems.append("UE position")
        if self.shift_index > 274 or self.crb_start > 274:
            problems.append("shift_index or crb_start")
        bundles = 3 * self.n_rb // self.bundle_size
        if self.interleaved and bundles % INTERLEAVER_SIZES[self.interleaver_r]:
            problems.append("bundle count not a multiple of R")
        for enable, code, start in self.candidate_table():
            if not enable:
                continue
            if code not in (1, 2, 3) or start % nr_coding.aggregation(code):
                problems.append("candidate entry")
            elif start + nr_coding.aggregation(code) > self.n_cce:
                problems.append("candidate beyond the CORESET")
        if problems:
            raise ValueError("configuration: " + ", ".join(problems))


# CCE-TO-REG MAPPING, TS 38.211 7.3.2.2
def bundle_of(config, x):
    bundles = 3 * config.n_rb // config.bundle_size
    if not config.interleaved:
        return x
    size = INTERLEAVER_SIZES[config.interleaver_r]
    columns = bundles // size
    c, r = divmod(x, size)
    return (r * columns + c + config.shift_index) % bundles


def candidate_rbs(config, aggregation_level, start_cce):
    size = config.bundle_size
    rbs = set()
    for cce in range(start_cce, start_cce + aggregation_level):
        for i in range(6 // size):
            bundle = bundle_of(config, 6 * cce // size + i)
            rbs.update(range(bundle * size // 3, (bundle + 1) * size // 3))
    assert len(rbs) == 2 * aggregation_level
    return sorted(rbs)


# BIT ORDER OF A CANDIDATE, TS 38.211 7.3.2.5
def candidate_positions(config, aggregation_level, start_cce):
    positions = []
    for symbol in range(SYMBOLS):
        for rb in candidate_rbs(config, aggregation_level, start_cce):
            for d in range(len(DATA_POSITIONS)):
                positions.append((symbol, rb, d))
    return positions


def bundle_index_of_rb(config, rb):
    return rb * 3 // config.bundle_size


# DMRS, TS 38.211 7.4.1.3
def dmrs_bits(config, symbol):
    c_init = nr_coding.dmrs_c_init(config.slot, config.first_symbol + symbol, config.dmrs_id)
    length = 2 * 3 * (config.crb_start + config.n_rb)
    sequence = nr_coding.gold(c_init, length)
    pilots = []
    for rb in range(config.n_rb):
        for k_prime in range(3):
            m = 3 * (config.crb_start + rb) + k_prime
            pilots.append((1 - 2 * int(sequence[2 * m]), 1 - 2 * int(sequence[2 * m + 1])))
    return pilots


# PDCCH SCRAMBLING, TS 38.211 7.3.2.3
def scrambling_bits(config, length):
    return nr_coding.gold(nr_coding.scrambling_c_init(config.scrambling_rnti, config.scrambling_id), length)


# APB REGISTER IMAGE
def apb_writes(config):
    config.check()
    writes = [
        (0x010, config.n_rb | config.interleaved << 8 | config.bundle6 << 9 | config.interleaver_r << 10
         | config.per_bundle << 12 | config.shift_index << 16),
        (0x014, config.crb_start | config.slot << 12 | config.first_symbol << 24),
        (0x018, config.dmrs_id),
        (0x01C, config.scrambling_id | config.scrambling_rnti << 16),
        (0x020, config.ps_rnti),
        (0x024, config.payload_size | config.ue_position << 8 | config.dormancy_width << 16
         | config.default_wake << 24),
        (0x028, config.timing_ramp & 0xFFFF),
        (0x02C, (config.frequency & 0xFFFF) | config.loop_shift << 16),
        (0x034, config.llr_shift),
    ]
    for coefficient in config.fir_coef:
        writes.append((0x038, coefficient & 0xFFF))
    for index, (enable, code, start) in enumerate(config.candidate_table()):
        writes.append((0x040 + 4 * index, enable | code << 1 | start << 4))
    return writes
