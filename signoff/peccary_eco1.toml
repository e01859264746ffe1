include = "signoff/peccary.limits.toml"
name = "peccary_eco1"
design = "eco/design.json"
# Full-chip layout checks run long at this size
patience = 4

# The kit's extra DRC rule decks are left out, as at a release of over 10,000 cells
[decks]
extra_rules = false

[vars]
build = "build/peccary_eco1"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Release 1.0.1 held around the ECO
[frozen]
start = "build/peccary/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new CRC registers
  "u_core.u_result_tx.crc*",
  # leaf buffers that drive the new registers alone, beside the full leaf clkbuf_leaf_214_clk_upper_net_regs
  "eco1_clkbuf_leaf_*",
  # cells of the release's cones of byte_index, res_data, res_valid, res_last and read_data[1:0] that the new
  # cones leave without a load, with their repair buffers, as the ECO lists them in eco1_removed.txt
  "_61060_",
  "_65189_",
  "_65190_",
  "_65191_",
  "_65192_",
  "_65193_",
  "_65194_",
  "_65195_",
  "_65196_",
  "_65197_",
  "_65198_",
  "_65199_",
  "_65200_",
  "_65201_",
  "_65203_",
  "_65205_",
  "_65206_",
  "_65207_",
  "_65208_",
  "_65209_",
  "_65210_",
  "_65211_",
  "_65212_",
  "_65213_",
  "_65214_",
  "_65215_",
  "_65216_",
  "_65217_",
  "_65218_",
  "_65219_",
  "_65220_",
  "_65221_",
  "_65222_",
  "_65223_",
  "_65224_",
  "_65225_",
  "_65226_",
  "_65227_",
  "_65228_",
  "_65229_",
  "_65230_",
  "_65231_",
  "_65232_",
  "_69138_",
  "_69143_",
  "_69144_",
  "_69145_",
  "_69146_",
  "_69147_",
  "_69148_",
  "_69149_",
  "_69150_",
  "_69151_",
  "_69152_",
  "_69153_",
  "_69154_",
  "_69155_",
  "_69156_",
  "_69157_",
  "_69158_",
  "_69159_",
  "_69160_",
  "_69161_",
  "_69162_",
  "_69163_",
  "_69164_",
  "_69165_",
  "_69166_",
  "_69167_",
  "_69168_",
  "_69169_",
  "_69170_",
  "_69171_",
  "_69172_",
  "_69173_",
  "_69174_",
  "_69175_",
  "_69176_",
  "_71012_",
  "_71013_",
  "_71014_",
  "_71015_",
  "_71016_",
  "_71017_",
  "_71018_",
  "_71019_",
  "_71020_",
  "_71021_",
  "_71022_",
  "_71023_",
  "_71024_",
  "_71025_",
  "_71026_",
  "_71027_",
  "_71028_",
  "_71029_",
  "_71030_",
  "_71031_",
  "_71032_",
  "_71033_",
  "_71034_",
  "_71035_",
  "_71036_",
  "_71037_",
  "_71038_",
  "_71039_",
  "_76438_",
  "_76439_",
  "_76875_",
  "_76876_",
  "_76877_",
  "_76892_",
  "_76893_",
  "_76894_",
  "_76895_",
  "_76896_",
  "_76897_",
  "place14491",
  "place14619",
  "place14620",
  "place14808",
  "place16857",
  "place16859",
  "place16860",
]
reason = "the patch adds the CRC registers and the leaf buffers that clock them alone, and removes the gates of the replaced cones that no load reads any more"

# ECO targets
# The bounds and their derivation are in the plan's ECO section.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1160

# Frames of revision 0x9D02 carry the two trailer bytes
[[goal]]
figure = "bench_frame_bytes"
min = 530
max = 530

# Faults of the ECO
[[fault]]
patch = "tests/faults/crc_polynomial.patch"
fails = "bench"

[[fault]]
name = "moved_release_cell"
build = "openroad -no_init -exit tests/faults/move_release_cell.tcl"
needs = ["build/peccary_eco1/final.odb"]
fails = "frozen"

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

# Power over one block period of sustained processing in the workload run
# The window runs between the bench's lines 'FIGURE peak_from_ns' (the receiver edge that completes beam 0's
# second block) and 'FIGURE peak_to_ns' (61,440 cycles later), in which all four beams run three passes.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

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

# Crossings between the core, receiver and SPI domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_if.sample_toggle", "u_core.u_rx_if.restart_toggle", "u_core.u_rx_if.error_toggle"]
reason = "receiver events are toggles, each through its own two-flop synchroniser into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_if.ping_request", "u_core.u_rx_if.ping_ack"]
reason = "the ping request and its acknowledge are a four-phase handshake of levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.ctrl[5]", "u_core.u_rx_if.rx_half_busy"]
reason = "the receiver soft reset is a register level, and the receiver half reports leaving reset by a level, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_slave.request_toggle", "u_core.u_spi_regs.ack_toggle"]
reason = "SPI requests and their acknowledges are toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.stage1", "u_core.u_reset_sync.stage2", "u_core.u_rx_if.u_rx_reset_sync.stage1", "u_core.u_rx_if.u_rx_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-flop synchroniser in clk and in rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_if.sample_hold", "u_core.u_rx_if.sample_beam_hold"]
reason = "the sample and its beam are held from the toggle of sample_toggle until the next sample, and the core loads them when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_if.blank_hold"]
reason = "the blanking length is written with the rise of ping_request and held until the handshake ends, and the receiver side loads it when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_slave.request_write", "u_core.u_spi_regs.u_slave.request_addr", "u_core.u_spi_regs.u_slave.request_data"]
reason = "the access is held from the toggle of request_toggle until the next transfer, and the core loads it when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data"]
reason = "the read data changes with ack_toggle and then holds, and the SPI side loads it on edge 16 only once its synchronised acknowledge matches the request"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.stage2"]
reason = "the core's synchronised reset clears the SPI logic asynchronously, and its release needs no synchroniser because spi_sck is idle then and the shift logic stays in reset until spi_cs_n falls (the interface specification gives 200 ns from the release of rst_n to that fall)"

# Scan stitched at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement replaces the flops by scan flops and stitches four chains from scan_in to scan_out, and test_mode switches the receiver and SPI clock muxes to clk and bypasses the reset synchronisers, so the netlists are compared in operation"
