import pytest

from model import survey


def test_draw_repeats():
    assert survey.draw((0, 7)) == survey.draw((0, 7))


def test_bands_and_counts():
    # carrier, found, right, timing, frequency error, amplitude error, phase error, modulation, on a sample
    rows = [(0, 1, 1, 10, 3, -0.01, 100, 0, 1),
            (999, 1, 0, -20, 400, 0.02, -900, 2, 1),
            (12000, 1, 1, 5, 10, -0.05, 50, 1, 0),
            (5000, 0, 0, 0, 0, 0.0, 0, 0, 0)]
    lines = survey.table("test", "window", 150, rows)
    first = next(line for line in lines if line.startswith("0-999 "))
    assert first.split()[1:4] == ["2", "0", "1"]
    # 400 against 80 + 2% of 999 on a sample
    assert "1, 300" in first
    last = next(line for line in lines if line.startswith("11000-12000 "))
    assert last.split()[1] == "1"
    empty = next(line for line in lines if line.startswith("5000-5999 "))
    assert empty.split()[4:] == ["-"] * 5
    text = "\n".join(survey.summary(rows, 8000))
    assert "draws: 3, found: 2" in text
    assert "64-QAM 1 of 1" in text
    assert "within 900 x 2^-16 cycle, and within 100 where" in text


def test_clipping_is_refused(monkeypatch):
    monkeypatch.setattr(survey, "SETS", (("clip", "grid", 600, 1),))
    with pytest.raises(ValueError, match="clip"):
        survey.draw((0, 0))


def test_tolerance_between_samples():
    # 150 x 2^-20 off at 1,500: within 200 + 30 between samples, 40 over 80 + 30 on a sample
    between = survey.table("test", "half", 150, [(1500, 1, 1, 0, 150, 0.0, 0, 0, 0)])
    on_grid = survey.table("test", "grid", 150, [(1500, 1, 1, 0, 150, 0.0, 0, 0, 1)])
    assert "0, 0" in next(line for line in between if line.startswith("1000-1999 "))
    assert "1, 40" in next(line for line in on_grid if line.startswith("1000-1999 "))
