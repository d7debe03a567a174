import numpy as np
import pytest

from model import tolerance_survey as survey


def test_draw_repeats():
    assert survey.draw((0, 7)) == survey.draw((0, 7))
    assert survey.draw((2, 3)) == survey.draw((2, 3))


@pytest.mark.parametrize("count", range(survey.PAIR_COUNTS))
def test_pattern_has_its_pairs(count):
    rng = np.random.default_rng(count)
    assert survey.pairs_of(survey.pattern_with_pairs(rng, count)) == count


def test_pairs_of_a_constant_pattern():
    assert survey.pairs_of([0] * 64) == 15


# amplitude, found, right, timing, frequency error, amplitude error, phase error, carrier, on a
# sample, pairs
ROWS = [(7.0, 1, 1, 10, 900, -0.08, 100, 100, 1, 7),
        (20.0, 1, 1, -20, 82, 0.01, -300, 100, 1, 7),
        (40.0, 1, 0, 5, 10, -0.01, 50, 1000, 0, 7),
        (150.0, 1, 1, 0, 70, 0.0, 0, 0, 1, 0)]


def test_fixed_part_and_tolerances():
    rows = np.array(ROWS, dtype=float)
    assert survey.fixed_part(rows)[1] == pytest.approx(80.0)
    assert list(survey.within(rows)) == [False, True, True, True]


def test_floor_is_above_the_loudest_miss():
    # the 7 LSB burst misses its frequency and amplitude, and the 40 LSB one decodes wrong
    assert survey.floor(ROWS) == 48
    assert survey.floor(ROWS[:2] + ROWS[3:]) == 8


def test_a_miss_in_the_top_band_is_refused():
    with pytest.raises(ValueError, match="top band"):
        survey.floor([(180.0, 1, 1, 100, 0, 0.0, 0, 0, 1, 7)])


def test_bands():
    lines = survey.table("test", "grid", "amplitude", ROWS)
    first = next(line for line in lines if line.startswith("6-8 "))
    assert first.split()[1:8] == ["1", "0", "0", "10", "898", "1", "-8.0"]
    empty = next(line for line in lines if line.startswith("8-12 "))
    assert empty.split()[4:] == ["-"] * 5
    lines = survey.table("test", "window", "pairs", ROWS)
    none = next(line for line in lines if line.startswith("0 "))
    assert none.split()[1:3] == ["1", "0"]


def test_clipping_is_refused(monkeypatch):
    monkeypatch.setattr(survey, "AMPLITUDE_LOW", 600.0)
    monkeypatch.setattr(survey, "AMPLITUDE_HIGH", 600.0)
    with pytest.raises(ValueError, match="clip"):
        survey.draw((0, 1))
