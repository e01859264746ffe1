// Replica stores and spectrum multiplier

module replica_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [1:0]  replica,
  input  logic        x_valid,
  input  logic [8:0]  x_addr,
  input  logic [31:0] x_data,
  output logic        y_valid,
  output logic [8:0]  y_addr,
  output logic [31:0] y_data,
  output logic        active,
  output logic        rep_read,
  input  logic        rep_wr,
  input  logic [10:0] rep_wr_addr,
  input  logic [31:0] rep_wr_data,
  input  logic        rep0_bist_en,
  input  logic        rep0_bist_men,
  input  logic        rep0_bist_wen,
  input  logic        rep0_bist_ren,
  input  logic [8:0]  rep0_bist_addr,
  input  logic [63:0] rep0_bist_din,
  output logic [63:0] rep0_dout,
  input  logic        rep1_bist_en,
  input  logic        rep1_bist_men,
  input  logic        rep1_bist_wen,
  input  logic        rep1_bist_ren,
  input  logic [8:0]  rep1_bist_addr,
  input  logic [63:0] rep1_bist_din,
  output logic [63:0] rep1_dout
);

  // Stage valids and addresses
  logic [7:0] valid;
  logic [8:0] addr [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], x_valid};
    end
  end

  always_ff @(posedge clk) begin
    addr[0] <= x_addr;
    for (int i = 1; i < 8; i++) begin
      addr[i] <= addr[i-1];
    end
  end

  assign active = x_valid | (|valid);

  // Gate the datapath clock while idle
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Macro port registers, shared by the replica read and the register write
  // A register write is stored even while the datapath is cleared, because the host may reload the replicas
  // in core reset after the memory BIST.
  logic [1:0]  port_men;
  logic        port_wen;
  logic        port_ren;
  logic [8:0]  port_addr;
  logic [31:0] port_din;
  logic        port_mask_high;
  logic        port_mask_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= '0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else if (x_valid && !clear) begin
      port_men <= replica[1] ? 2'b10 : 2'b01;
      port_wen <= 1'b0;
      port_ren <= 1'b1;
    end else if (rep_wr) begin
      port_men <= rep_wr_addr[10] ? 2'b10 : 2'b01;
      port_wen <= 1'b1;
      port_ren <= 1'b0;
    end else begin
      port_men <= '0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid && !clear) begin
      port_addr <= x_addr;
    end else if (rep_wr) begin
      port_addr <= rep_wr_addr[8:0];
      port_din <= rep_wr_data;
      port_mask_high <= !rep_wr_addr[9];
      port_mask_low <= rep_wr_addr[9];
    end
  end

  assign rep_read = port_ren & (|port_men);

  // Replica stores
  sram_1p_512x64 u_rep0 (
    .clk       (clk),
    .men       (port_men[0]),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       ({port_din, port_din}),
    .bm        ({{32{port_mask_high}}, {32{port_mask_low}}}),
    .dout      (rep0_dout),
    .bist_en   (rep0_bist_en),
    .bist_men  (rep0_bist_men),
    .bist_wen  (rep0_bist_wen),
    .bist_ren  (rep0_bist_ren),
    .bist_addr (rep0_bist_addr),
    .bist_din  (rep0_bist_din)
  );

  sram_1p_512x64 u_rep1 (
    .clk       (clk),
    .men       (port_men[1]),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       ({port_din, port_din}),
    .bm        ({{32{port_mask_high}}, {32{port_mask_low}}}),
    .dout      (rep1_dout),
    .bist_en   (rep1_bist_en),
    .bist_men  (rep1_bist_men),
    .bist_wen  (rep1_bist_wen),
    .bist_ren  (rep1_bist_ren),
    .bist_addr (rep1_bist_addr),
    .bist_din  (rep1_bist_din)
  );

  // Capture read data
  logic [63:0] rep0_data;
  logic [63:0] rep1_data;

  always_ff @(posedge gclk) begin
    rep0_data <= rep0_dout;
    rep1_data <= rep1_dout;
  end

  // Delay the spectrum word to the replica word
  logic [31:0] x_delay [3];

  always_ff @(posedge gclk) begin
    x_delay[0] <= x_data;
    x_delay[1] <= x_delay[0];
    x_delay[2] <= x_delay[1];
  end

  // Select the replica half
  logic [31:0] h_word;
  logic [31:0] x_word;

  always_ff @(posedge gclk) begin
    case (replica)
      2'd0: h_word <= rep0_data[63:32];
      2'd1: h_word <= rep0_data[31:0];
      2'd2: h_word <= rep1_data[63:32];
      default: h_word <= rep1_data[31:0];
    endcase
    x_word <= x_delay[2];
  end

  // Multiply with saturation
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  complex_multiplier #(
    .A_WIDTH  (16),
    .SATURATE (1'b1),
    .PAIRS    (1'b1)
  ) u_multiplier (
    .clk  (gclk),
    .a_re (x_word[31:16]),
    .a_im (x_word[15:0]),
    .b_re (h_word[31:16]),
    .b_im (h_word[15:0]),
    .p_re (y_re),
    .p_im (y_im)
  );

  assign y_valid = valid[7];
  assign y_addr = addr[7];
  assign y_data = {y_re, y_im};

endmodule
