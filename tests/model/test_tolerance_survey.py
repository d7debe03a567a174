import numpy as np
import pytest

from model import tolerance_survey as survey


@pytest.mark.parametrize("set_index", range(len(survey.SETS)))
def test_draw_repeats(set_index):
    assert survey.draw((set_index, 7)) == survey.draw((set_index, 7))


@pytest.mark.parametrize("count", range(survey.PAIR_COUNTS))
def test_pattern_has_its_pairs(count):
    rng = np.random.default_rng(count)
    assert survey.pairs_of(survey.pattern_with_pairs(rng, count)) == count


def test_pairs_of_a_constant_pattern():
    assert survey.pairs_of([0] * 64) == 15


def test_terms():
    # a constant pattern has terms only at the half's ends, where it meets the zeros outside
    assert survey.terms_of([0] * 64) == 2
    assert survey.terms_of(survey.pattern_with_pairs(np.random.default_rng(3), 0)) == 0


# amplitude, found, right, timing, frequency error, amplitude error, phase error, carrier, on a
# sample, pairs, band, right on the burst's own estimates
ROWS = [(7.0, 1, 1, 10, 1900, -0.08, 100, 100, 1, 7, 7.0, 1),
        (20.0, 1, 1, -20, 600, 0.01, -300, 100, 1, 7, 20.0, 1),
        (40.0, 1, 0, 5, 10, -0.01, 50, 1000, 0, 7, 40.0, 1),
        (150.0, 1, 1, 0, 82, 0.0, 0, 0, 1, 0, 150.0, 0)]


def test_fixed_part_and_tolerances():
    rows = np.array(ROWS, dtype=float)
    assert survey.fixed_part(rows)[1] == pytest.approx(598.0)
    # the larger of the table's part and 12,500 / A
    assert survey.fixed_limit(rows) == pytest.approx([12500 / 7, 625.0, 312.5, 12500 / 150])
    assert list(survey.within(rows)) == [False, True, True, True]


def test_floor_is_above_the_loudest_miss():
    # the 150 LSB burst is beyond the table's 80, though within 12,500 / A
    assert survey.floor(ROWS) == 160
    # without it: the 40 LSB burst decodes wrong
    assert survey.floor(ROWS[:3]) == 48
    # and without that: the 20 LSB burst is beyond the table's 80
    assert survey.floor(ROWS[:2]) == 24


def test_a_miss_in_the_top_band_is_refused():
    with pytest.raises(ValueError, match="top band"):
        survey.floor([(180.0, 1, 1, 100, 0, 0.0, 0, 0, 1, 7, 180.0, 1)])


def test_bands():
    lines = survey.table("grid", ROWS)
    first = next(line for line in lines if line.startswith("6-8 LSB"))
    assert first.split()[2:10] == ["1", "0", "0", "0", "10", "1898", "1", "-8.0"]
    empty = next(line for line in lines if line.startswith("8-12 LSB"))
    assert empty.split()[6:] == ["-"] * 5
    top = next(line for line in lines if line.startswith("128-160 LSB"))
    assert top.split()[2:7] == ["1", "0", "0", "1", "0"]
    assert top.split()[8] == "0"
    lines = survey.table("pairs", [row[:10] + (row[9], row[11]) for row in ROWS[:1]])
    none = next(line for line in lines if line.startswith("terms 6-7"))
    assert none.split()[2:4] == ["1", "0"]
    assert next(line for line in lines if line.startswith("terms 0 ")).split()[2] == "0"


def test_summary_leaves_out_patterns_with_few_terms():
    text = "\n".join(survey.summary(ROWS[:3]))
    assert "3 of 3 draws, 3 found" in text
    text = "\n".join(survey.summary(ROWS[:3] + [ROWS[3][:9] + (1, 150.0, 1)]))
    assert "3 of 4 draws" in text


def test_clipping_is_refused(monkeypatch):
    monkeypatch.setattr(survey, "AMPLITUDE_LOW", 600.0)
    monkeypatch.setattr(survey, "AMPLITUDE_HIGH", 600.0)
    with pytest.raises(ValueError, match="clip"):
        survey.draw((0, 1))
