import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "make_capture_probes.py"

PARTITION_NETLIST = """module brx_demod (clk);
 input clk;
 sg13g2_sdfrbpq_1 a (.Q(qa), .CLK(clk), .D(qa), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
 sg13g2_sdfrbpq_1 spare_0_0_0_sdfrbpq_1 (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
endmodule
"""
CHIP_NETLIST = """module brx_chip (clk);
 input clk;
 brx_demod u_demod0 (.clk(clk));
 sg13g2_sdfrbpq_1 \\u_regs.count[0]$_DFF_PN0_  (.Q(q0), .CLK(clk), .D(q0), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
 sg13g2_sdfrbpq_1 \\u_regs.count[1]$_DFF_PN0_  (.Q(q1), .CLK(clk), .D(q1), .RESET_B(1'b1), .SCD(q0), .SCE(1'b0));
 sg13g2_sdfrbpq_1 spare_1_0_sdfrbpq_1 (.CLK(1'b0), .D(1'b0), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
endmodule
"""
PARTITION_CHAINS = """chain 0 length 1 first a last a
  a
"""
TOP_CHAINS = """chain 0 scan_in[0] scan_out[0] top_flops 2
  port scan_in[0]
  partition u_demod0 scan_in[0] scan_out[0]
  flop u_regs.count\\[0\\]$_DFF_PN0_
  flop u_regs.count\\[1\\]$_DFF_PN0_
  port scan_out[0]
"""


def run(tmp_path, holds):
    files = {"chip.v": CHIP_NETLIST, "demod.v": PARTITION_NETLIST, "demod_chains.txt": PARTITION_CHAINS,
             "chip_chains.txt": TOP_CHAINS, "holds.txt": holds}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "chip.v"),
                             "--partition-netlist", str(tmp_path / "demod.v"),
                             "--partition-chains", str(tmp_path / "demod_chains.txt"),
                             "--top-chains", str(tmp_path / "chip_chains.txt"), "--holds", str(tmp_path / "holds.txt"),
                             "--dut", "u_chip", "--out", str(tmp_path / "probes.svh")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_probes_and_holds(tmp_path):
    status, out = run(tmp_path, "# comment\nu_regs.count\\[1\\]$_DFF_PN0_ 1 8\n")
    assert status == 0, out
    assert "3 chain flops, 1 top flops and 1 in each of 1 partitions off the chains, 1 held" in out
    probes = (tmp_path / "probes.svh").read_text()
    assert "  order_q[0][0] = u_chip.u_demod0.\\a .Q;\n" in probes
    assert "  order_q[0][2] = u_chip.\\u_regs.count[1]$_DFF_PN0_ .Q;\n" in probes
    assert "int hold_position [HOLDS] = '{2};\n" in probes
    assert "int hold_edges [HOLDS] = '{8};\n" in probes
    assert "assign unchained_q[1] = u_chip.u_demod0.\\spare_0_0_0_sdfrbpq_1 .Q;\n" in probes
    assert '  unchained_name[1] = "u_demod0.spare_0_0_0_sdfrbpq_1";\n' in probes


def test_hold_of_a_flop_off_the_top_chains_fails(tmp_path):
    status, out = run(tmp_path, "a 1 0\n")
    assert status == 1
    assert "holds.txt:1: a is no top flop of" in out


def test_unparsed_hold_fails(tmp_path):
    status, out = run(tmp_path, "u_regs.count\\[1\\]$_DFF_PN0_ x 0\n")
    assert status == 1
    assert "unparsed line" in out


def test_empty_holds_fail(tmp_path):
    status, out = run(tmp_path, "# nothing\n")
    assert status == 1
    assert "holds no flop" in out
