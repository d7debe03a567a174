import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import count_unchained  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
DEMOD = ["--netlist", str(CASES / "unchained_demod.v"), "--partition-chains", str(CASES / "unchained_demod_chains.txt")]
CHIP = ["--netlist", str(CASES / "unchained_chip.v"), "--partition-chains", str(CASES / "unchained_demod_chains.txt"),
        "--top-chains", str(CASES / "unchained_chip_chains.txt")]


def run(capsys, arguments, listing):
    status = count_unchained.main(arguments + ["--unchained", str(CASES / listing)])
    return status, capsys.readouterr().out


# PASSING LISTS
def test_partition_list_matches(capsys):
    status, out = run(capsys, DEMOD, "unchained_demod_list.txt")
    assert status == 0, out
    assert "counted sg13g2_dlhq_1 x 1, sg13g2_sdfrbpq_1 x 4, sg13g2_sdfrbpq_2 x 1\n" in out
    assert "clock gates not counted, sg13g2_slgcp_1 x 1\n" in out
    assert "unchained: 3 of 6 flops on the chains\n" in out
    assert "unchained: row spare_*_sdfrbpq_1: 2\n" in out
    assert "unchained: row u_cfg.shadow\\[*\\]$_DLATCH_P_: 1\n" in out
    assert out.endswith("unchained flops: 3 (3 listed)\n")


def test_chip_counts_top_flops_only(capsys):
    status, out = run(capsys, CHIP, "unchained_chip_list.txt")
    assert status == 0, out
    assert "unchained: 2 of 4 flops on the chains\n" in out
    assert "unchained: row spare_1_0_sdfrbpq_1: 1\n" in out
    assert "unchained: row spare_*_sdfrbpq_1: 1\n" in out
    assert out.endswith("unchained flops: 2 (2 listed)\n")


# FAILING LISTS
def test_unlisted_flop_fails(capsys):
    status, out = run(capsys, DEMOD, "unchained_demod_no_spare.txt")
    assert status == 1
    assert "unchained_demod_no_spare.txt: 2\n" in out
    assert "  unlisted spare_0_0_0_sdfrbpq_1 (sg13g2_sdfrbpq_1)\n" in out
    assert out.endswith("unchained flops: 3 (1 listed)\n")


def test_row_matching_nothing_fails(capsys):
    status, out = run(capsys, DEMOD, "unchained_demod_stale.txt")
    assert status == 1
    assert "that match no unchained flop: 1\n" in out
    assert "  stale u_acq.retired\\[*\\]$_DFF_PN0_\n" in out


def test_chained_flop_in_list_fails(capsys):
    status, out = run(capsys, DEMOD, "unchained_demod_chained.txt")
    assert status == 1
    assert "chained flops that match a row of" in out and "unchained_demod_chained.txt: 2\n" in out
    assert "  chained u_acq.count\\[1\\]$_DFF_PN0_ (u_acq.count\\[?\\]$_DFF_PN0_)\n" in out


def test_missing_list_fails(capsys):
    status, out = run(capsys, DEMOD, "unchained_absent.txt")
    assert status == 1
    assert "unchained_absent.txt: No such file or directory" in out


def test_row_without_reason_fails(capsys):
    status, out = run(capsys, DEMOD, "unchained_demod_no_reason.txt")
    assert status == 1
    assert "unchained_demod_no_reason.txt:1: row spare_*_sdfrbpq_1 gives no reason" in out


def test_named_row_below_broader_row_fails(capsys):
    status, out = run(capsys, CHIP, "unchained_chip_order.txt")
    assert status == 1
    assert "unchained: row spare_*_sdfrbpq_1: 1\n" in out
    assert "  wired spare_1_0_sdfrbpq_1 (D on \\u_smp.sample[1], row spare_*_sdfrbpq_1)\n" in out
    assert "  stale spare_1_0_sdfrbpq_1\n" in out


def test_wired_spare_under_the_idle_row_fails(capsys, tmp_path):
    # The list of a release before the change, on the changed netlist.
    (tmp_path / "list.txt").write_text("spare_*_sdfrbpq_1  Unused spare scan flop with its inputs tied off.\n")
    status = count_unchained.main(CHIP + ["--unchained", str(tmp_path / "list.txt")])
    out = capsys.readouterr().out
    assert status == 1
    assert "wired spares under a row of idle spares" in out
    assert out.endswith("unchained flops: 2 (1 listed)\n")


def test_report_flop_missing_from_netlist_fails(capsys, tmp_path):
    report = (CASES / "unchained_demod_chains.txt").read_text().replace("u_acq.busy$", "u_acq.idle$")
    (tmp_path / "chains.txt").write_text(report)
    arguments = ["--netlist", str(CASES / "unchained_demod.v"), "--partition-chains", str(tmp_path / "chains.txt")]
    status, out = run(capsys, arguments, "unchained_demod_list.txt")
    assert status == 1
    assert "no sequential cell of the netlist: 1\n" in out
    assert "unchained flops: 4 (3 listed)\n" in out
