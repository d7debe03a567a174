import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_layout.py"
CASES = pathlib.Path(__file__).resolve().parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
KIT_LEFS = [PLATFORM / "sg13g2_tech.lef", PLATFORM / "sg13g2_stdcell.lef"]
UNITS = 1000
ROW_HEIGHT = 3.78
SITE = 0.48

BLOCK_LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END blk
MACRO pad
  CLASS PAD ;
  ORIGIN 0 0 ;
  SIZE 80 BY 15 ;
END pad
END LIBRARY
"""


def write_def(path, die, core, cells):
    """A DEF with rows over the core and the given cells, (name, master, x, y) in um, None for unplaced."""
    rows = int((core[3] - core[1]) // ROW_HEIGHT)
    sites = int((core[2] - core[0]) // SITE)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( {die[0] * UNITS:.0f} {die[1] * UNITS:.0f} ) ( {die[2] * UNITS:.0f} {die[3] * UNITS:.0f} ) ;"]
    for row in range(rows):
        y = round((core[1] + row * ROW_HEIGHT) * UNITS)
        lines.append(f"ROW ROW_{row} CoreSite {core[0] * UNITS:.0f} {y} {'FS' if row % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP {SITE * UNITS:.0f} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y in cells:
        place = "" if x is None else f" + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N"
        lines.append(f"    - {name} {master}{place} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def snap(y):
    return round(y / ROW_HEIGHT) * ROW_HEIGHT


def partition_cells(decap=True, spares=True, decap_hole=None, decap_pitch=1):
    """Logic every 10 um over 300 x 300 um, with decap beside each cell and four spare clusters."""
    cells = []
    for i in range(30):
        for j in range(30):
            x, y = 5 + 10 * i, snap(5 + 10 * j)
            cells.append((f"u_logic_{i}_{j}", "sg13g2_nand2_2", x, y))
            if decap and not (decap_hole and x < decap_hole and y < decap_hole) and i % decap_pitch == j % decap_pitch == 0:
                cells.append((f"DECAP_{i}_{j}", "sg13g2_decap_4", x + 4.8, y))
    if spares:
        for column in range(2):
            for line in range(2):
                for copy in range(3):
                    for master in ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2"):
                        x, y = 75 + 150 * column + 6 * copy, snap(75 + 150 * line)
                        cells.append((f"spare_{column}_{line}_{copy}_{master[7:]}", master,
                                      x + (3 if master.endswith("inv_2") else 0), y + ROW_HEIGHT))
                cells.append((f"spare_{column}_{line}_tie1", "sg13g2_tielo", 75 + 150 * column, snap(75 + 150 * line)))
    return cells


def run(*args):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout


def lefs(*extra):
    return [word for path in [*KIT_LEFS, *extra] for word in ("--lef", path)]


def line_of(output, name):
    found = [line for line in output.splitlines() if line.split(" ", 1)[1].startswith(name + ":")]
    assert len(found) == 1, output
    return found[0]


@pytest.fixture
def partition(tmp_path):
    def check(cells, start=None):
        final = write_def(tmp_path / "final.def", (0, 0, 310, 310), (0, 0, 310, 310), cells)
        start_cells = [(name, master, None, None) for name, master, _, _ in (start or cells)
                       if not master.startswith(("sg13g2_decap", "sg13g2_fill"))]
        begin = write_def(tmp_path / "start.def", (0, 0, 310, 310), (0, 0, 310, 310), start_cells)
        return run("partition", "--def", final, "--start-def", begin, "--report", tmp_path / "report.txt", *lefs())
    return check


# PARTITION
def test_partition_passes(partition):
    code, output = partition(partition_cells())
    assert code == 0, output
    assert line_of(output, "decap in every window").startswith("PASS")
    assert line_of(output, "spare reach").startswith("PASS")


def test_starting_utilization_over(partition):
    crowd = [(f"u_big_{n}", "sg13g2_buf_16", None, None) for n in range(2500)]
    code, output = partition(partition_cells(), start=partition_cells() + crowd)
    assert code == 1
    assert line_of(output, "starting utilization").startswith("FAIL")


def test_decap_missing_in_one_corner(partition):
    code, output = partition(partition_cells(decap_hole=120))
    assert code == 1
    assert line_of(output, "decap share").startswith("PASS")
    assert line_of(output, "decap in every window").startswith("FAIL")


def test_decap_thin_in_every_window(partition):
    code, output = partition(partition_cells(decap_pitch=5))
    assert code == 1
    assert line_of(output, "decap in every window").startswith("PASS")
    assert line_of(output, "decap share by window").startswith("FAIL")


def test_spares_removed(partition):
    code, output = partition(partition_cells(spares=False))
    assert code == 1
    assert line_of(output, "spare share").startswith("FAIL")
    assert line_of(output, "spare reach").startswith("FAIL")


def test_spares_too_far(partition):
    near_origin = [cell for cell in partition_cells() if not cell[0].startswith("spare_") or cell[0].startswith("spare_0_0")]
    code, output = partition(near_origin)
    assert code == 1
    assert line_of(output, "spare reach").startswith("FAIL")


def test_unparsed_component(partition, tmp_path):
    partition(partition_cells())
    final = tmp_path / "final.def"
    final.write_text(final.read_text().replace("- u_logic_0_0 sg13g2_nand2_2", "- u_logic_0_0 sg13g2_nand2_2 + BOGUS 1"))
    code, output = run("partition", "--def", final, "--start-def", tmp_path / "start.def",
                       "--report", tmp_path / "report.txt", *lefs())
    assert code == 1
    assert "could not run" in output


def test_missing_def(tmp_path):
    code, output = run("partition", "--def", tmp_path / "none.def", "--start-def", tmp_path / "none.def",
                       "--report", tmp_path / "report.txt", *lefs())
    assert code == 1
    assert "could not run" in output


# TOP
def top_cells(shift=0.0):
    """Two partitions 30 um apart and 30 um from the core's sides, with a little decapped logic and spares in the
    corridors."""
    cells = [("u_part0", "blk", 50, 40), ("u_part1", "blk", 180 + shift, 40)]
    for index, (x, y) in enumerate([(25, 50), (25, 130), (160, 50), (160, 130), (290, 50), (290, 130)]):
        cells.append((f"u_top_{index}", "sg13g2_nand2_2", x, snap(y)))
        cells.append((f"decap_{index}", "sg13g2_decap_4", x + 4.8, snap(y)))
    for cluster, x in ((1, 25), (2, 290)):
        cells.append((f"spare_{cluster}_0_inv_2", "sg13g2_inv_2", x, snap(90)))
        cells.append((f"spare_{cluster}_tie1", "sg13g2_tielo", x + 3, snap(90)))
    return cells


def check_top(tmp_path, cells):
    block = tmp_path / "blk.lef"
    block.write_text(BLOCK_LEF)
    final = write_def(tmp_path / "top.def", (0, 0, 330, 180), (20, 20, 310, 160), cells)
    return run("top", "--def", final, "--partition-master", "blk", "--report", tmp_path / "report.txt",
               *lefs(block))


def test_top_passes(tmp_path):
    code, output = check_top(tmp_path, top_cells())
    assert code == 0, output
    assert line_of(output, "channel u_part0 east to u_part1").startswith("PASS")


def with_nets(path, nets):
    """Adds a NETS section of (name, [(instance, pin), ...]) to a DEF written by write_def."""
    lines = [f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    lines.append("END NETS")
    text = path.read_text().replace("END DESIGN", "\n".join(lines) + "\nEND DESIGN")
    path.write_text(text)


def test_spare_taken_by_an_eco(tmp_path):
    # The only spare of the west cluster drives logic, so the west cells lose their cluster.
    block = tmp_path / "blk.lef"
    block.write_text(BLOCK_LEF)
    final = write_def(tmp_path / "top.def", (0, 0, 330, 180), (20, 20, 310, 160), top_cells())
    with_nets(final, [("tied", [("spare_1_tie1", "L_LO"), ("spare_2_0_inv_2", "A")]),
                      ("rewired", [("u_top_0", "Y"), ("spare_1_0_inv_2", "A")])])
    code, output = run("top", "--def", final, "--partition-master", "blk", "--report", tmp_path / "report.txt",
                       *lefs(block))
    assert code == 1
    assert "1 used ones counted as logic" in line_of(output, "spare share")
    assert line_of(output, "spare reach").startswith("FAIL")


def test_spare_on_its_tie_stays_free(tmp_path):
    block = tmp_path / "blk.lef"
    block.write_text(BLOCK_LEF)
    final = write_def(tmp_path / "top.def", (0, 0, 330, 180), (20, 20, 310, 160), top_cells())
    with_nets(final, [("tied", [("spare_1_tie1", "L_LO"), ("spare_1_0_inv_2", "A")])])
    code, output = run("top", "--def", final, "--partition-master", "blk", "--report", tmp_path / "report.txt",
                       *lefs(block))
    assert code == 0, output
    assert "used" not in line_of(output, "spare share")


def test_channel_widened(tmp_path):
    code, output = check_top(tmp_path, top_cells(shift=10))
    assert code == 1
    assert line_of(output, "channel u_part0 east to u_part1").startswith("FAIL")
    assert line_of(output, "channel u_part1 east to the core edge").startswith("PASS")


def check_top_with_pads(tmp_path, partition_y):
    """Two partitions of 100 x 130 um in a core 140 um high, the first reaching south past the core's edge
    towards a pad cell."""
    block = tmp_path / "blk.lef"
    block.write_text(BLOCK_LEF.replace("SIZE 100 BY 100", "SIZE 100 BY 130"))
    cells = top_cells()
    cells[0] = ("u_part0", "blk", 50, partition_y)
    cells[1] = ("u_part1", "blk", 180, 25)
    cells.append(("u_pad0", "pad", 60, 2))
    final = write_def(tmp_path / "top.def", (0, 0, 330, 180), (20, 20, 310, 160), cells)
    return run("top", "--def", final, "--partition-master", "blk", "--report", tmp_path / "report.txt",
               *lefs(block))


def test_partition_past_the_core_to_the_pads(tmp_path):
    code, output = check_top_with_pads(tmp_path, 19)
    assert code == 0, output
    assert line_of(output, "channel u_part0 south to the pad cells").startswith("PASS")


def test_partition_on_the_pads(tmp_path):
    code, output = check_top_with_pads(tmp_path, 10)
    assert code == 1
    assert line_of(output, "channel u_part0 south to the pad cells").startswith("FAIL")


# IR DROP
def test_ir_split_passes(tmp_path):
    code, output = run("ir", "--partition-report", CASES / "ir_partition.json", "--top-report", CASES / "ir_top.json",
                       "--report", tmp_path / "report.txt")
    assert code == 0, output
    assert line_of(output, "ir drop VDD").startswith("PASS")


def test_ir_top_over_its_share(tmp_path):
    code, output = run("ir", "--partition-report", CASES / "ir_partition.json", "--top-report",
                       CASES / "ir_top_over.json", "--report", tmp_path / "report.txt")
    assert code == 1
    assert line_of(output, "ir drop VDD").startswith("FAIL")
    assert line_of(output, "ir drop VSS").startswith("PASS")


def test_ir_figure_missing(tmp_path):
    code, output = run("ir", "--partition-report", CASES / "ir_partition.json", "--top-report",
                       CASES / "ir_top_unmeasured.json", "--report", tmp_path / "report.txt")
    assert code == 1
    assert "no ir_drop_pct figure" in output


def test_ir_report_missing(tmp_path):
    code, output = run("ir", "--partition-report", tmp_path / "none.json", "--top-report", CASES / "ir_top.json",
                       "--report", tmp_path / "report.txt")
    assert code == 1
    assert "cannot be read" in output
