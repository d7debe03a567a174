from dataclasses import dataclass, field

import numpy as np

from . import coding

SMP_PERIOD_NS = 1e9 / 81.92e6
CORE_PERIOD_NS = 1e9 / 130e6
SLOTS = 8
DESCRIPTOR_CYCLES = 65
IDLE_BEFORE_FIRST = 65
FRAME_LOW_AFTER_RESET = 16
SPI_SPACING = 256
SPI_TRANSACTION = int(np.ceil(48 * 40 / SMP_PERIOD_NS))
SPI_WRITE_DONE = SPI_TRANSACTION + int(np.ceil(40 * CORE_PERIOD_NS / SMP_PERIOD_NS)) + 1
RESET_NS = 200
RESET_CYCLES = int(np.ceil(RESET_NS / SMP_PERIOD_NS))
LEAD_SYMBOLS = 64
TEST_MODE_LEAD = 8  # from test_mode rising to the resets, which the bench's change must not meet
TEST_MODE_SETTLE = 16  # from the release to test_mode falling, 25 core_clk cycles


def cycles_of_ns(ns):
    return int(np.ceil(ns / SMP_PERIOD_NS))


def cycles_of_us(us):
    return cycles_of_ns(1000 * us)


@dataclass
class Segment:
    """One timebase: frame t of the segment starts at first_pulse + 8 t."""
    first_pulse: int
    end: int = None  # first cycle no longer in the timebase

    def cycle(self, timestamp, slot=0):
        return self.first_pulse + SLOTS * timestamp + slot

    def timestamp(self, cycle):
        return (cycle - self.first_pulse) // SLOTS


@dataclass
class LaneEntry:
    cycle: int
    bits: list  # start bit and 64 bits
    note: str = ""
    expected: int = None  # the word that the deserializer frames, if any


@dataclass
class Action:
    cycle: int
    text: str
    order: int = 0


class Script:
    def __init__(self):
        self.actions = []
        self.spi_free = 0
        self.counter = 0
        self.ignored = set()  # transactions that a core reset is meant to swallow

    def add(self, cycle, text):
        self.actions.append(Action(cycle, text, self.counter))
        self.counter += 1

    def spi(self, text, not_before=0, ignored=False, slots=1):
        cycle = max(not_before, self.spi_free)
        if ignored:
            self.ignored.add(self.counter)
        self.add(cycle, text)
        self.spi_free = cycle + slots * SPI_SPACING
        return cycle

    def write(self, address, data, not_before=0, ignored=False):
        return self.spi(f"spi_write {address:04x} {data:08x}", not_before, ignored)

    # A read's data comes back in the next transaction, which the bench sends itself when
    # no scripted one is due, so every read keeps two slots.
    def read(self, address, expected=0, mask=0xFFFFFFFF, not_before=0):
        return self.spi(f"spi_read {address:04x} {expected:08x} {mask:08x}", not_before, slots=2)

    def expect_read(self, address, expected, mask=0xFFFFFFFF):
        """Sets what an earlier read of the address, which was scheduled before its value was
        known, must return."""
        for action in self.actions:
            words = action.text.split()
            if words[0] == "spi_read" and int(words[1], 16) == address:
                action.text = f"spi_read {address:04x} {expected:08x} {mask:08x}"
                return
        raise ValueError(f"no read of {address:04x} to set")

    def dummy_read(self, not_before=0):
        return self.spi("spi_read 0000 00000000 00000000", not_before, ignored=True, slots=2)

    def check_core_resets(self):
        """Only transactions meant to be lost meet a core reset, and one of them comes first
        after it, since the chip ignores the first transaction after every release."""
        resets = [action.cycle for action in self.actions if action.text.startswith("core_reset")]
        transactions = sorted((action for action in self.actions if action.text.startswith("spi")),
                              key=lambda action: (action.cycle, action.order))
        for reset in resets:
            release = reset + RESET_CYCLES
            touching = [action for action in transactions
                        if reset - SPI_WRITE_DONE - (SPI_SPACING if "read" in action.text else 0)
                        < action.cycle < release]
            following = [action for action in transactions if action.cycle >= release][:1]
            for action in touching + following:
                if action.order not in self.ignored:
                    raise ValueError(f"'{action.text}' at cycle {action.cycle} meets the core "
                                     f"reset at {reset} without being meant to")

    def check_test_mode(self):
        """No SPI transaction meets a test-mode phase, in which core_clk clocks the SPI logic,
        and every reset that starts in one ends in it, in time for the synchronizers."""
        phases = []
        for action in sorted(self.actions, key=lambda action: (action.cycle, action.order)):
            if action.text == "test_mode 1":
                phases.append([action.cycle, None])
            elif action.text == "test_mode 0":
                if not phases or phases[-1][1] is not None:
                    raise ValueError(f"test_mode falls at cycle {action.cycle} without rising")
                phases[-1][1] = action.cycle
        for on, off in phases:
            if off is None:
                raise ValueError(f"test_mode rises at cycle {on} and never falls")
            for action in self.actions:
                words = action.text.split()
                if words[0].startswith("spi"):
                    end = action.cycle + (2 if words[0] == "spi_read" else 1) * SPI_SPACING
                    if end > on and action.cycle < off + TEST_MODE_LEAD:
                        raise ValueError(f"'{action.text}' at cycle {action.cycle} meets the "
                                         f"test-mode phase from {on} to {off}")
                elif words[0] in ("core_reset", "smp_reset"):
                    release = action.cycle + cycles_of_ns(int(words[1]))
                    if on <= action.cycle <= off and (action.cycle < on + TEST_MODE_LEAD
                                                      or release + TEST_MODE_SETTLE > off):
                        raise ValueError(f"'{action.text}' at cycle {action.cycle} is not inside "
                                         f"the test-mode phase from {on} to {off}")
                    if action.cycle < on <= release:
                        raise ValueError(f"'{action.text}' at cycle {action.cycle} is still "
                                         f"asserted when test_mode rises at {on}")

    def lines(self):
        ordered = sorted(self.actions, key=lambda action: (action.cycle, action.order))
        return [f"{action.cycle} {action.text}" for action in ordered]


class Lane:
    def __init__(self):
        self.entries = []

    def free(self, cycle):
        return all(cycle + DESCRIPTOR_CYCLES <= entry.cycle or entry.cycle + DESCRIPTOR_CYCLES <= cycle
                   for entry in self.entries)

    def place(self, bits, not_before, not_after=None, note="", expected=None):
        cycle = not_before
        for entry in sorted(self.entries, key=lambda entry: entry.cycle):
            if entry.cycle + DESCRIPTOR_CYCLES <= cycle:
                continue
            if cycle + DESCRIPTOR_CYCLES <= entry.cycle:
                break
            cycle = entry.cycle + DESCRIPTOR_CYCLES
        if not_after is not None and cycle > not_after:
            raise ValueError(f"descriptor lane full: {note} cannot go out by cycle {not_after}")
        self.entries.append(LaneEntry(cycle, list(bits), note, expected))
        return cycle

    def place_at(self, bits, cycle, note="", expected=None):
        if not self.free(cycle):
            raise ValueError(f"descriptor lane busy at cycle {cycle} for {note}")
        self.entries.append(LaneEntry(cycle, list(bits), note, expected))
        return cycle


def descriptor_bits(word):
    return [1] + [(word >> position) & 1 for position in range(63, -1, -1)]


# SAMPLE STREAM

class SampleBus:
    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.i = rng.integers(-300, 301, cycles)
        self.q = rng.integers(-300, 301, cycles)
        self.frame = np.zeros(cycles, dtype=int)
        self.desc = np.zeros(cycles, dtype=int)

    def frames(self, segment):
        end = min(segment.end if segment.end is not None else self.cycles, self.cycles)
        self.frame[segment.first_pulse:end:SLOTS] = 1

    def place_channel(self, segment, channel, rate_step, samples):
        """Channel samples by sample index n, at timestamps n << rate_step."""
        end = min(segment.end if segment.end is not None else self.cycles, self.cycles)
        cycles = segment.cycle(np.arange(len(samples)) << rate_step, channel)
        inside = cycles < end
        self.i[cycles[inside]] = np.real(samples[inside]).astype(int)
        self.q[cycles[inside]] = np.imag(samples[inside]).astype(int)

    def place_lane(self, lane):
        for entry in lane.entries:
            stop = min(entry.cycle + len(entry.bits), self.cycles)
            self.desc[entry.cycle:stop] = entry.bits[:stop - entry.cycle]

    def lines(self):
        words = (self.desc << 21) | (self.frame << 20) | ((self.i & 0x3FF) << 10) | (self.q & 0x3FF)
        return [f"{word:06x}" for word in words]


# FRONT-END RULES

def received_descriptors(desc, frame, resets):
    """Descriptors that the lane's rules deliver, as (last cycle, word, crc ok).

    resets holds the cycles at which smp_rst_n asserts. After each the
    deserializer waits for the first frame pulse and then for 65 low bits,
    and it does the same after every CRC failure.
    """
    received = []
    resets = sorted(resets)
    hunting = True
    waiting_pulse = True
    zeros = 0
    bits = None
    for cycle in range(len(desc)):
        if resets and cycle >= resets[0]:
            resets.pop(0)
            waiting_pulse, hunting, zeros, bits = True, True, 0, None
        if waiting_pulse:
            if frame[cycle]:
                waiting_pulse = False
            else:
                continue
        bit = int(desc[cycle])
        if bits is not None:
            bits.append(bit)
            if len(bits) == 64:
                word = int("".join(map(str, bits)), 2)
                good = coding.unpack_descriptor(word)["crc_ok"]
                received.append((cycle, word, good))
                bits = None
                if not good:
                    hunting, zeros = True, 0
            continue
        if hunting:
            zeros = zeros + 1 if bit == 0 else 0
            if zeros >= IDLE_BEFORE_FIRST:
                hunting = False
            continue
        if bit:
            bits = []
    return received
