kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.692

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "out_div_clk"
modes = ["func", "bist"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "bist"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "smp_i*"
modes = ["func", "bist"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = "smp_q*"
modes = ["func", "bist"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = "smp_frame"
modes = ["func", "bist"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = "smp_desc"
modes = ["func", "bist"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [0.0, 6.2]
against = "pin"

[[timing.port]]
name = "out_frame"
modes = ["func", "bist"]
output_ns = [0.0, 6.2]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "bench_channel_ksym_s"
min = 5120
