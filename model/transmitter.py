from dataclasses import dataclass, field

import numpy as np

from . import coding

ROLL_OFF = 0.25
PULSE_HALF_SPAN = 16  # symbols each side of the peak


@dataclass
class Profile:
    pattern: list  # 64 two-bit codes, I sign in bit 1, 1 negative
    length: int = 64
    seed: int = 0x7FFF

    def symbols(self):
        return coding.preamble_symbols(self.pattern, self.length)


@dataclass(eq=False)
class Burst:
    channel: int
    modem: int
    start: int  # timestamp of the first preamble sample
    length: int
    modulation: int
    profile: int
    tag: int
    rate_step: int = 0
    offset: float = 0.0  # first preamble symbol against the start, in samples
    frequency: int = 0  # 2^-20 cycle per symbol
    amplitude: int = 0  # 1/16 input LSB, complex RMS of the direct path
    phase: int = 0  # 2^-16 cycle at the first preamble symbol
    echo: complex = 0j  # one symbol late, against the direct path
    data: np.ndarray = field(default=None, repr=False)
    transmitted: bool = True
    segment: int = 0
    silent_from: int = None  # payload symbols from this one on are sent as zero, negative reaching into the preamble
    loud: dict = None  # payload symbols sent instead as the given complex value, against the burst's RMS

    @property
    def first_sample(self):
        return self.start >> self.rate_step

    def bits(self):
        return self.length * coding.bits_per_symbol(self.modulation)


def raised_cosine(t, roll_off=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    singular = np.isclose(np.abs(2 * roll_off * t), 1.0)
    safe = np.where(singular, 0.0, t)
    value = np.sinc(safe) * np.cos(np.pi * roll_off * safe) / (1 - (2 * roll_off * safe) ** 2)
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * roll_off)), value)


def burst_symbols(burst, profile):
    """Preamble and randomized payload, complex RMS 1."""
    preamble = profile.symbols() * coding.PREAMBLE_LEVEL / coding.GRID_RMS
    sent = coding.randomize(burst.data, profile.seed)
    payload = coding.symbol_bits_to_levels(sent, burst.modulation) / coding.GRID_RMS
    symbols = np.concatenate([preamble, payload])
    if burst.silent_from is not None:
        symbols[len(preamble) + burst.silent_from:] = 0
    for index, value in (burst.loud or {}).items():
        symbols[len(preamble) + index] = value
    return symbols


def burst_waveform(burst, profile):
    """Samples of one burst at two per symbol, as (first sample index, values)."""
    symbols = burst_symbols(burst, profile)
    center = burst.first_sample + burst.offset
    first = int(np.floor(center - 2 * (PULSE_HALF_SPAN + 1)))
    last = int(np.ceil(center + 2 * (len(symbols) + PULSE_HALF_SPAN + 2)))
    index = np.arange(first, last + 1)
    time = (index - center) / 2

    # pulse shaping and echo
    nearest = np.floor(time).astype(int)
    span = np.arange(-PULSE_HALF_SPAN - 1, PULSE_HALF_SPAN + 2)
    symbol_index = nearest[:, None] + span[None, :]
    valid = (symbol_index >= 0) & (symbol_index < len(symbols))
    lag = time[:, None] - symbol_index
    response = raised_cosine(lag) + burst.echo * raised_cosine(lag - 1)
    values = np.where(valid, symbols[np.clip(symbol_index, 0, len(symbols) - 1)] * response, 0)
    baseband = values.sum(axis=1)

    # carrier and gain
    turns = burst.phase / 2**16 + burst.frequency / 2**20 * time
    return first, burst.amplitude / 16 * np.exp(2j * np.pi * turns) * baseband
