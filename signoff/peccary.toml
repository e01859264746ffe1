include = "signoff/peccary.limits.toml"
design = "design.json"
# Full-chip layout checks run long at this size
patience = 4

# The kit's extra DRC rule decks are left out, as at a release of over 10,000 cells
# One of them had not ended after an hour on this die, with the main, back-end and density decks done.
[decks]
extra_rules = false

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
reason = "the core's synchronised reset clears the SPI logic asynchronously and sets its reset hold, which spi_cs_n high clears only after the release, so the shift logic leaves reset only when spi_cs_n falls after the release, with spi_sck idle, and its release needs no synchroniser (the interface specification gives 200 ns from the release of rst_n to the first fall of spi_cs_n)"

# Functional inputs in shift mode
# scan_en is timed rather than held in shift mode, so the search also follows the functional data inputs there.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rx_data", "rx_tag", "rx_valid", "res_ready", "spi_mosi", "rst_n"]
reason = "in shift mode the tester holds the functional inputs and rst_n steady through shifting and capture, and test_mode puts every flop on clk and bypasses the reset synchronisers, so these inputs do not change while a chain shifts or captures"

# Scan stitched at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement replaces the flops by scan flops and stitches four chains from scan_in to scan_out, and test_mode switches the receiver and SPI clock muxes to clk and bypasses the reset synchronisers, so the netlists are compared in operation"

# Address delay line of the replica multiplier
[[retimed]]
registers = ["u_core.u_replica_mult.addr*"]
reason = "synthesis packs the eight 9-bit stages of the address delay line, which have no reset, into two 36-bit words (addr[0] and addr[1] in the netlist), so the names no longer follow the stages"
