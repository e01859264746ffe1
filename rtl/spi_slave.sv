// SPI slave, SPI clock domain

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // request to the register file
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_addr,
  output logic [15:0] request_data,

  // answer from the register file
  input  logic        ack_toggle,
  input  logic [15:0] read_data
);

  // SPI clock and resets
  // The shift logic is held in reset while spi_cs_n is high, and leaves it with SCK idle
  // when spi_cs_n falls. The held request survives spi_cs_n and clears only with the chip.
  logic sck;
  logic shift_rst_n;

  clock_mux u_sck_mux (
    .clk_func    (spi_sck),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (sck)
  );

  // Hold the shift logic after the chip reset
  // The chip reset sets this flop, and spi_cs_n high clears it outside the chip reset. The shift logic thus
  // leaves reset only at a fall of spi_cs_n after the release, and a transfer that the chip reset cuts, or
  // that opens inside it, runs to its end in reset. In test mode it is a scan flop set by the chip reset.
  logic reset_hold;
  logic hold_clear_n;

  assign hold_clear_n = test_mode | ~(spi_cs_n & rst_n);

  set_reset_flop u_reset_hold (
    .clk     (sck),
    .set_n   (rst_n),
    .reset_n (hold_clear_n),
    .scan_en (scan_en),
    .q       (reset_hold)
  );

  assign shift_rst_n = rst_n & (test_mode | (~reset_hold & ~spi_cs_n));

  // Acknowledge synchronizer
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk   (sck),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Count edges and shift in
  logic [5:0]  edge_count;
  logic [15:0] shift_in;
  logic        read_transfer;
  logic        write_transfer;
  logic [15:0] shift_out;

  always_ff @(posedge sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      edge_count <= 6'd0;
      shift_in <= 16'd0;
      read_transfer <= 1'b0;
      write_transfer <= 1'b0;
      shift_out <= 16'd0;
      spi_miso <= 1'b0;
    end else begin
      if (edge_count != 6'd63) begin
        edge_count <= edge_count + 6'd1;
      end
      shift_in <= {shift_in[14:0], spi_mosi};

      // command byte on edge 8
      if (edge_count == 6'd7) begin
        read_transfer <= shift_in[6];
        write_transfer <= !shift_in[6];
      end

      // launch the read data from edge 16 on
      if (edge_count == 6'd15 && read_transfer && (ack_sync == request_toggle)) begin
        spi_miso <= read_data[15];
        shift_out <= {read_data[14:0], 1'b0};
      end else begin
        spi_miso <= shift_out[15];
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  // Hold the request
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 7'd0;
      request_data <= 16'd0;
    end else begin
      if (edge_count == 6'd7) begin
        request_write <= !shift_in[6];
        request_addr <= {shift_in[5:0], spi_mosi};
        if (shift_in[6]) begin
          request_toggle <= !request_toggle;
        end
      end

      if (edge_count == 6'd23 && write_transfer) begin
        request_data <= {shift_in[14:0], spi_mosi};
        request_toggle <= !request_toggle;
      end
    end
  end

endmodule
