include = "signoff/peccary.limits.toml"
design = "design.json"
# Full-chip layout checks run long at this size
patience = 4

[files]
synth = "build/peccary/synth.v"
odb = "build/peccary/final.odb"
gds = "build/peccary/final.gds"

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
