import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import compare_capture  # noqa: E402

# Two partition chains of two flops, and two top chains that each cross one of them after a top flop of their own.
PARTITION = """chain 0 length 2 first a last b
  a
  b
chain 1 length 2 first c last d
  c
  d
"""
TOP = """chain 0 scan_in[0] scan_out[0] top_flops 1
  port scan_in[0]
  partition u_demod0 scan_in[0] scan_out[0]
  flop u_regs.count\\[0\\]$_DFF_PN0_
  port scan_out[0]
chain 1 scan_in[1] scan_out[1] top_flops 1
  port scan_in[1]
  partition u_demod0 scan_in[1] scan_out[1]
  flop u_regs.count\\[1\\]$_DFF_PN0_
  port scan_out[1]
"""
# Each chain's bits from its last position down, as the testbench prints them.
PASSING = """start spare_1_0_sdfrbpq_1 1
start u_demod0.spare_0_0_0_sdfrbpq_1 0
unload 0 0 3 x011
unload 0 1 3 x100
unload 1 0 3 x100
unload 1 1 3 x011
"""


def run(tmp_path, capsys, reference=PASSING, netlist=PASSING, top=TOP):
    files = {"partition.txt": PARTITION, "top.txt": top, "reference.txt": reference, "netlist.txt": netlist}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    sys.argv = ["compare_capture", "--reference", str(tmp_path / "reference.txt"),
                "--netlist", str(tmp_path / "netlist.txt"), "--partition-chains", str(tmp_path / "partition.txt"),
                "--reference-chains", str(tmp_path / "top.txt"), "--top-chains", str(tmp_path / "top.txt"),
                "--label", "case"]
    status = compare_capture.main()
    return status, capsys.readouterr().out


def test_equal_runs_pass(tmp_path, capsys):
    status, out = run(tmp_path, capsys)
    assert status == 0, out
    assert "case: 2 flops off the chains in both netlists, 0 start unlike, 0 unknown" in out
    assert "case: 2 patterns, 12 bits compared, 0 differ, 0 unknown\n" in out
    assert out.endswith("case: PASS\n")


def test_one_differing_bit_names_its_flop(tmp_path, capsys):
    status, out = run(tmp_path, capsys, netlist=PASSING.replace("unload 1 1 3 x011", "unload 1 1 3 x111"))
    assert status == 1
    assert "case: 2 patterns, 12 bits compared, 1 differ, 0 unknown\n" in out
    assert "  pattern 1 chain 1 position 2 u_regs.count\\[1\\]$_DFF_PN0_: reference 0, netlist 1\n" in out
    assert "  differs in 1 of 2 patterns: chain 1 position 2 u_regs.count\\[1\\]$_DFF_PN0_\n" in out


def test_partition_flop_is_named_by_its_instance(tmp_path, capsys):
    status, out = run(tmp_path, capsys, netlist=PASSING.replace("unload 0 0 3 x011", "unload 0 0 3 x010"))
    assert status == 1
    assert "  pattern 0 chain 0 position 0 u_demod0.a: reference 1, netlist 0\n" in out


def test_unknown_bit_fails(tmp_path, capsys):
    status, out = run(tmp_path, capsys, netlist=PASSING.replace("unload 0 1 3 x100", "unload 0 1 3 x1x0"))
    assert status == 1
    assert "case: 2 patterns, 12 bits compared, 0 differ, 1 unknown\n" in out


def test_unlike_start_fails(tmp_path, capsys):
    status, out = run(tmp_path, capsys, netlist=PASSING.replace("spare_1_0_sdfrbpq_1 1", "spare_1_0_sdfrbpq_1 0"))
    assert status == 1
    assert "1 start unlike" in out
    assert "  start spare_1_0_sdfrbpq_1: reference 1, netlist 0\n" in out


@pytest.mark.parametrize("netlist, message", [
    (PASSING.replace("unload 1 1 3 x011\n", ""), "the runs unloaded different patterns or chains"),
    (PASSING + "unload 1 1\n", "unparsed line"),
    (PASSING.replace("x011", "011", 1).replace("unload 0 0 3", "unload 0 0 4"), "3 bits for a chain of 4"),
    ("start spare_1_0_sdfrbpq_1 1\n", "no unloaded pattern"),
])
def test_unreadable_or_short_runs_fail(tmp_path, capsys, netlist, message):
    status, out = run(tmp_path, capsys, netlist=netlist)
    assert status == 1
    assert message in out


def test_missing_run_fails(tmp_path, capsys):
    (tmp_path / "partition.txt").write_text(PARTITION)
    (tmp_path / "top.txt").write_text(TOP)
    (tmp_path / "reference.txt").write_text(PASSING)
    sys.argv = ["compare_capture", "--reference", str(tmp_path / "reference.txt"),
                "--netlist", str(tmp_path / "absent.txt"), "--partition-chains", str(tmp_path / "partition.txt"),
                "--reference-chains", str(tmp_path / "top.txt"), "--top-chains", str(tmp_path / "top.txt")]
    assert compare_capture.main() == 1
    assert "absent.txt: No such file or directory" in capsys.readouterr().out


def test_other_chains_in_the_reference_fail(tmp_path, capsys):
    status, out = run(tmp_path, capsys, top=TOP)
    assert status == 0
    (tmp_path / "other.txt").write_text(TOP.replace("count\\[1\\]", "count\\[2\\]"))
    sys.argv[sys.argv.index("--reference-chains") + 1] = str(tmp_path / "other.txt")
    assert compare_capture.main() == 1
    assert "the two stitch reports give different chains" in capsys.readouterr().out
