import numpy as np
import pytest

from model import coding


def polynomial_remainder(value, width):
    dividend = value << 6
    for position in range(width + 5, 5, -1):
        if dividend >> position & 1:
            dividend ^= 0b1000011 << (position - 6)
    return dividend


def test_crc6_matches_polynomial_division():
    rng = np.random.default_rng(1)
    for _ in range(200):
        value = int(rng.integers(0, 2**58, dtype=np.uint64))
        assert coding.crc6(value, 58) == polynomial_remainder(value, 58)


def test_crc6_of_single_bits():
    assert coding.crc6(1, 58) == 0b000011
    assert coding.crc6(0b1000000, 58) == 0b000011 ^ 0b000110


def test_descriptor_round_trip():
    word = coding.pack_descriptor(5, 100, 0xABCDEF, 4095, coding.QAM64, 3, 0x5A)
    fields = coding.unpack_descriptor(word)
    assert fields == dict(channel=5, modem=100, start=0xABCDEF, length=4095,
                          modulation=coding.QAM64, profile=3, tag=0x5A, crc_ok=True)


def test_descriptor_single_bit_errors_are_caught():
    word = coding.pack_descriptor(2, 7, 1234, 33, coding.QPSK, 1, 9)
    for position in range(64):
        assert not coding.unpack_descriptor(word ^ (1 << position))["crc_ok"]


def test_descriptor_field_too_wide():
    with pytest.raises(ValueError):
        coding.pack_descriptor(8, 0, 0, 1, 0, 0, 0)


def stages_sequence(seed, count):
    """The derandomizer as worded: s15 to s1 from seed bits 14 to 0, r = s14 xor s15."""
    stages = {i: (seed >> (i - 1)) & 1 for i in range(1, 16)}
    out = []
    for _ in range(count):
        feedback = stages[14] ^ stages[15]
        out.append(feedback)
        stages = {i: stages[i - 1] for i in range(2, 16)} | {1: feedback}
    return out


@pytest.mark.parametrize("seed", [0x7FFF, 0x0001, 0x1D2B, 0x4000])
def test_lfsr_follows_the_stage_description(seed):
    assert list(coding.lfsr_sequence(seed, 500)) == stages_sequence(seed, 500)


def test_lfsr_has_full_period():
    bits = coding.lfsr_sequence(0x0001, 2 * 32767)
    assert np.array_equal(bits[:32767], bits[32767:])
    assert all(not np.array_equal(bits[:64], bits[shift:shift + 64])
               for shift in (1, 2, 7, 15, 16383))


def test_lfsr_rejects_zero_seed():
    with pytest.raises(ValueError):
        coding.lfsr_sequence(0, 8)


def test_randomizing_twice_restores():
    bits = np.random.default_rng(2).integers(0, 2, 300)
    assert np.array_equal(coding.randomize(coding.randomize(bits, 0x2F1D), 0x2F1D), bits)


def test_gray_codes_of_64qam_axis():
    levels = coding.LEVELS[coding.QAM64]
    expected = {-553: (0, 0, 0), -395: (0, 0, 1), -237: (0, 1, 1), -79: (0, 1, 0),
                79: (1, 1, 0), 237: (1, 1, 1), 395: (1, 0, 1), 553: (1, 0, 0)}
    for level in levels:
        _, bits = coding.slice_symbols(np.array([level + 1j * levels[0]]), coding.QAM64)
        assert tuple(bits[:3]) == expected[level]


@pytest.mark.parametrize("modulation", [coding.QPSK, coding.QAM16, coding.QAM64])
def test_mapping_and_slicing_agree(modulation):
    rng = np.random.default_rng(modulation)
    bits = rng.integers(0, 2, 600 * coding.bits_per_symbol(modulation))
    symbols = coding.symbol_bits_to_levels(bits, modulation)
    noisy = symbols + rng.uniform(-30, 30, len(symbols)) + 1j * rng.uniform(-30, 30, len(symbols))
    decisions, sliced = coding.slice_symbols(noisy, modulation)
    assert np.array_equal(sliced, bits)
    assert np.array_equal(decisions, symbols)
    assert abs(np.sqrt(np.mean(np.abs(symbols) ** 2)) - coding.GRID_RMS) < 25


def test_neighbouring_levels_differ_in_one_bit():
    for modulation in (coding.QAM16, coding.QAM64):
        levels = coding.LEVELS[modulation]
        codes = [coding.gray(index) for index in range(len(levels))]
        assert all(bin(a ^ b).count("1") == 1 for a, b in zip(codes, codes[1:]))


def test_slicer_clips_to_the_outer_levels():
    decisions, _ = coding.slice_symbols(np.array([2000 - 2000j]), coding.QAM16)
    assert decisions[0] == 486 - 486j


def test_payload_words_are_packed_msb_first():
    bits = [1] + [0] * 31 + [1, 1]
    assert coding.pack_words(bits) == [0x80000000, 0xC0000000]


def test_preamble_register_words():
    codes = [0, 3, 1, 2] + [0] * 60
    assert coding.preamble_words(codes)[0] == 0b00110110 << 24
    symbols = coding.preamble_symbols(codes, 4)
    assert list(symbols) == [1 + 1j, -1 - 1j, 1 - 1j, -1 + 1j]
