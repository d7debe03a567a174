import pathlib

import numpy as np
import pytest

from model import bus, coding, receiver
from model.transmitter import Burst, Profile

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
RUNS = sorted(folder.name for folder in CASES.iterdir() if (folder / "script.txt").is_file())


def read_case(name, root=CASES):
    folder = root / name
    samples = np.array([int(line, 16) for line in (folder / "samples.hex").read_text().split()])
    script = [line.split() for line in (folder / "script.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    blocks = []
    lines = [line for line in (folder / "expect.txt").read_text().splitlines()
             if line and not line.startswith("#")]
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        count = int(fields[3])
        words = [int(word, 16) for word in lines[position + 1:position + 1 + count]]
        blocks.append(dict(channel=int(fields[1]), tag=int(fields[2]), status=int(fields[4], 16),
                           words=words))
        position += 1 + count
    return samples, script, blocks


def registers_written(script, until=None):
    """The registers as the last core reset and the writes after it leave them, up to a cycle."""
    values = {}
    for line in script:
        if until is not None and int(line[0]) > until:
            break
        if line[1] == "core_reset":
            values.clear()
        elif line[1] == "spi_write":
            values[int(line[2], 16)] = int(line[3], 16)
    return values


def entry_loaded(script, partition, modem):
    """The taps of an entry as first written, before any write in a burst's middle."""
    taps = list(receiver.FLAT_ENTRY)
    first = {}
    for line in script:
        if line[1] == "spi_write":
            first.setdefault(int(line[2], 16), int(line[3], 16))
    for tap in range(receiver.TAPS):
        taps[tap] = first.get(0x4000 + 0x1000 * partition + 8 * modem + tap, taps[tap])
    return tuple(taps)


def signed10(values):
    return values - ((values & 0x200) << 1)


def case_bursts(samples, script, blocks, registers):
    """Each block with its descriptor, profile, sample stream and the timebase's end."""
    desc, frame = samples >> 21 & 1, samples >> 20 & 1
    complex_samples = signed10(samples >> 10 & 0x3FF) + 1j * signed10(samples & 0x3FF)
    resets = [int(line[0]) for line in script if line[1] == "smp_reset" and int(line[0]) > 0]

    # descriptors and the timebase each one arrived in
    received = bus.received_descriptors(desc, frame, resets)
    pulses = np.flatnonzero(frame)
    boundaries = [0] + resets
    descriptors = {}
    for cycle, word, good in received:
        fields = coding.unpack_descriptor(word)
        if good and fields["length"] and fields["modulation"] != 3:
            since = max(boundary for boundary in boundaries if boundary <= cycle)
            first_pulse = pulses[pulses >= since][0]
            end = min([reset for reset in resets if reset > cycle] + [len(samples)])
            descriptors[fields["channel"], fields["tag"]] = (fields, first_pulse, end, cycle)

    for block in blocks:
        fields, first_pulse, end, arrival = descriptors[block["channel"], block["tag"]]
        number = fields["profile"]
        pattern = []
        for w in range(4):
            word = registers.get(0x0010 + 8 * number + w, 0)
            pattern += [word >> (30 - 2 * k) & 3 for k in range(16)]
        profile = Profile(pattern, registers.get(0x0014 + 8 * number, 64),
                          registers.get(0x0015 + 8 * number, 0x7FFF))
        step = min(registers.get(0x0008 + fields["channel"], 0), 5)
        burst = Burst(fields["channel"], fields["modem"], fields["start"], fields["length"],
                      fields["modulation"], number, fields["tag"], rate_step=step)
        count = (len(samples) - first_pulse) // (8 << step)
        cycles = first_pulse + (np.arange(count) << step) * 8 + fields["channel"]
        stream = complex_samples[cycles[cycles < len(samples)]]
        yield block, fields, burst, profile, stream, cycles, end, arrival


@pytest.mark.parametrize("name", RUNS)
def test_case_files_decode_on_their_own(name):
    """Rebuild each burst from the written files alone and decode it with its entry as loaded."""
    samples, script, blocks = read_case(name)
    registers = registers_written(script)
    checked = 0
    for block, fields, burst, profile, stream, _, _, arrival in case_bursts(samples, script, blocks,
                                                                             registers):
        assert block["status"] & 0xFFF == fields["length"]
        if block["status"] >> 28 or fields["length"] > 1000:
            continue
        partition = burst.channel // 2
        # the steps as written when the descriptor arrived, since a run may change them between bursts
        steps = registers_written(script, arrival).get(0x4800 + 0x1000 * partition, 0x74)
        threshold = registers.get(0x4801 + 0x1000 * partition, receiver.DEFAULT_THRESHOLD)
        decoded = receiver.decode(stream, burst, profile, entry_loaded(script, partition, burst.modem),
                                  steps=(steps & 0xF, steps >> 4 & 0xF), threshold=threshold)
        assert coding.pack_words(decoded.bits) == block["words"], f"tag {block['tag']}"
        checked += 1
    assert checked > 0


def aborted_bursts_in_flight(root, name):
    """An aborted burst was still open at its smp reset: its last sample comes after the
    reset, and if it had begun, its preamble is in the samples."""
    samples, script, blocks = read_case(name, root)
    registers = registers_written(script)
    aborted = 0
    for block, fields, burst, profile, stream, cycles, end, _ in case_bursts(samples, script, blocks,
                                                                             registers):
        if not block["status"] >> 30 & 1:
            continue
        aborted += 1
        tag = f"channel {block['channel']} tag {block['tag']}"
        def cycle(index):
            return cycles[0] + (index << burst.rate_step) * 8

        last = burst.first_sample + 2 * (profile.length + burst.length) + 4
        assert cycle(last) >= end, f"{tag} ends before the reset"
        if cycle(burst.first_sample + 65) < end:
            assert receiver.acquire(stream, burst.first_sample, profile.symbols()).found, \
                f"{tag} has no preamble"
    return aborted


def test_aborted_bursts_are_in_flight():
    assert aborted_bursts_in_flight(CASES, "smp_reset") >= 3
