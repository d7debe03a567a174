"""Survey of the acquisition's estimates on random bursts.

Each draw is one noise-free burst alone on its channel: a random 64-symbol
preamble pattern of which the profile uses 32 to 64 symbols, a random
modulation, 100 payload symbols, a random carrier phase, and a carrier offset
drawn evenly from -12,000 to +12,000 x 2^-20 cycle per symbol. The draws of a
set differ in where the first symbol falls against s0: anywhere in the search
window, on the sample grid, or half-way between samples. The reference
receiver decodes each draw, and the table gives, for each band of carrier
offset, the largest error of each measured field over the found bursts and
the number of bursts that decode with wrong bits.

Every draw has its own seed, so the tables do not depend on the number of
jobs.
"""

import argparse
import multiprocessing
import sys

import numpy as np

from . import receiver, transmitter

COMMAND = "python3 -m model.survey"
CARRIER_MAX = 12000
BAND = 1000
PAYLOAD = 100
FULL_SCALE = 511

# name, where the first symbol falls, amplitude in input LSB, draws
SETS = (
    ("window", "window", 150, 6000),
    ("grid", "grid", 150, 3000),
    ("half", "half", 150, 3000),
    ("weak", "window", 40, 3000),
    ("loud", "window", 200, 3000),
)


def draw(arguments):
    set_index, index = arguments
    name, where, amplitude, _ = SETS[set_index]
    rng = np.random.default_rng([set_index, index])
    length = int(rng.integers(32, 65))
    modulation = int(rng.integers(0, 3))
    profile = transmitter.Profile(pattern=list(rng.integers(0, 4, 64)), length=length, seed=0x7FFF)
    frequency = int(rng.integers(-CARRIER_MAX, CARRIER_MAX + 1))
    if where == "grid":
        offset = float(rng.integers(-4, 4))
    elif where == "half":
        offset = float(rng.integers(-4, 3)) + 0.5
    else:
        offset = -4.0 + 7.5 * rng.random()
    burst = transmitter.Burst(
        channel=0, modem=0, start=2000, length=PAYLOAD, modulation=modulation, profile=0, tag=0,
        offset=offset, frequency=frequency, amplitude=16 * amplitude,
        phase=int(rng.integers(0, 65536)),
        data=rng.integers(0, 2, PAYLOAD * 2 * (1 + modulation)))
    stream = np.zeros(6000, complex)
    first, values = transmitter.burst_waveform(burst, profile)
    stream[first:first + len(values)] += values
    stream = np.round(stream.real) + 1j * np.round(stream.imag)
    peak = max(np.abs(stream.real).max(), np.abs(stream.imag).max())
    if peak > FULL_SCALE:
        raise ValueError(f"set {name} draw {index}: samples clip at {peak:.0f}")
    decoded = receiver.decode(stream, burst, profile, receiver.FLAT_ENTRY)
    found = decoded.acquisition.found
    right = found and np.array_equal(decoded.bits[:len(burst.data)], burst.data)
    acquisition = decoded.acquisition
    phase = (round(acquisition.phase * 2**16) - burst.phase) % 65536
    phase = phase - 65536 if phase >= 32768 else phase
    return (abs(frequency), found, right,
            acquisition.timing_units - round(256 * offset),
            acquisition.frequency_units - frequency,
            acquisition.amplitude / amplitude - 1.0,
            phase, modulation, float(offset).is_integer())


def frequency_over(found):
    """How far each found burst's frequency lies outside the interface's tolerance: 80 x 2^-20 where
    the first symbol lies on a sample and 200 x 2^-20 between samples, plus 2% of the offset."""
    fixed = np.where(found[:, 8] == 1, 80.0, 200.0)
    return np.abs(found[:, 4]) - (fixed + 0.02 * found[:, 0])


def table(name, where, amplitude, rows):
    heads = ("carrier", "draws", "not", "wrong", "timing", "frequency", "over tolerance",
             "amplitude", "phase")
    units = ("2^-20", "", "found", "bits", "1/256", "2^-20", "count, by up to",
             "%", "2^-16")
    body = []
    data = np.array(rows, dtype=float)
    for low in range(0, CARRIER_MAX, BAND):
        high = low + BAND if low + BAND < CARRIER_MAX else CARRIER_MAX + 1
        band = data[(data[:, 0] >= low) & (data[:, 0] < high)]
        found = band[band[:, 1] == 1]
        counts = (f"{low}-{high - 1}", f"{len(band)}", f"{int((band[:, 1] == 0).sum())}",
                  f"{int(((band[:, 1] == 1) & (band[:, 2] == 0)).sum())}")
        if len(found):
            over = frequency_over(found)
            body.append(counts + (
                f"{np.abs(found[:, 3]).max():.0f}", f"{np.abs(found[:, 4]).max():.0f}",
                f"{int((over > 0).sum())}, {max(over.max(), 0):.0f}",
                f"{100 * found[:, 5].min():+.1f} {100 * found[:, 5].max():+.1f}",
                f"{np.abs(found[:, 6]).max():.0f}"))
        else:
            body.append(counts + ("-",) * 5)
    widths = [max(len(row[column]) for row in (heads, units) + tuple(body)) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    form = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    lines = [f"Set {name}: first symbol {where}, {amplitude} LSB, {len(rows)} draws", ""]
    lines += [rule, form(heads), form(units), rule] + [form(row) for row in body] + [rule, ""]
    return lines


def summary(rows, limit):
    """The figures of every set together up to a carrier offset."""
    data = np.array(rows, dtype=float)
    data = data[data[:, 0] <= limit]
    found = data[data[:, 1] == 1]
    over = frequency_over(found)
    within = found[over <= 0]
    names = ("QPSK", "16-QAM", "64-QAM")
    wrong = ", ".join(
        f"{names[modulation]} {int(((data[:, 7] == modulation) & (data[:, 2] == 0)).sum())} of "
        f"{int((data[:, 7] == modulation).sum())}" for modulation in range(3))
    return [
        f"All sets together, carrier offsets up to {limit} x 2^-20 cycle per symbol:",
        "",
        f"- draws: {len(data)}, found: {len(found)}",
        f"- timing: within {np.abs(found[:, 3]).max():.0f}/256 sample",
        f"- amplitude: {100 * found[:, 5].min():+.1f}% to {100 * found[:, 5].max():+.1f}%",
        f"- frequency: outside its tolerance in {int((over > 0).sum())} draws "
        f"({100 * (over > 0).mean():.1f}%), off by up to {np.abs(found[:, 4]).max():.0f} x 2^-20",
        f"- phase: within {np.abs(found[:, 6]).max():.0f} x 2^-16 cycle, and within "
        f"{np.abs(within[:, 6]).max():.0f} where the frequency is within its tolerance",
        f"- wrong bits: {wrong}",
        "",
    ]


def main(arguments=None):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--draws", type=int, default=0, help="draws a set (0: the set's own number)")
    parser.add_argument("--limit", type=int, default=8000, help="carrier offset of the summary")
    parser.add_argument("--commit", default="", help="the commit that the survey ran on, for its header")
    options = parser.parse_args(arguments)
    command = COMMAND + "".join(f" --{key} {value}" for key, value in
                                (("draws", options.draws), ("commit", options.commit)) if value)
    lines = [f".. generated by {command}", "", "Estimate survey", "===============", ""]
    lines.append("The generator's header says what each draw is. The tables give, by band of")
    lines.append("carrier offset, the largest errors of the found bursts' measured fields and")
    lines.append("the bursts that decode with wrong bits. The timing is in 1/256 sample, the")
    lines.append("frequency in 2^-20 cycle per symbol, the phase in 2^-16 cycle; \"over")
    lines.append("tolerance\" counts the found bursts whose frequency misses the interface's")
    lines.append("tolerance (80 x 2^-20 on a sample, 200 between samples, plus 2% of the offset),")
    lines.append("and by how much at most.")
    if options.commit:
        lines.append("")
        lines.append(f"Run on the model of commit {options.commit}.")
    lines.append("")
    every = []
    tables = []
    with multiprocessing.Pool(options.jobs) as pool:
        for set_index, (name, where, amplitude, count) in enumerate(SETS):
            count = options.draws or count
            rows = pool.map(draw, [(set_index, index) for index in range(count)], chunksize=50)
            every.extend(rows)
            tables.extend(table(name, where, amplitude, rows))
    lines.extend(summary(every, options.limit))
    lines.extend(tables)
    sys.stdout.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
