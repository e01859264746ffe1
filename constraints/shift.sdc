# Scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test mode for shifting
# test_mode is 1 for scan, so the clock muxes put the receiver and SPI flops on clk and rx_clk and spi_sck stay idle.
set_case_analysis 1 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Scan ports
# The tester moves scan_en like the scan inputs, so its paths to every scan flop and clock gate are timed too.
set_input_delay -clock clk -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports during shift
# spi_cs_n needs no delay here, because test_mode blocks its reset paths to the SPI logic.
set functional_inputs [get_ports {rx_data[*] rx_tag[*] rx_valid res_ready spi_mosi}]
set functional_outputs [get_ports {rx_ping rx_blank res_data[*] res_valid res_last res_clk spi_miso irq}]
set_input_delay -clock clk 0.0 $functional_inputs
set_output_delay -clock clk 0.0 $functional_outputs
# The tester holds the functional inputs and ignores the functional outputs while the chains shift,
# and the functional mode times them.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# The chip reset is asserted asynchronously and bypasses its synchronizers in test mode, so it is only bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
