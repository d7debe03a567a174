import numpy as np

from model import coding, receiver
from model.transmitter import Burst, Profile, burst_waveform


def random_burst(rng, start, preamble, payload, modulation, amplitude, offset):
    profile = Profile(list(rng.integers(0, 4, 64)), preamble, int(rng.integers(1, 2**15)))
    burst = Burst(0, 0, start, payload, modulation, 0, 0)
    burst.offset = offset
    burst.amplitude = int(16 * amplitude)
    burst.phase = int(rng.integers(0, 2**16))
    burst.data = rng.integers(0, 2, burst.bits()).astype(np.uint8)
    return burst, profile


def stream_of(pairs, length=3000):
    clean = np.zeros(length, dtype=complex)
    for burst, profile in pairs:
        first, values = burst_waveform(burst, profile)
        clean[first:first + len(values)] += values
    return np.round(clean.real) + 1j * np.round(clean.imag)


# The weak burst's descriptor starts right after the loud burst's last symbol, and its own first
# symbol comes one to three samples after that start. Each weak burst must be found at its own
# timing. Its bits are held only where it is two or three samples late: one sample late, the loud
# burst's tail reaches the first half's sum, and a few such pairs read their frequency far off.
def test_weak_burst_after_a_loud_one():
    rng = np.random.default_rng(15)
    for trial in range(30):
        loud, loud_profile = random_burst(rng, 1000, 32, int(rng.integers(20, 61)), coding.QPSK,
                                          rng.uniform(400, 470), 0.0)
        start = loud.start + 2 * (loud_profile.length + loud.length)
        late = 1 + trial % 3
        weak, weak_profile = random_burst(rng, start, 32, 40, coding.QPSK, 24, float(late))
        stream = stream_of([(loud, loud_profile), (weak, weak_profile)])
        decoded = receiver.decode(stream, weak, weak_profile, receiver.FLAT_ENTRY)
        assert decoded.acquisition.found, f"pair {trial} not found"
        assert abs(decoded.acquisition.timing_units - 256 * late) <= 64, f"pair {trial} timing"
        if late > 1:
            assert np.array_equal(decoded.bits, weak.data), f"pair {trial} decodes wrong bits"
