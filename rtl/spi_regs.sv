// SPI register file

module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // configuration
  output logic        cfg_run,
  output logic        cfg_track,
  output logic [1:0]  cfg_passes,
  output logic [1:0]  cfg_init_replica,
  output logic [7:0]  cfg_lag1,
  output logic [7:0]  cfg_lag2,
  output logic [15:0] cfg_doppler_scale,
  output logic [15:0] cfg_range_coef,
  output logic [63:0] cfg_replica_doppler,
  output logic [15:0] cfg_blank_length,
  output logic        core_soft_reset,
  output logic        rx_soft_reset,

  // commands
  output logic        cmd_ping,
  output logic        cmd_bist_start,
  output logic        cmd_clear_counts,

  // replica writes
  input  logic        replica_write_allowed,
  output logic        rep_wr,
  output logic [10:0] rep_wr_addr,
  output logic [31:0] rep_wr_data,

  // status
  input  logic        engine_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_fail_map,
  input  logic        bist_reject,
  input  logic        tag_error,
  input  logic        block_skipped,
  input  logic        frame_dropped,
  input  logic        frame_sent,
  input  logic        core_in_reset,
  input  logic        rx_in_reset,
  input  logic [11:0] beam_state,
  input  logic [63:0] beam_doppler,
  input  logic [15:0] beam_cycles_max,
  input  logic [15:0] loop_cycles_max
);

  // SPI clock domain
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [15:0] read_data;

  spi_slave u_slave (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  // Request synchronizer
  logic request_sync;
  logic request_seen;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Take the held access
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [15:0] access_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 7'd0;
      access_data <= 16'd0;
    end else begin
      request_seen <= request_sync;
      access_valid <= (request_sync != request_seen);
      if (request_sync != request_seen) begin
        access_write <= request_write;
        access_addr <= request_addr;
        access_data <= request_data;
      end
    end
  end

  // Decode the write
  logic write_strobe;
  logic write_ctrl;
  logic write_command;
  logic write_status;
  logic write_replica_lo;

  assign write_strobe = access_valid && access_write;
  assign write_ctrl = write_strobe && (access_addr == 7'h01);
  assign write_command = write_strobe && (access_addr == 7'h02);
  assign write_status = write_strobe && (access_addr == 7'h03);
  assign write_replica_lo = write_strobe && (access_addr == 7'h12);

  // Configuration registers
  logic [7:0]  ctrl;
  logic [9:2]  irq_enable;
  logic [7:0]  lag1;
  logic [7:0]  lag2;
  logic [15:0] replica_doppler [4];
  logic [10:0] replica_addr;
  logic [15:0] replica_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 8'd0;
      irq_enable <= 8'd0;
      lag1 <= 8'h10;
      lag2 <= 8'h20;
      cfg_doppler_scale <= 16'h4000;
      cfg_range_coef <= 16'd0;
      for (int replica = 0; replica < 4; replica++) begin
        replica_doppler[replica] <= 16'd0;
      end
      cfg_blank_length <= 16'h0010;
      replica_addr <= 11'd0;
      replica_hi <= 16'd0;
    end else begin
      if (write_strobe) begin
        case (access_addr)
          7'h01: ctrl <= access_data[7:0];
          7'h04: irq_enable <= access_data[9:2];
          7'h05: lag1 <= access_data[7:0];
          7'h06: lag2 <= access_data[7:0];
          7'h07: cfg_doppler_scale <= access_data;
          7'h08: cfg_range_coef <= access_data;
          7'h09: replica_doppler[0] <= access_data;
          7'h0A: replica_doppler[1] <= access_data;
          7'h0B: replica_doppler[2] <= access_data;
          7'h0C: replica_doppler[3] <= access_data;
          7'h0D: cfg_blank_length <= access_data;
          7'h10: replica_addr <= access_data[10:0];
          7'h11: replica_hi <= access_data;
          default: ;
        endcase
      end

      if (write_replica_lo && replica_write_allowed) begin
        replica_addr <= replica_addr + 11'd1;
      end
    end
  end

  assign cfg_run = ctrl[0];
  assign cfg_track = ctrl[1];
  assign cfg_passes = ctrl[3:2];
  assign core_soft_reset = ctrl[4];
  assign rx_soft_reset = ctrl[5];
  assign cfg_init_replica = ctrl[7:6];
  assign cfg_lag1 = (lag1 == 8'd0) ? 8'd1 : lag1;
  assign cfg_lag2 = (lag2 == 8'd0) ? 8'd1 : lag2;
  assign cfg_replica_doppler = {replica_doppler[3], replica_doppler[2], replica_doppler[1], replica_doppler[0]};

  // Commands and replica writes
  logic replica_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ping <= 1'b0;
      cmd_bist_start <= 1'b0;
      cmd_clear_counts <= 1'b0;
      rep_wr <= 1'b0;
      rep_wr_addr <= 11'd0;
      rep_wr_data <= 32'd0;
      replica_error <= 1'b0;
    end else begin
      cmd_ping <= write_command && access_data[0];
      cmd_bist_start <= write_command && access_data[1];
      cmd_clear_counts <= write_command && access_data[2];
      rep_wr <= write_replica_lo && replica_write_allowed;
      replica_error <= write_replica_lo && !replica_write_allowed;
      if (write_replica_lo) begin
        rep_wr_addr <= replica_addr;
        rep_wr_data <= {replica_hi, access_data};
      end
    end
  end

  // Sticky status
  // A hardware set in the same cycle as a host clear wins.
  logic [9:2] sticky;
  logic [9:2] sticky_set;

  assign sticky_set = {frame_sent, bist_reject, frame_dropped, block_skipped,
                       replica_error, tag_error, bist_fail, bist_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 8'd0;
      irq <= 1'b0;
    end else begin
      if (write_status) begin
        sticky <= (sticky & ~access_data[9:2]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
      irq <= |(sticky & irq_enable);
    end
  end

  // Event counters
  logic [15:0] tag_errors;
  logic [15:0] skipped_blocks;
  logic [15:0] dropped_frames;
  logic [15:0] sent_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_errors <= 16'd0;
      skipped_blocks <= 16'd0;
      dropped_frames <= 16'd0;
      sent_frames <= 16'd0;
    end else if (cmd_clear_counts) begin
      tag_errors <= 16'd0;
      skipped_blocks <= 16'd0;
      dropped_frames <= 16'd0;
      sent_frames <= 16'd0;
    end else begin
      if (tag_error && tag_errors != 16'hFFFF) begin
        tag_errors <= tag_errors + 16'd1;
      end
      if (block_skipped && skipped_blocks != 16'hFFFF) begin
        skipped_blocks <= skipped_blocks + 16'd1;
      end
      if (frame_dropped && dropped_frames != 16'hFFFF) begin
        dropped_frames <= dropped_frames + 16'd1;
      end
      if (frame_sent && sent_frames != 16'hFFFF) begin
        sent_frames <= sent_frames + 16'd1;
      end
    end
  end

  // Read multiplexer
  logic [15:0] status_word;
  logic [15:0] read_value;

  assign status_word = {2'b00, rx_in_reset, core_in_reset, 2'b00, sticky, bist_busy, engine_busy};

  always_comb begin
    case (access_addr)
      7'h00: read_value = 16'h9D03;
      7'h01: read_value = {8'd0, ctrl};
      7'h03: read_value = status_word;
      7'h04: read_value = {6'd0, irq_enable, 2'd0};
      7'h05: read_value = {8'd0, lag1};
      7'h06: read_value = {8'd0, lag2};
      7'h07: read_value = cfg_doppler_scale;
      7'h08: read_value = cfg_range_coef;
      7'h09: read_value = replica_doppler[0];
      7'h0A: read_value = replica_doppler[1];
      7'h0B: read_value = replica_doppler[2];
      7'h0C: read_value = replica_doppler[3];
      7'h0D: read_value = cfg_blank_length;
      7'h10: read_value = {5'd0, replica_addr};
      7'h11: read_value = replica_hi;
      7'h18: read_value = tag_errors;
      7'h19: read_value = skipped_blocks;
      7'h1A: read_value = dropped_frames;
      7'h1B: read_value = sent_frames;
      7'h1C: read_value = {4'd0, bist_fail_map};
      7'h20: read_value = {13'd0, beam_state[2:0]};
      7'h21: read_value = {13'd0, beam_state[5:3]};
      7'h22: read_value = {13'd0, beam_state[8:6]};
      7'h23: read_value = {13'd0, beam_state[11:9]};
      7'h24: read_value = beam_doppler[15:0];
      7'h25: read_value = beam_doppler[31:16];
      7'h26: read_value = beam_doppler[47:32];
      7'h27: read_value = beam_doppler[63:48];
      7'h28: read_value = beam_cycles_max;
      7'h29: read_value = loop_cycles_max;
      default: read_value = 16'd0;
    endcase
  end

  // Answer the access
  // The read data and the acknowledge change together, and the SPI side loads the data only
  // after its synchronizer has seen the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
      ack_toggle <= 1'b0;
    end else if (access_valid) begin
      if (!access_write) begin
        read_data <= read_value;
      end
      ack_toggle <= request_seen;
    end
  end

endmodule
