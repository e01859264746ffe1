// Reset X check testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS    = 4.34;
  localparam real RX_CLK_HALF_NS = 130.2;
  localparam real SCK_HALF_NS    = 25.0;
  localparam real RESET_NS       = 100.0;
  localparam int  SETTLE_RX_CYCLES = 8;
  localparam int  CHECK_CYCLES   = 5000;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [6:0]  ADDR_ID      = 7'h00;
  localparam logic [6:0]  ADDR_COMMAND = 7'h02;
  localparam logic [6:0]  ADDR_STATUS  = 7'h03;
  localparam logic [15:0] CHIP_ID      = 16'h9D03;
  localparam logic [15:0] CMD_PING     = 16'h0001;

  // Chip ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        rx_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [2:0]  rx_tag = 3'd0;
  logic [15:0] rx_data = 16'd0;
  wire         rx_ping;
  wire         rx_blank;
  wire         res_clk;
  wire  [7:0]  res_data;
  wire         res_valid;
  wire         res_last;
  logic        res_ready = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  wire  [3:0]  scan_out;

  peccary_chip dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RX_CLK_HALF_NS) rx_clk = ~rx_clk;

  // Control outputs under check
  localparam int CONTROLS = 11;
  wire [CONTROLS-1:0] controls = {scan_out, irq, spi_miso, rx_blank, rx_ping, res_last, res_valid, res_clk};
  string control_names [CONTROLS] = '{"res_clk", "res_valid", "res_last", "rx_ping", "rx_blank",
                                      "spi_miso", "irq", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                                      "scan_out[3]"};

  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int failures = 0;
  int unknown_by_control [CONTROLS];

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("xcheck: error at %0.1f ns: %s", $realtime, message);
  endtask

  // Sample every output in the middle of each clk period
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown++;
          unknown_by_control[i]++;
          fail($sformatf("%s is %b", control_names[i], controls[i]));
        end
      end
      if (checked % 1000 == 0)
        $display("xcheck: %0d clk cycles checked, %0d unknown samples", checked, unknown);
    end
  end

  // SPI host, mode 0
  task automatic spi_access(input logic [31:0] bits, input int edges, output logic [31:0] sampled);
    sampled = '0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < edges; k++) begin
      spi_mosi = bits[31 - k];
      #(SCK_HALF_NS);
      sampled[31 - k] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCK_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [31:0] sampled;
    spi_access({1'b0, addr, data, 8'h00}, 24, sampled);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    logic [31:0] sampled;
    spi_access({1'b1, addr, 24'h000000}, 32, sampled);
    data = sampled[15:0];
  endtask

  // Record rx_ping pulses
  int pings = 0;
  always @(posedge rx_clk) if (rx_ping === 1'b1) pings++;

  initial begin
    logic [15:0] value;
    realtime limit;

    // Release the reset
    $display("xcheck: clk %0.2f ns, rx_clk %0.1f ns, rst_n low for %0.0f ns", 2 * CLK_HALF_NS,
             2 * RX_CLK_HALF_NS, RESET_NS);
    // Assert it after time zero, so that every asynchronous reset sees a falling edge
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns", $realtime);

    // Let the synchronizers and the clock divider act
    repeat (SETTLE_RX_CYCLES) @(posedge rx_clk);
    @(posedge clk);
    #1;
    checking = 1'b1;
    $display("xcheck: checking %0d control outputs from %0.1f ns", CONTROLS, $realtime);

    // Wait a while with the SPI port idle
    repeat (500) @(posedge clk);

    // Read ID and STATUS
    spi_read(ADDR_ID, value);
    $display("xcheck: ID reads %h", value);
    if (value !== CHIP_ID) fail($sformatf("ID reads %h, not %h", value, CHIP_ID));
    spi_read(ADDR_STATUS, value);
    $display("xcheck: STATUS reads %h", value);
    if ($isunknown(value)) fail($sformatf("STATUS reads %b", value));

    // Ping and wait for rx_ping
    spi_write(ADDR_COMMAND, CMD_PING);
    $display("xcheck: COMMAND.PING written at %0.1f ns", $realtime);
    limit = $realtime + 20 * 2 * RX_CLK_HALF_NS;
    while (pings == 0 && $realtime < limit) @(posedge rx_clk);
    if (pings == 0) $display("xcheck: no rx_ping within 20 rx_clk periods of COMMAND.PING");
    else $display("xcheck: rx_ping seen at %0.1f ns", $realtime);
    spi_read(ADDR_STATUS, value);
    $display("xcheck: STATUS reads %h after the ping", value);
    if ($isunknown(value)) fail($sformatf("STATUS reads %b", value));

    // Run out the check
    wait (checked >= CHECK_CYCLES);
    checking = 1'b0;
    if (pings != 1) fail($sformatf("%0d rx_ping pulses for one COMMAND.PING", pings));
    if (failures > REPORT_LIMIT) $display("xcheck: %0d further errors not shown", failures - REPORT_LIMIT);
    if (failures == 0) begin
      $display("xcheck: PASS %0d clk cycles, every control output known after reset", checked);
      $finish;
    end
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_by_control[i] > 0)
        $display("xcheck: %s unknown in %0d samples", control_names[i], unknown_by_control[i]);
    $display("xcheck: FAIL %0d errors, %0d unknown samples in %0d clk cycles", failures, unknown, checked);
    $fatal(1);
  end

endmodule
