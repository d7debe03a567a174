import numpy as np

from . import bus, coding, receiver
from .coding import QPSK, QAM16, QAM64
from .scenario import (ABORTED, DECODED, DETECT_THRESHOLD, DROPPED, EQ_STEP, FLAGS, FLUSHED, LATE,
                       LOST, NOT_FOUND, PARTITION_SLOTS, PATTERN_SEQUENCES, TOP_PREAMBLE_LENGTH,
                       Case, partition_of, partition_register, pattern_codes, tap_address)
from .transmitter import Profile

ID_VALUE = 0x42525801
REGISTER_ID = 0x0000
REGISTER_STATUS = 0x0001
REGISTER_CRC_ERRORS = 0x0003
REGISTER_MALFORMED = 0x0004
REGISTER_QUEUE_OVERFLOWS = 0x0005
REGISTER_LATE_COUNT = 0x0006
REGISTER_FRAME_ERRORS = 0x0007
REGISTER_RATE_STEP = 0x0008
REGISTER_BURSTS = 0x0030
ECHO = 0.1  # -20 dB, one symbol late
FIRST_SPI = 24


def profile(number, length, seed):
    return Profile(pattern_codes(PATTERN_SEQUENCES[number]), length, seed)


class Tags:
    def __init__(self):
        self.next = [1] * 8

    def __call__(self, channel):
        tag = self.next[channel]
        self.next[channel] += 1
        return tag


def open_case(name, seed, profiles, rate_steps=None, first=FIRST_SPI):
    """Dummy read, ID and status checks, rate steps and profiles. Returns the case and the
    cycle from which descriptors may be sent."""
    case = Case(name, seed, 0)
    case.tags = Tags()
    case.after_core_reset(first)
    case.script.read(REGISTER_ID, ID_VALUE)
    case.script.read(REGISTER_STATUS, 0xC, 0xC)
    ready = 0
    for channel, step in (rate_steps or {}).items():
        ready = case.set_rate_step(channel, step)
    for number, settings in profiles.items():
        ready = max(ready, case.set_profile(number, settings))
    return case, ready


def load_entries(case, entries, not_before=0):
    ready = not_before
    for partition, modem in entries:
        ready = case.load_entry(partition, modem, not_before=not_before)
    return ready


def timestamp_after(case, cycle, step=0, segment=-1):
    """First timestamp, a multiple of 2^step, whose frame starts after the cycle."""
    first = case.segments[segment].timestamp(cycle) + 1
    return -(-first // (1 << step)) << step


def burst_samples(case, burst):
    return 2 * (case.profiles[burst.profile].length + burst.length)


def next_start(case, burst, gap_symbols=4):
    return burst.start + ((burst_samples(case, burst) + 2 * gap_symbols) << burst.rate_step)


def read_counters(case, expected, not_before):
    for address, value in expected:
        case.script.read(address, value, 0xFFFF, not_before)


def burst_counts(case):
    counts = [0] * 8
    for burst in case.bursts:
        if case.outcomes[burst] in (DECODED, LATE, ABORTED, NOT_FOUND):
            counts[burst.channel] += 1
    return counts


def read_burst_counters(case, not_before, channels=range(8)):
    counts = burst_counts(case)
    read_counters(case, [(REGISTER_BURSTS + channel, counts[channel]) for channel in channels],
                  not_before)


def end_reads_cycle(case):
    return case.drain_cycle() - bus.cycles_of_us(20)


# RUNS

def modulations():
    profiles = {0: profile(0, 64, 0x7FFF), 1: profile(1, 48, 0x1D2B),
                2: profile(2, 40, 0x0001), 3: profile(3, 56, 0x5A5A)}
    case, ready = open_case("modulations", 101, profiles)
    echoes = {0: (5, ECHO), 1: (6, -ECHO)}
    loaded = load_entries(case, [(0, 5), (0, 6)])

    plan = [
        (0, [(QPSK, 0, 120), (QAM16, 1, 200), (QAM64, 2, 300), (QAM64, 3, 160), (QPSK, 1, 90)]),
        (1, [(QAM64, 3, 260), (QPSK, 2, 150), (QAM16, 0, 180), (QAM64, 1, 220), (QAM16, 3, 60)]),
    ]
    start = timestamp_after(case, loaded) + 16
    for channel, bursts in plan:
        modem, echo = echoes[channel]
        timestamp = start + 24 * channel
        for modulation, number, length in bursts:
            burst = case.new_burst(channel, modem, timestamp, length, modulation, number,
                                   case.tags(channel), echo=echo)
            case.send(burst, ready)
            timestamp = next_start(case, burst, gap_symbols=6)

    read_burst_counters(case, end_reads_cycle(case), channels=(0, 1))
    case.finish()
    return case


def send_in_order(case, bursts, ready, lookahead=None):
    """Descriptors in the order of their starts. With a lookahead in frames none goes out
    earlier than that before its start, so the lane runs at the rate the bursts need."""
    for burst in sorted(bursts, key=lambda burst: (burst.start, burst.channel)):
        not_before = ready
        if lookahead is not None:
            lead = lookahead << burst.rate_step
            not_before = max(ready, case.segments[burst.segment].cycle(burst.start - lead))
        case.send(burst, not_before)


def workload():
    profiles = {0: profile(0, 32, 0x2F1D), 1: profile(1, 64, 0x4A6B)}
    case, ready = open_case("workload", 1, profiles)
    short_loaded = load_entries(case, [(partition, 1) for partition in range(4)])
    load_entries(case, [(partition, 2) for partition in range(4)])

    # back-to-back bursts of 32 preamble and 1 payload symbols
    short_count = 16
    first = timestamp_after(case, short_loaded) + 8
    bursts = []
    for channel in range(8):
        offset = (channel % 6) - 3
        for index in range(short_count):
            start = first + 66 * index
            bursts.append(case.new_burst(channel, 1, start, 1, QAM64, 0, case.tags(channel),
                                         offset=offset, fraction=0.0))

    # the longest bursts, aligned on every channel
    long_start = first + 66 * short_count + 16
    for channel in range(8):
        echo = ECHO if channel % 2 == 0 else -ECHO
        bursts.append(case.new_burst(channel, 2, long_start, 4095, QAM64, 1, case.tags(channel),
                                     echo=echo))
    send_in_order(case, bursts, ready, lookahead=128 + 256)

    # error counters once every descriptor is in, burst counters at the end
    last_descriptor = max(burst.descriptor_cycle for burst in bursts) + bus.DESCRIPTOR_CYCLES
    read_counters(case, [(REGISTER_CRC_ERRORS, 0), (REGISTER_MALFORMED, 0),
                         (REGISTER_QUEUE_OVERFLOWS, 0), (REGISTER_LATE_COUNT, 0),
                         (REGISTER_FRAME_ERRORS, 0)], last_descriptor + bus.cycles_of_us(20))
    read_burst_counters(case, end_reads_cycle(case))
    case.finish()
    return case


def rates():
    steps = {5: 5, 1: 1, 2: 2, 3: 3, 4: 4, 6: 1}
    profiles = {1: profile(1, 32, 0x0F0F), 0: profile(0, 64, 0x3A17)}
    case = Case("rates", 202, 0)
    case.tags = Tags()
    case.after_core_reset(FIRST_SPI)
    case.script.read(REGISTER_ID, ID_VALUE)

    # the slowest channel first, since its descriptor leads its start by 400 us
    ready = case.set_rate_step(5, 5, register=7)
    ready = max(ready, case.set_profile(1, profiles[1]))
    slowest = case.new_burst(5, 3, 0, 1, QPSK, 1, case.tags(5), fraction=0.0, echo=-ECHO)
    slowest.start = timestamp_after(case, ready + bus.DESCRIPTOR_CYCLES, 5) + (2 * 64 << 5)
    case.send(slowest, ready)
    case.script.read(REGISTER_RATE_STEP + 5, 5, 0x7)

    for channel, step in steps.items():
        if channel != 5:
            ready = max(ready, case.set_rate_step(channel, step))
    ready = max(ready, case.set_profile(0, profiles[0]))
    loaded = load_entries(case, [(partition, 3) for partition in range(4)])

    # each channel carries bursts for about 400 us at its own rate
    plans = {
        0: [(QAM64, 300), (QAM16, 400), (QPSK, 250), (QAM64, 600)],
        1: [(QAM64, 200), (QPSK, 150), (QAM16, 300)],
        2: [(QAM16, 150), (QAM64, 200)],
        3: [(QAM64, 60), (QPSK, 40)],
        4: [(QAM16, 40)],
        6: [(QAM16, 250), (QAM64, 300)],
        7: [(QPSK, 300), (QAM64, 500), (QAM16, 350), (QAM64, 400)],
    }
    bursts = []
    for channel, plan in plans.items():
        step = case.rate_steps[channel]
        echo = ECHO if partition_of(channel) % 2 == 0 else -ECHO
        lead = bus.SLOTS * (2 * bus.LEAD_SYMBOLS << step) + 2 * bus.DESCRIPTOR_CYCLES
        start = timestamp_after(case, max(loaded, ready + lead), step) + (8 << step)
        for modulation, length in plan:
            burst = case.new_burst(channel, 3, start, length, modulation, 0, case.tags(channel),
                                   echo=echo)
            bursts.append(burst)
            start = next_start(case, burst, gap_symbols=5)
    send_in_order(case, bursts, ready)

    read_burst_counters(case, end_reads_cycle(case))
    case.finish()
    return case


def descriptors():
    profiles = {0: profile(2, 40, 0x6B35), 1: profile(3, 32, 0x0413)}
    case, ready = open_case("descriptors", 303, profiles)
    loaded = load_entries(case, [(0, 7), (1, 7), (2, 7), (3, 7)])
    now = timestamp_after(case, loaded)

    # a descriptor whose start has already passed
    late = case.new_burst(2, 7, now - 300, 50, QAM16, 0, case.tags(2), transmitted=False,
                          outcome=LATE)
    case.send(late, loaded, lead=False)

    # far ahead on one channel, then near ones on others, which must not wait behind it
    far = case.new_burst(5, 7, now + 2200, 120, QAM64, 0, case.tags(5), echo=ECHO)
    case.send(far, loaded + bus.SPI_SPACING)
    near = []
    start = now + 300
    for channel, modulation in ((0, QAM64), (1, QAM16), (2, QPSK)):
        burst = case.new_burst(channel, 7, start + 6 * channel, 150, modulation, 0,
                               case.tags(channel), echo=-ECHO)
        case.send(burst, far.descriptor_cycle + bus.DESCRIPTOR_CYCLES)
        near.append(burst)

    # a corrupted descriptor, one lost behind it, then framing found again
    cycle = near[-1].descriptor_cycle + bus.DESCRIPTOR_CYCLES + 200
    corrupted = case.new_burst(0, 7, near[0].start + 600, 80, QAM64, 0, case.tags(0),
                               transmitted=False, outcome=DROPPED)
    word = case.descriptor_word(corrupted) ^ (1 << 40)
    case.send(corrupted, cycle, word=word, framed=True)
    lost = case.new_burst(0, 7, near[0].start + 600, 80, QAM64, 0, case.tags(0),
                          outcome=DROPPED)
    case.send(lost, corrupted.descriptor_cycle + bus.DESCRIPTOR_CYCLES, framed=False)
    found = case.new_burst(1, 7, near[1].start + 500, 90, QAM64, 0, case.tags(1), echo=-ECHO)
    case.send(found, lost.descriptor_cycle + 2 * bus.DESCRIPTOR_CYCLES + 8)
    crc_only = case.new_burst(1, 7, found.start + 500, 60, QPSK, 0, case.tags(1),
                              transmitted=False, outcome=DROPPED)
    case.send(crc_only, found.descriptor_cycle + bus.DESCRIPTOR_CYCLES + 100,
              word=case.descriptor_word(crc_only) ^ 0x01)

    # malformed descriptors with good CRCs, framing kept
    gap_after = crc_only.descriptor_cycle + 2 * bus.DESCRIPTOR_CYCLES + 8
    zero_length = coding.pack_descriptor(0, 7, near[0].start + 900, 0, QAM16, 0, 200)
    reserved = coding.pack_descriptor(3, 7, near[2].start + 900, 20, 3, 0, 201)
    first = case.send_word(zero_length, gap_after)
    case.send_word(reserved, first + bus.DESCRIPTOR_CYCLES, at=first + bus.DESCRIPTOR_CYCLES)
    kept = case.new_burst(2, 7, near[2].start + 700, 70, QAM64, 0, case.tags(2), echo=-ECHO)
    case.send(kept, first + 2 * bus.DESCRIPTOR_CYCLES, at=first + 2 * bus.DESCRIPTOR_CYCLES)

    # one channel beyond its queue: three in the partition, 32 queued, three dropped
    flood_start = timestamp_after(case, kept.descriptor_cycle) + 1000
    cycle = kept.descriptor_cycle + bus.DESCRIPTOR_CYCLES
    for index in range(38):
        outcome = DECODED if index < 35 else DROPPED
        transmitted = index < 35 and index % 7 != 3
        if not transmitted and outcome == DECODED:
            outcome = NOT_FOUND
        burst = case.new_burst(7, 7, flood_start + 66 * index, 1, QPSK, 1, case.tags(7),
                               offset=-1, fraction=0.0, transmitted=transmitted, outcome=outcome)
        case.send(burst, cycle, at=cycle)
        cycle += bus.DESCRIPTOR_CYCLES

    reads = end_reads_cycle(case)
    read_counters(case, [(REGISTER_CRC_ERRORS, 2), (REGISTER_MALFORMED, 2),
                         (REGISTER_QUEUE_OVERFLOWS, 3), (REGISTER_LATE_COUNT, 1),
                         (REGISTER_FRAME_ERRORS, 0)], reads)
    read_burst_counters(case, reads)
    case.finish()
    return case


def finished_by(case, burst):
    start = case.equalizer_window(burst, (0, 0))
    return case.end_window(burst, start)


def frames_of_us(us):
    return bus.cycles_of_us(us) // bus.SLOTS


def tap_value(entry, tap):
    real = (entry[tap] >> 16) & 0xFFFF
    return (real - ((real & 0x8000) << 1)) / receiver.TAP_ONE


def spi_taps():
    profiles = {0: profile(1, 64, 0x1357)}
    case, ready = open_case("spi_taps", 404, profiles)
    partition, modem = 1, 9
    loaded = load_entries(case, [(partition, modem)])
    echoes = {2: 0.14, 3: -0.14}
    tap4 = tap_address(partition, modem, 4)
    tap3 = tap_address(partition, modem, 3)
    checks = []

    # a long burst on one channel, an SPI write and reads of its entry in its middle,
    # and a shorter burst of the same modem on the other channel inside it
    first = case.new_burst(2, modem, timestamp_after(case, loaded) + 16, 900, QAM16, 0,
                           case.tags(2), echo=echoes[2])
    case.send(first, ready)
    written = case.script.write(tap4, 0x1C000000, case.ready_cycle(first) + bus.cycles_of_us(30))
    case.entry_event(partition, modem, written + bus.SPI_WRITE_DONE, ("tap", 4, 0x1C000000))
    case.script.read(tap4, 0x1C000000)
    case.script.read(tap3, 0x40000000)
    inner = case.new_burst(3, modem, case.segments[0].timestamp(written) + frames_of_us(20), 400,
                           QAM16, 0, case.tags(3), echo=echoes[3])
    case.send(inner, ready)
    inner_done, first_done = finished_by(case, inner), finished_by(case, first)
    if inner_done[1] + bus.cycles_of_us(20) > first_done[0]:
        raise ValueError("spi_taps: the inner burst does not end clearly first")
    case.script.read(tap4, 0x00000000, 0xF0000000, inner_done[1] + bus.cycles_of_us(5))
    checks.append((inner, 0.03, 0.22))
    case.script.read(tap4, 0xF0000000, 0xF0000000, first_done[1] + bus.cycles_of_us(5))
    checks.append((first, -0.22, -0.03))

    # the same with the channels swapped
    outer = case.new_burst(3, modem, case.segments[0].timestamp(first_done[1]) + frames_of_us(15),
                           800, QPSK, 0, case.tags(3), echo=echoes[3])
    case.send(outer, ready)
    short = case.new_burst(2, modem, outer.start + frames_of_us(40), 250, QAM16, 0, case.tags(2),
                           echo=echoes[2])
    case.send(short, ready)
    short_done, outer_done = finished_by(case, short), finished_by(case, outer)
    if short_done[1] + bus.cycles_of_us(20) > outer_done[0]:
        raise ValueError("spi_taps: the short burst does not end clearly first")
    case.script.read(tap4, 0xF0000000, 0xF0000000, short_done[1] + bus.cycles_of_us(5))
    checks.append((short, -0.22, -0.03))
    case.script.read(tap4, 0x00000000, 0xF0000000, outer_done[1] + bus.cycles_of_us(5))
    checks.append((outer, 0.03, 0.22))
    case.script.read(tap3, 0x00000000, 0x80000000)

    case.finish()
    for burst, low, high in checks:
        value = tap_value(burst.decoded.taps, 4)
        if not low <= value <= high:
            raise ValueError(f"spi_taps: tap 4 of channel {burst.channel} tag {burst.tag} "
                             f"adapts to {value:.3f}, outside {low} to {high}")
    return case


def configure(case, rate_steps, profiles, entries, not_before=0):
    """Rate steps, profiles and tap entries. Returns the cycles from which descriptors may be
    sent and from which bursts may be equalized."""
    ready = not_before
    for channel, step in rate_steps.items():
        ready = max(ready, case.set_rate_step(channel, step, not_before))
    for number, settings in profiles.items():
        ready = max(ready, case.set_profile(number, settings, not_before))
    return ready, load_entries(case, entries, not_before)


def lose_at_core_reset(case, reset):
    """Bursts still open at a core reset are lost without a status segment."""
    for burst in case.bursts:
        if case.outcomes[burst] != DECODED or burst.descriptor_cycle >= reset:
            continue
        low, high = finished_by(case, burst)
        if high + bus.cycles_of_us(15) < reset:
            continue
        if low <= reset:
            raise ValueError(f"{case.name}: channel {burst.channel} tag {burst.tag} may or may "
                             f"not finish before the core reset at {reset}")
        case.outcomes[burst] = LOST


def plan_traffic(case, plan, first_start, modem, profile_number):
    """Bursts of each channel one after another from a timestamp on."""
    bursts = []
    for channel, (offset, items) in plan.items():
        step = case.rate_steps[channel]
        start = -(-(first_start + offset) // (1 << step)) << step
        for modulation, length in items:
            echo = ECHO if channel % 2 else -ECHO
            burst = case.new_burst(channel, modem, start, length, modulation, profile_number,
                                   case.tags(channel), echo=echo)
            bursts.append(burst)
            start = next_start(case, burst, gap_symbols=5)
    return bursts


def traffic(case, plan, first_start, ready, modem, profile_number):
    bursts = plan_traffic(case, plan, first_start, modem, profile_number)
    send_in_order(case, bursts, ready)
    return bursts


def core_reset():
    rate_steps = {1: 1}
    profiles = {0: profile(0, 48, 0x2222)}
    entries = [(0, 4)]
    case = Case("core_reset", 505, 0)
    case.tags = Tags()
    case.after_core_reset(FIRST_SPI)
    case.script.read(REGISTER_ID, ID_VALUE)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    plan = {0: (0, [(QAM64, 150), (QAM16, 300)]), 1: (12, [(QAM64, 30), (QPSK, 100)])}
    bursts = traffic(case, plan, timestamp_after(case, loaded) + 8, ready, 4, 0)

    # alone in mid-burst, with a descriptor ending inside the reset and an SPI write in the
    # first cycle after it
    reset = case.segments[0].cycle(bursts[1].start + 300)
    cut = case.new_burst(0, 4, bursts[1].start + 2000, 40, QPSK, 0, case.tags(0),
                         transmitted=False, outcome=DROPPED)
    case.send(cut, 0, at=reset + bus.RESET_CYCLES // 2 - bus.DESCRIPTOR_CYCLES + 1)
    lose_at_core_reset(case, reset)
    after = case.core_reset(reset)
    case.script.spi_free = after
    case.script.write(TOP_PREAMBLE_LENGTH, 40, after, ignored=True)
    case.script.dummy_read()
    case.script.read(TOP_PREAMBLE_LENGTH, 64)
    case.script.read(REGISTER_RATE_STEP + 1, 0)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    bursts = traffic(case, plan, timestamp_after(case, loaded) + 8, ready, 4, 0)

    # alone in the middle of an SPI write, which must not take effect
    reset = case.segments[0].cycle(bursts[1].start + 350)
    case.script.write(REGISTER_RATE_STEP + 7, 3, reset - 60, ignored=True)
    lose_at_core_reset(case, reset)
    after = case.core_reset(reset)
    case.after_core_reset(after)
    case.script.read(REGISTER_RATE_STEP + 7, 0)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    last_reset = reset
    plan = {0: (0, [(QAM64, 200)]), 1: (12, [(QAM16, 120)])}
    traffic(case, plan, timestamp_after(case, loaded) + 8, ready, 4, 0)

    counts = [0] * 8
    for burst in case.bursts:
        if burst.descriptor_cycle > last_reset and case.outcomes[burst] == DECODED:
            counts[burst.channel] += 1
    read_counters(case, [(REGISTER_BURSTS, counts[0]), (REGISTER_BURSTS + 1, counts[1]),
                         (REGISTER_CRC_ERRORS, 0), (REGISTER_LATE_COUNT, 0)],
                  end_reads_cycle(case))
    case.finish()
    return case


def open_window(case, burst):
    """Cycles between which a burst can end and free its partition slot."""
    outcome = case.outcomes[burst]
    if outcome == DECODED:
        return finished_by(case, burst)
    if outcome == NOT_FOUND:
        return case.ready_cycle(burst), case.equalizer_window(burst, (0, 0))[1]
    raise ValueError(f"{case.name}: no end window for a {outcome} burst")


def abort_at_smp_reset(case, reset):
    """Descriptors still open at an smp reset: the oldest three of a channel are in its
    partition and end aborted, the others are still in the top's queue and are flushed."""
    for channel in range(8):
        accepted = sorted((burst for burst in case.bursts if burst.channel == channel
                           and case.outcomes[burst] in FLAGS
                           and burst.descriptor_cycle < reset),
                          key=lambda burst: burst.descriptor_cycle)
        still_open = []
        for burst in accepted:
            if burst.descriptor_cycle + bus.DESCRIPTOR_CYCLES + bus.cycles_of_us(5) > reset:
                raise ValueError(f"{case.name}: descriptor of tag {burst.tag} too close to the reset")
            low, high = open_window(case, burst)
            if high + bus.cycles_of_us(15) < reset:
                continue
            if low <= reset:
                raise ValueError(f"{case.name}: channel {burst.channel} tag {burst.tag} may or may "
                                 f"not finish before the smp reset at {reset}")
            still_open.append(burst)
        for position, burst in enumerate(still_open):
            case.outcomes[burst] = ABORTED if position < PARTITION_SLOTS else FLUSHED
            if case.sample_cycle(burst, burst.first_sample) >= reset:
                burst.transmitted = False


FAR_AHEAD_FRAMES = 600_000


def smp_reset():
    rate_steps = {1: 1}
    profiles = {0: profile(2, 48, 0x0BAD)}
    entries = [(0, 4), (1, 4)]
    case = Case("smp_reset", 606, 0)
    case.tags = Tags()
    case.after_core_reset(FIRST_SPI)
    case.script.read(REGISTER_ID, ID_VALUE)
    ready, loaded = configure(case, rate_steps, profiles, entries)

    # finished and in-flight bursts when the reset comes
    first = timestamp_after(case, loaded) + 8
    plan = {0: (0, [(QAM64, 120), (QAM16, 700)]), 1: (10, [(QAM16, 300)]),
            2: (20, [(QPSK, 150), (QAM64, 300)])}
    bursts = plan_traffic(case, plan, first, 4, 0)
    in_flight = bursts[1]
    reset_timestamp = in_flight.start + 600

    # five more on channel 0, far beyond the new timebase's starts: two fill its partition
    # and three stay in the top's queue
    start = reset_timestamp + 1200
    for modulation, length in ((QAM64, 200), (QAM16, 100), (QPSK, 80), (QAM64, 60), (QAM16, 40)):
        burst = case.new_burst(0, 4, start, length, modulation, 0, case.tags(0))
        bursts.append(burst)
        start = next_start(case, burst, gap_symbols=5)

    # one on channel 1 whose start lies more than 2^19 frames ahead, still within the window
    # of 2^23 frames in which starts count as future, so it waits in the partition until the reset
    far = case.new_burst(1, 4, (reset_timestamp + FAR_AHEAD_FRAMES) & ~1, 20, QPSK, 0,
                         case.tags(1), transmitted=False)
    bursts.append(far)
    send_in_order(case, bursts, ready)
    reset = case.segments[0].cycle(reset_timestamp, 3)

    # a descriptor cut by the reset, whose tail runs on until the first frame pulse
    cut = case.new_burst(2, 4, start + 400, 30, QPSK, 0, case.tags(2), transmitted=False,
                         outcome=DROPPED)
    case.send(cut, 0, at=reset - 30, framed=False)
    abort_at_smp_reset(case, reset)
    flushed = [burst for burst in bursts if case.outcomes[burst] == FLUSHED]
    cut_short = [burst for burst in bursts if case.outcomes[burst] == ABORTED and burst.transmitted]
    if len(flushed) != 3 or len(cut_short) != 3 or case.outcomes[far] != ABORTED:
        raise ValueError("smp_reset: the reset does not meet the bursts as planned")
    case.smp_reset(reset)

    # the new timebase
    case.script.read(REGISTER_STATUS, 0xC, 0xC, reset + bus.cycles_of_us(3))
    plan = {0: (0, [(QAM64, 150)]), 1: (10, [(QAM64, 80)]), 2: (20, [(QAM16, 120)])}
    first = timestamp_after(case, case.segments[-1].first_pulse) + 300
    traffic(case, plan, first, 0, 4, 0)

    read_burst_counters(case, end_reads_cycle(case), channels=(0, 1, 2))
    case.finish()
    return case


def resets():
    rate_steps = {1: 1}
    profiles = {0: profile(3, 40, 0x4C4C)}
    entries = [(0, 2)]
    case = Case("resets", 707, 0)
    case.tags = Tags()
    case.after_core_reset(FIRST_SPI)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    plan = {0: (0, [(QAM64, 100), (QAM16, 250)]), 1: (6, [(QAM64, 20), (QPSK, 150)])}

    def both(reset):
        lose_at_core_reset(case, reset)
        after = case.core_reset(reset)
        case.smp_reset(reset)
        return after

    # in mid-burst and mid-descriptor
    bursts = traffic(case, plan, timestamp_after(case, loaded) + 64, ready, 2, 0)
    reset = case.segments[-1].cycle(bursts[1].start + 450, 1)
    cut = case.new_burst(0, 2, bursts[1].start + 1200, 30, QPSK, 0, case.tags(0),
                         transmitted=False, outcome=DROPPED)
    case.send(cut, 0, at=reset - 40, framed=False)
    after = both(reset)

    # in the middle of an SPI write, which must not take effect
    case.after_core_reset(after)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    bursts = traffic(case, plan, timestamp_after(case, max(loaded, case.segments[-1].first_pulse)
                                                  + bus.cycles_of_us(1)) + 64, ready, 2, 0)
    reset = case.segments[-1].cycle(bursts[1].start + 450, 4)
    case.script.write(REGISTER_RATE_STEP + 6, 2, reset - 70, ignored=True)
    after = both(reset)

    # again 3 us after the release, while the lane is still idle
    case.after_core_reset(after)
    after = both(after + bus.cycles_of_us(3) + 8)

    # right after a descriptor has crossed
    case.after_core_reset(after)
    case.script.read(REGISTER_RATE_STEP + 6, 0)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    start = timestamp_after(case, loaded) + 400
    waiting = case.new_burst(0, 2, start, 100, QAM16, 0, case.tags(0), transmitted=False)
    case.send(waiting, loaded)
    reset = waiting.descriptor_cycle + bus.DESCRIPTOR_CYCLES + 5
    reset += (3 - (reset - case.segments[-1].first_pulse)) % bus.SLOTS
    after = both(reset)

    case.after_core_reset(after)
    ready, loaded = configure(case, rate_steps, profiles, entries)
    bursts = traffic(case, plan, timestamp_after(case, max(loaded, case.segments[-1].first_pulse)
                                                  + bus.cycles_of_us(1)) + 64, ready, 2, 0)
    read_counters(case, [(REGISTER_BURSTS, 2), (REGISTER_BURSTS + 1, 2),
                         (REGISTER_RATE_STEP + 1, 1)], end_reads_cycle(case))
    case.finish()
    return case


BIST_ALLOWANCE_US = 700
BIST_HELD_END = -4  # sample cycles from bist_en rising to the held descriptor's last bit
BIST_KEPT_LEAD = 1000  # frames from the held descriptor to its start, inside the run
BIST_ARRIVAL_US = 50
BIST_LOSS_US = (50, 100, 150)  # the descriptors lost at the full crossing FIFO, into the run
BIST_LOSSES = (5, 7, 1)  # their channels
BIST_COUNT_NS = 75  # a loss is counted in QUEUE_OVERFLOWS within 75 ns of its last bit
BIST_READ_MARGIN_NS = 25
SPI_LAST_BIT_NS = 47.5 * 40  # from the start of a transaction to its last rising spi_sclk edge
BIST_DRAIN_US = 20
REGISTER_DEMOD_STATUS = 0x802


def bist():
    profiles = {0: profile(0, 64, 0x7FFF)}
    case, ready = open_case("bist", 808, profiles)
    loaded = load_entries(case, [(0, 1)])
    burst = case.new_burst(0, 1, timestamp_after(case, loaded) + 8, 200, QAM64, 0, case.tags(0),
                           echo=ECHO)
    case.send(burst, ready)

    begin = finished_by(case, burst)[1] + bus.cycles_of_us(20)
    case.script.add(begin - 1, "expect_bist 0 0")
    case.script.add(begin, "bist_en 1")

    # Descriptors at the start of the run: one in the queue's intake register as the memories are
    # taken, two that arrive during the run and wait in the crossing FIFO, and one that finds the
    # FIFO full. The kept ones enter the queue after the run, when their windows have opened.
    held_end = begin + BIST_HELD_END
    start = case.segments[-1].timestamp(held_end) + BIST_KEPT_LEAD
    held = case.new_burst(3, 2, start, 40, QPSK, 0, case.tags(3), transmitted=False, outcome=LATE)
    case.send(held, 0, at=held_end - bus.DESCRIPTOR_CYCLES + 1)
    cycle = begin + bus.cycles_of_us(BIST_ARRIVAL_US)
    for channel in (4, 6):
        waiting = case.new_burst(channel, 2, start + 8 * channel, 40, QPSK, 0, case.tags(channel),
                                 transmitted=False, outcome=LATE)
        case.send(waiting, cycle, at=cycle)
        cycle += bus.DESCRIPTOR_CYCLES

    # Every later descriptor of the run finds the FIFO full and is lost, and it is counted in
    # QUEUE_OVERFLOWS within 75 ns of its last bit. A read is carried out after its last bit, so
    # each read ends just after that bound and must see the count.
    for count, (us, channel) in enumerate(zip(BIST_LOSS_US, BIST_LOSSES), 1):
        at = max(cycle, begin + bus.cycles_of_us(us))
        last_bit = at + bus.DESCRIPTOR_CYCLES - 1
        lost = case.new_burst(channel, 2, case.segments[-1].timestamp(last_bit) + BIST_KEPT_LEAD,
                              40, QPSK, 0, case.tags(channel), transmitted=False, outcome=DROPPED)
        case.send(lost, at, at=at)
        cycle = at + bus.DESCRIPTOR_CYCLES
        read = last_bit + int(np.ceil((BIST_COUNT_NS + BIST_READ_MARGIN_NS - SPI_LAST_BIT_NS)
                                      / bus.SMP_PERIOD_NS))
        if case.script.read(REGISTER_QUEUE_OVERFLOWS, count, 0xFFFF, read) != read:
            raise ValueError("bist: the read after a lost descriptor cannot start on its cycle")
    losses = len(BIST_LOSS_US)

    done = begin + bus.cycles_of_us(BIST_ALLOWANCE_US)
    case.script.add(done, "expect_bist 1 0")
    case.script.read(REGISTER_STATUS, 0x1, 0x3, done)
    for partition in range(4):
        case.script.read(0x4000 + 0x1000 * partition + REGISTER_DEMOD_STATUS, 0x1, 0x3)
    release = case.script.spi_free
    case.script.add(release, "bist_en 0")
    case.script.read(REGISTER_ID, ID_VALUE, not_before=release + 8)
    read_counters(case, [(REGISTER_CRC_ERRORS, 0), (REGISTER_MALFORMED, 0),
                         (REGISTER_QUEUE_OVERFLOWS, losses), (REGISTER_LATE_COUNT, 3)],
                  case.script.spi_free)
    cleared = case.script.write(REGISTER_QUEUE_OVERFLOWS, 0) + bus.SPI_WRITE_DONE
    read_counters(case, [(REGISTER_QUEUE_OVERFLOWS, 0)], cleared)
    case.finish(end=release + bus.cycles_of_us(BIST_DRAIN_US))
    return case


EQ_STEP_RESET = 0x74
FROZEN_STEPS = 0xFF
LATE_FIRST_PULSE = 200
EARLY_DESCRIPTOR_CYCLE = 100
WEAK = (40, 50)  # input LSB, below the gain's exponent 8
SPI_TAP_VALUE = 0x1C000000
SPOKEN_SYMBOLS = 8
LEAD_OUT = (0, 0, 1, 1, 0, 0, 1, 1)  # sent bits of the last four symbols before the silence


def fall_silent(case, burst):
    """Silence after the first symbols. The last four symbols before it alternate between
    -(1+j) and +(1+j), so that the taps' first updates in the silence take the equalizer's output
    to exactly -1 in both axes at the second silent symbol, next to the slicer's zero threshold."""
    burst.silent_from = SPOKEN_SYMBOLS
    end = 2 * SPOKEN_SYMBOLS
    lfsr = coding.lfsr_sequence(case.profiles[burst.profile].seed, end)
    burst.data[end - len(LEAD_OUT):end] = np.array(LEAD_OUT, dtype=np.uint8) ^ lfsr[end - len(LEAD_OUT):]


def pattern_of_words(words):
    """Two-bit codes of the 64 preamble symbols, from the four PREAMBLE words."""
    return [(word >> (30 - 2 * k)) & 3 for word in words for k in range(16)]


# A pattern from outside the model's periodic set, whose half sums at a whole sample take in its
# neighbours unevenly.
UNEVEN_PATTERN_WORDS = (0x2A6F5366, 0x9CE3F2B8, 0x456B5B14, 0x0E6AB628)
HALF_SAMPLE_AMPLITUDE = (140, 160)


def check_silence(case, burst):
    sliced = coding.randomize(burst.data, case.profiles[burst.profile].seed)
    second = sliced[2 * SPOKEN_SYMBOLS + 2:2 * SPOKEN_SYMBOLS + 4]
    if list(second) != [0, 0]:
        raise ValueError(f"edges: channel {burst.channel} tag {burst.tag} slices its second silent "
                         f"symbol to bits {list(second)}, not below zero")


def edges():
    profiles = {0: profile(0, 64, 0x3C5A)}
    case = Case("edges", 909, 0, first_pulse=LATE_FIRST_PULSE)
    case.tags = Tags()
    case.quiet_channels = {0, 2, 4, 6}

    # a good descriptor between the release of smp_rst_n and the first frame pulse
    early = coding.pack_descriptor(3, 1, 0xFFFF00, 10, QPSK, 0, 250)
    case.lane.place_at(bus.descriptor_bits(early), EARLY_DESCRIPTOR_CYCLE, "before the first pulse")

    case.after_core_reset(FIRST_SPI)
    case.script.read(REGISTER_ID, ID_VALUE)
    case.script.read(REGISTER_STATUS, 0xC, 0xC)

    # EQ_STEP from reset, then steps that hold every tap at its seed
    for partition in range(4):
        case.script.read(partition_register(partition, EQ_STEP), EQ_STEP_RESET, 0xFF)
    ready = 0
    for partition in range(4):
        ready = case.set_eq_step(partition, FROZEN_STEPS)
        case.script.read(partition_register(partition, EQ_STEP), FROZEN_STEPS, 0xFF)
    ready = max(ready, case.set_profile(0, profiles[0]))
    loaded = load_entries(case, [(partition, 1) for partition in range(4)] + [(0, 2)])
    first = timestamp_after(case, loaded) + 16

    # Silent payloads at the window's edges: with the taps held and no noise, the equalizer gives
    # exactly zero, which the slicer must take to the upper level.
    silent = {}
    for channel, offset in ((0, 3), (2, -4), (4, 3), (6, -4)):
        burst = case.new_burst(channel, 1, first + 3 * channel, 48, QPSK, 0, case.tags(channel),
                               offset=offset, fraction=0.0)
        fall_silent(case, burst)
        case.send(burst, ready)
        silent[channel] = burst

    # weak bursts on partition 0, one on an entry that an SPI write changes in its middle
    weak = case.new_burst(0, 2, next_start(case, silent[0], gap_symbols=6), 300, QAM16, 0,
                          case.tags(0), amplitude=WEAK, frequency=(1300, 1500))
    case.send(weak, ready)
    tap4 = tap_address(0, 2, 4)
    written = case.script.write(tap4, SPI_TAP_VALUE, case.ready_cycle(weak) + bus.cycles_of_us(30))
    case.entry_event(0, 2, written + bus.SPI_WRITE_DONE, ("tap", 4, SPI_TAP_VALUE))
    case.script.read(tap4, 0x00000000, 0xF000F000, finished_by(case, weak)[1] + bus.cycles_of_us(5))
    last = case.new_burst(0, 1, next_start(case, weak, gap_symbols=6), 100, QPSK, 0, case.tags(0),
                          amplitude=WEAK, frequency=(1300, 1500))
    case.send(last, ready)

    start = first + 40
    for offset, modulation, length in ((-4, QPSK, 120), (None, QAM16, 150)):
        burst = case.new_burst(1, 1, start, length, modulation, 0, case.tags(1), offset=offset,
                               fraction=0.0 if offset is not None else 0.25, amplitude=WEAK,
                               frequency=(1300, 1500))
        case.send(burst, ready)
        start = next_start(case, burst, gap_symbols=6)

    # Random patterns, one of them typed in, on the quiet channels after their silent bursts: every
    # burst lies half-way between two samples, in 16- and 64-QAM. Their partitions adapt again with
    # the steps from reset once the silent bursts have ended.
    uneven = {1: Profile(pattern_of_words(UNEVEN_PATTERN_WORDS), 64, 0x2D4B),
              2: Profile([int(code) for code in case.rng.integers(0, 4, 64)], 64, 0x6A1C)}
    written = max(case.set_profile(number, settings, not_before=ready) for number, settings in uneven.items())
    silent_end = max(finished_by(case, silent[channel])[1] for channel in (2, 4, 6))
    for partition in (1, 2, 3):
        written = max(written, case.set_eq_step(partition, EQ_STEP_RESET, not_before=silent_end))
    for channel, bursts in ((2, [(QAM16, 1, 200), (QAM64, 2, 300)]), (4, [(QAM64, 1, 300), (QAM16, 2, 200)]),
                            (6, [(QAM16, 2, 200), (QAM64, 1, 300)])):
        start = max(next_start(case, silent[channel], gap_symbols=6), timestamp_after(case, written) + 200)
        for modulation, number, length in bursts:
            burst = case.new_burst(channel, 1, start, length, modulation, number, case.tags(channel),
                                   amplitude=HALF_SAMPLE_AMPLITUDE, frequency=(1000, 3000), half_sample=True)
            case.send(burst, written)
            start = next_start(case, burst, gap_symbols=6)

    read_burst_counters(case, end_reads_cycle(case))
    case.finish()
    for burst in silent.values():
        check_silence(case, burst)
    if weak.decoded.taps[4] & 0xF000F000:
        raise ValueError(f"edges: the write-back of tap 4 is 0x{weak.decoded.taps[4]:08x}")
    return case


EXACT_STEPS = 0x2F  # training step 15, which holds the taps, and tracking step 2
WEAK_THRESHOLD = 0x40
WEAK_SAMPLE = 3 + 4j  # sample at the symbol instants of a +(1+j) preamble symbol
SILENT_TAIL = 4  # preamble symbols, as many as the taps after the main one


FROZEN_TRAINING = 0x7F  # training step 15, tracking step 7 as after reset
LOUD_ENTRY = tuple(0x06660000 if tap == 2 else word for tap, word in enumerate(receiver.FLAT_ENTRY))
LOUD_VALUE = 7 * (553 + 553j) / coding.GRID_RMS
LOUD_SPACING = 8
EVEN_TAP_ENTRY = tuple(0x04000000 if tap in (4, 6) else word
                       for tap, word in enumerate(receiver.FLAT_ENTRY))
LOUD_SYMBOLS = 16
PREAMBLE_SPREAD = 24  # grid units that the chip's preamble symbols may stray from the reference's


def check_exact_taps(case, burst, payload_values, taps=receiver.MAIN_TAP + 1, trials=64):
    """The first taps after a burst whose payload symbols are exact, which stay the same in every
    decoding and when the preamble's symbols, which the specification does not fix to the unit,
    move a little."""
    profile = case.profiles[burst.profile]
    stream = case.streams[burst.segment, burst.channel]["samples"]
    acquisition = burst.decoded.acquisition
    total = profile.length + burst.length
    inputs = receiver.symbol_samples(stream, burst.first_sample, acquisition, np.arange(-4, total + 3))
    inputs[:4] = 0
    inputs[-3:] = 0
    payload = inputs[4 + profile.length - SILENT_TAIL:]
    if not set(np.unique(payload)) <= set(payload_values):
        raise ValueError(f"exact: payload of channel {burst.channel} is not exact")
    preamble = profile.symbols() * coding.PREAMBLE_LEVEL
    results = set()
    for _ in range(trials):
        moved = inputs.copy()
        count = profile.length - SILENT_TAIL
        moved[4:4 + count] += (case.rng.integers(-PREAMBLE_SPREAD, PREAMBLE_SPREAD + 1, count)
                               + 1j * case.rng.integers(-PREAMBLE_SPREAD, PREAMBLE_SPREAD + 1, count))
        bits, _, entry = receiver.equalize(moved, preamble, burst.modulation,
                                           burst.seed, *burst.steps)
        results.add((tuple(bits.ravel()), entry[:taps]))
    results |= {(tuple(results)[0][0], decoded.taps[:taps]) for decoded in burst.decodes}
    if len(results) != 1:
        raise ValueError(f"exact: taps of channel {burst.channel} depend on the preamble's rounding")
    return results.pop()[1]


def check_frozen_taps(case, burst, trials=64):
    """Frozen taps that come back as loaded in every decoding and when every symbol moves a
    little, since no update then reaches half a unit."""
    profile = case.profiles[burst.profile]
    stream = case.streams[burst.segment, burst.channel]["samples"]
    total = profile.length + burst.length
    inputs = receiver.symbol_samples(stream, burst.first_sample, burst.decoded.acquisition,
                                     np.arange(-4, total + 3))
    inputs[:4] = 0
    inputs[-3:] = 0
    preamble = profile.symbols() * coding.PREAMBLE_LEVEL
    results = {decoded.taps for decoded in burst.decodes}
    for _ in range(trials):
        moved = inputs.copy()
        moved[4:-3] += (case.rng.integers(-PREAMBLE_SPREAD, PREAMBLE_SPREAD + 1, total)
                        + 1j * case.rng.integers(-PREAMBLE_SPREAD, PREAMBLE_SPREAD + 1, total))
        results.add(receiver.equalize(moved, preamble, burst.modulation, burst.seed, *burst.steps)[2])
    if results != {burst.seed}:
        raise ValueError(f"exact: frozen taps of channel {burst.channel} move")


def exact():
    """Bursts whose results the specification fixes to the unit: taps that see only silence or
    saturated symbols, a preamble whose sums are exact, and frozen taps after another burst."""
    profiles = {0: profile(1, 40, 0x2B6D)}
    case, ready = open_case("exact", 1010, profiles)
    case.quiet_channels = {0, 2, 4, 6}
    ready = max(ready, case.set_eq_step(0, EXACT_STEPS))
    case.script.read(partition_register(0, EQ_STEP), EXACT_STEPS, 0xFF)
    ready = max(ready, case.set_eq_step(2, FROZEN_TRAINING))
    ready = max(ready, case.set_eq_step(3, FROZEN_STEPS))
    ready = max(ready, case.set_detect_threshold(1, WEAK_THRESHOLD))
    case.script.read(partition_register(1, DETECT_THRESHOLD), WEAK_THRESHOLD, 0xFFFF)
    loaded = load_entries(case, [(0, 3), (1, 4)])
    loaded = case.load_entry(2, 5, LOUD_ENTRY, not_before=loaded)
    loaded = load_entries(case, [(3, 7)], not_before=loaded)
    loaded = case.load_entry(3, 6, EVEN_TAP_ENTRY, not_before=loaded)
    first = timestamp_after(case, loaded) + 16

    # Silence from four symbols before the payload on: every window of the payload and every
    # update of taps 0 to 3 after the frozen training then holds only zeros, so these taps
    # must come back exactly as loaded.
    silent = case.new_burst(0, 3, first, 120, QPSK, 0, case.tags(0), offset=3, fraction=0.0)
    silent.silent_from = -SILENT_TAIL
    case.send(silent, ready)
    done = finished_by(case, silent)[1] + bus.cycles_of_us(5)
    for tap in range(receiver.MAIN_TAP + 1):
        case.script.read(tap_address(0, 3, tap), receiver.FLAT_ENTRY[tap], 0xFFFFFFFF, done)

    # A weak preamble on the integer grid with no frequency offset: C is 32 (1 - j) times the
    # symbol-instant sample, so its phase and amplitude are exact.
    turn = np.angle(WEAK_SAMPLE) / (2 * np.pi) - 1 / 8
    weak = case.new_burst(2, 4, first + 64, 60, QPSK, 0, case.tags(1), offset=-4, fraction=0.0,
                          frequency=(0, 0), amplitude=(abs(WEAK_SAMPLE),) * 2,
                          phase=round(turn * 2**16) % 2**16)
    case.send(weak, ready)

    # Silence broken by single symbols so loud that z saturates at 2047 + 2047j. Tap 2 at 0.1
    # puts the symbol before each loud one at 204 + 204j, in the slicer's step at 237, and the
    # taps' updates from there on follow from exact values alone.
    loud = case.new_burst(4, 5, first + 32, LOUD_SPACING * LOUD_SYMBOLS + SILENT_TAIL, QAM64, 0,
                          case.tags(4), offset=-4, fraction=0.0, amplitude=(40, 40))
    loud.silent_from = -SILENT_TAIL
    loud.loud = {SILENT_TAIL + LOUD_SPACING * index: LOUD_VALUE for index in range(LOUD_SYMBOLS)}
    case.send(loud, ready)
    done = finished_by(case, loud)[1] + bus.cycles_of_us(5)
    for tap in range(receiver.MAIN_TAP + 1):
        case.script.read(tap_address(2, 5, tap), 0, 0, done)

    # A weak burst, then straight after it one whose entry has taps 4 and 6 at 1/16, both with
    # frozen taps. The first reads the second's preamble beyond its end, at its own high gain.
    # Positions before the second burst's first symbol hold zeros or the first's weak symbols,
    # and the second's taps must come back exactly as loaded with either.
    ended = case.new_burst(6, 7, first + 48, 12, QPSK, 0, case.tags(6), offset=3, fraction=0.0,
                           amplitude=(40, 40))
    case.send(ended, ready)
    following = case.new_burst(6, 6, next_start(case, ended, gap_symbols=0), 40, QPSK, 0,
                               case.tags(6), offset=3, fraction=0.0, amplitude=(240, 250))
    case.send(following, ready)
    done = finished_by(case, following)[1] + bus.cycles_of_us(5)
    for tap, word in enumerate(EVEN_TAP_ENTRY):
        case.script.read(tap_address(3, 6, tap), word, 0xFFFFFFFF, done)

    read_burst_counters(case, end_reads_cycle(case), channels=(0, 2, 4, 6))
    case.finish()
    for decoded in silent.decodes:
        if decoded.taps[:receiver.MAIN_TAP + 1] != receiver.FLAT_ENTRY[:receiver.MAIN_TAP + 1]:
            raise ValueError("exact: taps 0 to 3 of the silent burst move")
    check_exact_taps(case, silent, {0})
    expected = check_exact_taps(case, loud, {0, 2047 + 2047j})
    for tap, value in enumerate(expected):
        case.script.expect_read(tap_address(2, 5, tap), value)
    check_frozen_taps(case, following)
    stream = case.streams[weak.segment, weak.channel]["samples"]
    positions = weak.first_sample + weak.draw["offset"] + 2 * np.arange(32)
    pattern = case.profiles[weak.profile].symbols()[:32]
    total = np.sum(np.conj(pattern) * stream[positions])
    if total != 32 * (1 - 1j) * WEAK_SAMPLE or weak.decoded.acquisition.frequency != 0:
        raise ValueError(f"exact: the weak preamble sums to {total}")
    return case


TEST_EQ_STEPS = (0x21, 0x32, 0x43, 0x54)
TEST_THRESHOLDS = (0x0180, 0x01C0, 0x0200, 0x0240)
DETECT_THRESHOLD_RESET = 0x0100
TEST_TOP_WRITES = (  # address, value written, reset value, mask
    (REGISTER_RATE_STEP + 3, 2, 0, 0x7),
    (TOP_PREAMBLE_LENGTH + 8, 40, 64, 0x7F),
)


def read_test_registers(case, eq_steps, thresholds, top_values):
    for partition in range(4):
        case.script.read(partition_register(partition, EQ_STEP), eq_steps[partition], 0xFF)
        case.script.read(partition_register(partition, DETECT_THRESHOLD), thresholds[partition], 0xFFFF)
    for (address, _, _, mask), value in zip(TEST_TOP_WRITES, top_values):
        case.script.read(address, value, mask)


def test_reset():
    """Registers written away from their reset values, then both resets applied at the pins in
    test mode, where they bypass the synchronizers, and the registers read back at their reset
    values in functional operation, with no core reset there.

    Only registers without a clock gate are read after test mode. Every gate passes the clock
    there, so a gated register such as SEED or BURSTS loads its input on every edge after the
    release, and the interface gives no value for it. The packer's error sums are gated too, so
    a core reset in functional operation comes before the burst that shows the chip still
    decodes."""
    profiles = {0: profile(2, 48, 0x2C3D)}
    case, _ = open_case("test_reset", 1111, {})
    for partition in range(4):
        case.set_eq_step(partition, TEST_EQ_STEPS[partition])
        case.set_detect_threshold(partition, TEST_THRESHOLDS[partition])
    for address, value, _, _ in TEST_TOP_WRITES:
        case.script.write(address, value)
    read_test_registers(case, TEST_EQ_STEPS, TEST_THRESHOLDS,
                        [value for _, value, _, _ in TEST_TOP_WRITES])

    after = case.test_mode_reset(case.script.spi_free)
    case.after_core_reset(after)
    read_test_registers(case, [EQ_STEP_RESET] * 4, [DETECT_THRESHOLD_RESET] * 4,
                        [reset for _, _, reset, _ in TEST_TOP_WRITES])
    case.script.read(REGISTER_STATUS, 0xC, 0xC)

    # one burst on partition 0 after a core reset in functional operation
    after = case.core_reset(case.script.spi_free)
    case.after_core_reset(after)
    ready = case.set_profile(0, profiles[0])
    loaded = load_entries(case, [(0, 2)])
    burst = case.new_burst(0, 2, timestamp_after(case, loaded) + 8, 120, QAM16, 0, case.tags(0),
                           echo=ECHO)
    case.send(burst, ready)
    read_burst_counters(case, end_reads_cycle(case), channels=(0,))
    case.finish()
    return case


RUNS = {
    "workload": workload,
    "rates": rates,
    "descriptors": descriptors,
    "spi_taps": spi_taps,
    "core_reset": core_reset,
    "smp_reset": smp_reset,
    "resets": resets,
    "modulations": modulations,
    "bist": bist,
    "edges": edges,
    "exact": exact,
    "test_reset": test_reset,
}


# SUMMARY

def summary(case, seconds):
    outcomes = {}
    for burst in case.bursts:
        outcomes[case.outcomes[burst]] = outcomes.get(case.outcomes[burst], 0) + 1
    decoded = [burst for burst in case.bursts if case.outcomes[burst] == DECODED]
    shares = {name: 0.0 for name in ("timing", "frequency", "amplitude", "phase")}
    mse = []
    for burst in decoded:
        for name, value in case.screen(burst).items():
            shares[name] = max(shares[name], value)
        mse.append(burst.decoded.mse_units)
    text = (f"{case.name}: {case.cycles} cycles ({case.cycles * bus.SMP_PERIOD_NS / 1e6:.3f} ms), "
            + ", ".join(f"{count} {name}" for name, count in sorted(outcomes.items()))
            + f", {case.redraws} redrawn, {seconds:.1f} s")
    if mse:
        text += ("\n    worst share of tolerance: "
                 + ", ".join(f"{name} {value:.2f}" for name, value in shares.items())
                 + f"\n    payload MSE (1/16 grid LSB^2): mean {np.mean(mse):.0f}, max {np.max(mse):.0f}")
    return text
