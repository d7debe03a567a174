from dataclasses import dataclass

import numpy as np

from . import coding

WINDOW = range(-4, 4)
CORRELATED_SYMBOLS = 32
TAPS = 8
MAIN_TAP = 3
TAP_ONE = 2**14
UPDATE_ONE = 2**18
Z_LIMIT = 2047
DEFAULT_THRESHOLD = 0x100
TRAINING_STEP = 4
TRACKING_STEP = 7

FLAT_ENTRY = tuple(0x40000000 if tap == MAIN_TAP else 0 for tap in range(TAPS))


@dataclass
class Acquisition:
    found: bool
    best: int
    fraction: float
    frequency: float  # cycles per symbol
    phase: float  # cycles
    amplitude: float  # input LSB

    @property
    def timing_units(self):
        return round(256 * (self.best + self.fraction))

    @property
    def frequency_units(self):
        return self.frequency * 2**20

    @property
    def amplitude_units(self):
        return self.amplitude * 16

    @property
    def phase_units(self):
        return (self.phase * 2**16) % 2**16


@dataclass
class Decoded:
    acquisition: Acquisition
    bits: np.ndarray
    mse_units: float
    taps: tuple
    payload_errors: np.ndarray  # |e|^2 a payload symbol, grid units


def entry_to_taps(entry):
    taps = np.zeros(TAPS, dtype=complex)
    for tap, word in enumerate(entry):
        real = (word >> 16) & 0xFFFF
        imaginary = word & 0xFFFF
        real -= (real & 0x8000) << 1
        imaginary -= (imaginary & 0x8000) << 1
        taps[tap] = (real + 1j * imaginary) / TAP_ONE
    return taps


def taps_to_entry(taps):
    words = []
    for tap in taps:
        real = int(np.clip(np.round(tap.real * TAP_ONE), -32768, 32767)) & 0xFFFF
        imaginary = int(np.clip(np.round(tap.imag * TAP_ONE), -32768, 32767)) & 0xFFFF
        words.append((real << 16) | imaginary)
    return tuple(words)


def angle_cycles(value):
    return np.angle(value) / (2 * np.pi)


# ACQUISITION

def acquire(stream, first_sample, pattern_symbols, threshold=DEFAULT_THRESHOLD):
    pattern = pattern_symbols[:CORRELATED_SYMBOLS]

    def correlate(offset, symbols):
        positions = first_sample + offset + 2 * np.arange(symbols.start, symbols.stop)
        return np.sum(np.conj(pattern[symbols]) * stream[positions])

    metric = np.array([abs(correlate(d, slice(0, 32))) ** 2 for d in WINDOW])
    peak = int(np.argmax(metric))
    best = WINDOW[peak]

    # parabola through the neighbours
    fraction = 0.0
    if 0 < peak < len(metric) - 1:
        left, middle, right = metric[peak - 1], metric[peak], metric[peak + 1]
        curvature = left - 2 * middle + right
        if curvature < 0:
            fraction = float(np.clip((left - right) / (2 * curvature), -0.5, 0.5))
        fraction = round(fraction * 256) / 256

    # half sums at the best offset
    first_half = correlate(best, slice(0, 16))
    second_half = correlate(best, slice(16, 32))
    total = first_half + second_half
    turn = angle_cycles(second_half) - angle_cycles(first_half)
    turn = (turn + 0.5) % 1.0 - 0.5
    frequency = turn / 16
    phase = angle_cycles(total) - 15.5 * frequency
    amplitude = abs(total) / (32 * np.sqrt(2))
    return Acquisition(amplitude * 16 >= threshold, best, fraction, frequency, phase, amplitude)


# INTERPOLATION AND DEROTATION

def farrow(stream, position):
    base = np.floor(position).astype(int)
    mu = position - base
    x0, x1, x2, x3 = (stream[base + k] for k in (-1, 0, 1, 2))
    c0 = x1
    c1 = -x0 / 3 - x1 / 2 + x2 - x3 / 6
    c2 = x0 / 2 - x1 + x2 / 2
    c3 = -x0 / 6 + x1 / 2 - x2 / 2 + x3 / 6
    return ((c3 * mu + c2) * mu + c1) * mu + c0


def saturate(values, limit=Z_LIMIT):
    values = np.round(values)
    return np.clip(values.real, -limit - 1, limit) + 1j * np.clip(values.imag, -limit - 1, limit)


def symbol_samples(stream, first_sample, acquisition, indices):
    position = first_sample + acquisition.best + acquisition.fraction + 2 * indices
    values = farrow(stream, position)
    rotation = np.exp(-2j * np.pi * (acquisition.phase + acquisition.frequency * indices))
    gain = coding.GRID_RMS / acquisition.amplitude
    return saturate(gain * rotation * values)


# EQUALIZER

def equalize(inputs, preamble, modulation, taps, training_step, tracking_step):
    """inputs holds z(-4) to z(N+2), so z(n) is inputs[n + 4]."""
    count = len(inputs) - 7
    taps = np.array(taps, dtype=complex)
    decided_bits = []
    payload_errors = []
    for n in range(count):
        window = inputs[n + 7 - np.arange(TAPS)]
        filter_taps = np.floor(taps.real * TAP_ONE) / TAP_ONE + 1j * np.floor(taps.imag * TAP_ONE) / TAP_ONE
        output = saturate(np.array([np.dot(filter_taps, window)]))[0]
        if n < len(preamble):
            reference = preamble[n]
            step = training_step
        else:
            decision, bits = coding.slice_symbols(np.array([output]), modulation)
            reference = decision[0]
            decided_bits.append(bits)
            step = tracking_step
        error = reference - output
        if n >= len(preamble):
            payload_errors.append(abs(error) ** 2)
        taps = taps + error * np.conj(window) / 2**step / UPDATE_ONE
    bits = np.concatenate(decided_bits) if decided_bits else np.zeros(0, dtype=int)
    return bits, np.array(payload_errors), taps


# WHOLE BURST

def decode(stream, burst, profile, entry, edges="zero", steps=(TRAINING_STEP, TRACKING_STEP)):
    first_sample = burst.first_sample
    pattern = profile.symbols()
    acquisition = acquire(stream, first_sample, pattern)
    if not acquisition.found:
        return Decoded(acquisition, None, 0.0, entry, None)

    total = profile.length + burst.length
    indices = np.arange(-4, total + 3)
    inputs = symbol_samples(stream, first_sample, acquisition, indices)
    if edges == "zero":
        inputs[:4] = 0
        inputs[-3:] = 0
    preamble = pattern * coding.PREAMBLE_LEVEL
    sliced, errors, taps = equalize(inputs, preamble, burst.modulation, entry_to_taps(entry), *steps)
    bits = sliced.astype(np.uint8) ^ coding.lfsr_sequence(profile.seed, len(sliced))
    mse_units = 16 * float(np.mean(errors))
    return Decoded(acquisition, bits, mse_units, taps_to_entry(taps), errors)
