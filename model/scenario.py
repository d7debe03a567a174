import numpy as np

from . import bus, coding, receiver
from .transmitter import Burst, burst_waveform

NOISE_SIGMA = 0.3  # input LSB per axis
FULL_SCALE = 511
READY_SAMPLES = 68
START_LATEST_SAMPLES = 140
EQUALIZER_CYCLES_PER_SYMBOL = 18
TAIL_SAMPLES = 12
STATUS_ALLOWANCE_US = 11  # the output memory's 32 segments of 21 bytes, 10.3 us, and the result path

# SCREENING LIMITS, SHARE OF THE INTERFACE'S TOLERANCES
TIMING_SHARE = 0.75
FREQUENCY_SHARE = 0.8
AMPLITUDE_SHARE = 0.8
PHASE_SHARE = 0.5

DECODED, LATE, ABORTED, NOT_FOUND = "decoded", "late", "aborted", "not found"
FLAGS = {DECODED: 0, LATE: 1 << 31, ABORTED: 1 << 30, NOT_FOUND: 1 << 29}
LOST, FLUSHED, DROPPED = "lost", "flushed", "dropped"
ACCEPTED = (*FLAGS, LOST, FLUSHED)
PARTITION_SLOTS = 3

# MEAN SQUARED ERROR BOUND, GRID UNITS
SYMBOL_DEVIATION = 4
LONG_BURST_MARGIN = 4

TOP_RATE_STEP = 0x0008
TOP_PREAMBLE = 0x0010
TOP_PREAMBLE_LENGTH = 0x0014
TOP_SEED = 0x0015
EQ_STEP = 0x800
DETECT_THRESHOLD = 0x801
DEFAULT_STEPS = (receiver.TRAINING_STEP, receiver.TRACKING_STEP)


def frequency_tolerance(burst):
    """The interface's frequency tolerance in 2^-20 cycle per symbol: a fixed part that is smaller
    where the first preamble symbol lies on a sample, and 2% of the offset."""
    fixed = 80 if float(burst.offset).is_integer() else 200
    return fixed + 0.02 * abs(burst.frequency)


def tap_address(partition, modem, tap):
    return 0x4000 + 0x1000 * partition + 8 * modem + tap


def partition_register(partition, offset):
    return 0x4000 + 0x1000 * partition + offset


def partition_of(channel):
    return channel // 2


def pattern_codes(sequence):
    """Sixteen signs as a 64-symbol pattern on the diagonal, repeated."""
    signs = [1] + [1 - 2 * ((sequence >> i) & 1) for i in range(15)]
    return [0 if sign > 0 else 3 for sign in signs] * 4


# Binary sequences whose periodic autocorrelation is zero at lags 1 to 7.
# Every symbol is then +(1+j) or -(1+j), so the interference that a fractional
# timing offset or a real echo adds to the half sums is in phase with the
# burst and leaves the frequency estimate unbiased.
PATTERN_SEQUENCES = (1259, 1721, 2231, 3793)


class Case:
    def __init__(self, name, seed, cycles, first_pulse=48):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.cycles = cycles
        self.script = bus.Script()
        self.lane = bus.Lane()
        self.segments = [bus.Segment(first_pulse=first_pulse)]
        self.profiles = {}
        self.rate_steps = [0] * 8
        self.bursts = []
        self.outcomes = {}
        self.entry_events = {}
        self.redraws = 0
        self.streams = {}
        self.eq_steps = [DEFAULT_STEPS] * 4
        self.thresholds = [receiver.DEFAULT_THRESHOLD] * 4
        self.quiet_channels = set()  # channels whose samples carry no noise
        self.script.add(0, f"core_reset {bus.RESET_NS}")
        self.script.add(0, f"smp_reset {bus.RESET_NS}")
        self.core_epoch = 0
        self.epoch_of_cycle = [(0, 0)]

    # CONFIGURATION OVER SPI

    def after_core_reset(self, cycle):
        self.script.spi_free = max(self.script.spi_free, cycle)
        return self.script.dummy_read(cycle)

    def set_profile(self, number, profile, not_before=0, defaults=True):
        self.profiles[number] = profile
        words = coding.preamble_words(profile.pattern)
        used = (profile.length + 15) // 16
        last = not_before
        for w in range(used):
            if words[w] or not defaults:
                last = self.script.write(TOP_PREAMBLE + 8 * number + w, words[w], not_before)
        if profile.length != 64 or not defaults:
            last = self.script.write(TOP_PREAMBLE_LENGTH + 8 * number, profile.length, not_before)
        if profile.seed != 0x7FFF or not defaults:
            last = self.script.write(TOP_SEED + 8 * number, profile.seed, not_before)
        return last + bus.SPI_WRITE_DONE

    def set_rate_step(self, channel, step, not_before=0, register=None):
        self.rate_steps[channel] = step
        value = step if register is None else register
        return self.script.write(TOP_RATE_STEP + channel, value, not_before) + bus.SPI_WRITE_DONE

    def set_eq_step(self, partition, value, not_before=0):
        self.eq_steps[partition] = (value & 0xF, value >> 4 & 0xF)
        written = self.script.write(partition_register(partition, EQ_STEP), value, not_before)
        return written + bus.SPI_WRITE_DONE

    def set_detect_threshold(self, partition, value, not_before=0):
        self.thresholds[partition] = value
        written = self.script.write(partition_register(partition, DETECT_THRESHOLD), value, not_before)
        return written + bus.SPI_WRITE_DONE

    def load_entry(self, partition, modem, entry=receiver.FLAT_ENTRY, not_before=0):
        last = not_before
        for tap, word in enumerate(entry):
            last = self.script.write(tap_address(partition, modem, tap), word, not_before)
            self.entry_event(partition, modem, last + bus.SPI_WRITE_DONE, ("tap", tap, word))
        return last + bus.SPI_WRITE_DONE

    def entry_event(self, partition, modem, cycle, change, window=None, epoch=None):
        key = (self.core_epoch if epoch is None else epoch, partition, modem)
        low, high = window if window else (cycle - bus.SPI_TRANSACTION, cycle)
        self.entry_events.setdefault(key, []).append(dict(cycle=cycle, low=low, high=high, change=change))

    # TIMEBASE

    def smp_reset(self, cycle):
        """smp_rst_n for the minimum length, then a new timebase."""
        self.script.add(cycle, f"smp_reset {bus.RESET_NS}")
        self.segments[-1].end = cycle
        release = cycle + bus.RESET_CYCLES
        first_pulse = release + bus.FRAME_LOW_AFTER_RESET + 8
        self.segments.append(bus.Segment(first_pulse=first_pulse))
        return len(self.segments) - 1

    def core_reset(self, cycle):
        self.script.add(cycle, f"core_reset {bus.RESET_NS}")
        self.core_epoch += 1
        self.epoch_of_cycle.append((cycle, self.core_epoch))
        return cycle + bus.RESET_CYCLES

    def test_mode_reset(self, cycle):
        """test_mode high, both pad resets in it, which then bypass every synchronizer, and
        test_mode low only after the synchronizers, clocked by core_clk in test mode, have
        released. No core reset acts in functional operation. Returns the cycle from which SPI
        transactions may follow.

        In test mode every clock gate passes the clock, so the sample domain's state moves after
        the release. An smp reset in functional operation then starts the timebase again. It
        clears no partition register."""
        self.script.add(cycle, "test_mode 1")
        reset = cycle + bus.TEST_MODE_LEAD
        after = self.core_reset(reset)
        self.script.add(reset, f"smp_reset {bus.RESET_NS}")
        low = after + bus.TEST_MODE_SETTLE
        self.script.add(low, "test_mode 0")
        self.smp_reset(low + bus.TEST_MODE_LEAD)
        self.segments[-2].end = cycle

        # Registers back at their reset values
        self.rate_steps = [0] * 8
        self.eq_steps = [DEFAULT_STEPS] * 4
        self.thresholds = [receiver.DEFAULT_THRESHOLD] * 4
        self.script.spi_free = max(self.script.spi_free, low + bus.TEST_MODE_LEAD)
        return low + bus.TEST_MODE_LEAD

    def sample_cycle(self, burst, sample_index):
        segment = self.segments[burst.segment]
        return segment.cycle(int(sample_index) << burst.rate_step, burst.channel)

    def ready_cycle(self, burst):
        return self.sample_cycle(burst, burst.first_sample + READY_SAMPLES)

    def last_sample_cycle(self, burst):
        total = self.profiles[burst.profile].length + burst.length
        return self.sample_cycle(burst, burst.first_sample + 2 * total + 4)

    # BURSTS

    def new_burst(self, channel, modem, start, length, modulation, profile, tag, segment=None,
                  offset=None, fraction=0.25, frequency=(700, 1500), amplitude=None, echo=0.0,
                  phase=None, transmitted=True, outcome=DECODED, half_sample=False):
        step = self.rate_steps[channel]
        if start % (1 << step):
            raise ValueError(f"start {start} of channel {channel} is not a multiple of 2^{step}")
        burst = Burst(channel, modem, start, length, modulation, profile, tag, rate_step=step)
        burst.segment = len(self.segments) - 1 if segment is None else segment
        burst.transmitted = transmitted
        burst.steps = self.eq_steps[partition_of(channel)]
        burst.threshold = self.thresholds[partition_of(channel)]
        if amplitude is None:
            amplitude = (140, 215) if modulation == coding.QAM64 else (140, 250)
        burst.draw = dict(offset=offset, fraction=fraction, frequency=frequency,
                          amplitude=amplitude, echo=echo, phase=phase, half_sample=half_sample)
        self.draw(burst)
        burst.data = self.rng.integers(0, 2, burst.bits()).astype(np.uint8)
        self.bursts.append(burst)
        self.outcomes[burst] = outcome
        for other in self.bursts[:-1]:
            if other.channel == channel and other.tag == tag:
                raise ValueError(f"tag {tag} used twice on channel {channel}")
        return burst

    def draw(self, burst):
        rule = burst.draw
        if rule["half_sample"]:
            # half-way between two samples, anywhere in the window
            whole = rule["offset"] if rule["offset"] is not None else int(self.rng.integers(-4, 3))
            fraction = 0.5
        else:
            whole = rule["offset"] if rule["offset"] is not None else int(self.rng.integers(-3, 3))
            fraction = self.rng.uniform(-rule["fraction"], rule["fraction"]) if rule["fraction"] else 0.0
        burst.offset = round((whole + fraction) * 256) / 256
        low, high = rule["frequency"]
        burst.frequency = int(self.rng.choice([-1, 1]) * self.rng.integers(low, high + 1))
        low, high = rule["amplitude"]
        burst.amplitude = int(16 * self.rng.uniform(low, high))
        burst.phase = int(self.rng.integers(0, 2**16))
        if rule["phase"] is not None:
            burst.phase = rule["phase"]
        burst.echo = rule["echo"]

    def send(self, burst, not_before, latest=None, word=None, framed=True, at=None, lead=True):
        """Descriptor of a burst on the lane, at least 64 symbols ahead of its start."""
        segment = self.segments[burst.segment]
        deadline = latest
        if lead:
            symbols = 2 * bus.LEAD_SYMBOLS << burst.rate_step
            deadline = segment.cycle(burst.start - symbols) - bus.DESCRIPTOR_CYCLES
            if latest is not None:
                deadline = min(deadline, latest)
        burst.own_word = word is None
        if word is None:
            word = self.descriptor_word(burst)
        burst.sent_word = word
        burst.descriptor_cycle = self.send_word(word, not_before, deadline, framed, at,
                                                f"channel {burst.channel} tag {burst.tag}",
                                                burst.segment)
        return burst.descriptor_cycle

    def descriptor_word(self, burst):
        return coding.pack_descriptor(burst.channel, burst.modem, burst.start, burst.length,
                                      burst.modulation, burst.profile, burst.tag)

    def send_word(self, word, not_before, deadline=None, framed=True, at=None, note="",
                  segment=-1):
        segment = self.segments[segment]
        bits = bus.descriptor_bits(word)
        expected = word if framed else None
        if at is not None:
            return self.lane.place_at(bits, at, note, expected)
        earliest = max(not_before, segment.first_pulse + bus.IDLE_BEFORE_FIRST + 8)
        return self.lane.place(bits, earliest, deadline, note, expected)

    # STREAMS

    def segment_end(self, index):
        end = self.segments[index].end
        return self.cycles if end is None else end

    def build_streams(self):
        for index, segment in enumerate(self.segments):
            for channel in range(8):
                step = self.rate_step_in(index, channel)
                span = self.segment_end(index) - segment.first_pulse - channel
                count = max(0, -(-span // (bus.SLOTS << step)))
                for burst in self.bursts:
                    if burst.segment == index and burst.channel == channel:
                        total = self.profiles[burst.profile].length + burst.length
                        count = max(count, burst.first_sample + 2 * total + 96)
                noise = NOISE_SIGMA * (self.rng.standard_normal(count)
                                       + 1j * self.rng.standard_normal(count))
                if channel in self.quiet_channels:
                    noise[:] = 0
                self.streams[index, channel] = dict(step=step, clean=np.zeros(count, dtype=complex),
                                                    noise=noise)
        for burst in self.bursts:
            if burst.transmitted:
                self.add_waveform(burst)
        for key, stream in self.streams.items():
            stream["samples"] = self.quantize(stream["clean"] + stream["noise"], key)

    def rate_step_in(self, segment, channel):
        steps = {burst.rate_step for burst in self.bursts
                 if burst.segment == segment and burst.channel == channel}
        if len(steps) > 1:
            raise ValueError(f"channel {channel} changes its rate step within segment {segment}")
        return steps.pop() if steps else self.rate_steps[channel]

    def add_waveform(self, burst):
        stream = self.streams[burst.segment, burst.channel]
        if stream["step"] != burst.rate_step:
            raise ValueError("burst rate step differs from its channel's")
        clean = stream["clean"]
        first, values = burst_waveform(burst, self.profiles[burst.profile])
        low, high = max(first, 0), min(first + len(values), len(clean))
        clean[low:high] += values[low - first:high - first]

    def quantize(self, values, key):
        samples = np.round(values.real) + 1j * np.round(values.imag)
        peak = np.max(np.abs(np.concatenate([samples.real, samples.imag]))) if len(samples) else 0
        if peak > FULL_SCALE:
            raise ValueError(f"{self.name}: samples of segment {key[0]} channel {key[1]} clip at {peak}")
        return samples


    # REFERENCE RECEIVER

    def epoch_at(self, cycle):
        epoch = 0
        for start, number in self.epoch_of_cycle:
            if cycle >= start:
                epoch = number
        return epoch

    def equalizer_window(self, burst, previous_end):
        low = max(self.ready_cycle(burst), previous_end[0])
        high = max(self.sample_cycle(burst, burst.first_sample + START_LATEST_SAMPLES),
                   previous_end[1])
        return low, high

    def end_window(self, burst, start_window):
        total = self.profiles[burst.profile].length + burst.length
        low = self.last_sample_cycle(burst)
        busy = bus.cycles_of_ns(total * EQUALIZER_CYCLES_PER_SYMBOL * bus.CORE_PERIOD_NS)
        tail = self.sample_cycle(burst, burst.first_sample + 2 * total + TAIL_SAMPLES) - \
            self.sample_cycle(burst, burst.first_sample + 2 * total)
        return low, max(low, start_window[1] + busy) + tail + bus.cycles_of_us(1)

    @staticmethod
    def entry_state(events):
        state = [None] * receiver.TAPS
        for event in events:
            if event["change"][0] == "tap":
                state[event["change"][1]] = event["change"][2]
            else:
                state = list(event["change"][1])
        return state

    def seed_candidates(self, key, start_window):
        events = sorted(self.entry_events.get(key, []), key=lambda event: event["cycle"])
        low, high = start_window
        candidates = []
        for position, event in enumerate(events):
            if event["low"] > high:
                continue
            later = any(other["low"] > event["high"] and other["high"] < low for other in events)
            if later:
                continue
            state = self.entry_state(events[:position + 1])
            if None in state:
                if event["high"] < low:
                    raise ValueError(f"{self.name}: entry {key} used before all its taps are loaded")
                continue
            if tuple(state) not in candidates:
                candidates.append(tuple(state))
        if not candidates:
            raise ValueError(f"{self.name}: entry {key} is not loaded when a burst starts")
        nominal = self.entry_state([event for event in events if event["cycle"] <= low])
        if None in nominal or tuple(nominal) not in candidates:
            nominal = candidates[-1]
        return tuple(nominal), candidates

    def decode_all(self):
        previous_end = {}
        for burst in sorted(self.bursts, key=lambda burst: self.ready_cycle(burst)):
            outcome = self.outcomes[burst]
            if outcome == NOT_FOUND:
                stream = self.streams[burst.segment, burst.channel]["samples"]
                acquisition = receiver.acquire(stream, burst.first_sample,
                                               self.profiles[burst.profile].symbols(),
                                               burst.threshold)
                if acquisition.found:
                    raise ValueError(f"{self.name}: a burst meant to be missed is found")
                burst.decoded = None
                continue
            if outcome not in (DECODED, ABORTED) or not burst.transmitted:
                burst.decoded = None
                continue

            start = self.equalizer_window(burst, previous_end.get(burst.channel, (0, 0)))
            key = (self.epoch_at(burst.descriptor_cycle), partition_of(burst.channel), burst.modem)
            nominal, candidates = self.seed_candidates(key, start)
            stream = self.streams[burst.segment, burst.channel]["samples"]
            profile = self.profiles[burst.profile]
            known = len(burst.data)
            if burst.silent_from is not None:
                known = max(burst.silent_from, 0) * coding.bits_per_symbol(burst.modulation)
            results = []
            for seed in candidates:
                for edges in ("zero", "ring"):
                    decoded = receiver.decode(stream, burst, profile, seed, edges, burst.steps,
                                              burst.threshold)
                    if decoded.bits is None or np.any(decoded.bits[:known] != burst.data[:known]):
                        errors = "not found" if decoded.bits is None else \
                            f"{int(np.sum(decoded.bits[:known] != burst.data[:known]))} bit errors"
                        raise ValueError(f"{self.name}: channel {burst.channel} tag {burst.tag}: "
                                         f"reference receiver gives {errors}")
                    results.append((seed == nominal and edges == "zero", decoded))

            # Silent symbols have no sent bits, so they expect what every decoding slices.
            if known < len(burst.data):
                tails = {tuple(decoded.bits[known:]) for _, decoded in results}
                if len(tails) > 1:
                    raise ValueError(f"{self.name}: channel {burst.channel} tag {burst.tag}: "
                                     f"silent symbols slice differently between decodings")
                burst.data[known:] = results[0][1].bits[known:]
            burst.decoded = next(decoded for is_nominal, decoded in results if is_nominal)
            burst.seed = nominal
            burst.decodes = [decoded for _, decoded in results]
            end = self.end_window(burst, start)
            previous_end[burst.channel] = end
            burst.end_window = end
            burst.entry_key = key
            if outcome == DECODED:
                self.entry_event(key[1], key[2], end[0], ("entry", burst.decoded.taps),
                                 window=end, epoch=key[0])

    def screen(self, burst):
        """Share of each tolerance that the reference's estimates use."""
        acquisition = burst.decoded.acquisition
        timing = abs(acquisition.timing_units - 256 * burst.offset) / 64
        frequency = abs(acquisition.frequency_units - burst.frequency) / frequency_tolerance(burst)
        amplitude = abs(acquisition.amplitude_units - burst.amplitude) / (0.06 * burst.amplitude)
        phase = abs((acquisition.phase_units - burst.phase + 2**15) % 2**16 - 2**15) / 1200
        return dict(timing=timing, frequency=frequency, amplitude=amplitude, phase=phase)

    def within_screen(self, burst):
        share = self.screen(burst)
        return (share["timing"] <= TIMING_SHARE and share["frequency"] <= FREQUENCY_SHARE
                and share["amplitude"] <= AMPLITUDE_SHARE and share["phase"] <= PHASE_SHARE)

    def run_reference(self, attempts=12):
        for attempt in range(attempts):
            self.entry_events = {key: [event for event in events if event["change"][0] == "tap"]
                                 for key, events in self.entry_events.items()}
            self.build_streams()
            self.decode_all()
            failing = [burst for burst in self.bursts if self.outcomes[burst] == DECODED
                       and burst.decoded is not None and not self.within_screen(burst)]
            if not failing:
                return
            for burst in failing:
                self.redraws += 1
                self.draw(burst)
        raise ValueError(f"{self.name}: estimates still outside the screen after {attempts} draws")

    # EXPECTED OUTPUT

    def mse_bound(self, burst):
        """Twice the reference's mean plus a margin, or for short bursts the mean of
        (|e| + D)^2 shrunk by the root of the symbol count, whichever is larger."""
        if self.outcomes[burst] != DECODED:
            return 0
        worst = 0.0
        for decoded in burst.decodes:
            power = decoded.payload_errors
            mean = float(np.mean(power))
            magnitude = float(np.mean(np.sqrt(power)))
            spread = (2 * SYMBOL_DEVIATION * magnitude + SYMBOL_DEVIATION**2) / np.sqrt(len(power))
            worst = max(worst, mean + max(mean + LONG_BURST_MARGIN, spread))
        return min(65535, int(np.ceil(16 * worst)))

    def status_word(self, burst):
        outcome = self.outcomes[burst]
        return (FLAGS[outcome] | burst.modulation << 26 | burst.profile << 24 | burst.modem << 17
                | burst.length)

    def expected_blocks(self):
        blocks = []
        for burst in sorted(self.bursts, key=lambda burst: burst.descriptor_cycle):
            outcome = self.outcomes[burst]
            if outcome not in FLAGS:
                continue
            words = []
            estimates = (0, 0, 0, 0)
            mse_max = 0
            if outcome in (DECODED, ABORTED):
                words = coding.pack_words(burst.data)
                if burst.decoded is not None:
                    mse_max = self.mse_bound(burst)
            if outcome == DECODED:
                estimates = (round(256 * burst.offset), burst.frequency, burst.amplitude,
                             burst.phase % 2**16)
            blocks.append((burst, self.status_word(burst), words, estimates, mse_max,
                           self.status_deadline(burst)))
        return blocks

    def status_deadline(self, burst):
        """Last sample cycle by which a decoded burst's status segment has left the bus, or -1
        for other outcomes, whose status the bench does not time."""
        if self.outcomes[burst] != DECODED:
            return -1
        return burst.end_window[1] + bus.cycles_of_us(STATUS_ALLOWANCE_US)

    # CASE FILES

    def drain_cycle(self):
        last = self.script.spi_free + bus.SPI_SPACING
        for burst in self.bursts:
            outcome = self.outcomes[burst]
            if outcome in FLAGS:
                start = self.equalizer_window(burst, (0, 0))
                finished = self.end_window(burst, start)[1] if outcome == DECODED else start[1]
                if self.segments[burst.segment].end is not None:
                    finished = min(finished, self.segments[burst.segment].end)
                last = max(last, finished + bus.cycles_of_us(40))
        return last

    def check_traffic(self):
        """Bursts of one channel never overlap, and its accepted descriptors come in the order
        of their starts."""
        for segment in range(len(self.segments)):
            for channel in range(8):
                own = sorted((burst for burst in self.bursts if burst.transmitted
                              and burst.segment == segment and burst.channel == channel),
                             key=lambda burst: burst.start)
                for before, after in zip(own, own[1:]):
                    total = self.profiles[before.profile].length + before.length
                    end = before.first_sample + before.offset + 2 * total
                    if after.first_sample + after.offset < end:
                        raise ValueError(f"{self.name}: bursts {before.tag} and {after.tag} of "
                                         f"channel {channel} overlap")
                accepted = sorted((burst for burst in self.bursts if self.outcomes[burst] in ACCEPTED
                                   and burst.segment == segment and burst.channel == channel),
                                  key=lambda burst: burst.descriptor_cycle)
                starts = [burst.start for burst in accepted]
                if starts != sorted(starts):
                    raise ValueError(f"{self.name}: descriptors of channel {channel} out of order")

    def check_descriptors(self):
        """Every burst still matches the descriptor that went out for it."""
        for burst in self.bursts:
            if getattr(burst, "own_word", False) and self.descriptor_word(burst) != burst.sent_word:
                raise ValueError(f"{self.name}: channel {burst.channel} tag {burst.tag} changed "
                                 f"after its descriptor was sent")

    def finish(self, end=None):
        self.check_descriptors()
        self.check_traffic()
        self.script.check_core_resets()
        self.script.check_test_mode()
        self.cycles = max(end or 0, self.drain_cycle())
        self.script.add(self.cycles, "end")
        self.run_reference()
        self.samples = bus.SampleBus(self.cycles, self.rng)
        for index, segment in enumerate(self.segments):
            self.samples.frames(segment)
            for channel in range(8):
                stream = self.streams[index, channel]
                self.samples.place_channel(segment, channel, stream["step"], stream["samples"])
        self.samples.place_lane(self.lane)
        self.check_lane()

    def check_lane(self):
        """The lane, read back by the front end's rules, gives exactly the intended descriptors."""
        resets = [segment.end for segment in self.segments if segment.end is not None]
        received = bus.received_descriptors(self.samples.desc, self.samples.frame, resets)
        intended = sorted((entry.cycle + bus.DESCRIPTOR_CYCLES - 1, entry.expected)
                          for entry in self.lane.entries if entry.expected is not None)
        got = [(cycle, word) for cycle, word, good in received]
        if got != [(cycle, word) for cycle, word in intended]:
            raise ValueError(f"{self.name}: the lane delivers {len(got)} descriptors, "
                             f"{len(intended)} intended")
        self.received = received

    def sample_lines(self):
        return self.samples.lines()
