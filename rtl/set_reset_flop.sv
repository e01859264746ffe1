// Flop with asynchronous set and reset

module set_reset_flop (
  input  logic clk,
  input  logic set_n,
  input  logic reset_n,
  input  logic scan_en,
  output logic q
);

  // The scan input is left open here, because placement stitches it into a chain.
  sg13g2_sdfbbp_1 u_cell (
    .CLK     (clk),
    .D       (q),
    .SCD     (),
    .SCE     (scan_en),
    .SET_B   (set_n),
    .RESET_B (reset_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
