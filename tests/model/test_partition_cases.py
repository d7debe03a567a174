import dataclasses
import pathlib

import numpy as np
import pytest

from model import partition_cases, receiver, transmitter

COMMITTED = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "partition"


def files_under(root):
    return sorted(path.relative_to(root) for path in root.rglob("*") if path.is_file())


def test_committed_cases_are_written_again_byte_for_byte(tmp_path):
    partition_cases.main(["--out", str(tmp_path)])
    assert files_under(tmp_path) == files_under(COMMITTED)
    for name in files_under(COMMITTED):
        assert (tmp_path / name).read_bytes() == (COMMITTED / name).read_bytes(), str(name)


def test_every_case_has_its_generated_by_line():
    for name in files_under(COMMITTED):
        first = (COMMITTED / name).read_text().splitlines()[0]
        assert first == partition_cases.GENERATED, str(name)


def test_a_wrong_bit_is_refused(monkeypatch, tmp_path):
    decode = receiver.decode

    def one_bit_wrong(*arguments, **options):
        decoded = decode(*arguments, **options)
        bits = decoded.bits.copy()
        bits[17] ^= 1
        return dataclasses.replace(decoded, bits=bits)

    monkeypatch.setattr(receiver, "decode", one_bit_wrong)
    with pytest.raises(ValueError, match="1 bit errors"):
        partition_cases.main(["--out", str(tmp_path)])
    assert files_under(tmp_path) == []


def test_a_burst_not_found_is_refused(monkeypatch, tmp_path):
    decode = receiver.decode

    def not_found(*arguments, **options):
        return dataclasses.replace(decode(*arguments, **options), bits=None)

    monkeypatch.setattr(receiver, "decode", not_found)
    with pytest.raises(ValueError, match="does not find"):
        partition_cases.main(["--out", str(tmp_path)])


def test_a_weak_burst_read_off_frequency_is_refused(tmp_path):
    # On this draw the loud burst's tail takes the weak burst's frequency 239 units off.
    with pytest.raises(ValueError, match="tag 2: reference receiver reads frequency"):
        partition_cases.write_case(partition_cases.after_loud(11), tmp_path / "after_loud")


def test_the_roll_off_reaches_the_waveform_and_no_further():
    shape = transmitter.raised_cosine
    time = np.linspace(-3, 3, 61)
    with partition_cases.pulse_roll_off(0.35):
        assert np.array_equal(transmitter.raised_cosine(time), shape(time, roll_off=0.35))
    assert transmitter.raised_cosine is shape

    case = next(case for case in partition_cases.build_cases() if case.name == "roll_off")
    wide = partition_cases.channel_samples(case)
    narrow = partition_cases.channel_samples(dataclasses.replace(case, roll_off=transmitter.ROLL_OFF))
    assert case.roll_off == 0.35 and not np.array_equal(wide, narrow)
