// Result store and result port

module result_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // result store writes from the lanes
  input  logic         rs_wr_valid,
  input  logic [7:0]   rs_wr_addr,
  input  logic [63:0]  rs_wr_data,
  output logic         rs_wr_ready,

  // finished frames
  input  logic         frame_valid,
  input  logic [1:0]   frame_beam,
  input  logic [127:0] frame_header,
  output logic [3:0]   frame_pending,
  output logic         frame_sent,
  output logic         frame_active,

  // result port
  output logic         res_clk,
  output logic [7:0]   res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,

  // memory BIST
  input  logic         res_bist_en,
  input  logic         res_bist_men,
  input  logic         res_bist_wen,
  input  logic         res_bist_ren,
  input  logic [7:0]   res_bist_addr,
  input  logic [63:0]  res_bist_din,
  output logic [63:0]  res_dout
);

  // Divide the clock by four
  // res_clk is high in phases 0 and 1. It rises at the clk edge that enters phase 0,
  // res_ready is captured at that edge and the port flops launch at the next one.
  logic [1:0] phase;
  logic       launch_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd1;
      res_clk <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      res_clk <= (phase == 2'd3) || (phase == 2'd0);
    end
  end

  assign launch_cycle = (phase == 2'd0);

  // Capture res_ready
  logic ready_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_captured <= 1'b0;
    end else if (phase == 2'd3) begin
      ready_captured <= res_ready;
    end
  end

  // Frame queue in order of readiness
  logic [1:0] queue [4];
  logic [2:0] queue_count;
  logic       frame_start;
  logic [1:0] queue_last;

  assign queue_last = queue_count[1:0] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        queue[slot] <= 2'd0;
      end
      queue_count <= 3'd0;
    end else if (clear) begin
      queue_count <= 3'd0;
    end else begin
      if (frame_start) begin
        for (int slot = 0; slot < 3; slot++) begin
          queue[slot] <= queue[slot + 1];
        end
      end

      if (frame_valid && frame_start) begin
        queue[queue_last] <= frame_beam;
      end else if (frame_valid) begin
        queue[queue_count[1:0]] <= frame_beam;
      end

      if (frame_valid && !frame_start) begin
        queue_count <= queue_count + 3'd1;
      end else if (!frame_valid && frame_start) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Sender state
  logic         active;
  logic [1:0]   active_beam;
  logic [9:0]   byte_index;
  logic [63:0]  word;
  logic         word_valid;
  logic [6:0]   read_count;
  logic         read_request;
  logic         read_wait;
  logic         read_capture;
  logic [7:0]   read_addr;
  logic [63:0]  read_data;
  logic [127:0] header [4];
  logic         in_header;
  logic         byte_available;
  logic         port_free;
  logic         launch;
  logic         last_taken;
  logic         word_done;
  logic         read_issue;
  logic         in_trailer;
  logic         trailer_launch;
  logic [15:0]  crc;
  logic [15:0]  crc_next;

  assign frame_start = !active && (queue_count != 3'd0) && !clear;
  assign in_header = (byte_index < 10'd16);
  assign byte_available = active && (byte_index < 10'd528) && (in_header || word_valid);
  assign port_free = !res_valid || ready_captured;
  assign launch = launch_cycle && port_free && byte_available;
  assign last_taken = launch_cycle && res_valid && res_last && ready_captured;
  assign word_done = launch && !in_header && (byte_index[2:0] == 3'd7);

  // Bytes 528 and 529 carry the frame check sequence
  // The trailer launches apart from the payload, so the word, header and read logic see the same
  // launches as in a frame without it.
  assign in_trailer = active && (byte_index[9:1] == 9'd264);
  assign trailer_launch = launch_cycle && port_free && in_trailer;

  // The next word is read as the last byte of the current one launches. It then reaches the
  // word register one cycle before the next launch, so the read needs no buffer.
  assign read_issue = active && (read_count != 7'd64) && !read_request && !read_wait && !read_capture &&
                      (!word_valid || word_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_beam <= 2'd0;
      byte_index <= 10'd0;
      word <= 64'd0;
      word_valid <= 1'b0;
      read_count <= 7'd0;
      read_request <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      read_addr <= 8'd0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= last_taken;
      read_request <= read_issue;
      read_wait <= read_request;
      read_capture <= read_wait;

      if (frame_start) begin
        active <= 1'b1;
        active_beam <= queue[0];
        byte_index <= 10'd0;
        word_valid <= 1'b0;
        read_count <= 7'd0;
      end else if (last_taken) begin
        active <= 1'b0;
      end

      if (read_issue) begin
        read_addr <= {active_beam, read_count[5:0]};
        read_count <= read_count + 7'd1;
      end

      if (launch || trailer_launch) begin
        byte_index <= byte_index + 10'd1;
      end

      if (launch) begin
        if (!in_header) begin
          word <= {word[55:0], 8'd0};
        end
      end

      if (read_capture) begin
        word <= read_data;
        word_valid <= 1'b1;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Header storage
  // A beam's header is written when its frame becomes ready and shifts out in place,
  // because no new frame of that beam can arrive before this one is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        header[beam] <= 128'd0;
      end
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        if (frame_valid && !clear && frame_beam == 2'(beam)) begin
          header[beam] <= frame_header;
        end else if (launch && in_header && active_beam == 2'(beam)) begin
          header[beam] <= {header[beam][119:0], 8'd0};
        end
      end
    end
  end

  // Frames waiting or in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 4'd0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        if (frame_valid && !clear && frame_beam == 2'(beam)) begin
          frame_pending[beam] <= 1'b1;
        end else if (last_taken && active_beam == 2'(beam)) begin
          frame_pending[beam] <= 1'b0;
        end else if (clear && !(active && active_beam == 2'(beam))) begin
          frame_pending[beam] <= 1'b0;
        end
      end
    end
  end

  assign frame_active = active;

  // Port flops
  logic [7:0] next_byte;

  assign next_byte = in_header ? header[active_beam][127:120] : word[63:56];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 8'd0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (launch_cycle && port_free) begin
      if (byte_available) begin
        res_data <= next_byte;
        res_valid <= 1'b1;
        res_last <= 1'b0;
      end else if (in_trailer) begin
        res_data <= byte_index[0] ? crc[7:0] : crc[15:8];
        res_valid <= 1'b1;
        res_last <= byte_index[0];
      end else begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end
    end
  end

  // Frame check sequence
  // CRC-16 with polynomial 0x1021 over bytes 0 to 527, most significant bit first. The register is
  // reset by rst_n alone and starts again at every frame, because a frame in flight when clear is
  // written still completes with its own trailer.
  always_comb begin
    crc_next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (crc_next[15] ^ next_byte[bit_index]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'h0000;
    end else if (frame_start) begin
      crc <= 16'hFFFF;
    end else if (launch) begin
      crc <= crc_next;
    end
  end

  // Result store
  // The sender's read takes the port, so a lane write waits while read_request is high.
  logic       store_write;
  logic [7:0] store_addr;

  assign rs_wr_ready = !read_request;
  assign store_write = rs_wr_valid && !read_request;
  assign store_addr = read_request ? read_addr : rs_wr_addr;

  sram_1p_256x64 u_store (
    .clk       (clk),
    .men       (read_request || store_write),
    .wen       (store_write),
    .ren       (read_request),
    .addr      (store_addr),
    .din       (rs_wr_data),
    .dout      (res_dout),
    .bist_en   (res_bist_en),
    .bist_men  (res_bist_men),
    .bist_wen  (res_bist_wen),
    .bist_ren  (res_bist_ren),
    .bist_addr (res_bist_addr),
    .bist_din  (res_bist_din)
  );

  always_ff @(posedge clk) begin
    read_data <= res_dout;
  end

endmodule
