import pathlib
import sys

import numpy as np

from model import coreset, nr_coding, wus_rx


def field_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# APB WRITES TO CONFIGURATION
def config_from_writes(writes):
    config = coreset.Config(fir_coef=[0, 0, 1024, 0, 0], candidates=[(0, 0, 0)] * 8)
    for address, data in writes:
        if address == 0x010:
            config.n_rb = field_bits(data, 0, 6)
            config.interleaved = field_bits(data, 8, 1)
            config.bundle6 = field_bits(data, 9, 1)
            config.interleaver_r = field_bits(data, 10, 2)
            config.per_bundle = field_bits(data, 12, 1)
            config.shift_index = field_bits(data, 16, 9)
        elif address == 0x014:
            config.crb_start = field_bits(data, 0, 9)
            config.slot = field_bits(data, 12, 8)
            config.first_symbol = field_bits(data, 24, 4)
        elif address == 0x018:
            config.dmrs_id = field_bits(data, 0, 16)
        elif address == 0x01C:
            config.scrambling_id = field_bits(data, 0, 16)
            config.scrambling_rnti = field_bits(data, 16, 16)
        elif address == 0x020:
            config.ps_rnti = field_bits(data, 0, 16)
        elif address == 0x024:
            config.payload_size = field_bits(data, 0, 8)
            config.ue_position = field_bits(data, 8, 8)
            config.dormancy_width = field_bits(data, 16, 3)
            config.default_wake = field_bits(data, 24, 1)
        elif address == 0x028:
            config.timing_ramp = signed(data, 16)
        elif address == 0x02C:
            config.frequency = signed(data, 16)
            config.loop_shift = field_bits(data, 16, 3)
        elif address == 0x034:
            config.llr_shift = field_bits(data, 0, 5)
        elif address == 0x038:
            config.fir_coef = config.fir_coef[1:] + [signed(data, 12)]
        elif 0x040 <= address <= 0x05C:
            index = (address - 0x040) // 4
            config.candidates[index] = (field_bits(data, 0, 1), field_bits(data, 1, 2), field_bits(data, 4, 4))
        else:
            raise ValueError(f"write to {address:03x} is not configuration")
    return config


# HELD CONFIGURATION AFTER AN APB RESET
def reset_config():
    return coreset.Config(n_rb=0, bundle6=0, payload_size=0, loop_shift=0, llr_shift=0, candidates=[(0, 0, 0)] * 8)


# ARM CHECK
# Release 1.1 refuses an arm on the held values. n_rb and payload_size can be out of range only at their reset
# value 0, since a write out of range is refused. With no candidate enabled the interleaver is never used, so only
# n_rb is judged.
def arm_refused(config):
    enabled = [(code, start) for enable, code, start in config.candidate_table() if enable]
    if config.n_rb % 2 or not 2 <= config.n_rb <= 32:
        return True
    if enabled and not 12 <= config.payload_size <= 140:
        return True
    for code, start in enabled:
        if start + nr_coding.aggregation(code) > config.n_rb // 2:
            return True
    bundles = 3 * config.n_rb // config.bundle_size
    return bool(enabled and config.interleaved and bundles % coreset.INTERLEAVER_SIZES[config.interleaver_r])


# REFUSAL CAUSE
# Release 2.1's ARM_REFUSAL after an arm that finds the given state: every rule is judged on its own, and an
# accepted arm reads 0.
ARM_REFUSAL_BITS = ("refused", "occasion", "handshake", "no_coreset", "no_dci", "outside", "columns")


def arm_refusal(config, occasion=False, handshake=False):
    enabled = [(code, start) for enable, code, start in config.candidate_table() if enable]
    bundles = 3 * config.n_rb // config.bundle_size
    causes = {
        "occasion": occasion,
        "handshake": handshake,
        "no_coreset": config.n_rb == 0,
        "no_dci": bool(enabled) and config.payload_size == 0,
        "outside": any(start + nr_coding.aggregation(code) > config.n_rb // 2 for code, start in enabled),
        "columns": bool(enabled and config.interleaved and bundles % coreset.INTERLEAVER_SIZES[config.interleaver_r]),
    }
    causes["refused"] = any(causes.values())
    return sum(1 << ARM_REFUSAL_BITS.index(name) for name, held in causes.items() if held)


# ARM_REFUSAL over a sequence of events: a refused arm loads its causes in place of the old ones, an accepted arm
# and an APB reset clear the register, and reads and the other resets leave it
class RefusalRegister:
    def __init__(self):
        self.value = 0

    def arm(self, config, occasion=False, handshake=False):
        causes = arm_refusal(config, occasion, handshake)
        self.value = causes
        return causes == 0

    def reset(self, domain):
        if domain not in ("apb", "core", "lane0", "lane1"):
            raise ValueError(f"no reset {domain}")
        if domain == "apb":
            self.value = 0

    def read(self):
        return self.value


# ARM AROUND A CORE RESET
# Release 3.0, in APB cycles: the handshake of a core reset reads 1 from cycle `seen` and 0 again from cycle `ended`.
# An arm is judged in its setup cycle and completes in the next. Returns the outcome and, for an abort, the first
# cycle in which RESULT shows it.
def arm_around_core_reset(setup, seen, ended, result_in=False):
    if not seen < ended:
        raise ValueError("the handshake must end after it is seen")
    if seen <= setup <= ended:
        return "refused", None
    if setup > ended:
        return "judged", None
    if result_in:
        return "result", None
    return "abort", max(setup + 2, seen) + 1


# RESULT and ERRORS [7] after an abort: detected 0, wake as default_wake, dormancy and candidate 0, error set
def abort_result(default_wake):
    return {"valid": 1, "detected": 0, "wake": default_wake, "dormancy": 0, "candidate": 0, "error": 1,
            "candidate_cycles": 0, "errors_core_reset": 1}


# CASE FOLDER
def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "apb.hex")]
    config = config_from_writes(writes)
    count = 12 * config.n_rb
    lanes = []
    for antenna in range(2):
        words = read_hex(folder / f"lane{antenna}.hex")
        if len(words) != 3 * count:
            raise ValueError(f"lane{antenna}.hex has {len(words)} REs, expected {3 * count}")
        for index, word in enumerate(words):
            if (word >> 24) != (1 if index % count == 0 else 0):
                raise ValueError(f"lane{antenna}.hex line {index + 1}: first flag")
        i = np.array([signed(w >> 12, 12) for w in words], dtype=np.int64).reshape(3, count)
        q = np.array([signed(w, 12) for w in words], dtype=np.int64).reshape(3, count)
        lanes.append((i, q))
    return config, lanes


def run_case(folder):
    config, lanes = read_case(folder)
    return wus_rx.run_occasion(config, lanes)


def main(folders):
    failures = 0
    for folder in folders:
        occasion = run_case(folder)
        expected = (pathlib.Path(folder) / "expect.hex").read_text().split()
        status = "pass" if [int(v, 16) for v in expected] == [int(v, 16) for v in occasion.expect_lines()] else "FAIL"
        failures += status == "FAIL"
        print(f"{status}  {folder}: {' '.join(occasion.expect_lines())}")
    return 1 if failures or not folders else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
