# Functional mode

# Core clock
create_clock -name clk -period 8.68 [get_ports clk]

# Receiver and SPI clocks, both asynchronous to the core
create_clock -name rx_clk -period 260.4 [get_ports rx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Result port clock, forwarded at a quarter of the core clock
create_generated_clock -name res_clk -source [get_ports clk] -master_clock clk -divide_by 4 [get_ports res_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls in operation
# test_mode is static and 0 in operation, so the clock muxes pass rx_clk and spi_sck.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Cut the test clock input of each clock mux, which test_mode holds on its functional clock.
# The timer's clock check ignores case analysis and would see both clocks on the receiver and SPI flops.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_1" *mux.u_cell]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Receiver port
set receiver_inputs [get_ports {rx_data[*] rx_tag[*] rx_valid}]
set_input_delay -clock rx_clk -max 120.0 $receiver_inputs
set_input_delay -clock rx_clk -min 0.0 $receiver_inputs
set_output_delay -clock rx_clk -max 100.0 [get_ports {rx_ping rx_blank}]
set_output_delay -clock rx_clk -min 0.0 [get_ports {rx_ping rx_blank}]

# Result port
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay -clock res_clk -max 15.0 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs
set_input_delay -clock res_clk -max 15.0 [get_ports res_ready]
set_input_delay -clock res_clk -min 0.0 [get_ports res_ready]

# The result outputs change one clk period after res_clk rises and hold for four clk periods,
# so they have three clk periods to the next rising edge of res_clk (a testbench assertion covers the launch cycle).
# The next change comes one clk period after that edge, so the hold check is moved by three launch periods.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $result_outputs
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $result_outputs
# res_ready is sampled by the clk edge that coincides with the next rising edge of res_clk,
# so the host's launch has four clk periods (a testbench assertion covers the sampling cycle).
set_multicycle_path -setup -end 4 -from [get_ports res_ready] -to [get_clocks clk]
set_multicycle_path -hold -end 3 -from [get_ports res_ready] -to [get_clocks clk]

# SPI port
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Asynchronous ports
# The chip reset is asserted asynchronously and released through synchronizers, so it is only bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# irq is a level read by the host without a clock, so its path from the register is only bounded.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Scan ports in operation
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]
# The tester drives and samples the scan ports only in shift mode, which times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Crossings between the core and the receiver domain
# Words and toggles cross through two-flop synchronizers with the word held for a full rx_clk period,
# so each path is bounded to one core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# Commands and soft resets into the receiver domain pass two-flop synchronizers there.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# Crossings between the core and the SPI domain
# Requests and acknowledges are toggles through two-flop synchronizers, and the data beside them is held.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Read data is held while the answer passes a synchronizer in the SPI domain.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Scan links between the receiver and SPI domains
# Placement may stitch a chain from a receiver flop to an SPI flop or back. Such a link carries data only in
# shift mode, where both domains run on clk, so in operation it is bounded like a crossing, with no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks spi_sck]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks rx_clk]

