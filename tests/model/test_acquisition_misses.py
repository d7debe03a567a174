import numpy as np
import pytest

from model import coding, receiver
from model.runs import pattern_of_words
from model.transmitter import Burst, Profile, burst_waveform

# Listed misses of the acquisition estimator (design review A1 and A4, verification plan, Listed
# misses). Each test fails on the estimator as it stands, and strict xfail turns a pass into a
# failure, so a mend must take its mark off.
ECHO = "A1: a one-symbol echo turns the two halves' sums apart by the pattern's lag-one products"
BLIND = "A1: the discriminator has no terms where symbols 16 to 31 turn by quarters"
TAIL = "A4: the loud burst's tail reaches the weak burst's sums on the other sample phase"

AMPLITUDE = 150  # input LSB, complex RMS


def burst_of(start, length, modulation, amplitude, offset=0.0, frequency=0, echo=0j, seed=1):
    burst = Burst(0, 0, start, length, modulation, 0, 0, offset=offset, frequency=frequency,
                  amplitude=int(round(16 * amplitude)), echo=echo)
    burst.data = np.random.default_rng(seed).integers(0, 2, burst.bits()).astype(np.uint8)
    return burst


def samples(pairs, length=4000):
    clean = np.zeros(length, dtype=complex)
    for burst, profile in pairs:
        first, values = burst_waveform(burst, profile)
        clean[first:first + len(values)] += values
    real = np.clip(np.round(clean.real), -512, 511)
    imag = np.clip(np.round(clean.imag), -512, 511)
    return real + 1j * imag


def decoded_right(stream, burst, profile):
    decoded = receiver.decode(stream, burst, profile, receiver.FLAT_ENTRY)
    assert decoded.acquisition.found
    wrong = int(np.count_nonzero(decoded.bits[:len(burst.data)] != burst.data))
    return decoded.acquisition, wrong


# PREAMBLE words, modulation, payload symbols, echo size and angle in degrees
ECHO_CASES = [
    ((0x1361CF64, 0xA1CFEFC6, 0xEA0713C9, 0x1D0A869A), coding.QAM16, 228, 0.111, -63),
    ((0x551AFB95, 0x72F77351, 0x2819A9A4, 0x3BA19E4E), coding.QAM16, 303, 0.177, 145),
    ((0xCCF70BAF, 0x224798AC, 0x45D75A04, 0xE11BBD4F), coding.QAM16, 271, 0.147, 95),
    ((0x4C9E9619, 0x2CB00554, 0xB9346B6F, 0x03918B4F), coding.QPSK, 349, 0.175, -99),
]


@pytest.mark.xfail(strict=True, reason=ECHO)
@pytest.mark.parametrize("words, modulation, length, size, angle", ECHO_CASES)
def test_one_symbol_echo(words, modulation, length, size, angle):
    profile = Profile(pattern_of_words(words), 64, 0x7FFF)
    burst = burst_of(1000, length, modulation, AMPLITUDE, echo=size * np.exp(1j * np.radians(angle)))
    acquisition, wrong = decoded_right(samples([(burst, profile)]), burst, profile)
    assert abs(acquisition.frequency_units) <= 80
    assert wrong == 0


def quarter_turn_burst(words, offset, frequency):
    profile = Profile(pattern_of_words(words), 64, 0x7FFF)
    burst = burst_of(1000, 300, coding.QAM64, AMPLITUDE, offset=offset, frequency=frequency)
    return decoded_right(samples([(burst, profile)]), burst, profile)


# Each of symbols 16 to 31 a quarter turn from the one before.
@pytest.mark.xfail(strict=True, reason=BLIND)
def test_pattern_that_blinds_the_discriminator():
    _, wrong = quarter_turn_burst((0x593375B3, 0x44788484, 0x5A1F2102, 0xA33B6661), -2.996, 0)
    assert wrong == 0


# One pair equal or opposite among symbols 16 to 31: the correction has two terms, and the
# samples' rounding moves it by tens of units. This burst decodes, 63 x 2^-20 off.
def test_pattern_with_one_pair():
    acquisition, wrong = quarter_turn_burst((0x076AE007, 0x1E211E0B, 0x0025C35A, 0xD94230C1), 1.795, -1144)
    assert abs(acquisition.frequency_units + 1144) <= 80 + 0.02 * 1144
    assert wrong == 0


# PREAMBLE words and length of the profile that both bursts use
TAIL_CASES = [
    ((0x6123DC35, 0x456460C8, 0x67CEC3F9, 0x90131CE9), 40),
    ((0xBE371257, 0x91E6E88B, 0xD492F8E2, 0x59BD9B1C), 45),
]


@pytest.mark.xfail(strict=True, reason=TAIL)
@pytest.mark.parametrize("words, preamble", TAIL_CASES)
def test_weak_burst_one_sample_after_a_loud_one(words, preamble):
    # The loud burst's payload alternates -(1 + j) and +(1 + j), which adds its tail up.
    profile = Profile(pattern_of_words(words), preamble, 0x7FFF)
    loud = burst_of(1000, 37, coding.QPSK, 440)
    corner = (1 + 1j) / np.sqrt(2)
    loud.loud = {index: -corner if index % 2 == 0 else corner for index in range(loud.length)}
    weak = burst_of(1000 + 2 * (preamble + loud.length), 24, coding.QAM16, 24, offset=1.0, seed=2)
    acquisition, _ = decoded_right(samples([(loud, profile), (weak, profile)]), weak, profile)
    assert abs(acquisition.timing_units - 256) <= 64
    assert abs(acquisition.frequency_units) <= 80
