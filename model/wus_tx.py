from dataclasses import dataclass

import numpy as np

from model import coreset, nr_coding

SAMPLE_MAX = 2047


@dataclass
class Transmission:
    aggregation_level: int = 4
    start_cce: int = 0
    rnti: int = 0
    payload: list = None


@dataclass
class Channel:
    amplitude: float = 600.0
    gains: tuple = (1.0 + 0.0j, 0.8 + 0.0j)   # one complex gain an antenna
    snr_db: float = None                       # per RE and antenna, None for no noise
    bundle_phases: bool = False                # a random precoder phase for each REG bundle
    frequency: float = 0.0                     # turns a symbol
    timing: float = 0.0                        # turns a subcarrier
    filler: str = "qpsk"                       # REs outside the transmission: qpsk or zero
    seed: int = 0


# PAYLOAD
def make_payload(config, rng, wake, dormancy):
    payload = [int(b) for b in rng.integers(0, 2, config.payload_size)]
    payload[config.ue_position] = int(wake)
    for i in range(config.dormancy_width):
        payload[config.ue_position + 1 + i] = (int(dormancy) >> i) & 1
    return payload


# ENCODER CHAIN
def encode(payload, rnti, aggregation_level):
    block = nr_coding.dci_attach_crc(payload, rnti)
    codeword = nr_coding.polar_encode(block, aggregation_level)
    return nr_coding.rate_match(codeword, aggregation_level)


def qpsk(bits):
    bits = np.asarray(bits, dtype=np.int64)
    return ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / np.sqrt(2)


# RESOURCE GRID
def build_grid(config, transmissions, filler, rng):
    subcarriers = 12 * config.n_rb
    grid = np.zeros((coreset.SYMBOLS, subcarriers), dtype=complex)

    for symbol in range(coreset.SYMBOLS):
        pilots = coreset.dmrs_bits(config, symbol)
        for rb in range(config.n_rb):
            for k_prime, q in enumerate(coreset.PILOT_POSITIONS):
                a, b = pilots[3 * rb + k_prime]
                grid[symbol, 12 * rb + q] = (a + 1j * b) / np.sqrt(2)

    occupied = np.zeros(grid.shape, dtype=bool)
    for transmission in transmissions:
        bits = encode(transmission.payload, transmission.rnti, transmission.aggregation_level)
        bits = bits ^ coreset.scrambling_bits(config, len(bits))
        symbols = qpsk(bits)
        positions = coreset.candidate_positions(config, transmission.aggregation_level, transmission.start_cce)
        for value, (symbol, rb, d) in zip(symbols, positions):
            k = 12 * rb + coreset.DATA_POSITIONS[d]
            grid[symbol, k] = value
            occupied[symbol, k] = True

    if filler == "qpsk":
        for symbol in range(coreset.SYMBOLS):
            for rb in range(config.n_rb):
                for q in coreset.DATA_POSITIONS:
                    k = 12 * rb + q
                    if not occupied[symbol, k]:
                        grid[symbol, k] = qpsk(rng.integers(0, 2, 2))[0]
    return grid


# CHANNEL
def apply_channel(config, grid, channel, rng):
    subcarriers = grid.shape[1]
    k = np.arange(subcarriers)
    bundle_phase = np.ones(subcarriers, dtype=complex)
    if channel.bundle_phases:
        bundles = 3 * config.n_rb // config.bundle_size
        phases = rng.uniform(0, 1, bundles)
        for rb in range(config.n_rb):
            bundle_phase[12 * rb:12 * rb + 12] = np.exp(2j * np.pi * phases[coreset.bundle_index_of_rb(config, rb)])

    received = []
    for gain in channel.gains:
        antenna = np.zeros(grid.shape, dtype=complex)
        for symbol in range(coreset.SYMBOLS):
            rotation = np.exp(2j * np.pi * (channel.frequency * symbol + channel.timing * k))
            antenna[symbol] = channel.amplitude * gain * bundle_phase * rotation * grid[symbol]
        if channel.snr_db is not None:
            power = channel.amplitude ** 2 * np.mean([abs(g) ** 2 for g in channel.gains])
            sigma = np.sqrt(power / 10 ** (channel.snr_db / 10) / 2)
            antenna = antenna + sigma * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
        received.append(antenna)
    return received


def quantize(samples):
    i = np.clip(np.floor(samples.real + 0.5), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(np.int64)
    q = np.clip(np.floor(samples.imag + 0.5), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(np.int64)
    return i, q


def transmit(config, transmissions, channel):
    # returns per antenna (I, Q) arrays of shape (3, 12 n_rb)
    rng = np.random.default_rng(channel.seed)
    grid = build_grid(config, transmissions, channel.filler, rng)
    return [quantize(antenna) for antenna in apply_channel(config, grid, channel, rng)]


# LANE FILES
def lane_words(samples):
    i, q = samples
    words = []
    for symbol in range(i.shape[0]):
        for k in range(i.shape[1]):
            first = 1 if k == 0 else 0
            words.append(first << 24 | (int(i[symbol, k]) & 0xFFF) << 12 | (int(q[symbol, k]) & 0xFFF))
    return words
