// Peccary-DVL core

module peccary_core (
  input  logic        clk,
  input  logic        rst_n,

  // receiver
  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic [2:0]  rx_tag,
  input  logic [15:0] rx_data,
  output logic        rx_ping,
  output logic        rx_blank,

  // result port
  output logic        res_clk,
  output logic [7:0]  res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  // SPI
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Register file
  logic        cfg_run;
  logic        cfg_track;
  logic [1:0]  cfg_passes;
  logic [1:0]  cfg_init_replica;
  logic [7:0]  cfg_lag1;
  logic [7:0]  cfg_lag2;
  logic [15:0] cfg_doppler_scale;
  logic [15:0] cfg_range_coef;
  logic [63:0] cfg_replica_doppler;
  logic [15:0] cfg_blank_length;
  logic        core_soft_reset;
  logic        rx_soft_reset;
  logic        cmd_ping;
  logic        cmd_bist_start;
  logic        cmd_clear_counts;
  logic        rep_wr;
  logic [10:0] rep_wr_addr;
  logic [31:0] rep_wr_data;
  logic        replica_write_allowed;
  logic        engine_busy;
  logic        bist_busy;
  logic        bist_active;
  logic        bist_done;
  logic        bist_fail;
  logic [11:0] bist_fail_map;
  logic        bist_reject;
  logic        tag_error;
  logic        block_skipped;
  logic [1:0]  skipped_beam;
  logic        frame_dropped;
  logic        frame_sent;
  logic        clear;
  logic        rx_in_reset;
  logic [11:0] beam_state;
  logic [63:0] beam_doppler;
  logic [7:0]  beam_replica_choice;
  logic [15:0] beam_cycles_max;
  logic [15:0] loop_cycles_max;
  logic        replica_write_open;

  // Keep the host off the replica stores while BIST owns them
  assign replica_write_open = replica_write_allowed && !bist_active;

  spi_regs u_spi_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .spi_sck               (spi_sck),
    .spi_cs_n              (spi_cs_n),
    .spi_mosi              (spi_mosi),
    .spi_miso              (spi_miso),
    .irq                   (irq),
    .cfg_run               (cfg_run),
    .cfg_track             (cfg_track),
    .cfg_passes            (cfg_passes),
    .cfg_init_replica      (cfg_init_replica),
    .cfg_lag1              (cfg_lag1),
    .cfg_lag2              (cfg_lag2),
    .cfg_doppler_scale     (cfg_doppler_scale),
    .cfg_range_coef        (cfg_range_coef),
    .cfg_replica_doppler   (cfg_replica_doppler),
    .cfg_blank_length      (cfg_blank_length),
    .core_soft_reset       (core_soft_reset),
    .rx_soft_reset         (rx_soft_reset),
    .cmd_ping              (cmd_ping),
    .cmd_bist_start        (cmd_bist_start),
    .cmd_clear_counts      (cmd_clear_counts),
    .replica_write_allowed (replica_write_open),
    .rep_wr                (rep_wr),
    .rep_wr_addr           (rep_wr_addr),
    .rep_wr_data           (rep_wr_data),
    .engine_busy           (engine_busy),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_fail_map         (bist_fail_map),
    .bist_reject           (bist_reject),
    .tag_error             (tag_error),
    .block_skipped         (block_skipped),
    .frame_dropped         (frame_dropped),
    .frame_sent            (frame_sent),
    .core_in_reset         (clear),
    .rx_in_reset           (rx_in_reset),
    .beam_state            (beam_state),
    .beam_doppler          (beam_doppler),
    .beam_cycles_max       (beam_cycles_max),
    .loop_cycles_max       (loop_cycles_max)
  );

  // Datapath clear
  // The datapath is held in reset while CTRL.CORE_RESET is set and while BIST owns the
  // macros, so no unit touches a macro around a change of BIST_EN.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= core_soft_reset || bist_active;
    end
  end

  // Receiver interface
  logic        rx_sample_valid;
  logic [1:0]  rx_sample_beam;
  logic [31:0] rx_sample_data;
  logic        rx_restart;

  rx_if u_rx_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .chip_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rx_clk           (rx_clk),
    .rx_valid         (rx_valid),
    .rx_tag           (rx_tag),
    .rx_data          (rx_data),
    .rx_ping          (rx_ping),
    .rx_blank         (rx_blank),
    .rx_soft_reset    (rx_soft_reset),
    .cmd_ping         (cmd_ping),
    .cfg_blank_length (cfg_blank_length),
    .rx_sample_valid  (rx_sample_valid),
    .rx_sample_beam   (rx_sample_beam),
    .rx_sample_data   (rx_sample_data),
    .rx_restart       (rx_restart),
    .tag_error        (tag_error),
    .rx_in_reset      (rx_in_reset)
  );

  // Macro BIST ports
  logic        ring0_bist_en;
  logic        ring0_bist_men;
  logic        ring0_bist_wen;
  logic        ring0_bist_ren;
  logic [8:0]   ring0_bist_addr;
  logic [31:0] ring0_bist_din;
  logic [31:0] ring0_dout;
  logic        ring1_bist_en;
  logic        ring1_bist_men;
  logic        ring1_bist_wen;
  logic        ring1_bist_ren;
  logic [8:0]   ring1_bist_addr;
  logic [31:0] ring1_bist_din;
  logic [31:0] ring1_dout;
  logic        ring2_bist_en;
  logic        ring2_bist_men;
  logic        ring2_bist_wen;
  logic        ring2_bist_ren;
  logic [8:0]   ring2_bist_addr;
  logic [31:0] ring2_bist_din;
  logic [31:0] ring2_dout;
  logic        ring3_bist_en;
  logic        ring3_bist_men;
  logic        ring3_bist_wen;
  logic        ring3_bist_ren;
  logic [8:0]   ring3_bist_addr;
  logic [31:0] ring3_bist_din;
  logic [31:0] ring3_dout;
  logic        fwd_bist_en;
  logic        fwd_bist_men;
  logic        fwd_bist_wen;
  logic        fwd_bist_ren;
  logic [8:0]   fwd_bist_addr;
  logic [31:0] fwd_bist_din;
  logic [31:0] fwd_dout;
  logic        dly0_bist_en;
  logic        dly0_bist_men;
  logic        dly0_bist_wen;
  logic        dly0_bist_ren;
  logic [8:0]   dly0_bist_addr;
  logic [31:0] dly0_bist_din;
  logic [31:0] dly0_dout;
  logic        dly1_bist_en;
  logic        dly1_bist_men;
  logic        dly1_bist_wen;
  logic        dly1_bist_ren;
  logic [8:0]   dly1_bist_addr;
  logic [31:0] dly1_bist_din;
  logic [31:0] dly1_dout;
  logic        rep0_bist_en;
  logic        rep0_bist_men;
  logic        rep0_bist_wen;
  logic        rep0_bist_ren;
  logic [8:0]   rep0_bist_addr;
  logic [63:0] rep0_bist_din;
  logic [63:0] rep0_dout;
  logic        rep1_bist_en;
  logic        rep1_bist_men;
  logic        rep1_bist_wen;
  logic        rep1_bist_ren;
  logic [8:0]   rep1_bist_addr;
  logic [63:0] rep1_bist_din;
  logic [63:0] rep1_dout;
  logic        res_bist_en;
  logic        res_bist_men;
  logic        res_bist_wen;
  logic        res_bist_ren;
  logic [7:0]   res_bist_addr;
  logic [63:0] res_bist_din;
  logic [63:0] res_dout;
  logic        bank0_bist_en;
  logic        bank0_bist_a_men;
  logic        bank0_bist_a_wen;
  logic        bank0_bist_a_ren;
  logic [7:0]   bank0_bist_a_addr;
  logic [31:0] bank0_bist_a_din;
  logic        bank0_bist_b_men;
  logic        bank0_bist_b_wen;
  logic        bank0_bist_b_ren;
  logic [7:0]   bank0_bist_b_addr;
  logic [31:0] bank0_bist_b_din;
  logic [31:0] bank0_a_dout;
  logic [31:0] bank0_b_dout;
  logic        bank1_bist_en;
  logic        bank1_bist_a_men;
  logic        bank1_bist_a_wen;
  logic        bank1_bist_a_ren;
  logic [7:0]   bank1_bist_a_addr;
  logic [31:0] bank1_bist_a_din;
  logic        bank1_bist_b_men;
  logic        bank1_bist_b_wen;
  logic        bank1_bist_b_ren;
  logic [7:0]   bank1_bist_b_addr;
  logic [31:0] bank1_bist_b_din;
  logic [31:0] bank1_a_dout;
  logic [31:0] bank1_b_dout;

  // Sample rings
  logic        block_due;
  logic [1:0]  block_beam;
  logic [8:0]  block_base;
  logic        block_first;
  logic [7:0]  block_number;
  logic        load_valid;
  logic [1:0]  load_beam;
  logic [8:0]  load_addr;
  logic        load_ready;
  logic [31:0] load_rdata;
  logic        load_rvalid;

  sample_ring u_sample_ring (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .rx_sample_valid (rx_sample_valid),
    .rx_sample_beam  (rx_sample_beam),
    .rx_sample_data  (rx_sample_data),
    .rx_restart      (rx_restart),
    .rx_in_reset     (rx_in_reset),
    .block_due       (block_due),
    .block_beam      (block_beam),
    .block_base      (block_base),
    .block_first     (block_first),
    .block_number    (block_number),
    .load_valid      (load_valid),
    .load_beam       (load_beam),
    .load_addr       (load_addr),
    .load_ready      (load_ready),
    .load_rdata      (load_rdata),
    .load_rvalid     (load_rvalid),
    .ring0_bist_en   (ring0_bist_en),
    .ring0_bist_men  (ring0_bist_men),
    .ring0_bist_wen  (ring0_bist_wen),
    .ring0_bist_ren  (ring0_bist_ren),
    .ring0_bist_addr (ring0_bist_addr),
    .ring0_bist_din  (ring0_bist_din),
    .ring0_dout      (ring0_dout),
    .ring1_bist_en   (ring1_bist_en),
    .ring1_bist_men  (ring1_bist_men),
    .ring1_bist_wen  (ring1_bist_wen),
    .ring1_bist_ren  (ring1_bist_ren),
    .ring1_bist_addr (ring1_bist_addr),
    .ring1_bist_din  (ring1_bist_din),
    .ring1_dout      (ring1_dout),
    .ring2_bist_en   (ring2_bist_en),
    .ring2_bist_men  (ring2_bist_men),
    .ring2_bist_wen  (ring2_bist_wen),
    .ring2_bist_ren  (ring2_bist_ren),
    .ring2_bist_addr (ring2_bist_addr),
    .ring2_bist_din  (ring2_bist_din),
    .ring2_dout      (ring2_dout),
    .ring3_bist_en   (ring3_bist_en),
    .ring3_bist_men  (ring3_bist_men),
    .ring3_bist_wen  (ring3_bist_wen),
    .ring3_bist_ren  (ring3_bist_ren),
    .ring3_bist_addr (ring3_bist_addr),
    .ring3_bist_din  (ring3_bist_din),
    .ring3_dout      (ring3_dout)
  );

  // Sequencer
  logic        start_block;
  logic        start_pass;
  logic        start_copy;
  logic [8:0]  start_base;
  logic        pass_start;
  logic [1:0]  pass_beam;
  logic [1:0]  pass_replica;
  logic [1:0]  pass_index;
  logic        pass_block_start;
  logic        pass_block_first;
  logic        pass_drop;
  logic [7:0]  pass_block_number;
  logic        pass_track;
  logic        block_done;
  logic [3:0]  frame_pending;
  logic        track_done;
  logic [1:0]  track_choice;
  logic [15:0] track_doppler;
  logic        engine_idle;
  logic        ro_valid;
  logic [7:0]  ro_index;
  logic [31:0] ro_sample;
  logic        ro_p1_valid;
  logic [31:0] ro_p1_sample;
  logic        ro_p2_valid;
  logic [31:0] ro_p2_sample;
  logic        ro_last;
  logic [5:0]  pass_exponent;
  logic        cp_valid;
  logic [7:0]  cp_index;
  logic [31:0] cp_sample;
  logic        cp_last;
  logic        rep_read;

  sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .clear                 (clear),
    .cfg_run               (cfg_run),
    .cfg_track             (cfg_track),
    .cfg_passes            (cfg_passes),
    .cmd_clear_counts      (cmd_clear_counts),
    .block_due             (block_due),
    .block_beam            (block_beam),
    .block_base            (block_base),
    .block_first           (block_first),
    .block_number          (block_number),
    .frame_pending         (frame_pending),
    .beam_replica_choice   (beam_replica_choice),
    .track_done            (track_done),
    .track_choice          (track_choice),
    .engine_idle           (engine_idle),
    .ro_valid              (ro_valid),
    .ro_last               (ro_last),
    .cp_valid              (cp_valid),
    .cp_last               (cp_last),
    .rep_read              (rep_read),
    .start_block           (start_block),
    .start_pass            (start_pass),
    .start_copy            (start_copy),
    .start_base            (start_base),
    .pass_start            (pass_start),
    .pass_beam             (pass_beam),
    .pass_replica          (pass_replica),
    .pass_index            (pass_index),
    .pass_block_start      (pass_block_start),
    .pass_block_first      (pass_block_first),
    .pass_drop             (pass_drop),
    .pass_block_number     (pass_block_number),
    .pass_track            (pass_track),
    .block_done            (block_done),
    .block_skipped         (block_skipped),
    .skipped_beam          (skipped_beam),
    .engine_busy           (engine_busy),
    .replica_write_allowed (replica_write_allowed),
    .beam_cycles_max       (beam_cycles_max),
    .loop_cycles_max       (loop_cycles_max)
  );

  // Count dropped frames
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= pass_start && pass_block_start && pass_drop;
    end
  end

  // Transform engine
  logic        mult_valid;
  logic [8:0]  mult_addr;
  logic [31:0] mult_data;
  logic        mult_active;
  logic        product_valid;
  logic [8:0]  product_addr;
  logic [31:0] product_data;

  fft_engine u_fft_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .scan_en           (scan_en),
    .start_block       (start_block),
    .start_pass        (start_pass),
    .start_copy        (start_copy),
    .start_beam        (pass_beam),
    .start_base        (start_base),
    .cfg_lag1          (cfg_lag1),
    .cfg_lag2          (cfg_lag2),
    .idle              (engine_idle),
    .load_valid        (load_valid),
    .load_beam         (load_beam),
    .load_addr         (load_addr),
    .load_ready        (load_ready),
    .load_rvalid       (load_rvalid),
    .load_rdata        (load_rdata),
    .mult_valid        (mult_valid),
    .mult_addr         (mult_addr),
    .mult_data         (mult_data),
    .mult_active       (mult_active),
    .product_valid     (product_valid),
    .product_addr      (product_addr),
    .product_data      (product_data),
    .ro_valid          (ro_valid),
    .ro_index          (ro_index),
    .ro_sample         (ro_sample),
    .ro_p1_valid       (ro_p1_valid),
    .ro_p1_sample      (ro_p1_sample),
    .ro_p2_valid       (ro_p2_valid),
    .ro_p2_sample      (ro_p2_sample),
    .ro_last           (ro_last),
    .pass_exponent     (pass_exponent),
    .cp_valid          (cp_valid),
    .cp_index          (cp_index),
    .cp_sample         (cp_sample),
    .cp_last           (cp_last),
    .bank0_bist_en     (bank0_bist_en),
    .bank0_bist_a_men  (bank0_bist_a_men),
    .bank0_bist_a_wen  (bank0_bist_a_wen),
    .bank0_bist_a_ren  (bank0_bist_a_ren),
    .bank0_bist_a_addr (bank0_bist_a_addr),
    .bank0_bist_a_din  (bank0_bist_a_din),
    .bank0_bist_b_men  (bank0_bist_b_men),
    .bank0_bist_b_wen  (bank0_bist_b_wen),
    .bank0_bist_b_ren  (bank0_bist_b_ren),
    .bank0_bist_b_addr (bank0_bist_b_addr),
    .bank0_bist_b_din  (bank0_bist_b_din),
    .bank0_a_dout      (bank0_a_dout),
    .bank0_b_dout      (bank0_b_dout),
    .bank1_bist_en     (bank1_bist_en),
    .bank1_bist_a_men  (bank1_bist_a_men),
    .bank1_bist_a_wen  (bank1_bist_a_wen),
    .bank1_bist_a_ren  (bank1_bist_a_ren),
    .bank1_bist_a_addr (bank1_bist_a_addr),
    .bank1_bist_a_din  (bank1_bist_a_din),
    .bank1_bist_b_men  (bank1_bist_b_men),
    .bank1_bist_b_wen  (bank1_bist_b_wen),
    .bank1_bist_b_ren  (bank1_bist_b_ren),
    .bank1_bist_b_addr (bank1_bist_b_addr),
    .bank1_bist_b_din  (bank1_bist_b_din),
    .bank1_a_dout      (bank1_a_dout),
    .bank1_b_dout      (bank1_b_dout),
    .fwd_bist_en       (fwd_bist_en),
    .fwd_bist_men      (fwd_bist_men),
    .fwd_bist_wen      (fwd_bist_wen),
    .fwd_bist_ren      (fwd_bist_ren),
    .fwd_bist_addr     (fwd_bist_addr),
    .fwd_bist_din      (fwd_bist_din),
    .fwd_dout          (fwd_dout)
  );

  // Replica multiplier
  replica_mult u_replica_mult (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .replica        (pass_replica),
    .x_valid        (mult_valid),
    .x_addr         (mult_addr),
    .x_data         (mult_data),
    .y_valid        (product_valid),
    .y_addr         (product_addr),
    .y_data         (product_data),
    .active         (mult_active),
    .rep_read       (rep_read),
    .rep_wr         (rep_wr),
    .rep_wr_addr    (rep_wr_addr),
    .rep_wr_data    (rep_wr_data),
    .rep0_bist_en   (rep0_bist_en),
    .rep0_bist_men  (rep0_bist_men),
    .rep0_bist_wen  (rep0_bist_wen),
    .rep0_bist_ren  (rep0_bist_ren),
    .rep0_bist_addr (rep0_bist_addr),
    .rep0_bist_din  (rep0_bist_din),
    .rep0_dout      (rep0_dout),
    .rep1_bist_en   (rep1_bist_en),
    .rep1_bist_men  (rep1_bist_men),
    .rep1_bist_wen  (rep1_bist_wen),
    .rep1_bist_ren  (rep1_bist_ren),
    .rep1_bist_addr (rep1_bist_addr),
    .rep1_bist_din  (rep1_bist_din),
    .rep1_dout      (rep1_dout)
  );

  // Lag-product lanes
  logic        l1_sum_valid;
  logic [4:0]  l1_sum_gate;
  logic [31:0] l1_sum_real;
  logic [31:0] l1_sum_imag;
  logic        dl_usable;
  logic        dl_mismatch;
  logic [6:0]  lag_exponent;
  logic [7:0]  lag1_used;
  logic        rs_wr_valid;
  logic [7:0]  rs_wr_addr;
  logic [63:0] rs_wr_data;
  logic        rs_wr_ready;

  lag_lanes u_lag_lanes (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clear               (clear),
    .scan_en             (scan_en),
    .cfg_lag1            (cfg_lag1),
    .cfg_lag2            (cfg_lag2),
    .cfg_init_replica    (cfg_init_replica),
    .pass_start          (pass_start),
    .pass_beam           (pass_beam),
    .pass_replica        (pass_replica),
    .pass_block_start    (pass_block_start),
    .pass_block_first    (pass_block_first),
    .pass_drop           (pass_drop),
    .pass_exponent       (pass_exponent),
    .skip_valid          (block_skipped),
    .skip_beam           (skipped_beam),
    .ro_valid            (ro_valid),
    .ro_index            (ro_index),
    .ro_sample           (ro_sample),
    .ro_p1_sample        (ro_p1_sample),
    .ro_p2_sample        (ro_p2_sample),
    .cp_valid            (cp_valid),
    .cp_index            (cp_index),
    .cp_sample           (cp_sample),
    .cp_last             (cp_last),
    .track_done          (track_done),
    .track_choice        (track_choice),
    .track_doppler       (track_doppler),
    .l1_sum_valid        (l1_sum_valid),
    .l1_sum_gate         (l1_sum_gate),
    .l1_sum_real         (l1_sum_real),
    .l1_sum_imag         (l1_sum_imag),
    .dl_usable           (dl_usable),
    .dl_mismatch         (dl_mismatch),
    .lag_exponent        (lag_exponent),
    .lag1_used           (lag1_used),
    .rs_wr_valid         (rs_wr_valid),
    .rs_wr_addr          (rs_wr_addr),
    .rs_wr_data          (rs_wr_data),
    .rs_wr_ready         (rs_wr_ready),
    .beam_state          (beam_state),
    .beam_doppler        (beam_doppler),
    .beam_replica_choice (beam_replica_choice),
    .dly0_bist_en        (dly0_bist_en),
    .dly0_bist_men       (dly0_bist_men),
    .dly0_bist_wen       (dly0_bist_wen),
    .dly0_bist_ren       (dly0_bist_ren),
    .dly0_bist_addr      (dly0_bist_addr),
    .dly0_bist_din       (dly0_bist_din),
    .dly0_dout           (dly0_dout),
    .dly1_bist_en        (dly1_bist_en),
    .dly1_bist_men       (dly1_bist_men),
    .dly1_bist_wen       (dly1_bist_wen),
    .dly1_bist_ren       (dly1_bist_ren),
    .dly1_bist_addr      (dly1_bist_addr),
    .dly1_bist_din       (dly1_bist_din),
    .dly1_dout           (dly1_dout)
  );

  // Bottom tracker
  logic         frame_valid;
  logic [1:0]   frame_beam;
  logic [127:0] frame_header;

  bottom_tracker u_bottom_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clear               (clear),
    .cfg_doppler_scale   (cfg_doppler_scale),
    .cfg_range_coef      (cfg_range_coef),
    .cfg_replica_doppler (cfg_replica_doppler),
    .pass_beam           (pass_beam),
    .pass_replica        (pass_replica),
    .pass_index          (pass_index),
    .pass_exponent       (pass_exponent),
    .pass_block_number   (pass_block_number),
    .pass_track          (pass_track),
    .pass_drop           (pass_drop),
    .block_done          (block_done),
    .ro_valid            (ro_valid),
    .ro_index            (ro_index),
    .ro_sample           (ro_sample),
    .ro_last             (ro_last),
    .l1_sum_valid        (l1_sum_valid),
    .l1_sum_gate         (l1_sum_gate),
    .l1_sum_real         (l1_sum_real),
    .l1_sum_imag         (l1_sum_imag),
    .dl_usable           (dl_usable),
    .dl_mismatch         (dl_mismatch),
    .lag_exponent        (lag_exponent),
    .lag1_used           (lag1_used),
    .beam_doppler        (beam_doppler),
    .track_done          (track_done),
    .track_choice        (track_choice),
    .track_doppler       (track_doppler),
    .frame_valid         (frame_valid),
    .frame_beam          (frame_beam),
    .frame_header        (frame_header)
  );

  // Result sender
  logic frame_active;

  result_tx u_result_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .rs_wr_valid   (rs_wr_valid),
    .rs_wr_addr    (rs_wr_addr),
    .rs_wr_data    (rs_wr_data),
    .rs_wr_ready   (rs_wr_ready),
    .frame_valid   (frame_valid),
    .frame_beam    (frame_beam),
    .frame_header  (frame_header),
    .frame_pending (frame_pending),
    .frame_sent    (frame_sent),
    .frame_active  (frame_active),
    .res_clk       (res_clk),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .res_bist_en   (res_bist_en),
    .res_bist_men  (res_bist_men),
    .res_bist_wen  (res_bist_wen),
    .res_bist_ren  (res_bist_ren),
    .res_bist_addr (res_bist_addr),
    .res_bist_din  (res_bist_din),
    .res_dout      (res_dout)
  );

  // Memory BIST
  mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_bist_start    (cmd_bist_start),
    .core_soft_reset   (core_soft_reset),
    .frame_active      (frame_active),
    .bist_busy         (bist_busy),
    .bist_active       (bist_active),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .bist_reject       (bist_reject),
    .ring0_bist_en     (ring0_bist_en),
    .ring0_bist_men    (ring0_bist_men),
    .ring0_bist_wen    (ring0_bist_wen),
    .ring0_bist_ren    (ring0_bist_ren),
    .ring0_bist_addr   (ring0_bist_addr),
    .ring0_bist_din    (ring0_bist_din),
    .ring0_dout        (ring0_dout),
    .ring1_bist_en     (ring1_bist_en),
    .ring1_bist_men    (ring1_bist_men),
    .ring1_bist_wen    (ring1_bist_wen),
    .ring1_bist_ren    (ring1_bist_ren),
    .ring1_bist_addr   (ring1_bist_addr),
    .ring1_bist_din    (ring1_bist_din),
    .ring1_dout        (ring1_dout),
    .ring2_bist_en     (ring2_bist_en),
    .ring2_bist_men    (ring2_bist_men),
    .ring2_bist_wen    (ring2_bist_wen),
    .ring2_bist_ren    (ring2_bist_ren),
    .ring2_bist_addr   (ring2_bist_addr),
    .ring2_bist_din    (ring2_bist_din),
    .ring2_dout        (ring2_dout),
    .ring3_bist_en     (ring3_bist_en),
    .ring3_bist_men    (ring3_bist_men),
    .ring3_bist_wen    (ring3_bist_wen),
    .ring3_bist_ren    (ring3_bist_ren),
    .ring3_bist_addr   (ring3_bist_addr),
    .ring3_bist_din    (ring3_bist_din),
    .ring3_dout        (ring3_dout),
    .bank0_bist_en     (bank0_bist_en),
    .bank0_bist_a_men  (bank0_bist_a_men),
    .bank0_bist_a_wen  (bank0_bist_a_wen),
    .bank0_bist_a_ren  (bank0_bist_a_ren),
    .bank0_bist_a_addr (bank0_bist_a_addr),
    .bank0_bist_a_din  (bank0_bist_a_din),
    .bank0_bist_b_men  (bank0_bist_b_men),
    .bank0_bist_b_wen  (bank0_bist_b_wen),
    .bank0_bist_b_ren  (bank0_bist_b_ren),
    .bank0_bist_b_addr (bank0_bist_b_addr),
    .bank0_bist_b_din  (bank0_bist_b_din),
    .bank0_a_dout      (bank0_a_dout),
    .bank0_b_dout      (bank0_b_dout),
    .bank1_bist_en     (bank1_bist_en),
    .bank1_bist_a_men  (bank1_bist_a_men),
    .bank1_bist_a_wen  (bank1_bist_a_wen),
    .bank1_bist_a_ren  (bank1_bist_a_ren),
    .bank1_bist_a_addr (bank1_bist_a_addr),
    .bank1_bist_a_din  (bank1_bist_a_din),
    .bank1_bist_b_men  (bank1_bist_b_men),
    .bank1_bist_b_wen  (bank1_bist_b_wen),
    .bank1_bist_b_ren  (bank1_bist_b_ren),
    .bank1_bist_b_addr (bank1_bist_b_addr),
    .bank1_bist_b_din  (bank1_bist_b_din),
    .bank1_a_dout      (bank1_a_dout),
    .bank1_b_dout      (bank1_b_dout),
    .fwd_bist_en       (fwd_bist_en),
    .fwd_bist_men      (fwd_bist_men),
    .fwd_bist_wen      (fwd_bist_wen),
    .fwd_bist_ren      (fwd_bist_ren),
    .fwd_bist_addr     (fwd_bist_addr),
    .fwd_bist_din      (fwd_bist_din),
    .fwd_dout          (fwd_dout),
    .rep0_bist_en      (rep0_bist_en),
    .rep0_bist_men     (rep0_bist_men),
    .rep0_bist_wen     (rep0_bist_wen),
    .rep0_bist_ren     (rep0_bist_ren),
    .rep0_bist_addr    (rep0_bist_addr),
    .rep0_bist_din     (rep0_bist_din),
    .rep0_dout         (rep0_dout),
    .rep1_bist_en      (rep1_bist_en),
    .rep1_bist_men     (rep1_bist_men),
    .rep1_bist_wen     (rep1_bist_wen),
    .rep1_bist_ren     (rep1_bist_ren),
    .rep1_bist_addr    (rep1_bist_addr),
    .rep1_bist_din     (rep1_bist_din),
    .rep1_dout         (rep1_dout),
    .dly0_bist_en      (dly0_bist_en),
    .dly0_bist_men     (dly0_bist_men),
    .dly0_bist_wen     (dly0_bist_wen),
    .dly0_bist_ren     (dly0_bist_ren),
    .dly0_bist_addr    (dly0_bist_addr),
    .dly0_bist_din     (dly0_bist_din),
    .dly0_dout         (dly0_dout),
    .dly1_bist_en      (dly1_bist_en),
    .dly1_bist_men     (dly1_bist_men),
    .dly1_bist_wen     (dly1_bist_wen),
    .dly1_bist_ren     (dly1_bist_ren),
    .dly1_bist_addr    (dly1_bist_addr),
    .dly1_bist_din     (dly1_bist_din),
    .dly1_dout         (dly1_dout),
    .res_bist_en       (res_bist_en),
    .res_bist_men      (res_bist_men),
    .res_bist_wen      (res_bist_wen),
    .res_bist_ren      (res_bist_ren),
    .res_bist_addr     (res_bist_addr),
    .res_bist_din      (res_bist_din),
    .res_dout          (res_dout)
  );

endmodule
