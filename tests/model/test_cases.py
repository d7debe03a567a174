import numpy as np
import pytest

from model import bus, coding, receiver, runs, scenario, vectors
from model.coding import QAM64
from model.scenario import ABORTED, DECODED, FLUSHED


def lane_with(entries, length=900, first_pulse=10):
    desc = np.zeros(length, dtype=int)
    frame = np.zeros(length, dtype=int)
    frame[first_pulse::8] = 1
    for cycle, word in entries:
        desc[cycle:cycle + 65] = bus.descriptor_bits(word)
    return desc, frame


def words(count):
    return [coding.pack_descriptor(n, 1, 1000 + n, 10, 0, 0, n) for n in range(count)]


def test_lane_drops_what_follows_a_crc_failure():
    good, after, later = words(3)
    bad = good ^ (1 << 20)
    desc, frame = lane_with([(100, good), (200, bad), (265, after), (265 + 65 + 70, later)])
    received = bus.received_descriptors(desc, frame, [])
    assert [(word, ok) for _, word, ok in received] == [(good, True), (bad, False), (later, True)]


def test_lane_waits_for_65_idle_cycles_after_the_first_pulse():
    early, late = words(2)
    desc, frame = lane_with([(40, early), (200, late)], first_pulse=10)
    desc[:10] = 1
    received = bus.received_descriptors(desc, frame, [])
    assert [word for _, word, _ in received] == [late]


def test_lane_reset_in_mid_descriptor():
    cut, after = words(2)
    desc, frame = lane_with([(100, cut), (400, after)], first_pulse=10)
    frame[130:300] = 0
    frame[300::8] = 1
    received = bus.received_descriptors(desc, frame, [130])
    assert [word for _, word, _ in received] == [after]


def one_burst_case(amplitude=(160, 200)):
    case, ready = runs.open_case("single", 9, {0: runs.profile(0, 64, 0x1234)})
    loaded = runs.load_entries(case, [(0, 1)])
    burst = case.new_burst(0, 1, runs.timestamp_after(case, loaded) + 8, 150, QAM64, 0, 1,
                           echo=runs.ECHO, amplitude=amplitude)
    case.send(burst, ready)
    return case, burst


def test_reference_decodes_and_estimates():
    case, burst = one_burst_case()
    case.finish()
    assert case.outcomes[burst] == DECODED
    assert np.array_equal(burst.decoded.bits, burst.data)
    assert case.within_screen(burst)
    assert len(case.received) == 1


def test_generation_fails_on_a_wrong_payload():
    case, burst = one_burst_case()
    case.cycles = case.drain_cycle()
    case.build_streams()
    burst.data[17] ^= 1
    with pytest.raises(ValueError, match="bit errors"):
        case.decode_all()


def test_generation_fails_on_clipping():
    case, _ = one_burst_case(amplitude=(420, 430))
    with pytest.raises(ValueError, match="clip"):
        case.finish()


def test_generation_fails_on_an_unloaded_entry():
    case, ready = runs.open_case("unloaded", 9, {0: runs.profile(0, 64, 0x1234)})
    burst = case.new_burst(0, 1, runs.timestamp_after(case, ready) + 300, 40, QAM64, 0, 1)
    case.send(burst, ready)
    with pytest.raises(ValueError, match="not loaded"):
        case.finish()


def test_generation_fails_on_a_transaction_into_a_core_reset():
    case, burst = one_burst_case()
    reset = case.script.spi_free + 2000
    case.script.write(runs.REGISTER_RATE_STEP, 1, reset - 50)
    case.core_reset(reset)
    with pytest.raises(ValueError, match="meets the core reset"):
        case.script.check_core_resets()


def test_cases_are_reproducible(tmp_path):
    for folder in ("first", "second"):
        vectors.main(["--out", str(tmp_path / folder), "--only", "smp_reset"])
    for name in ("samples.hex", "script.txt", "expect.txt"):
        first = (tmp_path / "first" / "smp_reset" / name).read_text()
        assert first == (tmp_path / "second" / "smp_reset" / name).read_text()


def test_written_case_is_consistent(tmp_path):
    vectors.main(["--out", str(tmp_path), "--only", "smp_reset"])
    folder = tmp_path / "smp_reset"
    samples = (folder / "samples.hex").read_text().split()
    script = [line.split() for line in (folder / "script.txt").read_text().splitlines()
              if not line.startswith("#")]
    assert script[-1][1] == "end" and int(script[-1][0]) == len(samples)
    assert [int(line[0]) for line in script] == sorted(int(line[0]) for line in script)
    assert all(len(sample) == 6 and int(sample, 16) < 1 << 22 for sample in samples)

    lines = [line for line in (folder / "expect.txt").read_text().splitlines()
             if not line.startswith("#")]
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        assert fields[0] == "burst" and len(fields) == 11
        status = int(fields[4], 16)
        length = status & 0xFFF
        bits = 2 * ((status >> 26 & 3) + 1)
        if status >> 28 == 0:
            assert int(fields[3]) == -(-length * bits // 32)
        position += 1 + int(fields[3])


def test_generation_fails_on_descriptors_out_of_order():
    case, first = one_burst_case()
    earlier = case.new_burst(0, 1, first.start - 400, 20, QAM64, 0, 2)
    case.send(earlier, first.descriptor_cycle + 65, lead=False)
    with pytest.raises(ValueError, match="out of order"):
        case.check_traffic()


def test_generation_fails_on_a_burst_changed_after_its_descriptor():
    case, burst = one_burst_case()
    burst.start += 2400
    with pytest.raises(ValueError, match="changed after its descriptor"):
        case.finish()


def reset_case(far_count):
    """A long burst in flight on channel 0 at an smp reset, with far ones queued behind it."""
    case, ready = runs.open_case("flush", 11, {0: runs.profile(0, 64, 0x1234)})
    loaded = runs.load_entries(case, [(0, 1)])
    in_flight = case.new_burst(0, 1, runs.timestamp_after(case, loaded) + 8, 600, QAM64, 0,
                               case.tags(0))
    bursts = [in_flight]
    start = in_flight.start + 3000
    for _ in range(far_count):
        bursts.append(case.new_burst(0, 1, start, 40, QAM64, 0, case.tags(0)))
        start = runs.next_start(case, bursts[-1])
    runs.send_in_order(case, bursts, ready)
    reset = case.segments[0].cycle(in_flight.start + 500)
    return case, bursts, reset


def test_smp_reset_aborts_the_partition_and_flushes_the_queue():
    case, bursts, reset = reset_case(5)
    runs.abort_at_smp_reset(case, reset)
    case.smp_reset(reset)
    outcomes = [case.outcomes[burst] for burst in bursts]
    assert outcomes == [ABORTED] * 3 + [FLUSHED] * 3
    assert not any(burst.transmitted for burst in bursts[1:])
    case.finish()
    tags = [burst.tag for burst, *_ in case.expected_blocks()]
    assert tags == [burst.tag for burst in bursts[:3]]
    assert runs.burst_counts(case)[0] == 3


def test_smp_reset_refuses_a_burst_that_may_have_ended():
    case, bursts, _ = reset_case(1)
    low, _ = runs.finished_by(case, bursts[0])
    with pytest.raises(ValueError, match="may or may not finish"):
        runs.abort_at_smp_reset(case, low + 10)


def scalar_equalizer(inputs, preamble, modulation, entry, training, tracking):
    """The specification's equalizer, one tap and one part at a time."""
    def signed(value, bits):
        return value - ((value >> (bits - 1) & 1) << bits)

    def clip(value, low, high):
        return min(max(value, low), high)

    taps = [[signed(word >> 16 & 0xFFFF, 16) * 4, signed(word & 0xFFFF, 16) * 4] for word in entry]
    z = [(int(value.real), int(value.imag)) for value in inputs]
    errors = []
    for n in range(len(inputs) - 7):
        sums = [32, 32]
        for k in range(8):
            zr, zi = z[n + 7 - k]
            wr, wi = taps[k][0] // 64, taps[k][1] // 64
            sums[0] += (wr * zr - wi * zi) // 16
            sums[1] += (wr * zi + wi * zr) // 16
        y = [clip(total // 64, -2048, 2047) for total in sums]
        if n < len(preamble):
            d = [int(preamble[n].real), int(preamble[n].imag)]
            step = training
        else:
            decision, _ = coding.slice_symbols(np.array([y[0] + 1j * y[1]]), modulation)
            d = [int(decision[0].real), int(decision[0].imag)]
            step = tracking
        e = [clip(d[0] - y[0], -2047, 2047), clip(d[1] - y[1], -2047, 2047)]
        if n >= len(preamble):
            errors.append(e[0] ** 2 + e[1] ** 2)
        for k in range(8):
            zr, zi = z[n + 7 - k]
            update = (e[0] * zr + e[1] * zi, e[1] * zr - e[0] * zi)
            for part in range(2):
                exact = taps[k][part] * 2 ** (step + 2) + update[part]
                rounded = (2 * exact + 2 ** (step + 2)) // 2 ** (step + 3)
                taps[k][part] = clip(rounded, -2**17, 2**17 - 1)
    written = []
    for real, imaginary in taps:
        parts = [clip((value + 2) // 4, -32768, 32767) & 0xFFFF for value in (real, imaginary)]
        written.append(parts[0] << 16 | parts[1])
    return errors, tuple(written)


def test_equalizer_follows_the_specification():
    rng = np.random.default_rng(5)
    pattern = runs.profile(1, 32, 0x1234).symbols()
    preamble = pattern * coding.PREAMBLE_LEVEL
    data = rng.integers(0, 2, 60 * 6)
    symbols = np.concatenate([preamble, coding.symbol_bits_to_levels(data, QAM64)])
    channel = np.convolve(symbols, [1.05 * np.exp(0.3j), 0.12])[:len(symbols)]
    noisy = channel + rng.normal(0, 3, len(channel)) + 1j * rng.normal(0, 3, len(channel))
    inputs = np.concatenate([np.zeros(4), np.round(noisy), np.zeros(3)])
    entry = (0, 0xFFF00010, 0x00200000, 0x40000000, 0x0003FFFD, 0, 0, 0x7FFF8000)
    bits, errors, taps = receiver.equalize(inputs, preamble, QAM64, entry, 4, 7)
    expected_errors, expected_taps = scalar_equalizer(inputs, preamble, QAM64, entry, 4, 7)
    assert list(errors) == expected_errors
    assert taps == expected_taps
    assert taps != entry


def test_mse_bound_covers_a_deviation_on_one_symbol():
    case, ready = runs.open_case("short", 9, {0: runs.profile(0, 32, 0x1234)})
    loaded = runs.load_entries(case, [(0, 1)])
    burst = case.new_burst(0, 1, runs.timestamp_after(case, loaded) + 8, 1, QAM64, 0, 1,
                           offset=0, fraction=0.0)
    case.send(burst, ready)
    case.finish()
    for decoded in burst.decodes:
        error = np.sqrt(decoded.payload_errors[0])
        assert case.mse_bound(burst) >= 16 * (error + scenario.SYMBOL_DEVIATION) ** 2
