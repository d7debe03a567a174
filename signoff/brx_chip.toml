include = "signoff/brx_chip.limits.toml"
design = "designs/brx_chip.json"

[files]
synth = "build/chip/synth/brx_chip.v"
def = "build/chip/final/brx_chip.def"
gds = "build/chip/final/brx_chip.gds"

# The pad ring's I/O cells and bond pads come with the flow's views of the kit, beside the cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's deck checks TopMetal2 beside its wide lines with shielding, which hides two wide lines side by
# side, so the same rule runs again with transparent edges.
[decks]
own = ["signoff/decks/topmetal2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "brx_demod"
lef = "build/demod/views/brx_demod.lef"
gds = "build/demod/final/brx_demod.gds"
lib = { slow = "build/demod/views/brx_demod_slow.lib", typical = "build/demod/views/brx_demod_typ.lib", fast = "build/demod/views/brx_demod_fast.lib" }
report = "build/signoff/brx_demod/report.json"
model = ["rtl/common/brx_mbist.sv", "rtl/demod/brx_acq.sv", "rtl/demod/brx_corr.sv", "rtl/demod/brx_ctl.sv", "rtl/demod/brx_demod.sv", "rtl/demod/brx_demod_bist.sv", "rtl/demod/brx_derot.sv", "rtl/demod/brx_descr.sv", "rtl/demod/brx_eq.sv", "rtl/demod/brx_eq_lane.sv", "rtl/demod/brx_est.sv", "rtl/demod/brx_interp.sv", "rtl/demod/brx_ring.sv", "rtl/demod/brx_sincos.sv", "rtl/demod/brx_slicer.sv"]

[[mode]]
name = "func"
sdc = ["constraints/brx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brx_chip_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops join the scan chains after the first global placement"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [40, 60]
output_pct = [0, 60]

# The tree clocks the output clock divider about 1.6 ns ahead of the other port registers, to make up for the
# divided clock's own tree to the output registers. In shift its output reaches out_clk only through the unselected
# side of the test clock mux.
[[timing.offset]]
name = ["u_clkrst.divider*"]
reason = "output clock divider clocked early on purpose, so that out_div_clk reaches the output registers in step with core_clk"

# The board's 10 pF load on every output lies above the output pads' Liberty limits of slew and capacitance,
# though within the range of their delay tables, so those pins are held to the constraints' own limits.
[[timing.macro_pin]]
name = ["u_pads.u_pad_*/pad"]
reason = "the board load of the specification exceeds the pad cells' own limits, inside their characterized tables"

# RESETS
# In test mode the reset muxes pass both pads straight to every flop, and all domains run on core_clk.
[[crossing]]
scheme = "static"
from = ["u_demod*.pk_status_word0[12]", "u_demod*.pk_status_word0[13]", "u_demod*.pk_status_word0[14]", "u_demod*.pk_status_word0[15]", "u_demod*.pk_status_word0[16]", "u_demod*.pk_status_word0[44]", "u_demod*.pk_status_word0[45]", "u_demod*.pk_status_word0[46]", "u_demod*.pk_status_word0[47]", "u_demod*.pk_status_word0[48]", "u_demod*.pk_status_word2[30]", "u_demod*.pk_status_word2[31]", "u_demod*.pk_status_word2[62]", "u_demod*.pk_status_word2[63]"]
to = ["g_pack[*].u_pack.res_data_q"]
reason = "the status words' reserved bits, bits 16:12 of word 0 and 31:30 of word 2 of each channel, are constant zero in the partition (its configuration lists them as constant outputs), so its timing view gives them no clock; the packer passes them into its result word"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode selects the pad resets for every flop and core_clk for every domain. The tester holds core_rst_n and smp_rst_n high through shift and capture, and the clock gates' test enable keeps every gate open whatever its enable."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clkrst.u_core_rst_sync.meta", "u_clkrst.u_core_rst_sync.q", "u_clkrst.u_out_rst_sync.meta", "u_clkrst.u_out_rst_sync.q",
      "u_clkrst.u_spi_rst_sync.meta", "u_clkrst.u_spi_rst_sync.q"]
modes = ["func", "bist"]
reason = "asynchronous assert, release through a two-stage synchronizer in each domain that core_rst_n clears, which are core_clk, out_div_clk and the SPI clock"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_core_rst_sync.q"]
to = ["u_smp_cdc.u_core_running_sync.meta", "u_smp_cdc.u_core_running_sync.q"]
modes = ["func", "bist"]
reason = "the core domain's reset clears the smp_clk synchronizer that holds the error event toggles cleared while the core is in reset: asynchronous assert, release through its two stages in smp_clk"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_clkrst.u_smp_rst_sync.meta", "u_clkrst.u_smp_rst_sync.q"]
modes = ["func", "bist"]
reason = "asynchronous assert, release through the two-stage synchronizer in smp_clk"

# Each side learns from the other side's synchronized reset, taken as data, that the other has left reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.u_core_rst_sync.q", "u_clkrst.u_smp_rst_sync.q"]
to = ["u_clkrst.u_core_alive_sync.meta", "u_clkrst.u_smp_alive_sync.meta"]
reason = "the other domain's synchronized reset, taken as data into a two-stage synchronizer as core_alive in smp_clk and as smp_alive in core_clk"

# SAMPLE AND DESCRIPTOR FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_cdc.u_sample_fifo.wr_gray", "u_smp_cdc.u_sample_fifo.rd_gray", "u_smp_cdc.u_dsc_fifo.wr_gray", "u_smp_cdc.u_dsc_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_cdc.event_toggle"]
reason = "CRC, malformed, frame error and lost-descriptor toggles, each into a two-stage synchronizer. A toggle changes at most once per smp_clk cycle, which is longer than a core_clk cycle."

[[crossing]]
scheme = "qualified"
from = ["u_smp_cdc.u_sample_fifo.g_entry[*].word", "u_smp_cdc.sample_base"]
to = ["u_smp_dist.*"]
reason = "sample FIFO words and the timestamp base are loaded on the edge that advances the write pointer, and the core takes them only while sample_valid, which follows from that pointer after its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_smp_cdc.u_dsc_fifo.g_entry[*].word"]
to = ["u_dsc_queue.*"]
reason = "descriptor FIFO words are loaded on the edge that advances the write pointer, and the queue takes them only while dsc_valid, which follows from that pointer after its two-stage synchronizer"

# SPI AND REGISTERS
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.hold_toggle", "u_regs.read_toggle"]
reason = "request toggle into core_clk and read toggle into the SPI clock, each through a two-stage synchronizer and flipping at most once per transaction"

[[crossing]]
scheme = "qualified"
from = ["u_spi.hold_word"]
reason = "holding register loaded on the last SPI edge together with its toggle, and read by the core only once the toggle has passed u_regs.u_req_sync. It then holds for at least the whole next transaction."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_spi.shift"]
reason = "read result loaded together with its toggle, and taken into the shift register at bit 16 only when the toggle seen through u_spi.u_read_sync has changed"

# RATE STEPS
[[crossing]]
scheme = "static"
from = ["u_regs.rate_step"]
to = ["u_smp_rx.step_copy"]
reason = "RATE_STEP may be written only while its channel has no descriptor queued or in progress, so a copy taken during a write can mistime only the slots of an idle channel. The copy is a single register without a synchronizer or qualifier, because the sample domain reads it in every frame."

# SCAN
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_demod*.scan_in"]
reason = "links of the scan chains into the partitions' scan_in, whose order follows placement. Each scan_in reaches only the scan data pin of the first flop inside and is selected only with scan_en high, in shift, where every domain runs on core_clk"
