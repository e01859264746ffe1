// Sample rings

module sample_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // receiver samples
  input  logic         rx_sample_valid,
  input  logic [1:0]   rx_sample_beam,
  input  logic [31:0]  rx_sample_data,
  input  logic         rx_restart,
  input  logic         rx_in_reset,

  // block events
  output logic         block_due,
  output logic [1:0]   block_beam,
  output logic [8:0]   block_base,
  output logic         block_first,
  output logic [7:0]   block_number,

  // load port
  input  logic         load_valid,
  input  logic [1:0]   load_beam,
  input  logic [8:0]   load_addr,
  output logic         load_ready,
  output logic [31:0]  load_rdata,
  output logic         load_rvalid,

  // memory BIST
  input  logic         ring0_bist_en,
  input  logic         ring0_bist_men,
  input  logic         ring0_bist_wen,
  input  logic         ring0_bist_ren,
  input  logic [8:0]   ring0_bist_addr,
  input  logic [31:0]  ring0_bist_din,
  output logic [31:0]  ring0_dout,
  input  logic         ring1_bist_en,
  input  logic         ring1_bist_men,
  input  logic         ring1_bist_wen,
  input  logic         ring1_bist_ren,
  input  logic [8:0]   ring1_bist_addr,
  input  logic [31:0]  ring1_bist_din,
  output logic [31:0]  ring1_dout,
  input  logic         ring2_bist_en,
  input  logic         ring2_bist_men,
  input  logic         ring2_bist_wen,
  input  logic         ring2_bist_ren,
  input  logic [8:0]   ring2_bist_addr,
  input  logic [31:0]  ring2_bist_din,
  output logic [31:0]  ring2_dout,
  input  logic         ring3_bist_en,
  input  logic         ring3_bist_men,
  input  logic         ring3_bist_wen,
  input  logic         ring3_bist_ren,
  input  logic [8:0]   ring3_bist_addr,
  input  logic [31:0]  ring3_bist_din,
  output logic [31:0]  ring3_dout
);

  // Restart of the sample counts
  logic restart;

  assign restart = clear || rx_restart || rx_in_reset;

  // Sample counts
  // Each beam counts modulo 512 and remembers whether 512 samples have been written.
  logic [8:0] sample_count [4];
  logic [3:0] count_full;
  logic [3:0] first_pending;
  logic [7:0] next_block [4];
  logic [8:0] count_now;
  logic [8:0] count_next;
  logic       count_wrap;
  logic       due_now;

  assign count_now = sample_count[rx_sample_beam];
  assign count_next = count_now + 9'd1;
  assign count_wrap = (count_now == 9'd511);
  assign due_now = (count_full[rx_sample_beam] || count_wrap) && (count_next[7:0] == {rx_sample_beam, 6'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        sample_count[beam] <= 9'd0;
        next_block[beam] <= 8'd0;
      end
      count_full <= 4'd0;
      first_pending <= 4'hF;
    end else if (restart) begin
      for (int beam = 0; beam < 4; beam++) begin
        sample_count[beam] <= 9'd0;
        next_block[beam] <= 8'd0;
      end
      count_full <= 4'd0;
      first_pending <= 4'hF;
    end else if (rx_sample_valid) begin
      sample_count[rx_sample_beam] <= count_next;
      if (count_wrap) begin
        count_full[rx_sample_beam] <= 1'b1;
      end
      if (due_now) begin
        next_block[rx_sample_beam] <= next_block[rx_sample_beam] + 8'd1;
        first_pending[rx_sample_beam] <= 1'b0;
      end
    end
  end

  // Ring write addresses
  // Each ring is written at consecutive addresses that run on across restarts, so a block that is still
  // loading when a ping or a reset restarts the count keeps its window.
  logic [8:0] ring_pointer [4];
  logic [8:0] pointer_now;

  assign pointer_now = ring_pointer[rx_sample_beam];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        ring_pointer[beam] <= 9'd0;
      end
    end else if (rx_sample_valid && !restart) begin
      ring_pointer[rx_sample_beam] <= pointer_now + 9'd1;
    end
  end

  // Register the write and the block event
  logic [3:0]  write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
      write_addr <= 9'd0;
      write_data <= 32'd0;
      block_due <= 1'b0;
      block_beam <= 2'd0;
      block_base <= 9'd0;
      block_first <= 1'b0;
      block_number <= 8'd0;
    end else begin
      write_enable <= 4'd0;
      block_due <= 1'b0;
      if (rx_sample_valid && !restart) begin
        write_enable[rx_sample_beam] <= 1'b1;
        write_addr <= pointer_now;
        write_data <= rx_sample_data;
        if (due_now) begin
          block_due <= 1'b1;
          block_beam <= rx_sample_beam;
          block_base <= pointer_now + 9'd1;
          block_first <= first_pending[rx_sample_beam];
          block_number <= next_block[rx_sample_beam];
        end
      end
    end
  end

  // Arbitrate the ring port
  // A receiver write takes the cycle and the load waits, because the write cannot be delayed
  // without a buffer and the load has a full slot to spare.
  logic [3:0] load_select;

  assign load_ready = !write_enable[load_beam];

  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      load_select[beam] = load_valid && !clear && (load_beam == 2'(beam)) && !write_enable[beam];
    end
  end

  // Bundle the BIST ports
  logic [3:0]  ring_bist_en;
  logic [3:0]  ring_bist_men;
  logic [3:0]  ring_bist_wen;
  logic [3:0]  ring_bist_ren;
  logic [8:0]  ring_bist_addr [4];
  logic [31:0] ring_bist_din [4];
  logic [31:0] ring_dout [4];

  assign ring_bist_en = {ring3_bist_en, ring2_bist_en, ring1_bist_en, ring0_bist_en};
  assign ring_bist_men = {ring3_bist_men, ring2_bist_men, ring1_bist_men, ring0_bist_men};
  assign ring_bist_wen = {ring3_bist_wen, ring2_bist_wen, ring1_bist_wen, ring0_bist_wen};
  assign ring_bist_ren = {ring3_bist_ren, ring2_bist_ren, ring1_bist_ren, ring0_bist_ren};
  assign ring_bist_addr[0] = ring0_bist_addr;
  assign ring_bist_addr[1] = ring1_bist_addr;
  assign ring_bist_addr[2] = ring2_bist_addr;
  assign ring_bist_addr[3] = ring3_bist_addr;
  assign ring_bist_din[0] = ring0_bist_din;
  assign ring_bist_din[1] = ring1_bist_din;
  assign ring_bist_din[2] = ring2_bist_din;
  assign ring_bist_din[3] = ring3_bist_din;
  assign ring0_dout = ring_dout[0];
  assign ring1_dout = ring_dout[1];
  assign ring2_dout = ring_dout[2];
  assign ring3_dout = ring_dout[3];

  // Rings
  logic [31:0] ring_read [4];

  for (genvar beam = 0; beam < 4; beam++) begin : g_ring
    logic [8:0] ring_addr;

    assign ring_addr = write_enable[beam] ? write_addr : load_addr;

    sram_1p_512x32 u_ring (
      .clk       (clk),
      .men       (write_enable[beam] || load_select[beam]),
      .wen       (write_enable[beam]),
      .ren       (load_select[beam]),
      .addr      (ring_addr),
      .din       (write_data),
      .dout      (ring_dout[beam]),
      .bist_en   (ring_bist_en[beam]),
      .bist_men  (ring_bist_men[beam]),
      .bist_wen  (ring_bist_wen[beam]),
      .bist_ren  (ring_bist_ren[beam]),
      .bist_addr (ring_bist_addr[beam]),
      .bist_din  (ring_bist_din[beam])
    );

    always_ff @(posedge clk) begin
      ring_read[beam] <= ring_dout[beam];
    end
  end

  // Return the load data
  logic       read_issued;
  logic [1:0] read_beam;
  logic       read_captured;
  logic [1:0] captured_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_beam <= 2'd0;
      read_captured <= 1'b0;
      captured_beam <= 2'd0;
    end else begin
      read_issued <= load_valid && load_ready && !clear;
      read_beam <= load_beam;
      read_captured <= read_issued;
      captured_beam <= read_beam;
    end
  end

  assign load_rvalid = read_captured;
  assign load_rdata = ring_read[captured_beam];

endmodule
