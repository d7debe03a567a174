from dataclasses import dataclass

import numpy as np

from . import coding

WINDOW = range(-4, 4)
CORRELATED_SYMBOLS = 32
TAPS = 8
MAIN_TAP = 3
TAP_ONE = 2**14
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

TAP_LIMIT = 2**17  # 18-bit taps, 2^-16 units
FILTER_SHIFT = 6  # upper 12 bits, 2^-10 units
PRODUCT_SHIFT = 4
SUM_SHIFT = 6
ERROR_LIMIT = 2047


def entry_to_taps(entry):
    """Table words to 18-bit taps in 2^-16 units, real and imaginary parts."""
    taps = np.zeros((2, TAPS), dtype=np.int64)
    for tap, word in enumerate(entry):
        for part, value in enumerate(((word >> 16) & 0xFFFF, word & 0xFFFF)):
            taps[part, tap] = (value - ((value & 0x8000) << 1)) << 2
    return taps


def taps_to_entry(taps):
    words = []
    for tap in range(TAPS):
        parts = [int(np.clip((taps[part, tap] + 2) >> 2, -32768, 32767)) & 0xFFFF
                 for part in range(2)]
        words.append((parts[0] << 16) | parts[1])
    return tuple(words)


def equalize(inputs, preamble, modulation, entry, training_step, tracking_step):
    """The specification's fixed-point loop. inputs holds z(-4) to z(N+2), integers, so
    z(n) is inputs[n + 4]."""
    count = len(inputs) - 7
    z_real = np.real(inputs).astype(np.int64)
    z_imag = np.imag(inputs).astype(np.int64)
    w_real, w_imag = entry_to_taps(entry)
    reference_real = np.real(preamble).astype(np.int64)
    reference_imag = np.imag(preamble).astype(np.int64)
    decided_bits = []
    payload_errors = []
    for n in range(count):
        window = n + 7 - np.arange(TAPS)
        x_real, x_imag = z_real[window], z_imag[window]

        # filter with the taps' upper 12 bits
        a_real, a_imag = w_real >> FILTER_SHIFT, w_imag >> FILTER_SHIFT
        sum_real = 32 + int(np.sum((a_real * x_real - a_imag * x_imag) >> PRODUCT_SHIFT))
        sum_imag = 32 + int(np.sum((a_real * x_imag + a_imag * x_real) >> PRODUCT_SHIFT))
        y_real = min(max(sum_real >> SUM_SHIFT, -2048), 2047)
        y_imag = min(max(sum_imag >> SUM_SHIFT, -2048), 2047)

        # reference and error
        if n < len(preamble):
            d_real, d_imag = int(reference_real[n]), int(reference_imag[n])
            step = training_step
        else:
            decision, bits = coding.slice_symbols(np.array([y_real + 1j * y_imag]), modulation)
            d_real, d_imag = int(decision[0].real), int(decision[0].imag)
            decided_bits.append(bits)
            step = tracking_step
        e_real = min(max(d_real - y_real, -ERROR_LIMIT), ERROR_LIMIT)
        e_imag = min(max(d_imag - y_imag, -ERROR_LIMIT), ERROR_LIMIT)
        if n >= len(preamble):
            payload_errors.append(e_real * e_real + e_imag * e_imag)

        # update, rounded half up to 2^-16
        shift = step + 2
        half = 1 << (shift - 1)
        u_real = e_real * x_real + e_imag * x_imag
        u_imag = e_imag * x_real - e_real * x_imag
        w_real = np.clip(w_real + ((u_real + half) >> shift), -TAP_LIMIT, TAP_LIMIT - 1)
        w_imag = np.clip(w_imag + ((u_imag + half) >> shift), -TAP_LIMIT, TAP_LIMIT - 1)
    bits = np.concatenate(decided_bits) if decided_bits else np.zeros(0, dtype=int)
    return bits, np.array(payload_errors, dtype=float), taps_to_entry(np.array([w_real, w_imag]))


# WHOLE BURST

def decode(stream, burst, profile, entry, edges="zero", steps=(TRAINING_STEP, TRACKING_STEP),
           threshold=DEFAULT_THRESHOLD):
    first_sample = burst.first_sample
    pattern = profile.symbols()
    acquisition = acquire(stream, first_sample, pattern, threshold)
    if not acquisition.found:
        return Decoded(acquisition, None, 0.0, entry, None)

    total = profile.length + burst.length
    indices = np.arange(-4, total + 3)
    inputs = symbol_samples(stream, first_sample, acquisition, indices)
    if edges == "zero":
        inputs[:4] = 0
        inputs[-3:] = 0
    preamble = pattern * coding.PREAMBLE_LEVEL
    sliced, errors, taps = equalize(inputs, preamble, burst.modulation, entry, *steps)
    bits = sliced.astype(np.uint8) ^ coding.lfsr_sequence(profile.seed, len(sliced))
    mse_units = 16 * float(np.mean(errors))
    return Decoded(acquisition, bits, mse_units, taps, errors)
