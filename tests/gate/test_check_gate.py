import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_gate.py"
CASES = ROOT / "tests" / "cases"
MODES = ("func", "shift", "bist")


def run(pending="gate_pending.txt", modes=" ".join(MODES), route_log="gate_route.log", **files):
    """The gate script on the passing sessions of every mode, with some files taken from another case."""
    command = [sys.executable, CHECK, "--level", "brx_chip", "--stage", "route", "--modes", modes,
               "--pending", CASES / pending]
    for mode in MODES:
        log = files.get(f"{mode}_log", f"gate_chip_{mode}.log")
        report = files.get(f"{mode}_report", f"gate_chip_{mode}.txt")
        if log is not None:
            command += ["--mode", mode, CASES / log, CASES / report]
    if route_log:
        command += ["--route-log", CASES / route_log]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# PASSING SESSIONS
def test_listed_counts_and_names_pass():
    status, out = run()
    assert status == 0, out
    assert "pending gate-brx_chip-route-unconstrained: 1 endpoint out_clk in func; 1 endpoint out_clk in shift; " \
           "1 endpoint out_clk in bist\n" in out
    assert "pending gate-brx_chip-route-input_delay: 2 ports smp_clk, spi_sclk in shift\n" in out
    assert "brx_chip route func setup slack 0.409 ns (TNS 0.000), hold slack 0.096 ns (TNS 0.000)\n" in out
    assert out.endswith("brx_chip route pass, 7 findings in 3 modes\n")


def test_listed_hold_with_its_figure_passes(tmp_path):
    pending = tmp_path / "pending"
    rows = (CASES / "gate_pending.txt").read_text()
    pending.write_text(rows + "gate-brx_chip-route-hold  -0.052 ns in func: a hold miss listed with its figure\n")
    status, out = run(pending=pending, func_report="gate_hold_func.txt")
    assert status == 0, out
    assert "pending gate-brx_chip-route-hold: -0.052 ns in func\n" in out


# FAILING SESSIONS
def test_other_counts_at_positive_setup_fail():
    status, out = run(func_log="gate_counts_func.log", func_report="gate_counts_func.txt")
    assert status == 1
    assert "FAIL gate-brx_chip-route-unconstrained: 40 endpoints in func, where the row lists 1 endpoint\n" in out
    assert "FAIL gate-brx_chip-route-unclocked: 350 pins in func, where the row lists 3 pins\n" in out
    assert "brx_chip route func setup slack 0.120 ns" in out


def test_hold_violation_fails():
    status, out = run(func_report="gate_hold_func.txt")
    assert status == 1
    assert "FAIL gate-brx_chip-route-hold: -0.052 ns in func\n" in out
    assert "hold slack -0.052 ns (TNS -0.311)" in out


def test_listed_hold_with_another_figure_fails(tmp_path):
    pending = tmp_path / "pending"
    rows = (CASES / "gate_pending.txt").read_text()
    pending.write_text(rows + "gate-brx_chip-route-hold  -0.030 ns in func: a hold miss listed with an old figure\n")
    status, out = run(pending=pending, func_report="gate_hold_func.txt")
    assert status == 1
    assert "FAIL gate-brx_chip-route-hold: -0.052 ns in func, where the row lists -0.030 ns\n" in out


def test_other_names_fail():
    status, out = run(func_log="gate_renamed_func.log")
    assert status == 1
    assert "FAIL gate-brx_chip-route-unconstrained: 1 in func that the row does not name, first out_data[3]\n" in out
    assert "FAIL gate-brx_chip-route-unclocked: 1 in func that the row does not name, " \
           "first u_regs.ctrl_q[0]$_DFF_PN0_/CLK\n" in out


def test_mode_not_listed_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text((CASES / "gate_pending.txt").read_text().replace("in func, shift and bist", "in func and bist"))
    status, out = run(pending=pending)
    assert status == 1
    assert "FAIL gate-brx_chip-route-unconstrained: 1 endpoint out_clk in shift, which the row does not list\n" in out


def test_row_without_figures_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text((CASES / "gate_pending.txt").read_text().replace("1 endpoint out_clk in func, shift and bist: ",
                                                                        ""))
    status, out = run(pending=pending)
    assert status == 1
    assert "FAIL gate-brx_chip-route-unconstrained: the row does not open with its figures" in out


def test_missing_mode_fails():
    status, out = run(bist_log=None)
    assert status == 1
    assert "FAIL no gate session of mode bist\n" in out


def test_missing_report_fails():
    status, out = run(shift_report="gate_absent_shift.txt")
    assert status == 1
    assert "FAIL no report of mode shift:" in out


def test_report_of_another_mode_fails():
    status, out = run(shift_report="gate_chip_func.txt")
    assert status == 1
    assert "gate_chip_func.txt is not a report of mode shift\n" in out


def test_missing_hold_fails():
    status, out = run(func_report="gate_no_hold_func.txt")
    assert status == 1
    assert "FAIL no hold_slack_ns, hold_tns_ns in" in out


def test_unparsed_report_line_fails():
    status, out = run(func_report="gate_unparsed_func.txt")
    assert status == 1
    assert "gate_unparsed_func.txt: worst hold at u_dsc_queue\n" in out


def test_cut_constraints_check_fails():
    status, out = run(func_log="gate_unchecked_func.log")
    assert status == 1
    assert "FAIL no whole constraints check in" in out


def test_missing_route_count_fails():
    status, out = run(route_log="gate_chip_func.log")
    assert status == 1
    assert "FAIL no count of router violations in" in out


def test_empty_log_fails(tmp_path):
    (tmp_path / "empty_func.log").write_text("")
    status, out = run(func_log=tmp_path / "empty_func.log")
    assert status == 1
    assert "FAIL no whole constraints check in" in out


def test_untimed_mode_fails(tmp_path):
    report = (CASES / "gate_chip_bist.txt").read_text()
    (tmp_path / "untimed_bist.txt").write_text(report.replace("hold_slack_ns 0.096", f"hold_slack_ns {1e21:.3f}"))
    status, out = run(bist_report=tmp_path / "untimed_bist.txt")
    assert status == 1
    assert "FAIL no hold path timed in mode bist\n" in out
