import pathlib
import subprocess
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
DECK = ROOT / "signoff" / "decks" / "topmetal2_wide_space.drc"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def run_deck(tmp_path, boxes, top="case"):
    """The deck on one cell of TopMetal2 boxes (x0, y0, x1, y1) in um: its TM2.bR markers, None without the rule."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    for layer, box in boxes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    gds = tmp_path / "case.gds"
    report = tmp_path / "case.lyrdb"
    layout.write(str(gds))
    subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
                    "-rd", f"report={report}"], check=True, capture_output=True, timeout=300)
    root = ElementTree.parse(report).getroot()
    rules = [name.text.strip("'") for name in root.iter("name")]
    if "TM2.bR" not in rules:
        return None
    return sum(1 for item in root.iter("item") if item.findtext("category").strip("'") == "TM2.bR")


def pair(width_low, width_high, space, length=80.0):
    return [(TOPMETAL2, (0, 0, length, width_low)),
            (TOPMETAL2, (0, width_low + space, length, width_low + space + width_high))]


def test_two_wide_lines_close_fail(tmp_path):
    # the core ring's sides as drawn before, 6 um wide and 2 um apart
    assert run_deck(tmp_path, pair(6, 6, 2)) == 2


def test_narrow_beside_wide_fails(tmp_path):
    assert run_deck(tmp_path, pair(4, 6, 2)) == 1


def test_ring_sides_pass(tmp_path):
    assert run_deck(tmp_path, pair(4.5, 4.5, 5)) == 0


def test_wide_lines_at_the_space_pass(tmp_path):
    assert run_deck(tmp_path, pair(6, 6, 5)) == 0


def test_lines_of_the_width_pass(tmp_path):
    assert run_deck(tmp_path, pair(5, 5, 2)) == 0


def test_short_run_passes(tmp_path):
    assert run_deck(tmp_path, pair(6, 6, 2, length=50.0)) == 0


def test_inductor_is_left_out(tmp_path):
    assert run_deck(tmp_path, pair(6, 6, 2) + [(INDUCTOR, (-5, -5, 85, 20))]) == 0


def test_missing_cell_fails(tmp_path):
    with pytest.raises(subprocess.CalledProcessError):
        run_deck(tmp_path, pair(6, 6, 2), top="other")
