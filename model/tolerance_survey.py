"""Survey of where the acquisition's estimates hold the interface's tolerances.

Every draw is noise-free. A burst has a random 64-symbol preamble pattern of
which the profile uses 32 to 64 symbols, and a random carrier phase.

- grid and window: one QPSK burst of 40 payload symbols alone on its channel,
  a raised-cosine roll-off drawn evenly from 0.25 to 0.35 and a complex RMS
  amplitude drawn log-evenly from 6 to 192 LSB. Half of the draws take a
  carrier offset drawn evenly from -400 to +400 x 2^-20 cycle per symbol,
  where the samples' rounding can hide the carrier's turn, and the other half
  one from -8,000 to +8,000. The grid set puts the first preamble symbol on a
  sample of the search window, the window set anywhere in it. Banded by
  amplitude.
- pairs: as the window set at 150 LSB, on patterns whose symbols 16 to 31 hold
  a given number of neighbouring pairs that are equal or opposite, the other
  neighbours a quarter turn apart, for 0 to 6 pairs.
- echo: QPSK and 16-QAM bursts of 100 to 400 payload symbols, 100 to 200 LSB,
  on a sample, no carrier offset, roll-off 0.25, and one echo one symbol late
  of 0.05 to 0.2 at a random angle. Banded by the echo's size.
- after: a QPSK burst of 400 to 470 LSB with 24 to 60 payload symbols, then on
  the same profile a 16-QAM burst of 24 payload symbols one sample late, whose
  descriptor starts right after the loud burst's last symbol or 20 symbols
  later. Roll-off 0.25, no carrier offset. Banded by the weak burst's
  amplitude and the gap. The weak burst is the one measured.

The tables give, for each band, the bursts decoded with wrong bits on the
design's estimates and on the burst's own timing, carrier and gain, and the
largest error of each measured field over the found bursts. The frequency's
error is given less 2% of the offset, which is the fixed part that the
interface's tolerance bounds. The pairs set is tabulated by the discriminator's
terms, the symbols among 16 to 31 whose coefficient t_n is not zero, and the
summary takes the grid and window sets on patterns with at least TERMS_HELD
of them.

Every draw has its own seed, so the tables do not depend on the number of
jobs.
"""

import argparse
import multiprocessing
import sys

import numpy as np

from . import coding, receiver, transmitter
from .partition_cases import pulse_roll_off

COMMAND = "python3 -m model.tolerance_survey"
FULL_SCALE = 511
START = 2000

# interface tolerances: timing 1/256 sample, fixed part of the frequency in 2^-20 on a sample and
# between samples and its term over the amplitude, amplitude, phase in 2^-16 cycle
TIMING_LIMIT = 64
FIXED_ON_SAMPLE = 80
FIXED_BETWEEN = 200
FIXED_OVER_AMPLITUDE = 12500
AMPLITUDE_LIMIT = 0.06
PHASE_LIMIT = 1200

AMPLITUDE_LOW = 6.0
AMPLITUDE_HIGH = 192.0
AMPLITUDE_BANDS = (6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 160, 192)
NEAR_CARRIER = 400
CARRIER_MAX = 8000
PAIRS_AMPLITUDE = 150
PAIR_COUNTS = 7  # 0 to 6 pairs among the 15 neighbours of symbols 16 to 31
TERMS_HELD = 6
TERM_BANDS = (0, 1, 2, 3, 4, 5, 6, 8, 17)
ECHO_BANDS = (0.05, 0.1, 0.15, 0.2)
AFTER_AMPLITUDES = (24, 100, 150)
AFTER_GAPS = (0, 20)  # symbols between the loud burst's last symbol and the weak burst's start

# name, draws
SETS = (
    ("grid", 60000),
    ("window", 60000),
    ("pairs", 42000),
    ("echo", 3000),
    ("after", 6000),
)

# row fields
AMPLITUDE, FOUND, RIGHT, TIMING, FREQUENCY, GAIN, PHASE, CARRIER, ON_SAMPLE, TERMS, BAND, EXACT = range(12)


def pairs_of(pattern):
    """Neighbouring pairs among symbols 16 to 31 that are equal or opposite."""
    symbols = coding.preamble_symbols(pattern, 32)
    turns = symbols[17:32] * np.conj(symbols[16:31])
    return int(np.sum(np.abs(turns.imag) < 0.5))


def terms_of(pattern):
    """Symbols among 16 to 31 whose discriminator coefficient t_n is not zero."""
    symbols = coding.preamble_symbols(pattern, 32)
    coefficients = receiver.discriminator_coefficients(symbols, receiver.SECOND_HALF)
    return int(np.count_nonzero(coefficients[receiver.SECOND_HALF]))


def pattern_with_pairs(rng, count):
    """Random codes, with symbols 16 to 31 turned so that exactly count neighbours are equal or
    opposite and the rest a quarter turn apart."""
    codes = list(rng.integers(0, 4, 64))
    symbol = coding.preamble_symbols(codes, 32)[16]
    chosen = set(int(n) for n in rng.choice(np.arange(17, 32), count, replace=False))
    for n in range(17, 32):
        turn = (1, -1) if n in chosen else (1j, -1j)
        symbol = symbol * turn[int(rng.integers(0, 2))]
        codes[n] = (int(symbol.real < 0) << 1) | int(symbol.imag < 0)
    return codes


def new_burst(rng, start, length, modulation, amplitude, offset, frequency, echo=0j):
    burst = transmitter.Burst(
        channel=0, modem=0, start=start, length=length, modulation=modulation, profile=0, tag=0,
        offset=offset, frequency=frequency, amplitude=16 * amplitude,
        phase=int(rng.integers(0, 65536)), echo=echo)
    burst.data = rng.integers(0, 2, burst.bits())
    return burst


def samples(name, index, bursts, profile, roll_off):
    """Rounded samples. A loud burst before the measured one clips between its symbols, as the
    converter would; any other clipping is refused."""
    stream = np.zeros(START + 1600, complex)
    with pulse_roll_off(roll_off):
        for burst in bursts:
            first, values = transmitter.burst_waveform(burst, profile)
            stream[first:first + len(values)] += values
    stream = np.round(stream.real) + 1j * np.round(stream.imag)
    if len(bursts) > 1:
        return np.clip(stream.real, -FULL_SCALE - 1, FULL_SCALE) + 1j * np.clip(stream.imag, -FULL_SCALE - 1, FULL_SCALE)
    peak = max(np.abs(stream.real).max(), np.abs(stream.imag).max())
    if peak > FULL_SCALE:
        raise ValueError(f"set {name} draw {index}: samples clip at {peak:.0f}")
    return stream


def exact(burst):
    """The burst's own timing, carrier, phase and direct path's amplitude as estimates."""
    best = int(np.floor(burst.offset))
    return receiver.Acquisition(True, best, burst.offset - best, burst.frequency / 2**20,
                                burst.phase / 2**16, burst.amplitude / 16)


def right_bits(decoded, burst):
    return decoded.bits is not None and np.array_equal(decoded.bits[:len(burst.data)], burst.data)


def draw(arguments):
    set_index, index = arguments
    name, _ = SETS[set_index]
    rng = np.random.default_rng([101, set_index, index])
    length = int(rng.integers(32, 65))
    pattern = list(rng.integers(0, 4, 64))
    roll_off = 0.25
    before = []
    if name in ("grid", "window", "pairs"):
        if name == "pairs":
            pattern = pattern_with_pairs(rng, index % PAIR_COUNTS)
            amplitude = float(PAIRS_AMPLITUDE)
        else:
            amplitude = float(np.exp(rng.uniform(np.log(AMPLITUDE_LOW), np.log(AMPLITUDE_HIGH))))
        roll_off = float(rng.uniform(0.25, 0.35))
        limit = NEAR_CARRIER if index % 2 == 0 else CARRIER_MAX
        frequency = float(rng.uniform(-limit, limit))
        offset = float(rng.integers(-4, 4)) if name == "grid" else -4.0 + 7.5 * rng.random()
        burst = new_burst(rng, START, 40, coding.QPSK, amplitude, offset, frequency)
        band = terms_of(pattern) if name == "pairs" else amplitude
    elif name == "echo":
        amplitude = float(rng.uniform(100, 200))
        size = float(rng.uniform(ECHO_BANDS[0], ECHO_BANDS[-1]))
        echo = size * np.exp(2j * np.pi * rng.random())
        modulation = coding.QPSK if index % 2 == 0 else coding.QAM16
        burst = new_burst(rng, START, int(rng.integers(100, 401)), modulation, amplitude,
                          float(rng.integers(-4, 3)), 0.0, echo)
        band = size
    else:
        amplitude = float(AFTER_AMPLITUDES[index % len(AFTER_AMPLITUDES)])
        gap = AFTER_GAPS[index // len(AFTER_AMPLITUDES) % len(AFTER_GAPS)]
        loud = new_burst(rng, START, int(rng.integers(24, 61)), coding.QPSK,
                         float(rng.uniform(400, 470)), 0.0, 0.0)
        before = [loud]
        start = START + 2 * (length + loud.length + gap)
        burst = new_burst(rng, start, 24, coding.QAM16, amplitude, 1.0, 0.0)
        band = len(AFTER_GAPS) * AFTER_AMPLITUDES.index(amplitude) + AFTER_GAPS.index(gap)
    profile = transmitter.Profile(pattern=pattern, length=length, seed=0x7FFF)
    stream = samples(name, index, before + [burst], profile, roll_off)
    decoded = receiver.decode(stream, burst, profile, receiver.FLAT_ENTRY, threshold=0)
    own = receiver.decode(stream, burst, profile, receiver.FLAT_ENTRY, acquisition=exact(burst))
    acquisition = decoded.acquisition
    phase = (round(acquisition.phase * 2**16) - burst.phase) % 65536
    phase = phase - 65536 if phase >= 32768 else phase
    return (amplitude, acquisition.found, right_bits(decoded, burst),
            acquisition.timing_units - round(256 * burst.offset),
            acquisition.frequency_units - burst.frequency,
            acquisition.amplitude / amplitude - 1.0,
            phase, burst.frequency, float(burst.offset).is_integer(), terms_of(pattern), band,
            right_bits(own, burst))


def fixed_part(rows):
    """Each found burst's frequency error less 2% of its offset."""
    return np.abs(rows[:, FREQUENCY]) - 0.02 * np.abs(rows[:, CARRIER])


def fixed_limit(rows):
    """The interface's fixed part: by where the first symbol lies, and over the amplitude."""
    base = np.where(rows[:, ON_SAMPLE] == 1, FIXED_ON_SAMPLE, FIXED_BETWEEN)
    return np.maximum(base, FIXED_OVER_AMPLITUDE / rows[:, AMPLITUDE])


def within(rows):
    """Whether each found burst holds every tolerance of the interface."""
    return ((np.abs(rows[:, TIMING]) <= TIMING_LIMIT) & (fixed_part(rows) <= fixed_limit(rows))
            & (np.abs(rows[:, GAIN]) <= AMPLITUDE_LIMIT) & (np.abs(rows[:, PHASE]) <= PHASE_LIMIT))


def bands_of(name, data):
    band = data[:, BAND]
    if name in ("grid", "window"):
        edges = AMPLITUDE_BANDS
        return [(f"{low}-{high} LSB", (band >= low) & (band < high)) for low, high in zip(edges[:-1], edges[1:])]
    if name == "pairs":
        edges = TERM_BANDS
        return [(f"terms {low}" if high == low + 1 else f"terms {low}-{high - 1}", (band >= low) & (band < high))
                for low, high in zip(edges[:-1], edges[1:])]
    if name == "echo":
        edges = ECHO_BANDS
        return [(f"{low:.2f}-{high:.2f}", (band >= low) & (band < high)) for low, high in zip(edges[:-1], edges[1:])]
    return [(f"{amplitude} LSB, gap {gap}", band == len(AFTER_GAPS) * a + g)
            for a, amplitude in enumerate(AFTER_AMPLITUDES) for g, gap in enumerate(AFTER_GAPS)]


def table(name, rows):
    heads = ("band", "draws", "not", "wrong", "wrong on", "timing", "frequency", "outside",
             "amplitude", "phase")
    units = ("", "", "found", "bits", "own", "1/256", "fixed, 2^-20", "a tolerance", "%", "2^-16")
    body = []
    data = np.array(rows, dtype=float)
    for label, chosen in bands_of(name, data):
        band = data[chosen]
        found = band[band[:, FOUND] == 1]
        counts = (label, f"{len(band)}", f"{int((band[:, FOUND] == 0).sum())}",
                  f"{int(((band[:, FOUND] == 1) & (band[:, RIGHT] == 0)).sum())}",
                  f"{int((band[:, EXACT] == 0).sum())}")
        if len(found):
            body.append(counts + (
                f"{np.abs(found[:, TIMING]).max():.0f}", f"{fixed_part(found).max():.0f}",
                f"{int((~within(found)).sum())}",
                f"{100 * found[:, GAIN].min():+.1f} {100 * found[:, GAIN].max():+.1f}",
                f"{np.abs(found[:, PHASE]).max():.0f}"))
        else:
            body.append(counts + ("-",) * 5)
    widths = [max(len(row[column]) for row in (heads, units) + tuple(body)) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    form = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    lines = [f"Set {name}: {len(rows)} draws", ""]
    lines += [rule, form(heads), form(units), rule] + [form(row) for row in body] + [rule, ""]
    return lines


def floor(rows):
    """The lowest amplitude band edge from which every found burst holds the tolerances of the
    interface's table, without its term over the amplitude, and decodes."""
    data = np.array(rows, dtype=float)
    found = data[data[:, FOUND] == 1]
    base = np.where(found[:, ON_SAMPLE] == 1, FIXED_ON_SAMPLE, FIXED_BETWEEN)
    table_miss = ~within(found) | (fixed_part(found) > base)
    bad = np.concatenate([data[(data[:, FOUND] == 0) | (data[:, RIGHT] == 0)], found[table_miss]])
    if len(bad) == 0:
        return AMPLITUDE_BANDS[0]
    worst = bad[:, AMPLITUDE].max()
    edges = [edge for edge in AMPLITUDE_BANDS[:-1] if edge > worst]
    if not edges:
        raise ValueError(f"a burst of {worst:.1f} LSB misses a tolerance in the top band")
    return edges[0]


def largest(values, form="{:.0f}"):
    return form.format(values.max()) if len(values) else "-"


def summary(rows):
    """The grid and window sets on patterns with TERMS_HELD discriminator terms or more."""
    data = np.array(rows, dtype=float)
    held = data[data[:, TERMS] >= TERMS_HELD]
    found = held[held[:, FOUND] == 1]
    grid = found[found[:, ON_SAMPLE] == 1]
    between = found[found[:, ON_SAMPLE] == 0]
    outside = found[~within(found)]
    lines = [f"Sets grid and window on patterns with {TERMS_HELD} discriminator terms or more: {len(held)} of "
             f"{len(data)} draws, {len(found)} found.", ""]
    lines.append(f"- every found burst holds the interface's table from {floor(held)} LSB up")
    lines.append(f"- outside a tolerance with its term of {FIXED_OVER_AMPLITUDE} / A: {len(outside)}")
    lines.append(f"- the frequency's fixed part times the amplitude in LSB: up to "
                 f"{largest(fixed_part(grid) * grid[:, AMPLITUDE])} x 2^-20 on a sample and "
                 f"{largest(fixed_part(between) * between[:, AMPLITUDE])} between samples")
    for low in (AMPLITUDE_BANDS[0], 8, 12, 16, 32, 64, 128, 160):
        part = found[found[:, AMPLITUDE] >= low]
        on_sample = part[part[:, ON_SAMPLE] == 1]
        off_sample = part[part[:, ON_SAMPLE] == 0]
        if not len(part):
            continue
        lines.append(f"- from {low} LSB: frequency's fixed part up to {largest(fixed_part(on_sample))} x 2^-20 "
                     f"on a sample and {largest(fixed_part(off_sample))} between samples, amplitude "
                     f"{100 * part[:, GAIN].min():+.1f}% to {100 * part[:, GAIN].max():+.1f}%, phase within "
                     f"{np.abs(part[:, PHASE]).max():.0f} x 2^-16, timing within {np.abs(part[:, TIMING]).max():.0f}/256")
    lines.append(f"- wrong bits: {int(((held[:, FOUND] == 1) & (held[:, RIGHT] == 0)).sum())} of {len(found)} found")
    lines.append("")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--draws", type=int, default=0, help="draws a set (0: the set's own number)")
    parser.add_argument("--commit", default="", help="the commit that the survey ran on, for its header")
    options = parser.parse_args(arguments)
    command = COMMAND + "".join(f" --{key} {value}" for key, value in
                                (("draws", options.draws), ("commit", options.commit)) if value)
    lines = [f".. generated by {command}", "", "Tolerance survey", "================", ""]
    lines.append("The generator's header says what each draw is. The tables give, by band, the")
    lines.append("bursts decoded with wrong bits on the design's estimates and on the burst's own")
    lines.append("timing, carrier and gain, and the largest errors of the found bursts' measured")
    lines.append("fields: the timing in 1/256 sample, the frequency's error less 2% of the offset")
    lines.append("in 2^-20 cycle per symbol, and the phase in 2^-16 cycle. \"Outside a tolerance\"")
    lines.append("counts the found bursts that miss any of the interface's tolerances, the")
    lines.append(f"frequency's fixed part taken as the larger of the table's and {FIXED_OVER_AMPLITUDE} / A.")
    if options.commit:
        lines.append("")
        lines.append(f"Run on the model of commit {options.commit}.")
    lines.append("")
    by_amplitude = []
    tables = []
    with multiprocessing.Pool(options.jobs) as pool:
        for set_index, (name, count) in enumerate(SETS):
            count = options.draws or count
            rows = pool.map(draw, [(set_index, index) for index in range(count)], chunksize=20)
            if name in ("grid", "window"):
                by_amplitude.extend(rows)
            tables.extend(table(name, rows))
    lines.extend(summary(by_amplitude))
    lines.extend(tables)
    sys.stdout.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
