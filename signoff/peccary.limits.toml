kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "res_clk"
modes = ["func", "bist"]
period_ns = 34.722
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 260.4
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["rx_data*", "rx_tag*", "rx_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 120.0]
against = "pin"

[[timing.port]]
name = ["rx_ping", "rx_blank"]
modes = ["func", "bist"]
output_ns = [0.0, 100.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid", "res_last"]
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "res_ready"
modes = ["func", "bist"]
input_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "irq"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Signal layers Metal1 to Metal5 are held by the project's own check on the final database.
# The command's top_layer counts ports, and every port of this chip is a bond pad on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_beam_cycles"
max = 14000

[[goal]]
figure = "bench_loop_cycles"
max = 64

# Outline at RTL freeze: a 2,740 um square die for a starting core utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 7507600
