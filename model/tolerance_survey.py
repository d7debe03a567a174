"""Survey of the acquisition's estimates against the burst's amplitude and its preamble pattern.

Each draw is one noise-free QPSK burst alone on its channel: a random 64-symbol
preamble pattern of which the profile uses 32 to 64 symbols, 40 payload
symbols, a raised-cosine roll-off drawn evenly from 0.25 to 0.35, a random
carrier phase and a complex RMS amplitude drawn log-evenly from 6 to 192 LSB.
Half of the draws take a carrier offset drawn evenly from -400 to +400 x 2^-20
cycle per symbol, where the samples' rounding can hide the carrier's turn, and
the other half one from -8,000 to +8,000. The grid set puts the first preamble
symbol on a sample of the search window, the window set anywhere in it. The
pairs set takes bursts of 150 LSB anywhere in the window, on patterns whose
symbols 16 to 31 hold a given number of neighbouring pairs that are equal or
opposite, the other neighbours a quarter turn apart, and random symbols
elsewhere. The tables give, for each band of amplitude or number of pairs,
the largest error of each measured field over the found bursts. The
frequency's error is given less 2% of the offset, which is the fixed part that
the interface's tolerance bounds.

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
PAYLOAD = 40
FULL_SCALE = 511
AMPLITUDE_LOW = 6.0
AMPLITUDE_HIGH = 192.0
BANDS = (6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 160, 192)
NEAR_CARRIER = 400
CARRIER_MAX = 8000

# interface tolerances: timing 1/256 sample, fixed part of the frequency 2^-20 on a sample and
# between samples, amplitude, phase 2^-16 cycle
TIMING_LIMIT = 64
FIXED_ON_SAMPLE = 80
FIXED_BETWEEN = 200
AMPLITUDE_LIMIT = 0.06
PHASE_LIMIT = 1200

PAIRS_AMPLITUDE = 150
PAIR_COUNTS = 7  # 0 to 6 pairs among the 15 neighbours of symbols 16 to 31

# name, where the first symbol falls, what the tables are banded by, draws
SETS = (
    ("grid", "grid", "amplitude", 60000),
    ("window", "window", "amplitude", 60000),
    ("pairs", "window", "pairs", 42000),
)


def pairs_of(pattern):
    """Neighbouring pairs among symbols 16 to 31 that are equal or opposite."""
    symbols = coding.preamble_symbols(pattern, 32)
    turns = symbols[17:32] * np.conj(symbols[16:31])
    return int(np.sum(np.abs(turns.imag) < 0.5))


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


def draw(arguments):
    set_index, index = arguments
    name, where, banded, _ = SETS[set_index]
    rng = np.random.default_rng([101, set_index, index])
    length = int(rng.integers(32, 65))
    if banded == "pairs":
        pattern = pattern_with_pairs(rng, index % PAIR_COUNTS)
        amplitude = float(PAIRS_AMPLITUDE)
    else:
        pattern = list(rng.integers(0, 4, 64))
        amplitude = float(np.exp(rng.uniform(np.log(AMPLITUDE_LOW), np.log(AMPLITUDE_HIGH))))
    profile = transmitter.Profile(pattern=pattern, length=length, seed=0x7FFF)
    roll_off = float(rng.uniform(0.25, 0.35))
    limit = NEAR_CARRIER if index % 2 == 0 else CARRIER_MAX
    frequency = float(rng.uniform(-limit, limit))
    if where == "grid":
        offset = float(rng.integers(-4, 4))
    else:
        offset = -4.0 + 7.5 * rng.random()
    burst = transmitter.Burst(
        channel=0, modem=0, start=2000, length=PAYLOAD, modulation=0, profile=0, tag=0,
        offset=offset, frequency=frequency, amplitude=16 * amplitude,
        phase=int(rng.integers(0, 65536)),
        data=rng.integers(0, 2, PAYLOAD * 2))
    stream = np.zeros(3000, complex)
    with pulse_roll_off(roll_off):
        first, values = transmitter.burst_waveform(burst, profile)
    stream[first:first + len(values)] += values
    stream = np.round(stream.real) + 1j * np.round(stream.imag)
    peak = max(np.abs(stream.real).max(), np.abs(stream.imag).max())
    if peak > FULL_SCALE:
        raise ValueError(f"set {name} draw {index}: samples clip at {peak:.0f}")
    decoded = receiver.decode(stream, burst, profile, receiver.FLAT_ENTRY, threshold=0)
    acquisition = decoded.acquisition
    found = acquisition.found
    right = found and np.array_equal(decoded.bits[:len(burst.data)], burst.data)
    phase = (round(acquisition.phase * 2**16) - burst.phase) % 65536
    phase = phase - 65536 if phase >= 32768 else phase
    return (amplitude, found, right,
            acquisition.timing_units - round(256 * offset),
            acquisition.frequency_units - frequency,
            acquisition.amplitude / amplitude - 1.0,
            phase, frequency, float(offset).is_integer(), pairs_of(pattern))


def fixed_part(rows):
    """Each found burst's frequency error less 2% of its offset."""
    return np.abs(rows[:, 4]) - 0.02 * np.abs(rows[:, 7])


def within(rows):
    """Whether each found burst holds every tolerance of the interface."""
    fixed = np.where(rows[:, 8] == 1, FIXED_ON_SAMPLE, FIXED_BETWEEN)
    return ((np.abs(rows[:, 3]) <= TIMING_LIMIT) & (fixed_part(rows) <= fixed)
            & (np.abs(rows[:, 5]) <= AMPLITUDE_LIMIT) & (np.abs(rows[:, 6]) <= PHASE_LIMIT))


def table(name, where, banded, rows):
    heads = (banded, "draws", "not", "wrong", "timing", "frequency", "outside",
             "amplitude", "phase")
    units = ("LSB" if banded == "amplitude" else "16 to 31", "", "found", "bits", "1/256",
             "fixed, 2^-20", "a tolerance", "%", "2^-16")
    body = []
    data = np.array(rows, dtype=float)
    if banded == "amplitude":
        bands = [(f"{low}-{high}", (data[:, 0] >= low) & (data[:, 0] < high))
                 for low, high in zip(BANDS[:-1], BANDS[1:])]
    else:
        bands = [(f"{count}", data[:, 9] == count) for count in range(PAIR_COUNTS)]
    for label, chosen in bands:
        band = data[chosen]
        found = band[band[:, 1] == 1]
        counts = (label, f"{len(band)}", f"{int((band[:, 1] == 0).sum())}",
                  f"{int(((band[:, 1] == 1) & (band[:, 2] == 0)).sum())}")
        if len(found):
            body.append(counts + (
                f"{np.abs(found[:, 3]).max():.0f}", f"{fixed_part(found).max():.0f}",
                f"{int((~within(found)).sum())}",
                f"{100 * found[:, 5].min():+.1f} {100 * found[:, 5].max():+.1f}",
                f"{np.abs(found[:, 6]).max():.0f}"))
        else:
            body.append(counts + ("-",) * 5)
    widths = [max(len(row[column]) for row in (heads, units) + tuple(body)) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    form = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    lines = [f"Set {name}: first symbol {where}, {len(rows)} draws, by {banded}", ""]
    lines += [rule, form(heads), form(units), rule] + [form(row) for row in body] + [rule, ""]
    return lines


def floor(rows):
    """The lowest band edge from which every found burst holds every tolerance and decodes."""
    data = np.array(rows, dtype=float)
    bad = data[(data[:, 1] == 0) | (data[:, 2] == 0)]
    found = data[data[:, 1] == 1]
    bad = np.concatenate([bad, found[~within(found)]])
    if len(bad) == 0:
        return BANDS[0]
    worst = bad[:, 0].max()
    edges = [edge for edge in BANDS[:-1] if edge > worst]
    if not edges:
        raise ValueError(f"a burst of {worst:.1f} LSB misses a tolerance in the top band")
    return edges[0]


def summary(rows):
    data = np.array(rows, dtype=float)
    found = data[data[:, 1] == 1]
    outside = found[~within(found)]
    lines = [f"The sets by amplitude together: {len(data)} draws, {len(found)} found.", ""]
    lines.append(f"- every found burst holds every tolerance from {floor(rows)} LSB up")
    if len(outside):
        lines.append(f"- the loudest burst outside a tolerance: {outside[:, 0].max():.1f} LSB")
    grid = found[found[:, 8] == 1]
    between = found[found[:, 8] == 0]
    lines.append(f"- the frequency's fixed part times the amplitude in LSB: up to "
                 f"{(fixed_part(grid) * grid[:, 0]).max():.0f} x 2^-20 on a sample and "
                 f"{(fixed_part(between) * between[:, 0]).max():.0f} between samples")
    lines.append(f"- the amplitude's error times the amplitude in LSB: up to "
                 f"{(np.abs(found[:, 5]) * found[:, 0]).max():.2f}, and the phase's: up to "
                 f"{(np.abs(found[:, 6]) * found[:, 0]).max():.0f} x 2^-16")
    for low in (BANDS[0], 12, 16, 24, 32, 64, 128):
        part = found[found[:, 0] >= low]
        on_sample = part[part[:, 8] == 1]
        off_sample = part[part[:, 8] == 0]
        lines.append(f"- from {low} LSB: frequency's fixed part up to {fixed_part(on_sample).max():.0f} x 2^-20 "
                     f"on a sample and {fixed_part(off_sample).max():.0f} between samples, amplitude "
                     f"{100 * part[:, 5].min():+.1f}% to {100 * part[:, 5].max():+.1f}%, phase within "
                     f"{np.abs(part[:, 6]).max():.0f} x 2^-16, timing within {np.abs(part[:, 3]).max():.0f}/256")
    lines.append(f"- wrong bits: {int(((data[:, 1] == 1) & (data[:, 2] == 0)).sum())} of {len(found)} found")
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
    lines.append("The generator's header says what each draw is. The tables give, by band of")
    lines.append("amplitude or by the pattern's pairs, the largest errors of the found bursts'")
    lines.append("measured fields, and the summary those of the two sets by amplitude: the timing")
    lines.append("in 1/256 sample, the frequency's error less 2% of the offset in 2^-20 cycle per")
    lines.append("symbol, and the phase in 2^-16 cycle. \"Outside a tolerance\" counts the found")
    lines.append("bursts that miss any of the interface's tolerances.")
    if options.commit:
        lines.append("")
        lines.append(f"Run on the model of commit {options.commit}.")
    lines.append("")
    every = []
    tables = []
    with multiprocessing.Pool(options.jobs) as pool:
        for set_index, (name, where, banded, count) in enumerate(SETS):
            count = options.draws or count
            rows = pool.map(draw, [(set_index, index) for index in range(count)], chunksize=50)
            if banded == "amplitude":
                every.extend(rows)
            tables.extend(table(name, where, banded, rows))
    lines.extend(summary(every))
    lines.extend(tables)
    sys.stdout.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
