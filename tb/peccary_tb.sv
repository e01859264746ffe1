// Peccary-DVL top-level testbench

`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module peccary_tb;

  // Register addresses
  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CTRL            = 7'h01;
  localparam logic [6:0] ADDR_COMMAND         = 7'h02;
  localparam logic [6:0] ADDR_STATUS          = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h04;
  localparam logic [6:0] ADDR_LAG1            = 7'h05;
  localparam logic [6:0] ADDR_LAG2            = 7'h06;
  localparam logic [6:0] ADDR_DOPPLER_SCALE   = 7'h07;
  localparam logic [6:0] ADDR_RANGE_COEF      = 7'h08;
  localparam logic [6:0] ADDR_REPLICA_DOPPLER = 7'h09;
  localparam logic [6:0] ADDR_BLANK_LENGTH    = 7'h0D;
  localparam logic [6:0] ADDR_REPLICA_ADDR    = 7'h10;
  localparam logic [6:0] ADDR_REPLICA_HI      = 7'h11;
  localparam logic [6:0] ADDR_REPLICA_LO      = 7'h12;
  localparam logic [6:0] ADDR_TAG_ERRORS      = 7'h18;
  localparam logic [6:0] ADDR_SKIPPED_BLOCKS  = 7'h19;
  localparam logic [6:0] ADDR_DROPPED_FRAMES  = 7'h1A;
  localparam logic [6:0] ADDR_SENT_FRAMES     = 7'h1B;
  localparam logic [6:0] ADDR_BIST_FAIL_MAP   = 7'h1C;
  localparam logic [6:0] ADDR_BEAM_STATE      = 7'h20;
  localparam logic [6:0] ADDR_BEAM_DOPPLER    = 7'h24;
  localparam logic [6:0] ADDR_MAX_BEAM_CYCLES = 7'h28;
  localparam logic [6:0] ADDR_MAX_LOOP_CYCLES = 7'h29;

  // Control and command bits
  localparam logic [15:0] CTRL_RUN         = 16'h0001;
  localparam logic [15:0] CTRL_CORE_RESET  = 16'h0010;
  localparam logic [15:0] CTRL_RX_RESET    = 16'h0020;
  localparam logic [15:0] CMD_PING         = 16'h0001;
  localparam logic [15:0] CMD_BIST_START   = 16'h0002;
  localparam logic [15:0] CMD_CLEAR_COUNTS = 16'h0004;

  // Status bits
  localparam int ST_BUSY          = 0;
  localparam int ST_BIST_BUSY     = 1;
  localparam int ST_BIST_DONE     = 2;
  localparam int ST_BIST_FAIL     = 3;
  localparam int ST_TAG_ERR       = 4;
  localparam int ST_REPLICA_ERR   = 5;
  localparam int ST_SKIPPED       = 6;
  localparam int ST_DROPPED       = 7;
  localparam int ST_BIST_REJECT   = 8;
  localparam int ST_FRAME_SENT    = 9;
  localparam int ST_CORE_IN_RESET = 12;
  localparam int ST_RX_IN_RESET   = 13;
  localparam logic [15:0] STICKY_BITS = 16'h03FC;

  // Sizes
  localparam int FRAME_BYTES = 530;
  localparam int CRC_FIRST_BYTE = FRAME_BYTES - 2;
  localparam int MAX_FRAME_BYTES = 1024;
  localparam int MAX_FRAMES  = 40;
  localparam int MAX_WORDS   = 16384;
  localparam int MAX_REGS    = 256;

  // Rising edge of rx_clk, counted from the release of rst_n, that takes the first word
  localparam int RX_FIRST_EDGE = 4;

  // Figures the specification bounds
  localparam int BEAM_CYCLES_LIMIT = 14000;
  localparam int LOOP_CYCLES_LIMIT = 64;

  // Chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [2:0]  rx_tag = 3'd0;
  logic [15:0] rx_data = 16'd0;
  wire         rx_ping;
  wire         rx_blank;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        res_ready = 1'b0;
  wire         res_valid;
  wire         res_last;
  wire  [7:0]  res_data;
  wire         res_clk;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic [3:0]  scan_in = 4'd0;
  wire  [3:0]  scan_out;

  peccary_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_valid  (rx_valid),
    .rx_tag    (rx_tag),
    .rx_data   (rx_data),
    .rx_ping   (rx_ping),
    .rx_blank  (rx_blank),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .res_ready (res_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_clk   (res_clk),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test_name = "workload";
  int    errors = 0;
  real   period_ns = 8.68;
  real   rx_period_ns = 260.4;
  real   watchdog_us = 20000.0;

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f us] ERROR: %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  // Core clock
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    rx_period_ns = 30.0 * period_ns + 0.013;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    $display("[%0.3f us] ERROR: watchdog expired after %0.0f us", $realtime / 1000.0, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Receiver clock with its own phase and a little jitter
  logic rx_ping_seen = 1'b0;
  logic rx_blank_seen = 1'b0;

  function automatic real rx_jitter();
    return (real'($urandom_range(0, 600)) - 300.0) / 1000.0;
  endfunction

  initial begin : receiver_clock
    #(37.1);
    forever begin
      #(rx_period_ns / 2.0 + rx_jitter());
      rx_ping_seen = rx_ping;
      rx_blank_seen = rx_blank;
      rx_clk = 1'b1;
      #(rx_period_ns / 2.0 + rx_jitter());
      rx_clk = 1'b0;
    end
  end

  // Case data
  logic [19:0] case_words   [MAX_WORDS];
  logic [31:0] case_replicas[2048];
  logic [23:0] case_regs    [MAX_REGS];
  logic [11:0] case_frames  [MAX_FRAMES * FRAME_BYTES];
  string       case_name = "";
  int          case_word_count;
  int          case_reg_count;
  int          frame_count;
  logic [9:0]  frame_key    [MAX_FRAMES];
  logic [15:0] case_ctrl;
  logic [15:0] case_blank_length;
  int          case_tag_errors;

  task automatic load_case(input string name);
    string folder;
    int expected;
    int resync;
    int tag;
    folder = {`CASE_ROOT, name, "/"};
    for (int i = 0; i < MAX_WORDS; i++) case_words[i] = 20'hFFFFF;
    for (int i = 0; i < MAX_REGS; i++) case_regs[i] = 24'hFFFFFF;
    for (int i = 0; i < MAX_FRAMES * FRAME_BYTES; i++) case_frames[i] = 12'hFFF;
    $readmemh({folder, "rx.hex"}, case_words);
    $readmemh({folder, "replicas.hex"}, case_replicas);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "frames.hex"}, case_frames);
    case_name = name;

    // count the receiver words
    case_word_count = 0;
    while (case_word_count < MAX_WORDS && case_words[case_word_count] != 20'hFFFFF) case_word_count++;
    if (case_word_count == 0 || case_word_count == MAX_WORDS) fail({"bad rx.hex in case ", name});

    // take the settings that the frames depend on
    case_reg_count = 0;
    case_ctrl = 16'h0000;
    case_blank_length = 16'h0010;
    while (case_reg_count < MAX_REGS && case_regs[case_reg_count] != 24'hFFFFFF) begin
      case (case_regs[case_reg_count][22:16])
        ADDR_CTRL:         case_ctrl = case_regs[case_reg_count][15:0];
        ADDR_BLANK_LENGTH: case_blank_length = case_regs[case_reg_count][15:0];
        default: ;
      endcase
      case_reg_count++;
    end
    if (case_ctrl[0] !== 1'b1) fail({"regs.hex of case ", name, " does not set CTRL.RUN"});

    // index the expected frames by beam and block number
    frame_count = 0;
    while (frame_count < MAX_FRAMES && case_frames[frame_count * FRAME_BYTES] != 12'hFFF) begin
      if (case_frames[frame_count * FRAME_BYTES + FRAME_BYTES - 1][8] !== 1'b1)
        fail($sformatf("frames.hex of case %s: frame %0d has no last byte at %0d", name, frame_count,
                       FRAME_BYTES - 1));
      frame_key[frame_count] = {case_frames[frame_count * FRAME_BYTES + 1][1:0],
                                case_frames[frame_count * FRAME_BYTES + 2][7:0]};
      frame_count++;
    end
    if (frame_count == 0) fail({"frames.hex of case ", name, " holds no frame"});

    // count tag errors by the resync rule of the receiver port
    case_tag_errors = 0;
    expected = 0;
    resync = 0;
    for (int i = 0; i < case_word_count; i++) begin
      if (case_words[i][19] == 1'b0) begin
        tag = int'(case_words[i][18:16]);
        if (resync != 0) begin
          if (tag == 0) begin
            resync = 0;
            expected = 1;
          end
        end else if (tag == expected) begin
          expected = (tag + 1) % 8;
        end else begin
          case_tag_errors++;
          resync = 1;
        end
      end
    end
    note($sformatf("case %s: %0d receiver periods, %0d register writes, %0d frames, %0d tag errors",
                   name, case_word_count, case_reg_count, frame_count, case_tag_errors));
  endtask

  function automatic int find_frame(input logic [1:0] beam, input logic [7:0] block);
    for (int i = 0; i < frame_count; i++)
      if (frame_key[i] == {beam, block}) return i;
    return -1;
  endfunction

  // SPI host, mode 0 at 20 MHz
  localparam real SCK_HALF_NS   = 25.0;
  localparam real CS_GAP_NS     = 100.0;
  localparam real RESET_SPI_NS  = 200.0;
  realtime spi_free_time = 0;
  realtime rst_release_time = 0;
  int      spi_transfers = 0;

  task automatic spi_transfer(input logic [39:0] bits, input int edges, input real cs_after_ns,
                              output logic [39:0] sampled);
    realtime start;
    start = (spi_free_time > rst_release_time + RESET_SPI_NS) ? spi_free_time
                                                              : rst_release_time + RESET_SPI_NS;
    if ($realtime < start) #(start - $realtime);
    sampled = '0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < edges; k++) begin
      spi_mosi = bits[39 - k];
      #(SCK_HALF_NS);
      sampled[39 - k] = spi_miso;
      spi_sck = 1'b1;
      if (k == edges - 1 && cs_after_ns < SCK_HALF_NS) begin
        #(cs_after_ns);
        spi_cs_n = 1'b1;
        #(SCK_HALF_NS - cs_after_ns);
        spi_sck = 1'b0;
      end else begin
        #(SCK_HALF_NS);
        spi_sck = 1'b0;
      end
    end
    if (cs_after_ns >= SCK_HALF_NS) begin
      #(cs_after_ns - SCK_HALF_NS);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    spi_free_time = $realtime + CS_GAP_NS;
    spi_transfers++;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [39:0] sampled;
    spi_transfer({1'b0, addr, data, 16'h0000}, 24, 50.0, sampled);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    logic [39:0] sampled;
    spi_transfer({1'b1, addr, 8'h00, 16'h0000, 8'h00}, 32, 50.0, sampled);
    data = sampled[23:8];
    if (sampled[39:24] !== 16'h0000)
      fail($sformatf("spi_miso not 0 on edges 1 to 16 of a read of 0x%02h (%04h)", addr, sampled[39:24]));
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [15:0] mask, input logic [15:0] value,
                            input string what);
    logic [15:0] data;
    spi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h under mask %04h",
                     what, addr, data, value, mask));
  endtask

  task automatic read_status(output logic [15:0] status);
    spi_read(ADDR_STATUS, status);
  endtask

  // Wait for STATUS bits to reach a value, polling over SPI
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input real timeout_us,
                             input string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if ((status & mask) === (value & mask)) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %04h after %0.1f us", what, status, timeout_us));
        break;
      end
      #(1000.0);
    end
  endtask

  // Receiver driver
  typedef enum int {RX_IDLE, RX_CASE, RX_FILL, RX_BAD, RX_LIST} rx_mode_t;
  rx_mode_t    rx_mode = RX_IDLE;
  rx_mode_t    rx_switch_mode = RX_IDLE;
  int          rx_switch_edge = -1;
  int          rx_edges = 0;
  int          rx_index = 0;
  int          rx_fill_tag = 0;
  int          rx_sent_samples = 0;
  int          rx_beam0_samples = 0;
  bit          rx_ping_armed = 1'b0;
  bit          rx_case_done = 1'b0;
  int          rx_replays = 0;
  logic [19:0] rx_list [64];
  int          rx_list_length = 0;
  int          rx_list_index = 0;
  int          ping_run = 0;
  int          blank_run = 0;
  int          ping_length = 0;
  int          blank_length = 0;
  int          ping_edge = -1;
  int          blank_edge = -1;
  int          pings_seen = 0;

  always @(posedge rx_clk) begin : receiver_driver
    logic        valid;
    logic [2:0]  tag;
    logic [15:0] data;
    rx_edges++;

    // measure rx_ping and rx_blank
    if (rst_n === 1'b1 && $realtime > rst_release_time + 2.0 * rx_period_ns
        && (rx_ping_seen === 1'bx || rx_blank_seen === 1'bx))
      fail("rx_ping or rx_blank unknown after reset");
    if (rx_ping_seen === 1'b1) begin
      if (ping_run == 0) begin
        ping_edge = rx_edges;
        pings_seen++;
      end
      ping_run++;
    end else if (ping_run != 0) begin
      ping_length = ping_run;
      ping_run = 0;
    end
    if (rx_blank_seen === 1'b1) begin
      if (blank_run == 0) blank_edge = rx_edges;
      blank_run++;
    end else if (blank_run != 0) begin
      blank_length = blank_run;
      blank_run = 0;
    end

    // start the case on the edge after the ping is seen
    if (rx_ping_armed && rx_ping_seen === 1'b1) begin
      rx_ping_armed = 1'b0;
      rx_mode = RX_CASE;
      rx_index = 0;
      rx_sent_samples = 0;
      rx_beam0_samples = 0;
      rx_case_done = 1'b0;
      rx_replays++;
    end
    if (rx_edges == rx_switch_edge) begin
      rx_mode = rx_switch_mode;
      rx_fill_tag = 0;
      rx_list_index = 0;
    end

    // launch the next word well inside the input delay
    #(10.0 + real'($urandom_range(0, 80)));
    valid = 1'b0;
    tag = 3'd0;
    data = 16'h0000;
    case (rx_mode)
      RX_CASE: begin
        if (rx_index >= case_word_count) begin
          rx_mode = RX_IDLE;
          rx_case_done = 1'b1;
        end else begin
          valid = ~case_words[rx_index][19];
          tag = case_words[rx_index][18:16];
          data = case_words[rx_index][15:0];
          if (valid && tag == 3'd7) rx_sent_samples++;
          if (valid && tag == 3'd1) rx_beam0_samples++;
          rx_index++;
        end
      end
      RX_FILL: begin
        valid = 1'b1;
        tag = 3'(rx_fill_tag);
        data = 16'($urandom);
        rx_fill_tag = (rx_fill_tag + 1) % 8;
      end
      RX_BAD: begin
        valid = 1'b1;
        tag = 3'd7;
        data = 16'h7FFF;
      end
      RX_LIST: begin
        if (rx_list_index >= rx_list_length) begin
          rx_mode = RX_IDLE;
        end else begin
          valid = ~rx_list[rx_list_index][19];
          tag = rx_list[rx_list_index][18:16];
          data = rx_list[rx_list_index][15:0];
          rx_list_index++;
        end
      end
      default: ;
    endcase
    rx_valid = valid;
    rx_tag = tag;
    rx_data = data;
  end

  task automatic wait_sample(input int sample);
    wait (rx_sent_samples >= sample || rx_case_done);
  endtask

  // Result port host
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_OFF_EDGE} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  ready_mode_t hold_mode = READY_LOW;
  int          ready_percent = 70;
  int          hold_after_bytes = -1;
  bit          byte_offered = 1'b0;
  int          offered_rises = 0;
  int          untaken_moves = 0;
  logic [7:0]  frame_buffer [MAX_FRAME_BYTES];
  int          byte_count = 0;
  int          shortest_frame = MAX_FRAME_BYTES;
  int          longest_frame = 0;
  int          last_flag_errors = 0;
  logic [7:0]  offered_data;
  logic        offered_last;
  int          offer_moves = 0;
  localparam int TRAILER_STALL_RISES = 3;
  bit          trailer_stall = 1'b0;
  int          stall_count = 0;
  int          trailer_stall_rises [3] = '{0, 0, 0};
  bit          in_frame = 1'b0;
  int          frames_received = 0;
  int          frames_matched = 0;
  int          partial_frames = 0;
  bit          frame_seen    [MAX_FRAMES];
  bit          frame_dropped [MAX_FRAMES];
  bit          partial_beam  [4];
  bit          order_check = 1'b1;
  bit          core_reset_held = 1'b0;
  bit          accounting_open = 1'b0;
  int          accounting_replay = 0;
  int          next_expected = 0;
  logic [7:0]  last_header [16];
  realtime     last_frame_end = 0;
  realtime     res_rise_time = 0;
  realtime     res_previous_rise = 0;
  bit          res_clock_running = 1'b0;
  int          res_rises = 0;

  task automatic open_accounting();
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_seen[i] = 1'b0;
      frame_dropped[i] = 1'b0;
    end
    for (int b = 0; b < 4; b++) partial_beam[b] = 1'b0;
    next_expected = 0;
    accounting_replay = (rx_mode == RX_CASE) ? rx_replays : rx_replays + 1;
    accounting_open = 1'b1;
  endtask

  // Phase of an L1 sum by the CORDIC of the specification
  localparam int CORDIC_ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                        41, 20, 10, 5, 3, 1, 1, 0};

  function automatic logic [15:0] cordic_phase(input logic signed [31:0] i_sum,
                                               input logic signed [31:0] q_sum);
    logic signed [34:0] x, y, x_next;
    int angle;
    x = {{3{i_sum[31]}}, i_sum};
    y = {{3{q_sum[31]}}, q_sum};
    angle = 0;
    if (i_sum < 0) begin
      angle = (q_sum >= 0) ? 32768 : -32768;
      x = -x;
      y = -y;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        angle += CORDIC_ANGLES[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        angle -= CORDIC_ANGLES[i];
      end
      x = x_next;
    end
    return 16'(angle);
  endfunction

  // Frame CRC-16, polynomial 0x1021, most significant bit first
  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    crc ^= {value, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ({crc[14:0], 1'b0} ^ CRC_POLYNOMIAL) : {crc[14:0], 1'b0};
    return crc;
  endfunction

  // Check the trailer against the bench's own CRC of the received bytes
  task automatic check_trailer();
    logic [15:0] crc;
    logic [15:0] trailer;
    crc = CRC_INITIAL;
    for (int i = 0; i < CRC_FIRST_BYTE; i++) crc = crc_byte(crc, frame_buffer[i]);
    trailer = {frame_buffer[CRC_FIRST_BYTE], frame_buffer[CRC_FIRST_BYTE + 1]};
    if (trailer !== crc)
      fail($sformatf("beam %0d block %0d: trailer %04h, the CRC of bytes 0 to %0d is %04h",
                     frame_buffer[1][1:0], frame_buffer[2], trailer, CRC_FIRST_BYTE - 1, crc));
  endtask

  // Frames that only their own bytes can check
  bit self_check_only = 1'b0;
  int self_checked_frames = 0;

  // Check the header phase against the bottom gate's L1 sum in the same frame
  task automatic check_phase();
    int gate;
    logic [31:0] i_sum, q_sum;
    logic [15:0] phase, expected;
    gate = int'(frame_buffer[6]) / 8;
    i_sum = {frame_buffer[16 + 16 * gate], frame_buffer[17 + 16 * gate],
             frame_buffer[18 + 16 * gate], frame_buffer[19 + 16 * gate]};
    q_sum = {frame_buffer[20 + 16 * gate], frame_buffer[21 + 16 * gate],
             frame_buffer[22 + 16 * gate], frame_buffer[23 + 16 * gate]};
    phase = {frame_buffer[10], frame_buffer[11]};
    expected = frame_buffer[1][5] ? 16'h0000 : cordic_phase(i_sum, q_sum);
    if (phase !== expected)
      fail($sformatf("beam %0d block %0d: phase %04h, the CORDIC of gate %0d's L1 sum (%0d, %0d) gives %04h",
                     frame_buffer[1][1:0], frame_buffer[2], phase, gate, $signed(i_sum), $signed(q_sum),
                     expected));
  endtask

  task automatic finish_frame(input int length);
    int index;
    int mismatches;
    logic [1:0] beam;
    logic [7:0] block;
    frames_received++;
    if (length < shortest_frame) shortest_frame = length;
    if (length > longest_frame) longest_frame = length;
    if (length != FRAME_BYTES) begin
      fail($sformatf("frame of %0d bytes, res_last on byte %0d", length, length - 1));
      return;
    end
    for (int i = 0; i < 16; i++) last_header[i] = frame_buffer[i];
    last_frame_end = $realtime;
    beam = frame_buffer[1][1:0];
    block = frame_buffer[2];
    if (frame_buffer[0] !== 8'hA5) fail($sformatf("frame starts with %02h, not A5", frame_buffer[0]));
    check_phase();
    check_trailer();
    if (self_check_only) begin
      self_checked_frames++;
      note($sformatf("frame beam %0d block %0d: phase %02h%02h and trailer %02h%02h checked against its own bytes",
                     beam, block, frame_buffer[10], frame_buffer[11], frame_buffer[CRC_FIRST_BYTE],
                     frame_buffer[CRC_FIRST_BYTE + 1]));
      return;
    end
    if (!accounting_open) begin
      fail($sformatf("frame of beam %0d block %0d arrived outside a replay", beam, block));
      return;
    end
    index = find_frame(beam, block);
    if (index < 0) begin
      fail($sformatf("frame of beam %0d block %0d is not expected in case %s", beam, block, case_name));
      return;
    end
    if (frame_seen[index]) fail($sformatf("frame of beam %0d block %0d delivered twice", beam, block));
    if (frame_dropped[index]) fail($sformatf("frame of beam %0d block %0d should have been dropped", beam, block));
    frame_seen[index] = 1'b1;

    // frames leave in order of readiness
    while (next_expected < frame_count && frame_dropped[next_expected]) next_expected++;
    if (order_check && index != next_expected)
      fail($sformatf("frame of beam %0d block %0d out of order (expected frame %0d, got %0d)",
                     beam, block, next_expected, index));
    if (index >= next_expected) next_expected = index + 1;
    if (block == 8'd0 && frame_buffer[1][2] !== 1'b0)
      fail($sformatf("first frame of beam %0d after a restart has FLAG_PREVIOUS set", beam));
    if (block == 8'd0 && rx_replays == accounting_replay && rx_sent_samples < 512 + 64 * int'(beam))
      fail($sformatf("first frame of beam %0d arrived after only %0d new samples", beam, rx_sent_samples));

    // compare with the model
    mismatches = 0;
    if (partial_beam[beam]) begin
      partial_frames++;
      if (frame_buffer[1][1:0] !== case_frames[index * FRAME_BYTES + 1][1:0]
          || frame_buffer[1][4] !== case_frames[index * FRAME_BYTES + 1][4])
        mismatches++;
    end else begin
      for (int i = 0; i < FRAME_BYTES; i++) begin
        if (frame_buffer[i] !== case_frames[index * FRAME_BYTES + i][7:0]) begin
          if (mismatches < 8)
            $display("    byte %0d: got %02h, expected %02h", i, frame_buffer[i],
                     case_frames[index * FRAME_BYTES + i][7:0]);
          mismatches++;
        end
      end
    end
    if (mismatches != 0)
      fail($sformatf("frame of beam %0d block %0d differs from the model in %0d bytes", beam, block, mismatches));
    else
      frames_matched++;
    note($sformatf("frame beam %0d block %0d %s (sample %0d of the replay)", beam, block,
                   mismatches != 0 ? "MISMATCH" : (partial_beam[beam] ? "header checked" : "matches"),
                   rx_sent_samples));
  endtask

  always @(posedge res_clk) begin : result_host
    logic take;
    res_previous_rise = res_rise_time;
    res_rise_time = $realtime;
    res_rises++;

    // res_clk is clk divided by 4
    if (res_clock_running && rst_n === 1'b1) begin
      if ($realtime - res_previous_rise > 4.0 * period_ns + 0.05
          || $realtime - res_previous_rise < 4.0 * period_ns - 0.05)
        fail($sformatf("res_clk period %0.3f ns", $realtime - res_previous_rise));
      if (res_valid === 1'bx) fail("res_valid unknown");
    end
    res_clock_running = (rst_n === 1'b1);

    // res_last marks the last byte of a frame and no other
    if (res_valid === 1'b1 && rst_n === 1'b1 && res_last !== (byte_count == FRAME_BYTES - 1)) begin
      last_flag_errors++;
      if (last_flag_errors <= 4)
        fail($sformatf("res_last is %b with byte %0d of a frame on the port", res_last, byte_count));
    end

    // a byte that was not taken stays on the port
    if (byte_offered && rst_n === 1'b1
        && (res_valid !== 1'b1 || res_data !== offered_data || res_last !== offered_last)) begin
      offer_moves++;
      if (offer_moves <= 4)
        fail($sformatf("byte %0d left the port untaken (was %02h last %b, now %02h last %b valid %b)",
                       byte_count, offered_data, offered_last, res_data, res_last, res_valid));
    end

    // take a byte
    take = (res_valid === 1'b1) && (res_ready === 1'b1) && (rst_n === 1'b1);
    if (take) begin
      if (!in_frame && core_reset_held) fail("a frame started while the core soft reset was held");
      in_frame = 1'b1;
      frame_buffer[byte_count] = res_data;
      byte_count++;
      stall_count = 0;
      if (res_last === 1'b1) begin
        finish_frame(byte_count);
        byte_count = 0;
        in_frame = 1'b0;
      end else if (byte_count == MAX_FRAME_BYTES) begin
        fail($sformatf("no res_last in %0d bytes", MAX_FRAME_BYTES));
        byte_count = 0;
        in_frame = 1'b0;
      end
      if (hold_after_bytes >= 0 && byte_count == hold_after_bytes) begin
        hold_after_bytes = -1;
        ready_mode = hold_mode;
      end
    end

    // note a byte left on the port
    byte_offered = (res_valid === 1'b1) && !take && (rst_n === 1'b1);
    offered_data = res_data;
    offered_last = res_last;
    if (byte_offered && ready_mode == READY_OFF_EDGE) offered_rises++;
    if (byte_offered && trailer_stall && byte_count >= FRAME_BYTES - 3)
      trailer_stall_rises[byte_count - (FRAME_BYTES - 3)]++;

    // launch res_ready after the rising edge
    #(2.0);
    case (ready_mode)
      READY_ALWAYS: res_ready = 1'b1;
      READY_RANDOM: res_ready = ($urandom_range(0, 99) < ready_percent);
      READY_OFF_EDGE: begin
        // Pulse res_ready across the three clk edges between res_clk rises, and drop it half a
        // clk period before the next rise. This breaks the 15 ns setup on purpose, so that a
        // core sampling one clk edge early or late takes a byte that the host never gave.
        res_ready = 1'b0;
        #(0.5 * period_ns - 2.0);
        res_ready = 1'b1;
        #(3.0 * period_ns);
        res_ready = 1'b0;
      end
      default:      res_ready = 1'b0;
    endcase

    // hold off the last gate byte and both CRC bytes for a few rises each
    if (trailer_stall && ready_mode != READY_OFF_EDGE && byte_count >= FRAME_BYTES - 3
        && stall_count < TRAILER_STALL_RISES) begin
      res_ready = 1'b0;
      stall_count++;
    end
  end

  // A chip reset cuts the frame on the port
  always @(negedge rst_n) begin
    if (in_frame) note($sformatf("frame cut by rst_n after %0d bytes", byte_count));
    byte_count = 0;
    in_frame = 1'b0;
    byte_offered = 1'b0;
    stall_count = 0;
    res_clock_running = 1'b0;
  end

  // Result outputs change only in the clk period after a rising edge of res_clk
  always @(res_data or res_valid or res_last) begin
    realtime since;
    since = $realtime - res_rise_time;
    if (rst_n === 1'b1 && res_clock_running
        && (since < 0.5 * period_ns || since > 1.5 * period_ns))
      fail($sformatf("result port changed %0.2f ns after a rising edge of res_clk", since));

    // res_ready sampling check: with res_ready low at every rising edge of res_clk, a byte on
    // the port stays there. This covers the multicycle from res_ready to clk in the constraints.
    if (byte_offered && ready_mode == READY_OFF_EDGE && rst_n === 1'b1) begin
      untaken_moves++;
      if (untaken_moves == 1)
        fail($sformatf("res_ready sampling check: byte %0d left the port (now %02h, valid %b, last %b) although res_ready was low at every res_clk rise",
                       byte_count, res_data, res_valid, res_last));
    end
  end

  // Register programming
  logic [15:0] hi_shadow;
  bit          hi_known = 1'b0;
  int          addr_shadow = -1;
  logic [31:0] loaded_replicas [2048];
  bit          loaded_valid    [2048];

  initial for (int i = 0; i < 2048; i++) loaded_valid[i] = 1'b0;

  task automatic forget_replicas();
    for (int i = 0; i < 2048; i++) loaded_valid[i] = 1'b0;
  endtask

  // Write every replica word that the macros don't hold yet
  task automatic load_replicas(input int first, input int last);
    int written;
    written = 0;
    for (int i = first; i < last; i++) begin
      if (!loaded_valid[i] || loaded_replicas[i] !== case_replicas[i]) begin
        if (addr_shadow != i) spi_write(ADDR_REPLICA_ADDR, 16'(i));
        if (!hi_known || hi_shadow !== case_replicas[i][31:16]) begin
          spi_write(ADDR_REPLICA_HI, case_replicas[i][31:16]);
          hi_shadow = case_replicas[i][31:16];
          hi_known = 1'b1;
        end
        spi_write(ADDR_REPLICA_LO, case_replicas[i][15:0]);
        addr_shadow = (i + 1) % 2048;
        loaded_replicas[i] = case_replicas[i];
        loaded_valid[i] = 1'b1;
        written++;
      end
    end
    note($sformatf("replica words %0d to %0d of case %s loaded (%0d written)", first, last - 1, case_name, written));
  endtask

  // Registers lose the replica pointers on a chip reset
  always @(negedge rst_n) begin
    hi_known = 1'b0;
    addr_shadow = -1;
  end

  task automatic write_case_regs();
    for (int i = 0; i < case_reg_count; i++)
      spi_write(case_regs[i][22:16], case_regs[i][15:0]);
  endtask

  task automatic write_case_setup();
    for (int i = 0; i < case_reg_count - 1; i++)
      spi_write(case_regs[i][22:16], case_regs[i][15:0]);
  endtask

  // Stop processing and wait until the engine and the port are quiet
  task automatic settle();
    realtime quiet_since;
    wait_status(16'h0001, 16'h0000, 200.0, "engine idle");
    quiet_since = $realtime;
    while ($realtime - quiet_since < 700.0 * period_ns) begin
      #(20.0 * period_ns);
      if (in_frame || res_valid === 1'b1) quiet_since = $realtime;
    end
  endtask

  // Read every beam's state and compare only headers where it differs from a clean start
  task automatic check_beam_states();
    logic [15:0] state;
    logic [15:0] doppler;
    for (int b = 0; b < 4; b++) begin
      spi_read(7'(ADDR_BEAM_STATE + b), state);
      spi_read(7'(ADDR_BEAM_DOPPLER + b), doppler);
      partial_beam[b] = (state[1:0] !== case_ctrl[7:6]) || (doppler !== 16'h0000);
      if (partial_beam[b])
        note($sformatf("beam %0d keeps replica %0d and Doppler %0d from before the restart, so its frames are checked by header",
                       b, state[1:0], $signed(doppler)));
    end
  endtask

  // Ping and start the case stream on the edge after rx_ping is seen
  task automatic ping_and_play();
    int limit;
    rx_ping_armed = 1'b1;
    spi_write(ADDR_COMMAND, CMD_PING);
    limit = 0;
    while (rx_ping_armed && limit < 20) begin
      @(posedge rx_clk);
      limit++;
    end
    if (rx_ping_armed) begin
      fail("rx_ping not seen after COMMAND.PING");
      rx_ping_armed = 1'b0;
    end
    note($sformatf("ping seen, case %s playing", case_name));
  endtask

  task automatic check_ping_shape();
    if (ping_length != 1) fail($sformatf("rx_ping lasted %0d rx_clk periods", ping_length));
    if (case_blank_length != 0 && blank_edge != ping_edge)
      fail("rx_blank did not rise with rx_ping");
    if (case_blank_length != 0 && blank_length != int'(case_blank_length))
      fail($sformatf("rx_blank lasted %0d periods, BLANK_LENGTH is %0d", blank_length, case_blank_length));
  endtask

  // Program a case from a clean beam state and ping. The last replica words go in while
  // the first window fills, because no block is due before 512 samples and RUN stays 0
  // until the load ends.
  localparam int LATE_REPLICA_WORDS = 320;

  task automatic start_case(input bit reload);
    spi_write(ADDR_CTRL, 16'h0000);
    settle();
    if (reload) load_replicas(0, 2048 - LATE_REPLICA_WORDS);
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_write(ADDR_CTRL, 16'h0000);
    write_case_setup();
    open_accounting();
    ping_and_play();
    if (reload) load_replicas(2048 - LATE_REPLICA_WORDS, 2048);
    spi_write(case_regs[case_reg_count - 1][22:16], case_regs[case_reg_count - 1][15:0]);
    if (rx_sent_samples > 480)
      fail($sformatf("setup ended at sample %0d, too close to the first block", rx_sent_samples));
  endtask

  task automatic wait_frame(input int beam, input int block, input real timeout_us);
    int index;
    realtime limit;
    index = find_frame(2'(beam), 8'(block));
    if (index < 0) begin
      fail($sformatf("case %s has no frame for beam %0d block %0d", case_name, beam, block));
      return;
    end
    limit = $realtime + timeout_us * 1000.0;
    while (!frame_seen[index] && $realtime < limit) #(100.0 * period_ns);
    if (!frame_seen[index]) fail($sformatf("frame of beam %0d block %0d not received", beam, block));
  endtask

  // Wait for the end of the stream and every frame not marked dropped
  task automatic finish_case(input real timeout_us);
    wait (rx_case_done);
    finish_frames(timeout_us);
  endtask

  task automatic finish_frames(input real timeout_us);
    realtime limit;
    int missing;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      missing = 0;
      for (int i = 0; i < frame_count; i++)
        if (!frame_seen[i] && !frame_dropped[i]) missing++;
      if (missing == 0 || $realtime > limit) break;
      #(100.0 * period_ns);
    end
    for (int i = 0; i < frame_count; i++)
      if (!frame_seen[i] && !frame_dropped[i])
        fail($sformatf("frame of beam %0d block %0d of case %s never arrived",
                       frame_key[i][9:8], frame_key[i][7:0], case_name));
    check_ping_shape();
    note($sformatf("case %s finished, %0d frames received so far", case_name, frames_received));
  endtask

  task automatic expect_counters(input int tag_errors, input int skipped, input int dropped, input int sent);
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'(tag_errors), "TAG_ERRORS");
    expect_reg(ADDR_SKIPPED_BLOCKS, 16'hFFFF, 16'(skipped), "SKIPPED_BLOCKS");
    expect_reg(ADDR_DROPPED_FRAMES, 16'hFFFF, 16'(dropped), "DROPPED_FRAMES");
    expect_reg(ADDR_SENT_FRAMES, 16'hFFFF, 16'(sent), "SENT_FRAMES");
  endtask

  // Chip reset at its minimum length
  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    rst_release_time = $realtime;
  endtask

  // Write and read back in the first transfer after a reset ends
  logic [15:0] probe_value = 16'h0154;

  task automatic probe_spi(input string what);
    probe_value = {6'd0, ~probe_value[9:2], 2'b00};
    spi_write(ADDR_IRQ_ENABLE, probe_value);
    expect_reg(ADDR_IRQ_ENABLE, 16'hFFFF, probe_value, {"first transfer after ", what});
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
  endtask

  // Runs

  task automatic power_up();
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    res_ready = 1'b1;
  endtask

  // Mark one block period of sustained processing for the power window
  // It starts on the receiver edge that captures the Q word closing beam 0's second block, because
  // the engine starts on a block as soon as it is complete, and it spans the 61,440 cycles in which
  // all four beams' second blocks arrive and are processed.
  localparam int BLOCK_PERIOD_CYCLES = 61440;

  task automatic mark_block_period();
    longint from_ns;
    longint to_ns;
    wait (rx_beam0_samples >= 512 + 256);
    @(posedge rx_clk);
    from_ns = longint'($realtime);
    to_ns = longint'($realtime + real'(BLOCK_PERIOD_CYCLES) * period_ns);
    note("block period of sustained processing starts, beam 0 block 1 complete");
    $display("FIGURE peak_from_ns %0d", from_ns);
    #(real'(to_ns) - $realtime);
    note($sformatf("block period of sustained processing ends, %0d cycles later", BLOCK_PERIOD_CYCLES));
    $display("FIGURE peak_to_ns %0d", to_ns);
  endtask

  task automatic run_workload();
    logic [15:0] beam_cycles;
    logic [15:0] loop_cycles;
    load_case("workload");
    power_up();
    probe_spi("power-up");
    start_case(1'b1);
    fork
      mark_block_period();
    join_none
    finish_case(400.0);
    expect_counters(case_tag_errors, 0, 0, frame_count);
    spi_read(ADDR_MAX_BEAM_CYCLES, beam_cycles);
    spi_read(ADDR_MAX_LOOP_CYCLES, loop_cycles);
    $display("FIGURE beam_cycles %0d", beam_cycles);
    $display("FIGURE loop_cycles %0d", loop_cycles);
    if (beam_cycles == 16'd0 || beam_cycles > BEAM_CYCLES_LIMIT)
      fail($sformatf("beam_cycles %0d outside 1 to %0d", beam_cycles, BEAM_CYCLES_LIMIT));
    if (loop_cycles == 16'd0 || loop_cycles > LOOP_CYCLES_LIMIT)
      fail($sformatf("loop_cycles %0d outside 1 to %0d", loop_cycles, LOOP_CYCLES_LIMIT));

    // clear the counters and the two maxima
    spi_write(ADDR_COMMAND, CMD_CLEAR_COUNTS);
    expect_reg(ADDR_SENT_FRAMES, 16'hFFFF, 16'h0000, "SENT_FRAMES after CLEAR_COUNTS");
    expect_reg(ADDR_MAX_BEAM_CYCLES, 16'hFFFF, 16'h0000, "MAX_BEAM_CYCLES after CLEAR_COUNTS");
    expect_reg(ADDR_MAX_LOOP_CYCLES, 16'hFFFF, 16'h0000, "MAX_LOOP_CYCLES after CLEAR_COUNTS");

    // Play low-level noise up to beam 0's first block. Its L1 sums are small, where the phase
    // depends on every carry of the CORDIC, and the frame is checked against its own sum.
    note("low-level noise ping, phase checked against the L1 sum");
    play_noise();

    // report the length of the frames received
    if (frames_received == 0) begin
      fail("no frame received to measure");
    end else begin
      note($sformatf("%0d frames of %0d to %0d bytes", frames_received, shortest_frame, longest_frame));
      $display("FIGURE frame_bytes %0d", longest_frame);
      if (shortest_frame != longest_frame)
        fail($sformatf("frames differ in length, %0d to %0d bytes", shortest_frame, longest_frame));
    end
  endtask

  // Noise of -8 to 8 from a fixed LCG, 512 samples of every beam
  localparam int NOISE_WORDS = 4096;
  localparam logic [31:0] NOISE_SEED = 32'd24;

  task automatic play_noise();
    logic [31:0] state;
    int first;
    state = NOISE_SEED;
    for (int i = 0; i < NOISE_WORDS; i++) begin
      state = state * 32'd1103515245 + 32'd12345;
      case_words[i] = {1'b0, 3'(i % 8), 16'(int'(state[31:16] % 32'd17) - 8)};
    end
    case_word_count = NOISE_WORDS;
    first = self_checked_frames;
    self_check_only = 1'b1;
    start_case(1'b0);
    wait (rx_case_done);
    for (int i = 0; i < 400 && self_checked_frames == first; i++) #(1000.0);
    if (self_checked_frames == first) fail("no frame from the noise ping");
    self_check_only = 1'b0;
  endtask

  task automatic run_cases(input string names [$]);
    power_up();
    probe_spi("power-up");
    foreach (names[i]) begin
      load_case(names[i]);
      spi_write(ADDR_COMMAND, CMD_CLEAR_COUNTS);
      start_case(1'b1);
      finish_case(400.0);
      expect_counters(case_tag_errors, 0, 0, frame_count);
    end
  endtask

  // Tracking cases, then tag errors and a ping in mid-traffic
  task automatic run_tracking();
    string names [$];
    names = {"tracking", "replica_mismatch"};
    run_cases(names);

    load_case("tag_error");
    spi_write(ADDR_COMMAND, CMD_CLEAR_COUNTS);
    start_case(1'b1);
    wait (rx_case_done);
    #(2.0 * rx_period_ns);
    expect_reg(ADDR_STATUS, 16'(1 << ST_TAG_ERR), 16'(1 << ST_TAG_ERR), "STATUS.TAG_ERR");
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'(case_tag_errors), "TAG_ERRORS");
    if (case_tag_errors == 0) fail("tag_error case holds no tag error");

    // ping while the last block of the case is processed
    note("ping in mid-traffic");
    ping_and_play();
    finish_frames(400.0);
    settle();
    expect_reg(ADDR_SENT_FRAMES, 16'hFFFF, 16'(frame_count), "SENT_FRAMES");
    expect_reg(ADDR_SKIPPED_BLOCKS, 16'hFFFF, 16'd0, "SKIPPED_BLOCKS");
    expect_reg(ADDR_DROPPED_FRAMES, 16'hFFFF, 16'd0, "DROPPED_FRAMES");
    open_accounting();
    check_beam_states();
    for (int b = 0; b < 4; b++) wait_frame(b, 0, 1500.0);

    // stop processing so that beam 0's next block is skipped
    spi_write(ADDR_CTRL, case_ctrl & ~CTRL_RUN);
    if (rx_sent_samples >= 512 + 256) fail("RUN cleared too late to skip beam 0's second block");
    expect_reg(ADDR_BEAM_STATE, 16'h0004, 16'h0004, "beam 0 previous-block flag after its block");
    wait_sample(512 + 256 + 4);
    expect_reg(ADDR_SKIPPED_BLOCKS, 16'hFFFF, 16'd1, "SKIPPED_BLOCKS with RUN=0");
    expect_reg(ADDR_STATUS, 16'(1 << ST_SKIPPED), 16'(1 << ST_SKIPPED), "STATUS.SKIPPED");
    expect_reg(ADDR_BEAM_STATE, 16'h0004, 16'h0000, "beam 0 previous-block flag after a skipped block");
  endtask

  // Replica store in the first cycle after a BIST run
  // One run is timed from the start of its BIST_START transfer to irq. Each later run starts at
  // the same clk phase, and its store transfer starts one cycle later than in the run before, so
  // the first store that is accepted lands in the first cycle after the run. The sweep begins 144
  // cycles ahead of irq, because a write lands about 1225 ns (141 cycles) after its transfer starts
  // and irq follows the end of the run by a few cycles.
  localparam int STORE_SWEEP_LEAD = 144;
  localparam int STORE_SWEEP_TRIES = 8;

  function automatic int magnitude16(input logic [15:0] value);
    return ($signed(value) < 0) ? -int'($signed(value)) : int'($signed(value));
  endfunction

  task automatic wait_irq(input logic level, input real timeout_us, input string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (irq !== level && $realtime < limit) #(period_ns / 4.0);
    if (irq !== level) fail($sformatf("irq not %0d within %0.0f us of %s", level, timeout_us, what));
  endtask

  task automatic store_after_bist();
    int address;
    int largest;
    int size;
    realtime start;
    int run_cycles;
    int lead;
    logic [15:0] pointer;
    logic [15:0] status;
    bit stored;

    // take the largest word of replica 0, which every first pass reads
    address = 0;
    largest = -1;
    for (int i = 0; i < 512; i++) begin
      size = magnitude16(case_replicas[i][31:16]) + magnitude16(case_replicas[i][15:0]);
      if (size > largest) begin
        largest = size;
        address = i;
      end
    end

    // time one run
    spi_write(ADDR_IRQ_ENABLE, 16'(1 << ST_BIST_DONE));
    @(posedge clk);
    start = $realtime;
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    wait_irq(1'b1, 200.0, "BIST_START");
    run_cycles = $rtoi(($realtime - start) / period_ns);
    spi_write(ADDR_STATUS, STICKY_BITS);
    wait_irq(1'b0, 1.0, "W1C of BIST_DONE");
    note($sformatf("BIST run timed at %0d cycles from its command transfer to irq", run_cycles));

    // move the store one cycle later per run until it is accepted
    stored = 1'b0;
    for (int k = 0; k < STORE_SWEEP_TRIES && !stored; k++) begin
      lead = run_cycles - STORE_SWEEP_LEAD + k;
      spi_write(ADDR_REPLICA_ADDR, 16'(address));
      spi_write(ADDR_REPLICA_HI, case_replicas[address][31:16]);
      @(posedge clk);
      start = $realtime;
      spi_write(ADDR_COMMAND, CMD_BIST_START);
      #(start + real'(lead) * period_ns - $realtime);
      spi_write(ADDR_REPLICA_LO, case_replicas[address][15:0]);
      wait_irq(1'b1, 200.0, "BIST_START");
      spi_read(ADDR_REPLICA_ADDR, pointer);
      read_status(status);
      if (pointer == 16'(address + 1) && status[ST_REPLICA_ERR] === 1'b0) begin
        stored = 1'b1;
        note($sformatf("store %0d cycles after BIST_START accepted, one cycle earlier rejected", lead));
        if (k == 0) fail("the first store of the sweep was accepted, so the sweep did not start inside the BIST run");
      end else if (pointer != 16'(address) || status[ST_REPLICA_ERR] !== 1'b1) begin
        fail($sformatf("store during BIST: REPLICA_ADDR %04h and STATUS %04h, replica address %0d", pointer,
                       status, address));
      end
      spi_write(ADDR_STATUS, STICKY_BITS);
      wait_irq(1'b0, 1.0, "W1C of BIST_DONE");
    end
    if (!stored) fail($sformatf("no store accepted in %0d BIST runs", STORE_SWEEP_TRIES));
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    loaded_replicas[address] = case_replicas[address];
    loaded_valid[address] = 1'b1;
    addr_shadow = -1;
    hi_known = 1'b0;
  endtask

  // BIST, then res_ready held low across beam 0's next block (R4, R5)
  task automatic run_backpressure();
    int dropped_index;
    int delivered;
    logic [15:0] status;
    load_case("workload");
    power_up();

    // BIST is rejected while receiver words flow
    note("BIST start during traffic");
    #(8.0 * rx_period_ns);
    rx_fill_tag = 0;
    rx_mode = RX_FILL;
    #(4.0 * rx_period_ns);
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0100, "BIST_REJECT during traffic");
    spi_write(ADDR_STATUS, 16'(1 << ST_BIST_REJECT));
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0000, "STATUS after W1C of BIST_REJECT");

    // and accepted under the core reset
    note("BIST under CTRL.CORE_RESET");
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0002, "BIST_BUSY");
    wait_status(16'h0006, 16'h0004, 200.0, "BIST_DONE");
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0004, "BIST done without failure");
    expect_reg(ADDR_BIST_FAIL_MAP, 16'hFFFF, 16'h0000, "BIST_FAIL_MAP");
    spi_write(ADDR_STATUS, 16'(1 << ST_BIST_DONE));
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0000, "STATUS after W1C of BIST_DONE");
    rx_mode = RX_IDLE;

    // reload the cleared replicas under the core reset, the first word as a BIST run ends
    note("replica load under CTRL.CORE_RESET after BIST");
    forget_replicas();
    store_after_bist();
    load_replicas(0, 2048 - LATE_REPLICA_WORDS);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'(2048 - LATE_REPLICA_WORDS),
               "REPLICA_ADDR after the load under CTRL.CORE_RESET");
    expect_reg(ADDR_STATUS, 16'h1020, 16'h1000, "no REPLICA_ERR for stores under CTRL.CORE_RESET");

    // Play with the host stopped inside beam 0's first frame. The host pulses res_ready between
    // the res_clk edges throughout the stop.
    start_case(1'b1);
    hold_mode = READY_OFF_EDGE;
    hold_after_bytes = 100;
    dropped_index = find_frame(2'd0, 8'd1);
    if (dropped_index < 0) fail("workload case has no second block on beam 0");
    else frame_dropped[dropped_index] = 1'b1;
    wait (ready_mode == READY_OFF_EDGE || rx_sent_samples >= 256 + 512 + 22);
    note("host stopped, res_ready pulsed only between res_clk rises");
    wait_sample(256 + 512 + 22);
    if (ready_mode != READY_OFF_EDGE) fail("res_ready hold never started");

    // check the port was held across the stop
    note($sformatf("res_ready sampling check: byte %0d offered at %0d res_clk rises, port moved %0d times",
                   byte_count, offered_rises, untaken_moves));
    if (offered_rises < 1000) fail("res_ready sampling check: too few rises with a byte offered");
    if (untaken_moves != 0) fail($sformatf("res_ready sampling check: the port moved %0d times without a transfer", untaken_moves));
    note("host ready again, with random stalls and bytes 527 to 529 held off");
    ready_mode = READY_RANDOM;
    hold_mode = READY_LOW;
    trailer_stall = 1'b1;

    // BIST is rejected under the core reset while the last frame is sent
    wait (rx_case_done);
    wait (in_frame && byte_count >= 40 && frame_buffer[1][1:0] == 2'd3 && frame_buffer[2] == 8'd1);
    hold_after_bytes = FRAME_BYTES - 1;
    wait (ready_mode == READY_LOW);
    repeat (2) @(posedge res_clk);
    note("BIST start under CTRL.CORE_RESET with the last byte of a frame on the port");
    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    if (!in_frame || byte_count != FRAME_BYTES - 1) fail("frame not held at its last byte across the core reset");
    ready_mode = READY_RANDOM;
    finish_frames(600.0);
    trailer_stall = 1'b0;
    note($sformatf("res_ready held low on bytes 527, 528 and 529 at %0d, %0d and %0d rises",
                   trailer_stall_rises[0], trailer_stall_rises[1], trailer_stall_rises[2]));
    foreach (trailer_stall_rises[i])
      if (trailer_stall_rises[i] < TRAILER_STALL_RISES)
        fail($sformatf("byte %0d was never held off", FRAME_BYTES - 3 + i));
    expect_reg(ADDR_STATUS, 16'h010E, 16'h0100, "BIST_REJECT while a frame is sent");

    // every delivered frame matched its key, and exactly one was dropped
    delivered = 0;
    for (int i = 0; i < frame_count; i++) if (frame_seen[i]) delivered++;
    read_status(status);
    if (status[ST_DROPPED] !== 1'b1) fail("STATUS.DROPPED not set");
    if (status[ST_SKIPPED] !== 1'b0) fail("STATUS.SKIPPED set");
    expect_counters(case_tag_errors, 0, 1, delivered);
    spi_write(ADDR_STATUS, 16'h03FC);
    expect_reg(ADDR_STATUS, 16'h03FC, 16'h0000, "sticky bits after W1C");
    ready_mode = READY_ALWAYS;
  endtask

  // Register behaviour
  function automatic logic [15:0] reset_value(input logic [6:0] addr);
    case (addr)
      ADDR_ID:            return 16'h9D03;
      ADDR_LAG1:          return 16'h0010;
      ADDR_LAG2:          return 16'h0020;
      ADDR_DOPPLER_SCALE: return 16'h4000;
      ADDR_BLANK_LENGTH:  return 16'h0010;
      default:            return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] rw_mask(input logic [6:0] addr);
    case (addr)
      ADDR_CTRL:                          return 16'h00FF;
      ADDR_IRQ_ENABLE:                    return STICKY_BITS;
      ADDR_LAG1, ADDR_LAG2:               return 16'h00FF;
      ADDR_DOPPLER_SCALE, ADDR_RANGE_COEF: return 16'hFFFF;
      7'h09, 7'h0A, 7'h0B, 7'h0C:         return 16'hFFFF;
      ADDR_BLANK_LENGTH:                  return 16'hFFFF;
      ADDR_REPLICA_ADDR:                  return 16'h07FF;
      ADDR_REPLICA_HI:                    return 16'hFFFF;
      default:                            return 16'h0000;
    endcase
  endfunction

  // Registers whose writes have side effects
  function automatic bit special_reg(input logic [6:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_COMMAND || addr == ADDR_STATUS || addr == ADDR_REPLICA_LO;
  endfunction

  task automatic send_rx_list();
    rx_list_index = 0;
    rx_switch_edge = rx_edges + 1;
    rx_switch_mode = RX_LIST;
    wait (rx_edges > rx_switch_edge + rx_list_length + 2);
  endtask

  task automatic irq_within(input logic level, input string what);
    realtime limit;
    limit = $realtime + 1000.0;
    while (irq !== level && $realtime < limit) #(period_ns);
    if (irq !== level) fail($sformatf("irq not %0d within 1 us after %s", level, what));
  endtask

  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] status;
    logic [39:0] sampled;
    logic [6:0]  addr;
    logic [15:0] patterns [3];
    patterns[0] = 16'hFFFF;
    patterns[1] = 16'hA5C3;
    patterns[2] = 16'h0000;

    // first transfer after power-up at the minimum spacing (R3)
    power_up();
    spi_write(ADDR_LAG1, 16'h00A5);
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h00A5, "LAG1 in the first transfer after rst_n");

    // reset values
    note("reset values");
    for (int a = 0; a < 128; a++) begin
      addr = 7'(a);
      if (addr != ADDR_LAG1) expect_reg(addr, 16'hFFFF, reset_value(addr), "reset value");
    end

    // read and write behaviour
    note("read and write behaviour");
    for (int a = 0; a < 128; a++) begin
      addr = 7'(a);
      if (!special_reg(addr)) begin
        for (int p = 0; p < (rw_mask(addr) != 16'h0000 ? 3 : 1); p++) begin
          spi_write(addr, patterns[p]);
          if (rw_mask(addr) != 16'h0000)
            expect_reg(addr, 16'hFFFF, patterns[p] & rw_mask(addr), "read-back");
          else
            expect_reg(addr, 16'hFFFF, reset_value(addr), "read-only or unlisted");
        end
      end
    end
    spi_write(ADDR_COMMAND, 16'hFFF8);
    expect_reg(ADDR_COMMAND, 16'hFFFF, 16'h0000, "COMMAND reads 0");
    expect_reg(ADDR_STATUS, 16'hFFFF, 16'h0000, "STATUS after writes elsewhere");

    // CTRL fields and the soft reset indications
    spi_write(ADDR_CTRL, 16'hFFFF);
    expect_reg(ADDR_CTRL, 16'hFFFF, 16'h00FF, "CTRL read-back");
    #(1500.0);
    expect_reg(ADDR_STATUS, 16'h3000, 16'h3000, "CORE_IN_RESET and RX_IN_RESET while held");
    spi_write(ADDR_CTRL, 16'h0000);
    probe_spi("CTRL soft resets cleared");
    #(1500.0);
    expect_reg(ADDR_STATUS, 16'hFFFF, 16'h0000, "STATUS after soft resets");
    spi_write(ADDR_CTRL, 16'h00AA);
    expect_reg(ADDR_CTRL, 16'hFFFF, 16'h00AA, "CTRL read-back");
    spi_write(ADDR_CTRL, 16'h0000);

    // replica stores: rejected while running, accepted while stopped
    note("replica write rules");
    spi_write(ADDR_REPLICA_ADDR, 16'h0205);
    spi_write(ADDR_REPLICA_HI, 16'h1234);
    spi_write(ADDR_REPLICA_LO, 16'h5678);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0206, "REPLICA_ADDR after an accepted store");
    expect_reg(ADDR_STATUS, 16'h0020, 16'h0000, "no REPLICA_ERR while stopped");
    spi_write(ADDR_CTRL, CTRL_RUN);
    spi_write(ADDR_REPLICA_LO, 16'h9ABC);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0206, "REPLICA_ADDR after a rejected store");
    expect_reg(ADDR_STATUS, 16'h0020, 16'h0020, "REPLICA_ERR after a store while RUN=1");
    spi_write(ADDR_CTRL, 16'h0000);
    spi_write(ADDR_REPLICA_ADDR, 16'h07FF);
    spi_write(ADDR_REPLICA_LO, 16'h0001);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0000, "REPLICA_ADDR wraps");

    // cs_n raised 30 ns after the last edge: one write, exactly once
    spi_write(ADDR_REPLICA_ADDR, 16'h0010);
    spi_transfer({1'b0, ADDR_REPLICA_LO, 16'h4321, 16'h0000}, 24, 30.0, sampled);
    #(500.0);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0011, "one store for a transfer with cs_n raised 30 ns after the last edge");
    spi_transfer({1'b0, ADDR_LAG2, 16'h0033, 16'h0000}, 24, 30.0, sampled);
    expect_reg(ADDR_LAG2, 16'hFFFF, 16'h0033, "write with cs_n raised 30 ns after the last edge");

    // edges beyond the 24th of a write and the 32nd of a read are ignored
    spi_transfer({1'b0, ADDR_REPLICA_LO, 16'h1111, 16'hFFFF}, 40, 50.0, sampled);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0012, "one store for a write with 40 edges");
    spi_transfer({1'b0, ADDR_LAG2, 16'h0044, 16'hFFFF}, 40, 50.0, sampled);
    expect_reg(ADDR_LAG2, 16'hFFFF, 16'h0044, "write with 40 edges");
    spi_transfer({1'b1, ADDR_LAG2, 8'hFF, 16'hFFFF, 8'hFF}, 40, 50.0, sampled);
    if (sampled[23:8] !== 16'h0044) fail($sformatf("read with 40 edges gave %04h", sampled[23:8]));
    if (sampled[39:24] !== 16'h0000 || sampled[7:0] !== 8'h00)
      fail($sformatf("spi_miso not 0 outside the data bits: %010h", sampled));

    // cut transfers write nothing
    note("cut transfers");
    foreach (patterns[p]) begin
      int cut;
      cut = (p == 0) ? 23 : (p == 1) ? 16 : 8;
      spi_transfer({1'b0, ADDR_LAG2, 16'h0077, 16'h0000}, cut, 50.0, sampled);
      expect_reg(ADDR_LAG2, 16'hFFFF, 16'h0044, $sformatf("LAG2 after a write cut at %0d edges", cut));
    end
    spi_write(ADDR_REPLICA_ADDR, 16'h0100);
    spi_transfer({1'b0, ADDR_REPLICA_LO, 16'h0077, 16'h0000}, 23, 50.0, sampled);
    spi_transfer({1'b1, ADDR_STATUS, 8'h00, 16'h0000, 8'h00}, 20, 50.0, sampled);
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0100, "REPLICA_ADDR after a cut store");

    // tag errors, STATUS.TAG_ERR, counter and irq
    note("tag errors and the interrupt");
    spi_write(ADDR_IRQ_ENABLE, 16'(1 << ST_TAG_ERR));
    if (irq !== 1'b0) fail("irq set with no sticky bit");
    rx_list_length = 0;
    for (int i = 0; i < 3; i++) begin
      rx_list[rx_list_length++] = {1'b0, 3'd0, 16'h0100};
      rx_list[rx_list_length++] = {1'b0, 3'd1, 16'h0101};
      rx_list[rx_list_length++] = {1'b0, 3'(3 + i), 16'h0102};
      rx_list[rx_list_length++] = {1'b0, 3'd2, 16'h0103};
      rx_list[rx_list_length++] = 20'h80000;
    end
    rx_list[rx_list_length++] = {1'b0, 3'd0, 16'h0100};
    send_rx_list();
    irq_within(1'b1, "TAG_ERR");
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd3, "TAG_ERRORS after three breaks");
    expect_reg(ADDR_STATUS, 16'(1 << ST_TAG_ERR), 16'(1 << ST_TAG_ERR), "STATUS.TAG_ERR");

    // more sticky bits: BIST_REJECT and REPLICA_ERR
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    expect_reg(ADDR_STATUS, 16'h0130, 16'h0130, "BIST_REJECT, REPLICA_ERR and TAG_ERR");
    spi_write(ADDR_STATUS, 16'h0000);
    expect_reg(ADDR_STATUS, 16'h0130, 16'h0130, "sticky bits after writing 0");
    spi_write(ADDR_STATUS, 16'(1 << ST_TAG_ERR));
    expect_reg(ADDR_STATUS, 16'h0130, 16'h0120, "W1C of TAG_ERR alone");
    irq_within(1'b0, "W1C of TAG_ERR");
    spi_write(ADDR_IRQ_ENABLE, 16'(1 << ST_BIST_REJECT));
    irq_within(1'b1, "enabling BIST_REJECT");
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    irq_within(1'b0, "disabling BIST_REJECT");
    spi_write(ADDR_STATUS, 16'hFFFF);
    expect_reg(ADDR_STATUS, 16'hFFFF, 16'h0000, "STATUS after W1C of all bits");
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd3, "TAG_ERRORS kept by W1C");
    spi_write(ADDR_COMMAND, CMD_CLEAR_COUNTS);
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd0, "TAG_ERRORS after CLEAR_COUNTS");

    // the soft resets end and the next transfer follows at the minimum spacing
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_write(ADDR_CTRL, 16'h0000);
    probe_spi("CTRL.CORE_RESET");
    spi_write(ADDR_CTRL, CTRL_RX_RESET);
    spi_write(ADDR_CTRL, 16'h0000);
    probe_spi("CTRL.RX_RESET");

    // a transfer during the chip reset is ignored, and registers return to reset values
    note("chip reset of the registers");
    spi_write(ADDR_LAG1, 16'h0099);
    spi_write(ADDR_DOPPLER_SCALE, 16'h1357);
    rst_n = 1'b0;
    #(100.0);
    spi_write(ADDR_BLANK_LENGTH, 16'h0003);
    #(100.0);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    spi_write(ADDR_RANGE_COEF, 16'hBEEF);
    expect_reg(ADDR_RANGE_COEF, 16'hFFFF, 16'hBEEF, "first transfer after rst_n");
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h0010, "LAG1 after rst_n");
    expect_reg(ADDR_DOPPLER_SCALE, 16'hFFFF, 16'h4000, "DOPPLER_SCALE after rst_n");
    expect_reg(ADDR_BLANK_LENGTH, 16'hFFFF, 16'h0010, "BLANK_LENGTH written during rst_n");
    expect_reg(ADDR_REPLICA_ADDR, 16'hFFFF, 16'h0000, "REPLICA_ADDR after rst_n");

    // check the rx_ping and rx_blank pulses, with BLANK_LENGTH 3 and 0
    spi_write(ADDR_BLANK_LENGTH, 16'h0003);
    rx_ping_armed = 1'b0;
    spi_write(ADDR_COMMAND, CMD_PING);
    #(4.0 * rx_period_ns);
    spi_write(ADDR_COMMAND, CMD_PING);
    #(8.0 * rx_period_ns);
    if (pings_seen != 2) fail($sformatf("%0d pings seen for two COMMAND.PING writes", pings_seen));
    if (ping_length != 1) fail($sformatf("rx_ping lasted %0d periods", ping_length));
    if (blank_length != 3 || blank_edge != ping_edge)
      fail($sformatf("rx_blank lasted %0d periods from edge %0d, ping at %0d", blank_length, blank_edge, ping_edge));
    spi_write(ADDR_BLANK_LENGTH, 16'h0000);
    spi_write(ADDR_COMMAND, CMD_PING);
    #(4.0 * rx_period_ns);
    if (blank_run != 0 || blank_edge > ping_edge) fail("rx_blank pulsed with BLANK_LENGTH 0");
    expect_reg(ADDR_STATUS, 16'hFFFF, 16'h0000, "STATUS at the end");

    // cut a read by rst_n and send a write of LAG1 in its tail
    note("chip reset in the middle of a transfer");
    spi_write(ADDR_LAG1, 16'h0099);
    reset_in_transfer({4'b1000, 1'b0, ADDR_LAG1, 16'h0055, 12'h000}, 4, 24, 100.0, 30.0);
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h0010, "LAG1 after a write in the tail of a transfer cut by rst_n");
    probe_spi("a transfer cut by rst_n");

    // cut a write after its command byte, leaving a tail shaped like a read of ID
    reset_in_transfer({1'b0, ADDR_REPLICA_HI, 8'h80, 8'h00, 8'h00, 8'h00}, 8, 24, 300.0, 300.0);
    expect_reg(ADDR_REPLICA_HI, 16'hFFFF, 16'h0000, "REPLICA_HI after a transfer cut by rst_n");
    expect_reg(ADDR_ID, 16'hFFFF, reset_value(ADDR_ID), "ID after a transfer cut by rst_n");

    // raise spi_cs_n inside the chip reset and start the next transfer 200 ns after the release
    reset_in_transfer({1'b0, ADDR_LAG2, 16'h0077, 16'h0000}, 12, 0, 100.0, 0.0);
    spi_write(ADDR_LAG2, 16'h0042);
    expect_reg(ADDR_LAG2, 16'hFFFF, 16'h0042, "first transfer 200 ns after rst_n with spi_cs_n high at the release");

    // open a write of LAG1 inside the chip reset and clock it after the release
    reset_in_transfer({4'b1010, 1'b0, ADDR_LAG1, 16'h0055, 12'h000}, 4, 24, 300.0, 300.0, 1'b1);
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h0010, "LAG1 after a write that opened inside rst_n");
    probe_spi("a transfer that opened inside rst_n");

    // open a write of LAG1 inside the chip reset with no edge before the release
    reset_in_transfer({1'b0, ADDR_LAG1, 16'h0055, 16'h0000}, 0, 24, 300.0, 300.0, 1'b1);
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h0010, "LAG1 after a write that opened inside rst_n with no edge before");
    probe_spi("a transfer that opened inside rst_n with no edge before");
  endtask

  // Transfer cut by a chip reset
  // Drive edges_before edges, hold spi_sck low through rst_n low for reset_ns, and give the
  // remaining tail_edges with the first rising edge resume_ns after the release, spi_cs_n low
  // throughout. With no tail, spi_cs_n rises halfway through the reset. With reopen set, spi_cs_n
  // is high for the middle third of the reset, so the tail is a new transfer that opened inside it.
  // With reopen set and no edges before, spi_cs_n is high until it falls inside the reset.
  task automatic reset_in_transfer(input logic [39:0] bits, input int edges_before, input int tail_edges,
                                   input real reset_ns, input real resume_ns, input bit reopen = 1'b0);
    int miso_high;
    string reopened = "";
    string opening;
    if ($realtime < spi_free_time) #(spi_free_time - $realtime);

    // drive the first part of the transfer
    if (edges_before > 0 || !reopen) begin
      spi_cs_n = 1'b0;
      opening = $sformatf("after %0d edges of a transfer", edges_before);
    end else begin
      opening = "with spi_cs_n high";
    end
    for (int k = 0; k < edges_before; k++) begin
      spi_mosi = bits[39 - k];
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end

    // hold spi_sck low through the chip reset
    #(SCK_HALF_NS);
    rst_n = 1'b0;
    if (tail_edges == 0) begin
      #(reset_ns / 2.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(reset_ns / 2.0);
    end else if (reopen) begin
      #(reset_ns / 3.0);
      spi_cs_n = 1'b1;
      #(reset_ns / 3.0);
      spi_cs_n = 1'b0;
      reopened = " in a transfer that opened inside the reset";
      #(reset_ns / 3.0);
    end else begin
      #(reset_ns);
    end
    rst_n = 1'b1;
    rst_release_time = $realtime;
    note($sformatf("rst_n low for %0.0f ns %s, %0d edges follow the release%s",
                   reset_ns, opening, tail_edges, reopened));

    // give the tail and sample spi_miso before every edge
    miso_high = 0;
    if (tail_edges > 0) #(resume_ns - SCK_HALF_NS);
    for (int k = edges_before; k < edges_before + tail_edges; k++) begin
      spi_mosi = bits[39 - k];
      #(SCK_HALF_NS);
      if (spi_miso !== 1'b0) miso_high++;
      spi_sck = 1'b1;
      #(SCK_HALF_NS);
      if (spi_miso !== 1'b0) miso_high++;
      spi_sck = 1'b0;
    end
    if (tail_edges > 0) begin
      #(SCK_HALF_NS);
      if (spi_miso !== 1'b0) miso_high++;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
    if (miso_high != 0)
      fail($sformatf("spi_miso not 0 at %0d of %0d samples in the tail of a transfer cut by rst_n", miso_high,
                     2 * tail_edges + 1));
    spi_free_time = $realtime + CS_GAP_NS;
    spi_transfers++;
  endtask

  // Reset sweep over the 30 clk cycles of one receiver word
  task automatic sweep_resets(input int kind);
    for (int k = 0; k < 30; k++) begin
      @(posedge rx_clk);
      if (kind == 0) begin
        #(real'(k) * period_ns + 0.3);
        pulse_reset(100.0);
      end else begin
        // the write lands about 50 ns after the 24th edge, 1175 ns after cs_n falls
        #(5.0 * rx_period_ns - 1225.0 + real'(k) * period_ns);
        spi_write(ADDR_CTRL, kind == 1 ? CTRL_RX_RESET : CTRL_CORE_RESET);
        spi_write(ADDR_CTRL, 16'h0000);
      end
      #(4.0 * rx_period_ns);
    end
  endtask

  // Core soft reset with byte 528 of beam 0's first frame held on the port. The frame must
  // complete against the model. The next frame comes from the restart on other samples, so
  // its trailer is checked against the bench's own CRC.
  task automatic core_reset_on_trailer();
    int first;
    int index;
    index = find_frame(2'd0, 8'd0);
    open_accounting();
    hold_mode = READY_LOW;
    hold_after_bytes = CRC_FIRST_BYTE;
    ping_and_play();
    wait (ready_mode == READY_LOW);
    repeat (2) @(posedge res_clk);
    note("CTRL.CORE_RESET with byte 528 of a frame on the port");
    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
    expect_reg(ADDR_STATUS, 16'(1 << ST_CORE_IN_RESET), 16'(1 << ST_CORE_IN_RESET), "CORE_IN_RESET with a frame held");
    if (!in_frame || byte_count != CRC_FIRST_BYTE) fail("frame not held at byte 528 across the core reset");
    ready_mode = READY_ALWAYS;
    wait (!in_frame);
    if (!frame_seen[index]) fail("frame held at its trailer did not complete");
    accounting_open = 1'b0;
    first = self_checked_frames;
    self_check_only = 1'b1;
    spi_write(ADDR_CTRL, case_ctrl);

    // carry on with random words once the case stream ends
    wait (rx_case_done);
    rx_fill_tag = 0;
    rx_mode = RX_FILL;
    for (int i = 0; i < 1500 && self_checked_frames == first; i++) #(1000.0);
    if (self_checked_frames == first) fail("no frame after the core reset");
    rx_mode = RX_IDLE;
    settle();
    self_check_only = 1'b0;

    // clear the beam state that the random words left
    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
    spi_write(ADDR_CTRL, case_ctrl);
  endtask

  task automatic run_resets();
    logic [15:0] data;
    int base;
    load_case("workload");
    power_up();
    start_case(1'b1);

    // chip reset alone while the last byte of beam 0's first frame is held on the port
    hold_mode = READY_LOW;
    hold_after_bytes = FRAME_BYTES - 1;
    wait (ready_mode == READY_LOW);
    repeat (2) @(posedge res_clk);
    if (res_valid !== 1'b1 || res_last !== 1'b1) fail("last byte of the frame not held on the port");
    note("rst_n alone, with the last byte of a frame on the port");
    @(posedge rx_clk);
    #(1.0);
    rx_mode = RX_BAD;
    base = rx_edges;
    rx_switch_edge = base + RX_FIRST_EDGE - 1;
    rx_switch_mode = RX_FILL;
    accounting_open = 1'b0;
    #(4.0);
    pulse_reset(100.0);
    ready_mode = READY_ALWAYS;
    probe_spi("rst_n");
    #(8.0 * rx_period_ns);
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd0, "TAG_ERRORS: a word taken in reset, or the first word after it lost");
    expect_reg(ADDR_STATUS, 16'hFFFF, 16'h0000, "STATUS after rst_n");
    rx_mode = RX_IDLE;
    write_case_regs();
    open_accounting();
    ping_and_play();

    // core soft reset alone while beam 1's block is processed and beam 0's frame is held on the port
    hold_after_bytes = 200;
    wait_sample(512 + 64 + 8);
    expect_reg(ADDR_STATUS, 16'h0001, 16'h0001, "engine busy with beam 1");
    if (!in_frame) fail("beam 0 frame not held on the port");
    note("CTRL.CORE_RESET alone, during a block and a frame");
    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
    ready_mode = READY_ALWAYS;
    wait (!in_frame);
    core_reset_held = 1'b1;
    #(4000.0);
    expect_reg(ADDR_STATUS, 16'h1001, 16'h1000, "CORE_IN_RESET, engine stopped");
    core_reset_held = 1'b0;
    spi_write(ADDR_CTRL, case_ctrl);
    probe_spi("CTRL.CORE_RESET");
    settle();
    if (!frame_seen[find_frame(2'd0, 8'd0)]) fail("beam 0 frame in flight did not complete");
    if (frame_seen[find_frame(2'd1, 8'd0)]) fail("beam 1 frame sent although its block was reset");
    expect_reg(ADDR_SKIPPED_BLOCKS, 16'hFFFF, 16'd0, "no block skipped by the core reset");
    for (int b = 0; b < 4; b++)
      expect_reg(7'(ADDR_BEAM_STATE + b), 16'h0007, {13'd0, 1'b0, case_ctrl[7:6]}, "beam state after the core reset");
    core_reset_on_trailer();
    open_accounting();
    ping_and_play();

    // receiver soft reset alone while beam 1's block is processed
    wait_sample(512 + 64 + 8);
    note("CTRL.RX_RESET alone, during a block");
    spi_write(ADDR_CTRL, case_ctrl | CTRL_RX_RESET);
    #(4.0 * rx_period_ns);
    rx_mode = RX_BAD;
    spi_read(ADDR_TAG_ERRORS, data);
    #(4.0 * rx_period_ns);
    expect_reg(ADDR_STATUS, 16'h2000, 16'h2000, "RX_IN_RESET");
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, data, "no word taken in the receiver reset");
    spi_write(ADDR_CTRL, case_ctrl);
    rx_fill_tag = 0;
    rx_mode = RX_FILL;
    probe_spi("CTRL.RX_RESET");
    wait_frame(1, 0, 1500.0);
    settle();
    accounting_open = 1'b0;

    // sweeps across one receiver word
    note("reset sweeps over one rx_clk period");
    rx_mode = RX_FILL;
    sweep_resets(1);
    sweep_resets(2);
    sweep_resets(0);
    rx_mode = RX_IDLE;
    write_case_regs();
    settle();
    open_accounting();
    check_beam_states();
    ping_and_play();
    wait_frame(0, 0, 1500.0);

    // every reset together, with a transfer inside the chip reset
    note("rst_n, CTRL.CORE_RESET and CTRL.RX_RESET together");
    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET | CTRL_RX_RESET);
    rx_mode = RX_BAD;
    #(500.0);
    rst_n = 1'b0;
    accounting_open = 1'b0;
    spi_write(ADDR_LAG1, 16'h0077);
    #(100.0);
    @(posedge rx_clk);
    #(20.0);
    base = rx_edges;
    rst_n = 1'b1;
    rst_release_time = $realtime;
    rx_switch_edge = base + RX_FIRST_EDGE - 1;
    rx_switch_mode = RX_FILL;
    probe_spi("every reset together");
    expect_reg(ADDR_LAG1, 16'hFFFF, 16'h0010, "LAG1 written during rst_n");
    expect_reg(ADDR_CTRL, 16'hFFFF, 16'h0000, "CTRL after rst_n");
    #(4.0 * rx_period_ns);
    expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd0, "TAG_ERRORS after every reset");
    rx_mode = RX_IDLE;
    write_case_regs();
    open_accounting();
    ping_and_play();
    wait_frame(0, 0, 1500.0);
    wait_frame(1, 0, 1500.0);
  endtask

  // Expected frame of a block whose window holds only zeros, one pass in fixed mode from replica
  // 0, with every L1 partner of the bottom gate in the unusable previous block. Both transforms of
  // zeros shift only in their first stage, by 2, so E is 4 and the lag exponent is 8.
  localparam int ZERO_WINDOW_EXPONENT = 4;

  task automatic expect_zero_window(input int index, input int beam, input logic [7:0] lag1);
    logic [7:0]  frame [FRAME_BYTES];
    logic [15:0] crc;
    if (lag1 <= 8'd7) fail($sformatf("LAG1 %0d puts partners of the bottom gate in the pass", lag1));
    for (int i = 0; i < FRAME_BYTES; i++) frame[i] = 8'h00;
    frame[0] = 8'hA5;
    frame[1] = 8'h20 | 8'(beam);
    frame[3] = 8'h01;
    frame[4] = 8'(ZERO_WINDOW_EXPONENT);
    frame[5] = 8'(2 * ZERO_WINDOW_EXPONENT);
    frame[7] = lag1;
    crc = CRC_INITIAL;
    for (int i = 0; i < CRC_FIRST_BYTE; i++) crc = crc_byte(crc, frame[i]);
    frame[CRC_FIRST_BYTE] = crc[15:8];
    frame[CRC_FIRST_BYTE + 1] = crc[7:0];
    for (int i = 0; i < FRAME_BYTES; i++)
      case_frames[index * FRAME_BYTES + i] = {3'b000, i == FRAME_BYTES - 1, frame[i]};
    frame_key[index] = {2'(beam), 8'd0};
  endtask

  // Wait for a rising edge of rx_clk by its number, then a set time after it
  task automatic wait_rx_edge(input int edge_number, input real delay_ns);
    if (rx_edges >= edge_number)
      fail($sformatf("rx_clk edge %0d has passed (now %0d)", edge_number, rx_edges));
    wait (rx_edges >= edge_number);
    #(delay_ns);
  endtask

  // Restarts just after a block is due, with RUN and PASSES 1
  localparam logic [15:0] RESTART_CTRL = CTRL_RUN | 16'h0004;
  localparam int RESTART_REPLICA_WORDS = 64;
  localparam int RESTART_NOISE_SAMPLES = 40;
  localparam int NOISE_AMPLITUDE = 30000;
  localparam real PING_PHASE_NS = 215.0;
  localparam real RX_RESET_PHASE_NS = 5.0;
  localparam int RX_RESET_LEAD = 3;
  localparam int RX_RESET_FIRST_EDGE = 2;
  int due_word_watch = -1;
  int due_word_edge = -1;

  // Play zeros from a ping on, then restart the sample counts just after the word that makes the
  // first block of beam due. A second ping is seen offset rx_clk edges after the edge that takes
  // that word (0 is the same edge), or CTRL.RX_RESET is set and cleared at once. The new words are
  // noise, so a window that takes any of them gives a nonzero peak.
  task automatic restart_after_due(input int beam, input int offset, input bit receiver_reset);
    int due_word;
    int stream_words;
    int start_edge;
    int latency;
    int due_edge;
    int target_edge;
    int cleared_edge;
    logic [15:0] lag1;
    logic [15:0] count;
    note($sformatf("%s after the word that makes beam %0d's first block due",
                   receiver_reset ? "CTRL.RX_RESET" : $sformatf("ping %0d rx_clk edges", offset), beam));

    // play zeros up to the due word and beyond, and expect zero-window frames for beams 0 to beam
    due_word = 8 * (511 + 64 * beam) + 2 * beam + 1;
    stream_words = due_word + 8 * 32;
    for (int i = 0; i < stream_words; i++) case_words[i] = {1'b0, 3'(i % 8), 16'h0000};
    case_words[stream_words] = 20'hFFFFF;
    case_word_count = stream_words;
    spi_read(ADDR_LAG1, lag1);
    frame_count = beam + 1;
    for (int b = 0; b <= beam; b++) expect_zero_window(b, b, lag1[7:0]);

    // clear the beam state and run
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_write(ADDR_CTRL, RESTART_CTRL);
    open_accounting();

    // ping at a set phase of rx_clk and measure its latency in edges
    start_edge = rx_edges + 2;
    wait_rx_edge(start_edge, PING_PHASE_NS);
    ping_and_play();
    latency = ping_edge - start_edge;
    due_edge = ping_edge + due_word + 1;
    note($sformatf("rx_ping seen %0d rx_clk edges after the write started, due word planned at edge %0d",
                   latency, due_edge));

    // note the edge that takes the due word
    due_word_watch = due_word;
    due_word_edge = -1;
    fork
      begin
        wait (rx_index > due_word_watch);
        due_word_edge = rx_edges + 1;
      end
    join_none

    if (!receiver_reset) begin
      // put noise on every beam after the second ping
      wait (rx_index > 8 * RESTART_NOISE_SAMPLES);
      for (int i = 0; i < 8 * RESTART_NOISE_SAMPLES; i++)
        case_words[i] = {1'b0, 3'(i % 8), 16'($urandom_range(0, 2 * NOISE_AMPLITUDE) - NOISE_AMPLITUDE)};

      // send the second ping at the planned edge
      target_edge = due_edge + offset;
      wait_rx_edge(target_edge - latency, PING_PHASE_NS);
      ping_and_play();
      wait (due_word_edge >= 0);
      note($sformatf("due word taken at edge %0d, rx_ping seen at edge %0d, %0d edges later", due_word_edge,
                     ping_edge, ping_edge - due_word_edge));
      if (ping_edge != target_edge || due_word_edge != due_edge)
        fail($sformatf("rx_ping seen at edge %0d and the due word taken at %0d, planned %0d and %0d",
                       ping_edge, due_word_edge, target_edge, due_edge));
      wait (rx_sent_samples >= RESTART_NOISE_SAMPLES);
      rx_mode = RX_IDLE;
    end else begin
      // Set the receiver reset so that it lands just after the due word has crossed into the core.
      // Landing earlier drops that word, and no block becomes due.
      wait_rx_edge(due_edge - RX_RESET_LEAD, RX_RESET_PHASE_NS);
      spi_write(ADDR_CTRL, RESTART_CTRL | CTRL_RX_RESET);
      spi_write(ADDR_CTRL, RESTART_CTRL);
      cleared_edge = rx_edges;
      rx_mode = RX_IDLE;

      // The receiver crossing leaves reset within four rx_clk periods of the clearing write, and
      // here it takes words from the second edge after it. Noise starts at that edge with tag 0,
      // so the first word taken opens a sequence and beam 1's new sample follows three words later.
      rx_switch_edge = cleared_edge + RX_RESET_FIRST_EDGE - 1;
      rx_switch_mode = RX_FILL;
      wait (due_word_edge >= 0);
      note($sformatf("due word taken at edge %0d, CTRL.RX_RESET cleared by edge %0d, first new word at edge %0d",
                     due_word_edge, cleared_edge, cleared_edge + RX_RESET_FIRST_EDGE));
      if (due_word_edge != due_edge)
        fail($sformatf("due word taken at edge %0d, planned %0d", due_word_edge, due_edge));
      #(8.0 * RESTART_NOISE_SAMPLES * rx_period_ns);
      rx_mode = RX_IDLE;
      spi_read(ADDR_TAG_ERRORS, count);
      if (count != 16'd0)
        fail($sformatf("%0d tag errors after the receiver reset: its first word was not taken", count));
    end
    for (int b = 0; b <= beam; b++) wait_frame(b, 0, 400.0);
    settle();
  endtask

  task automatic run_restarts();
    int first;
    load_case("workload");
    power_up();
    case_name = "zero_window";

    // clear every array and load the first words of replica 0, the only replica that the passes read
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    spi_write(ADDR_COMMAND, CMD_BIST_START);
    wait_status(16'h0006, 16'h0004, 200.0, "BIST_DONE");
    spi_write(ADDR_STATUS, STICKY_BITS);
    spi_write(ADDR_CTRL, 16'h0000);
    forget_replicas();
    load_replicas(0, RESTART_REPLICA_WORDS);
    write_case_setup();
    spi_write(ADDR_BLANK_LENGTH, 16'h0000);

    // restart by a second ping
    restart_after_due(2, 0, 1'b0);
    restart_after_due(2, 1, 1'b0);
    restart_after_due(2, 2, 1'b0);
    restart_after_due(1, 5, 1'b0);
    restart_after_due(1, 8, 1'b0);
    expect_counters(0, 0, 0, frames_received);

    // restart by the receiver reset
    spi_write(ADDR_COMMAND, CMD_CLEAR_COUNTS);
    first = frames_received;
    restart_after_due(1, 0, 1'b1);
    expect_counters(0, 0, 0, frames_received - first);
  endtask

  // Check the bench's CRC on the standard check string
  task automatic check_crc_string();
    string check_string;
    logic [15:0] crc;
    check_string = "123456789";
    crc = CRC_INITIAL;
    for (int i = 0; i < check_string.len(); i++) crc = crc_byte(crc, check_string[i]);
    if (crc !== 16'h29B1) fail($sformatf("bench CRC of 123456789 is %04h, not 29b1", crc));
  endtask

  // Main sequence
  initial begin : main
    string cases [$];
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "backpressure", "restarts": watchdog_us = 12000.0;
      "tracking", "datapath", "resets":       watchdog_us = 20000.0;
      default:                                watchdog_us = 5000.0;
    endcase
    note({"test ", test_name});
    check_crc_string();
    case (test_name)
      "workload":     run_workload();
      "tracking":     run_tracking();
      "datapath":     begin
        cases = {"lags_short", "lags_bank", "lags_long", "full_scale", "exponent_step", "bfp_threshold"};
        run_cases(cases);
      end
      "backpressure": run_backpressure();
      "spi":          run_spi();
      "resets":       run_resets();
      "restarts":     run_restarts();
      default:        fail({"unknown test ", test_name});
    endcase
    note($sformatf("%0d frames received, %0d matched, %0d checked by header, %0d SPI transfers",
                   frames_received, frames_matched, partial_frames, spi_transfers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
