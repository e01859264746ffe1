include = "signoff/peccary.limits.toml"
design = "design.json"
# Full-chip layout checks run long at this size
patience = 4

[vars]
build = "build/peccary"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Pad cells at each corner's core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Board loads of the ports that the locked budgets leave without one in a mode
[[timing.port]]
name = "res_clk"
load_ff = 10000

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
load_ff = 10000

[[timing.port]]
name = ["rx_ping", "rx_blank", "res_data*", "res_valid", "res_last", "spi_miso"]
modes = ["shift"]
load_ff = 10000

# Output pads' own slew and capacitance limits lie below the 10 pF board loads, which their tables cover
[[timing.macro_pin]]
name = ["pad_res_data_*/pad", "pad_res_valid/pad", "pad_res_last/pad", "pad_res_clk/pad", "pad_irq/pad",
        "pad_spi_miso/pad", "pad_rx_ping/pad", "pad_rx_blank/pad", "pad_scan_out_*/pad"]
reason = "the board load of 10 pF exceeds the output pad's Liberty limits of 1.2 ns and 2.1 to 6.5 pF, and lies within its delay tables"
