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

# The parabola's fraction, in 1/256 up to 1/2 sample, mapped back through the raised cosine's curve
# at every 1/32 sample, with straight lines between.
FRACTION_POINTS = (0, 12, 24, 35, 46, 56, 66, 74, 83, 90, 97, 103, 109, 114, 119, 124, 128, 128)
# A quotient of 6/256 or less is taken as 0. The preamble's neighbours, silence before it and
# symbols after it, and the metric's rounding tilt a whole-sample peak by up to that much, and a
# burst on a whole sample is then taken at its own samples.
FRACTION_DEAD_ZONE = 6


def corrected_fraction(quotient):
    if quotient <= FRACTION_DEAD_ZONE:
        return 0
    index, step = divmod(quotient, 8)
    return FRACTION_POINTS[index] + (FRACTION_POINTS[index + 1] - FRACTION_POINTS[index]) * step // 8


# Weights of the sums at b - 1 to b + 2, in 1/256, for mu in steps of 1/16 sample. A raised-cosine
# burst whose symbol lies at b + mu gives, with these weights, its own symbol at 1 and the symbols
# one symbol either side at exactly 0, and the weights' one remaining freedom takes the symbols two
# and three symbols either side as near 0 as it can (least squares). The derivative weights are
# those weights' slope against mu, per sample, in 1/256.
FRACTION_STEPS = 16
NULLED_NEIGHBOURS = 3
WEIGHT_ONE = 256


def nulling_weights(mu):
    from .transmitter import raised_cosine
    taps = np.arange(4) - 1 - mu
    rows = np.array([raised_cosine((taps - 2 * m) / 2) for m in range(-NULLED_NEIGHBOURS, NULLED_NEIGHBOURS + 1)])
    centre = NULLED_NEIGHBOURS
    exact = rows[[centre, centre - 1, centre + 1]]
    outer = np.delete(rows, [centre, centre - 1, centre + 1], axis=0)
    base = np.linalg.lstsq(exact, np.array([1.0, 0.0, 0.0]), rcond=None)[0]
    free = np.linalg.svd(exact)[2][-1]
    return base - np.dot(outer @ base, outer @ free) / np.dot(outer @ free, outer @ free) * free


def interpolation_tables():
    """The weights and their derivative in 1/256, at mu = 0 to 16 sixteenths of a sample. At a whole
    sample the exact conditions leave the weights at one sum alone but not their slope, which is taken
    on both sides there; the row at 16/16 is that of mu = 0 mirrored."""
    step = 1e-4
    weights, slopes = [], []
    for index in range(FRACTION_STEPS):
        mu = index / FRACTION_STEPS
        weights.append(tuple(int(round(WEIGHT_ONE * value)) for value in nulling_weights(mu)))
        low, high = (mu - step, mu + step) if index else (-4 * step, 4 * step)
        slope = (nulling_weights(high) - nulling_weights(low)) / (high - low)
        slopes.append(tuple(int(round(WEIGHT_ONE * value)) for value in slope))
    weights.append(tuple(reversed(weights[0])))
    slopes.append(tuple(-value for value in reversed(slopes[0])))
    return tuple(weights), tuple(slopes)


INTERPOLATION_WEIGHTS, DERIVATIVE_WEIGHTS = interpolation_tables()

# The first half's sums leave out symbols 0 to 2, the second half's are symbols 16 to 31.
FIRST_HALF = slice(3, 16)
SECOND_HALF = slice(16, 32)
FIRST_CENTRE = 9.0
SECOND_CENTRE = 23.5
CORRECTION_LIMIT = 127  # 1/256 sample
CORRECTION_DEAD_ZONE = 2  # 1/256 sample, around a whole sample


def discriminator_coefficients(pattern, symbols):
    """t_n of the second half: the real part of conj(p_n) (p_n+1 - p_n-1) / 2, with the pattern taken
    as zero outside the half, so that the t_n sum to zero."""
    inside = np.zeros(len(pattern) + 2, dtype=complex)
    inside[symbols.start + 1:symbols.stop + 1] = pattern[symbols]
    shifted = inside[2:] - inside[:-2]
    return np.real(np.conj(pattern) * shifted) / 2


def acquire(stream, first_sample, pattern_symbols, threshold=DEFAULT_THRESHOLD):
    pattern = pattern_symbols[:CORRELATED_SYMBOLS]

    def correlate(offset, symbols, coefficients=None):
        indices = np.arange(symbols.start, symbols.stop)
        positions = first_sample + offset + 2 * indices
        weights = np.conj(pattern[symbols]) if coefficients is None else coefficients[symbols] * np.conj(pattern[symbols])
        return np.sum(weights * stream[positions])

    # The peak is searched with the metric of symbols 3 to 15, and the parabola is taken through the
    # same metric at d* and its neighbours. Symbols 0 to 2 stay out: a previous burst that ends right
    # before the preamble reaches them at the early offsets, and a loud one would outweigh a weak
    # burst's own sum there.
    def metric(offset, symbols):
        value = correlate(offset, symbols)
        return min(np.floor(value.real ** 2 / 2**9) + np.floor(value.imag ** 2 / 2**9), 2**20 - 1)

    search = [metric(d, FIRST_HALF) for d in WINDOW]
    best = WINDOW[int(np.argmax(search))]
    left, middle, right = (metric(d, FIRST_HALF) for d in (best - 1, best, best + 1))
    if left > middle or right > middle:
        fraction = 128 if right > left else -128
    else:
        lower, upper = middle - left, middle - right
        if middle >= 2**18:
            lower, upper = lower // 4, upper // 4
        fraction = 0
        if lower + upper > 0:
            quotient = int(np.floor(256 * abs(lower - upper) / (2 * (lower + upper))))
            fraction = int(np.sign(right - left)) * corrected_fraction(min(quotient, 128))
    position = best + fraction / 256

    # The sums at b - 1 to b + 2 around d* + mu_t, mu rounded to 1/16. The interpolation is linear, so
    # each interpolated sum and its slope are the weighted sums at the whole offsets.
    step = int(np.floor((256 * position + 8) / 16))
    base, index = divmod(step, FRACTION_STEPS)
    weights = np.array(INTERPOLATION_WEIGHTS[index]) / WEIGHT_ONE
    slopes = np.array(DERIVATIVE_WEIGHTS[index]) / WEIGHT_ONE
    offsets = range(base - 1, base + 3)

    def sums(symbols, coefficients=None):
        return np.array([correlate(offset, symbols, coefficients) for offset in offsets])

    # Timing discriminator: the second half's sums weighted by t_n are zero at the burst's own
    # timing whatever the symbols around the preamble are, since there each sample is the symbol
    # itself and the t_n sum to zero. One Newton step on its part in phase with C2 corrects the
    # timing, and C1 and C2 are taken at the corrected timing along their slopes.
    t = discriminator_coefficients(pattern, SECOND_HALF)
    discriminator = sums(SECOND_HALF, t)
    second = sums(SECOND_HALF)
    first = sums(FIRST_HALF)
    reference = np.dot(weights, second)
    error = np.real(np.conj(reference) * np.dot(weights, discriminator))
    slope = np.real(np.conj(reference) * np.dot(slopes, discriminator))
    correction = 0
    if slope > 0:
        size = min((int(np.floor(512 * abs(error) / slope)) + 1) // 2, CORRECTION_LIMIT)
        correction = -size if error > 0 else size

    # A corrected timing within 2/256 of a whole sample is taken as that sample, so that a burst on
    # the sample grid keeps its own samples exactly despite the samples' rounding.
    target = 16 * index + correction
    for whole in (0, 256):
        if abs(target - whole) <= CORRECTION_DEAD_ZONE and abs(whole - 16 * index) <= CORRECTION_LIMIT:
            correction = whole - 16 * index
    target = 16 * index + correction

    # C1 and C2 at the corrected timing, from the nearest sixteenth's weights along their slopes.
    # A sixteenth of 16 is the sum at b + 1 alone.
    near = min(max((target + 8) // 16, 0), FRACTION_STEPS)
    shift = (target - 16 * near) / 256
    near_weights = np.array(INTERPOLATION_WEIGHTS[near]) / WEIGHT_ONE
    near_slopes = np.array(DERIVATIVE_WEIGHTS[near]) / WEIGHT_ONE
    first_half = np.dot(near_weights, first) + shift * np.dot(near_slopes, first)
    second_half = np.dot(near_weights, second) + shift * np.dot(near_slopes, second)

    turn = angle_cycles(second_half) - angle_cycles(first_half)
    turn = (turn + 0.5) % 1.0 - 0.5
    frequency = turn / (SECOND_CENTRE - FIRST_CENTRE)
    phase = angle_cycles(first_half) - FIRST_CENTRE * frequency
    amplitude = 2 * abs(second_half) / (32 * np.sqrt(2))
    timing = 16 * step + correction
    best_out, fraction_out = divmod(timing, 256)
    return Acquisition(amplitude * 16 >= threshold, best_out, fraction_out / 256, frequency, phase, amplitude)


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
           threshold=DEFAULT_THRESHOLD, acquisition=None):
    """Acquires and decodes a burst, or decodes it on the estimates given."""
    first_sample = burst.first_sample
    pattern = profile.symbols()
    if acquisition is None:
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
