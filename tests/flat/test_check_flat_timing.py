import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_flat_timing.py"
MODES = "func shift"
CORNERS = "slow fast"


def section(mode, corner, setup=0.120, hold=0.050, bare=0, pads=61, reading="flat"):
    """One session's report as flow/flat_timing.tcl writes it, with one path of each kind."""
    failing_setup = 1 if setup < 0 else 0
    failing_hold = 1 if hold < 0 else 0
    lines = [f"== {reading} {mode} {corner}",
             f"summary mode={mode} corner={corner} setup_ns={setup:.3f} setup_tns_ns={min(setup, 0):.3f} "
             f"setup_failing={failing_setup} hold_ns={hold:.3f} hold_tns_ns={min(hold, 0):.3f} hold_failing={failing_hold}"]
    for side, slack in (("setup", setup), ("hold", hold)):
        for kind in ("all", "crossing", "between", "inside"):
            lines += ["", f"-- {kind} {side} worst_ns={slack:.3f} paths=1",
                      f"{slack:9.3f}  u_demod0/a_reg/Q -> u_demod0/b_reg/D", "", "Startpoint: u_demod0/a_reg"]
    lines += ["", "-- parasitics", f"Found {bare + 12} unannotated drivers.", "Found 0 partially unannotated drivers.",
              f"pad nets without parasitics: {pads}",
              f"unannotated drivers on a net: {bare} {' '.join(f'u_top/n{index}' for index in range(bare))}",
              "", f"== end {mode} {corner}"]
    return "\n".join(lines) + "\n"


def run(tmp_path, sections, pending="", views=None):
    report = tmp_path / "flat_timing.txt"
    report.write_text("".join(sections))
    rows = tmp_path / "pending"
    rows.write_text(pending)
    command = [sys.executable, CHECK, "--report", report, "--pending", rows, "--modes", MODES, "--corners", CORNERS]
    if views is not None:
        (tmp_path / "views_timing.txt").write_text("".join(views))
        command += ["--views", tmp_path / "views_timing.txt"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def all_sections(changes=None, reading="flat"):
    return [section(mode, corner, reading=reading, **(changes or {}).get((mode, corner), {}))
            for mode in MODES.split() for corner in CORNERS.split()]


def test_met_passes(tmp_path):
    code, out = run(tmp_path, all_sections())
    assert code == 0, out
    assert "flat timing: PASS" in out


def test_missing_section_fails(tmp_path):
    sections = all_sections()
    del sections[1]
    code, out = run(tmp_path, sections)
    assert code == 1
    assert "no flat section for func fast" in out


def test_cut_section_fails(tmp_path):
    sections = all_sections()
    sections[2] = sections[2][:sections[2].index("-- inside hold")]
    code, out = run(tmp_path, sections)
    assert code == 1
    assert "flat section shift slow lacks: inside hold" in out


def test_unreadable_summary_fails(tmp_path):
    sections = all_sections()
    sections[0] = sections[0].replace("setup_ns=0.120", "setup_ns=nan")
    code, out = run(tmp_path, sections)
    assert code == 1
    assert "unreadable summary line" in out


def test_negative_slack_fails(tmp_path):
    code, out = run(tmp_path, all_sections({("shift", "fast"): {"hold": -0.210}}))
    assert code == 1
    assert "FAIL flat-timing-shift-fast-hold: -0.210 ns on 1 endpoints" in out


def test_listed_negative_slack_still_fails(tmp_path):
    code, out = run(tmp_path, all_sections({("shift", "fast"): {"hold": -0.210}}),
                    "flat-timing-shift-fast-hold  hold at the tester inputs\n")
    assert code == 1
    assert "flat-timing-shift-fast-hold: -0.210 ns on 1 endpoints, listed" in out
    assert "flat timing: FAIL" in out


def test_negative_slack_of_one_kind_fails(tmp_path):
    code, out = run(tmp_path, all_sections({("func", "slow"): {"setup": -0.001}}))
    assert code == 1
    assert "flat-timing-func-slow-setup: -0.001 ns" in out


def test_listed_met_slack_fails(tmp_path):
    code, out = run(tmp_path, all_sections(), "flat-timing-func-slow-setup  an old miss\n")
    assert code == 1
    assert "flat-timing-func-slow-setup: met, so its pending row must go" in out


def test_listed_key_with_colon_does_not_count(tmp_path):
    code, out = run(tmp_path, all_sections({("func", "slow"): {"setup": -0.050}}),
                    "brx_chip:flat-timing-func-slow-setup  wrong kind of key\n")
    assert code == 1


def test_missing_report_fails(tmp_path):
    rows = tmp_path / "pending"
    rows.write_text("")
    result = subprocess.run([sys.executable, CHECK, "--report", tmp_path / "absent.txt", "--pending", rows,
                             "--modes", MODES, "--corners", CORNERS], capture_output=True, text=True)
    assert result.returncode == 1


def test_driver_on_a_net_without_parasitics_fails(tmp_path):
    code, out = run(tmp_path, all_sections({("func", "slow"): {"bare": 3}}))
    assert code == 1
    assert "flat-timing-func-slow-parasitics: 3 drivers on a net without full parasitics" in out


def test_pad_nets_without_parasitics_pass(tmp_path):
    code, out = run(tmp_path, all_sections({("func", "slow"): {"pads": 65}}))
    assert code == 0, out


def test_missing_pad_count_fails(tmp_path):
    sections = all_sections()
    sections[3] = sections[3].replace("pad nets without parasitics: 61\n", "")
    code, out = run(tmp_path, sections)
    assert code == 1
    assert "flat section shift fast lacks: pad nets without parasitics" in out


def test_views_reading_is_shown_beside_flat(tmp_path):
    views = all_sections({("func", "slow"): {"setup": -0.940}}, reading="views")
    code, out = run(tmp_path, all_sections(), views=views)
    assert code == 0, out
    assert "-0.940" in out


def test_views_section_missing_fails(tmp_path):
    views = all_sections(reading="views")[:-1]
    code, out = run(tmp_path, all_sections(), views=views)
    assert code == 1
    assert "no views section for shift fast" in out


def test_views_section_in_flat_report_fails(tmp_path):
    code, out = run(tmp_path, all_sections(reading="views"))
    assert code == 1
    assert "unreadable section head for the flat reading" in out
