// Memory BIST testbench through the SPI port

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_HALF_NS    = 4.34;
  localparam real RX_CLK_HALF_NS = 130.2;
  localparam real SCK_HALF_NS    = 25.0;
  localparam real RESET_NS       = 100.0;
  localparam real TIMEOUT_US     = 200.0;

  localparam logic [6:0]  ADDR_ID            = 7'h00;
  localparam logic [6:0]  ADDR_CTRL          = 7'h01;
  localparam logic [6:0]  ADDR_COMMAND       = 7'h02;
  localparam logic [6:0]  ADDR_STATUS        = 7'h03;
  localparam logic [6:0]  ADDR_BIST_FAIL_MAP = 7'h1C;
  localparam logic [15:0] CHIP_ID            = 16'h9D03;
  localparam logic [15:0] CTRL_CORE_RESET    = 16'h0010;
  localparam logic [15:0] CMD_BIST_START     = 16'h0002;

  localparam int ST_BIST_BUSY     = 1;
  localparam int ST_BIST_DONE     = 2;
  localparam int ST_BIST_FAIL     = 3;
  localparam int ST_BIST_REJECT   = 8;
  localparam int ST_CORE_IN_RESET = 12;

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

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_map;
    realtime started;
    int polls;
    int errors;

    errors = 0;

    // Reset the chip
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("bist_netlist: rst_n released at %0.1f ns", $realtime);
    #300;

    spi_read(ADDR_ID, value);
    $display("bist_netlist: ID reads %h", value);
    if (value !== CHIP_ID) begin
      $display("bist_netlist: FAIL ID reads %h, not %h, so the SPI port does not work", value, CHIP_ID);
      $fatal(1);
    end

    // Hold the core in reset and start the BIST
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_read(ADDR_STATUS, status);
    $display("bist_netlist: CTRL.CORE_RESET written, STATUS reads %h", status);
    if (status[ST_CORE_IN_RESET] !== 1'b1) begin
      $display("bist_netlist: STATUS.CORE_IN_RESET is %b", status[ST_CORE_IN_RESET]);
      errors++;
    end
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    started = $realtime;
    $display("bist_netlist: COMMAND.BIST_START written at %0.1f ns", started);

    // Poll STATUS until BIST_DONE
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, status);
      polls++;
      if (polls == 1 || polls % 10 == 0)
        $display("bist_netlist: %0.1f us, STATUS reads %h", ($realtime - started) / 1000.0, status);
      if ($realtime - started > TIMEOUT_US * 1000.0) begin
        $display("bist_netlist: FAIL no STATUS.BIST_DONE within %0.0f us (STATUS %h)", TIMEOUT_US, status);
        $fatal(1);
      end
    end while (status[ST_BIST_DONE] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0);
    $display("bist_netlist: BIST done after about %0.0f core cycles, STATUS reads %h",
             ($realtime - started) / (2 * CLK_HALF_NS), status);

    // Read the result
    spi_read(ADDR_BIST_FAIL_MAP, fail_map);
    $display("bist_netlist: STATUS.BIST_FAIL %b, STATUS.BIST_REJECT %b, BIST_FAIL_MAP %h",
             status[ST_BIST_FAIL], status[ST_BIST_REJECT], fail_map);
    if (status[ST_BIST_FAIL] !== 1'b0) errors++;
    if (status[ST_BIST_REJECT] !== 1'b0) errors++;
    if (fail_map !== 16'h0000) errors++;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      if (fail_map[bit_index] !== 1'b0) $display("bist_netlist: macro %0d of BIST_FAIL_MAP fails", bit_index);

    // Release the core
    spi_write(ADDR_CTRL, 16'h0000);
    spi_read(ADDR_STATUS, status);
    $display("bist_netlist: CTRL.CORE_RESET cleared, STATUS reads %h", status);
    if (status[ST_CORE_IN_RESET] !== 1'b0) begin
      $display("bist_netlist: STATUS.CORE_IN_RESET is %b", status[ST_CORE_IN_RESET]);
      errors++;
    end

    if (errors == 0) begin
      $display("bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000");
      $finish;
    end
    $display("bist_netlist: FAIL %0d errors", errors);
    $fatal(1);
  end

endmodule
