import argparse
import csv
import hashlib
import json
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import handoff  # noqa: E402

CASES = ROOT / "tests/cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
KIT_LEFS = [str(PLATFORM / "sg13g2_tech.lef"), str(PLATFORM / "sg13g2_stdcell.lef")]

CELLS_LEF = """MACRO inv
  PIN A
    USE SIGNAL ;
  END A
  PIN VDD
    USE POWER ;
  END VDD
END inv
MACRO fill
  PIN VDD
    USE POWER ;
  END VDD
END fill
"""

PARTITION_LEF = """MACRO brx_demod
  CLASS BLOCK ;
  PIN a
    ANTENNAGATEAREA 0.1 LAYER Metal2 ;
  END a
END brx_demod
"""

DEMOD_NETLIST = """module brx_demod (a);
 input a;
 wire n1;
 inv u1 (.A(a));
 fill f1 ();
endmodule
"""

CHIP_NETLIST = """module brx_chip (a);
 input a;
 wire n2;
 brx_demod u_demod0 (.a(a));
 inv u2 (.A(n2));
endmodule
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*NAME_MAP
*1 {name}
*2 a
*PORTS
"""


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


@pytest.fixture
def tree(tmp_path):
    build = tmp_path / "build"
    demod, chip, views = build / "demod", build / "chip", build / "demod/views"
    constraints = tmp_path / "constraints"
    signoff = {level: build / f"signoff/brx_{level}" for level in ("demod", "chip")}
    lef = write(tmp_path / "cells.lef", CELLS_LEF)

    write(demod / "final/brx_demod.gds", "partition layout")
    write(demod / "final/brx_demod.def", "partition DEF")
    write(demod / "final/brx_demod.v", DEMOD_NETLIST)
    write(chip / "final/brx_chip.gds", "chip layout")
    write(chip / "final/brx_chip.def", "chip DEF")
    write(chip / "final/brx_chip.v", CHIP_NETLIST)
    write(views / "brx_demod.lef", PARTITION_LEF)
    write(demod / "reports/scan_chains.txt", "".join(f"chain {n} length 1 first u1 last u1\n  u1\n" for n in range(4)))
    write(chip / "reports/scan_chains.txt", "".join(
        f"chain {n} scan_in[{n}] scan_out[{n}] top_flops 1\n  port scan_in[{n}]\n  flop u2\n" for n in range(8)))
    for corner, (volts, degrees) in handoff.CORNERS.items():
        write(views / f"brx_demod_{corner}.lib",
              f"library (brx_demod_{corner}) {{\n  nom_temperature : {degrees};\n  nom_voltage : {volts};\n}}\n")
        write(views / f"brx_demod_{corner}.spef", SPEF.format(design="brx_demod", name="u1"))
        write(chip / f"final/brx_chip_{corner}.spef", SPEF.format(design="brx_chip", name="u_demod0"))
    for name in ("brx_demod.lef", "brx_demod_slow.lib", "brx_demod_fast.lib"):
        stamp = hashlib.md5((views / name).read_bytes()).hexdigest()
        write(chip / f"stamps/views/{name}", f"{stamp}  -\n")
    for level in ("demod", "chip"):
        for mode in handoff.MODES:
            write(constraints / f"brx_{level}_{mode}.sdc", f"# {level} {mode}\n")

    write(signoff["demod"] / "layout/final.pg.v", "module brx_demod (VDD, VSS, a);\nendmodule\n")
    write(signoff["chip"] / "layout/final.pg.v",
          "module brx_chip (VDD, VSS, a);\n" + "".join(
              f" brx_demod u_demod{n} (.a(a),\n    .VDD(VDD),\n    .VSS(VSS));\n" for n in range(4)) + "endmodule\n")
    write(signoff["demod"] / "layout/final.v", "module brx_demod (a);\n inv u1 (.A(a));\nendmodule\n")
    write(signoff["chip"] / "layout/final.v", CHIP_NETLIST)
    for name in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        write(signoff["demod"] / f"parasitics/{name}.spef", SPEF.format(design="brx_demod", name="u1"))
        write(signoff["chip"] / f"parasitics/{name}.spef", SPEF.format(design="brx_chip", name="u2"))
    for level in ("demod", "chip"):
        write(signoff[level] / "layout/export.tcl", f'set ::so::def "/x/build/{level}/final/brx_{level}.def"\n')
        for rail in ("VDD", "VSS"):
            write(signoff[level] / f"ir/{rail}.voltage.csv", "Instance,Voltage\nu1,1.19\n")
            write(signoff[level] / f"ir/{rail}.tcl", 'set ::so::volts "1.2"\n')

    # Sign-off's records of what it read
    checks = {"lvs": {"status": "pass"}, "drc": {"status": "pass"}}
    demod_inputs = {"build/demod/final/brx_demod.gds": digest(demod / "final/brx_demod.gds"),
                    "build/demod/final/brx_demod.def": digest(demod / "final/brx_demod.def")}
    demod_inputs.update({f"constraints/brx_demod_{m}.sdc": digest(constraints / f"brx_demod_{m}.sdc")
                         for m in handoff.MODES})
    write(signoff["demod"] / "report.json", json.dumps({"verdict": "PASS", "inputs": demod_inputs, "checks": checks}))
    chip_inputs = {"build/chip/final/brx_chip.gds": digest(chip / "final/brx_chip.gds"),
                   "build/chip/final/brx_chip.def": digest(chip / "final/brx_chip.def"),
                   "build/demod/final/brx_demod.gds": digest(demod / "final/brx_demod.gds"),
                   "build/demod/views/brx_demod.lef": digest(views / "brx_demod.lef"),
                   "build/signoff/brx_demod/report.json": digest(signoff["demod"] / "report.json")}
    chip_inputs.update({f"build/demod/views/brx_demod_{c}.lib": digest(views / f"brx_demod_{c}.lib")
                        for c in handoff.CORNERS})
    chip_inputs.update({f"constraints/brx_chip_{m}.sdc": digest(constraints / f"brx_chip_{m}.sdc")
                        for m in handoff.MODES})
    write(signoff["chip"] / "report.json", json.dumps({"verdict": "OPEN", "inputs": chip_inputs, "checks": checks}))

    args = argparse.Namespace(out=str(tmp_path / "handoff"), demod=str(demod), chip=str(chip), demod_views=str(views),
                              demod_signoff=str(signoff["demod"]), chip_signoff=str(signoff["chip"]),
                              chip_key="build/chip", chip_stamps=str(chip / "stamps/views"),
                              constraints=str(constraints), demod_lef=[str(lef)], chip_lef=[str(lef)],
                              commit="0000000", demod_run_commit="0000000", chip_run_commit="0000000")
    handoff.collect(args)
    for name in ("brx_demod_spares.csv", "brx_chip_spares.csv", "brx_demod_spares.txt", "brx_chip_spares.txt",
                 "brx_demod_ir.txt", "brx_chip_ir.txt", "ir_split.txt", "brx_demod_decap.txt", "brx_chip_decap.txt",
                 "brx_demod_decap.png", "brx_chip_decap.png", "brx_chip_pinout.csv"):
        write(tmp_path / "handoff/reports" / name, "report\n")
    return args


def edit(tree, source, target, old, new):
    """Edits a source and its copy alike, as a hand-off of a changed source would hold it."""
    for path in (Path(source), Path(tree.out) / target):
        path.write_text(path.read_text().replace(old, new) if old else path.read_text() + new)
    manifest = Path(tree.out) / "manifest.csv"
    lines = [f"{target},{digest(Path(tree.out) / target)},{source}" if line.startswith(target + ",") else line
             for line in manifest.read_text().splitlines()]
    manifest.write_text("\n".join(lines) + "\n")


def test_consistent_views_pass(tree):
    assert handoff.check(tree) == 0


def test_changed_view_fails(tree, capsys):
    copy = Path(tree.out) / "partition/brx_demod.lef"
    copy.write_text(copy.read_text().replace("0.1", "0.2"))
    assert handoff.check(tree) == 1
    assert "FAIL partition/brx_demod.lef differs from its source" in capsys.readouterr().out


def test_source_unlike_signoff_fails(tree, capsys):
    edit(tree, Path(tree.demod_views) / "brx_demod_slow.lib", "partition/brx_demod_slow.lib", None, "\n")
    assert handoff.check(tree) == 1
    output = capsys.readouterr().out
    assert "FAIL partition/brx_demod_slow.lib" in output and "brx_chip's sign-off read" in output
    assert "the view that the chip flow used" in output


def test_wrong_corner_fails(tree, capsys):
    edit(tree, Path(tree.demod_views) / "brx_demod_fast.lib", "partition/brx_demod_fast.lib", "1.32", "1.08")
    assert handoff.check(tree) == 1
    assert "FAIL partition/brx_demod_fast.lib is characterized at (1.08" in capsys.readouterr().out


def test_missing_view_fails(tree, capsys):
    (Path(tree.out) / "lvs/brx_chip.pg.v").unlink()
    assert handoff.check(tree) == 1
    assert "FAIL lvs/brx_chip.pg.v is missing" in capsys.readouterr().out


def test_extra_logic_in_netlist_fails(tree, capsys):
    edit(tree, Path(tree.demod) / "final/brx_demod.v", "netlist/brx_demod.v", " fill f1 ();",
         " fill f1 ();\n inv u9 (.A(a));")
    assert handoff.check(tree) == 1
    assert "1 other extra" in capsys.readouterr().out


def test_stitch_report_of_another_netlist_fails(tree, capsys):
    edit(tree, Path(tree.chip) / "reports/scan_chains.txt", "scan/brx_chip_scan_chains.txt", "flop u2", "flop u7")
    assert handoff.check(tree) == 1
    assert "8 of them not in the final netlist (first u7)" in capsys.readouterr().out


def test_missing_input_stops_collection(tree):
    (Path(tree.chip_signoff) / "ir/VSS.voltage.csv").unlink()
    with pytest.raises(handoff.HandoffError, match="VSS.voltage.csv"):
        handoff.collect(tree)


def test_top_of_another_folder_fails(tree, capsys):
    tree.chip_key = "build/eco"
    assert handoff.check(tree) == 1
    output = capsys.readouterr().out
    assert "FAIL gds/brx_chip.gds" in output and "build/eco/final/brx_chip.gds that brx_chip's sign-off read" in output
    assert "FAIL def/brx_chip.def" in output


def test_stamps_elsewhere_fail(tree, capsys):
    tree.chip_stamps = str(Path(tree.chip_signoff) / "stamps")
    assert handoff.check(tree) == 1
    assert "FAIL partition/brx_demod.lef: the chip flow's stamp" in capsys.readouterr().out


# SPARE MAP
@pytest.fixture
def spares(tmp_path):
    signoff = write(tmp_path / "signoff/report.json", "{}")
    args = argparse.Namespace(chip_signoff=str(signoff.parent), commit="0000000", chip_run_commit="0000000")
    out = tmp_path / "reports"
    out.mkdir()

    def run(old=None, new=None):
        netlist = tmp_path / "case_top.v"
        text = (CASES / "handoff_spares.v").read_text()
        if old:
            assert old in text
            text = text.replace(old, new)
        netlist.write_text(text)
        return handoff.spare_map(args, "chip", CASES / "handoff_spares.def", netlist, KIT_LEFS, out)

    run.out = out
    return run


def test_used_spares_are_mapped(spares):
    failures, _ = spares()
    assert failures == 0
    with open(spares.out / "brx_chip_spares.csv") as handle:
        kinds = {row["cell"]: row["kind"] for row in csv.DictReader(handle)}
    assert kinds["spare_1_0_nand2_2"] == kinds["spare_1_0_sdfrbpq_1"] == "used"
    assert kinds["spare_1_0_inv_2"] == kinds["spare_2_0_nand2_2"] == "spare"
    assert kinds["spare_1_tie2"] == "tie"
    summary = (spares.out / "brx_chip_spares.txt").read_text()
    assert "3 spare cells in 2 clusters, and 2 used ones counted as logic, of 7 instances" in summary
    assert "used spare cells: 2" in summary
    assert "used spare_1_0_nand2_2 sg13g2_nand2_2: inputs A n_a; outputs Y n_eco (1 load)" in summary


def test_used_spare_driving_nothing_fails(spares):
    with pytest.raises(handoff.HandoffError, match="spare cell spare_1_0_nand2_2 is on n_a, .* drives nothing"):
        spares(" sg13g2_inv_1 u_b (.A(n_eco),", " sg13g2_inv_1 u_b (.A(n_a),")


def test_spare_input_on_a_signal_without_output_fails(spares):
    with pytest.raises(handoff.HandoffError, match="input A of spare cell spare_2_0_inv_2 is on n_a, which no spare "
                                                  "tie drives, and the cell's output drives nothing"):
        spares("spare_2_0_inv_2 (.A(spare_2_tie1_out))", "spare_2_0_inv_2 (.A(n_a))")


def test_spare_driving_from_ties_fails(spares):
    with pytest.raises(handoff.HandoffError, match="spare_1_0_nand2_2 drives n_eco with every input on a spare tie"):
        spares("spare_1_0_nand2_2 (.A(n_a),", "spare_1_0_nand2_2 (.A(spare_1_tie1_out),")
