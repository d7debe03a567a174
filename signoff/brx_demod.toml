include = "signoff/brx_demod.limits.toml"
design = "designs/brx_demod.json"

[files]
synth = "build/demod/synth/brx_demod.v"
def = "build/demod/final/brx_demod.def"
gds = "build/demod/final/brx_demod.gds"

# The status words' reserved bits are zero by the interface's Status segment: bits 16:12 of word 0 and bits 31:30
# of word 2 of each channel. They go out as the packer at the top sends them, now that it stands outside.
[[allow]]
what = "constant_output"
names = ["pk_status_word0[12]", "pk_status_word0[13]", "pk_status_word0[14]", "pk_status_word0[15]", "pk_status_word0[16]", "pk_status_word0[44]", "pk_status_word0[45]", "pk_status_word0[46]", "pk_status_word0[47]", "pk_status_word0[48]", "pk_status_word2[30]", "pk_status_word2[31]", "pk_status_word2[62]", "pk_status_word2[63]"]
reason = "reserved bits of status words 0 and 2, zero by the interface (Status segment), passed to the result packer in the top"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The pad views serve the chip testbench, in which the partition is tested where it stands.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/brx_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_demod_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brx_demod_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The result packer's ports come first, so that their budgets bind before the catch-all's. The packer stands in
# the top beside the partition (design review A5): the outputs leave registers through a gate at most and keep
# 35% of the period for the spine's wire and the packer's shift and selection, the stall and busy flag come from
# the packer's registers through a compare (30%), and the status answer through its port arbitration (40%),
# as the interface's Handshakes section gives them. Every other port is registered and keeps 60% outside.
[[timing.port]]
name = "pk_bit_valid"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_chan"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_data*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_count*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_last"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_err2*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_burst_*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_tag*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_status_req*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_status_flagged*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_status_word*"
modes = ["func", "bist"]
output_ns = [0.0, 2.692]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_bit_stall*"
modes = ["func", "bist"]
input_ns = [0.3, 2.308]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_busy"
modes = ["func", "bist"]
input_ns = [0.3, 2.308]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "pk_status_sent*"
modes = ["func", "bist"]
input_ns = [0.3, 3.077]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.3, 4.615]
output_ns = [0.0, 4.615]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = "prm_addr*"
modes = ["func", "bist"]
output_ns = [0.0, 5.769]
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
output_ns = [0.0, 5.384]
against = "mean"

[[timing.port]]
name = "dsc_*"
modes = ["func", "bist"]
output_ns = [0.0, 5.384]
against = "mean"

# In shift the reset mux passes core_rst_n straight to every flop, so that the tester holds the reset, and
# the tester keeps it still while it shifts.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode selects the pad reset for every flop; the tester holds core_rst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.q"]
reason = "asynchronous assert, release through the two-stage reset synchronizer"
