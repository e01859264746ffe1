diff --git a/model/README.rst b/model/README.rst
index dca0d22..7c2cd0e 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -22,7 +22,8 @@ or add ``--check`` to recompute every case and compare it with the committed
 files (exit status 1 on a difference). ``--case NAME`` limits either run to
 one case. A full run takes about 5 seconds and needs Python 3 with numpy.
 
-Before the cases, three sanity checks run: an impulse through the forward
+Before the cases, four sanity checks run: the frame CRC of the ASCII string
+``123456789`` against its check value 0x29B1, an impulse through the forward
 transform against a floating-point DFT, the compressed peak of a clean echo
 at the expected output index for each replica, and the sign and size of the
 Doppler for an approaching and a receding bottom. Each case is then held to
@@ -151,11 +152,20 @@ Each folder holds data only, in ``$readmemh`` format, one value a line.
        digits. Bit 19 set means no word that period (``80000``), bits 18 to
        16 are the tag and bits 15 to 0 the data. Ends with ``FFFFF``.
    * - ``frames.hex``
-     - The expected frames in order of readiness, 528 lines each, 3 digits.
+     - The expected frames in order of readiness, 530 lines each, 3 digits.
        Bit 8 marks the last byte of a frame. Ends with ``FFF``.
    * - ``sizes.hex``
      - The number of receiver lines and the number of frames
 
+Frame trailer
+-------------
+
+The model ends every frame with the CRC-16 of bytes 0 to 527 in bytes 528
+and 529. The folder ``tests/cases/frame_check`` holds no case but notes with
+CRC values that were worked out outside the model and typed in: the check
+string's and the trailer of one frame of ``workload``. ``--check`` compares
+the model with every value in its table.
+
 Limits
 ------
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 2ccaa7a..cfe5adb 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,6 +3,7 @@
 
 import argparse
 import os
+import re
 import sys
 import time
 from collections import Counter
@@ -542,7 +543,18 @@ def describe(frame):
     return f"    beam {frame.beam} block {frame.block_number}: " + " | ".join(parts)
 
 
+# The check string's CRC is the standard check value of this CRC-16 (poly 0x1021, init 0xFFFF).
+CHECK_STRING = b"123456789"
+CHECK_STRING_CRC = 0x29B1
+FRAME_CHECK_NOTES = os.path.join(CASE_ROOT, "frame_check", "notes.rst")
+
+
 def sanity_checks(replicas):
+    print("sanity: CRC-16 of the check string")
+    crc = model.crc16(CHECK_STRING)
+    print(f"  CRC of {CHECK_STRING.decode()} is 0x{crc:04X}, expected 0x{CHECK_STRING_CRC:04X}")
+    require(crc == CHECK_STRING_CRC, "frame CRC is wrong")
+
     print("sanity: impulse through the forward transform")
     impulse = [0] * model.POINTS
     impulse[5] = 12000
@@ -580,6 +592,56 @@ def sanity_checks(replicas):
         require(abs(result.doppler - velocity) < 0.05 * abs(velocity), "Doppler is wrong")
 
 
+def typed_trailers():
+    """Rows of the frame check notes: the check string's CRC and (case, frame, CRC) entries."""
+    rows = []
+    for line in open(FRAME_CHECK_NOTES):
+        stripped = line.strip()
+        if stripped.startswith("* - "):
+            rows.append([stripped[4:]])
+        elif stripped.startswith("- ") and rows:
+            rows[-1].append(stripped[2:])
+    string_crc = None
+    frames = []
+    for row in rows:
+        if len(row) < 2 or not re.fullmatch(r"0x[0-9A-Fa-f]{4}", row[-1]):
+            continue
+        value = int(row[-1], 16)
+        named = re.search(r"``(\w+)`` frame (\d+)", row[0])
+        if f"``{CHECK_STRING.decode()}``" in row[0]:
+            string_crc = value
+        elif named:
+            frames.append((named.group(1), int(named.group(2)), value))
+    return string_crc, frames
+
+
+def check_typed_trailers(built, replicas):
+    """Hold the model's CRC to the values typed into the frame check notes."""
+    print(f"frame check against {os.path.relpath(FRAME_CHECK_NOTES, REPOSITORY)}")
+    string_crc, frames = typed_trailers()
+    failures = 0
+    if string_crc is None or not frames:
+        print("  MISMATCH the notes hold no check string CRC or no frame")
+        return 1
+    crc = model.crc16(CHECK_STRING)
+    same = crc == string_crc == CHECK_STRING_CRC
+    print(f"  check string: model 0x{crc:04X}, notes 0x{string_crc:04X} {'match' if same else 'MISMATCH'}")
+    failures += not same
+    factories = {factory.__name__[:-len("_case")]: (factory, check, searched)
+                 for factory, check, searched in cases()}
+    for name, index, value in frames:
+        if name not in built:
+            built[name] = make_case(*factories[name], replicas)[2]
+        data = built[name][index].data
+        trailer = int.from_bytes(data[model.FRAME_BYTES - 2:], "big")
+        own = model.crc16(data[:model.FRAME_BYTES - 2])
+        same = trailer == own == value
+        print(f"  {name} frame {index}: trailer 0x{trailer:04X}, notes 0x{value:04X} "
+              f"{'match' if same else 'MISMATCH'}")
+        failures += not same
+    return failures
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write or check the test cases in tests/cases.")
     parser.add_argument("--check", action="store_true",
@@ -594,6 +656,7 @@ def main():
 
     failures = 0
     totals = Counter()
+    built = {}
     for factory, check, searched in cases():
         name = factory.__name__[:-len("_case")]
         if arguments.case and name not in arguments.case:
@@ -602,6 +665,7 @@ def main():
         case, files, frames, words, tag_errors, counts, events = make_case(
             factory, check, searched, replicas)
         totals.update(events)
+        built[name] = frames
         for frame in frames:
             print(describe(frame))
         print(f"  {len(words)} receiver words, {len(frames)} frames, {tag_errors} tag errors, "
@@ -626,12 +690,15 @@ def main():
                     handle.write(text)
             print(f"  written to {os.path.relpath(folder, REPOSITORY)}")
 
+    if arguments.check:
+        failures += check_typed_trailers(built, replicas)
+
     print("corner cases met in all cases:")
     for name, count in sorted(totals.items()):
         print(f"  {name}: {count}")
     print(f"done in {time.time() - start:.1f} s")
     if failures:
-        print(f"FAIL: {failures} files differ from the model")
+        print(f"FAIL: {failures} files or typed trailers differ from the model")
         sys.exit(1)
 
 
diff --git a/model/peccary_model.py b/model/peccary_model.py
index 7d7ef81..b48cd0f 100644
--- a/model/peccary_model.py
+++ b/model/peccary_model.py
@@ -7,7 +7,11 @@ from dataclasses import dataclass, field
 POINTS = 512
 BLOCK = 256
 GATES = 32
-FRAME_BYTES = 528
+FRAME_BYTES = 530
+
+# Frame trailer CRC-16, most significant bit first, no reflection and no final XOR
+CRC_POLYNOMIAL = 0x1021
+CRC_INITIAL = 0xFFFF
 
 
 def rshift_round(value, shift):
@@ -16,6 +20,18 @@ def rshift_round(value, shift):
     return (value + (1 << (shift - 1))) >> shift
 
 
+def crc16(data):
+    register = CRC_INITIAL
+    for byte in data:
+        register ^= byte << 8
+        for _ in range(8):
+            if register & 0x8000:
+                register = ((register << 1) ^ CRC_POLYNOMIAL) & 0xFFFF
+            else:
+                register = (register << 1) & 0xFFFF
+    return register
+
+
 def sat16(value):
     return max(-32768, min(32767, value))
 
@@ -338,6 +354,7 @@ def frame_bytes(settings, beam_index, block_number, passes):
                 raise ModelError("stored gate sum overflow of 32 bits")
             body += list((value & 0xFFFFFFFF).to_bytes(4, "big"))
     data = bytes(header + body)
+    data += crc16(data).to_bytes(2, "big")
     assert len(data) == FRAME_BYTES
     return data
 
diff --git a/rtl/result_tx.sv b/rtl/result_tx.sv
index d03a8f2..ade232f 100644
--- a/rtl/result_tx.sv
+++ b/rtl/result_tx.sv
@@ -122,6 +122,10 @@ module result_tx (
   logic         last_taken;
   logic         word_done;
   logic         read_issue;
+  logic         in_trailer;
+  logic         trailer_launch;
+  logic [15:0]  crc;
+  logic [15:0]  crc_next;
 
   assign frame_start = !active && (queue_count != 3'd0) && !clear;
   assign in_header = (byte_index < 10'd16);
@@ -131,6 +135,12 @@ module result_tx (
   assign last_taken = launch_cycle && res_valid && res_last && ready_captured;
   assign word_done = launch && !in_header && (byte_index[2:0] == 3'd7);
 
+  // Bytes 528 and 529 carry the frame check sequence
+  // The trailer launches apart from the payload, so the word, header and read logic see the same
+  // launches as in a frame without it.
+  assign in_trailer = active && (byte_index[9:1] == 9'd264);
+  assign trailer_launch = launch_cycle && port_free && in_trailer;
+
   // The next word is read as the last byte of the current one launches. It then reaches the
   // word register one cycle before the next launch, so the read needs no buffer.
   assign read_issue = active && (read_count != 7'd64) && !read_request && !read_wait && !read_capture &&
@@ -170,8 +180,11 @@ module result_tx (
         read_count <= read_count + 7'd1;
       end
 
-      if (launch) begin
+      if (launch || trailer_launch) begin
         byte_index <= byte_index + 10'd1;
+      end
+
+      if (launch) begin
         if (!in_header) begin
           word <= {word[55:0], 8'd0};
         end
@@ -238,7 +251,11 @@ module result_tx (
       if (byte_available) begin
         res_data <= next_byte;
         res_valid <= 1'b1;
-        res_last <= (byte_index == 10'd527);
+        res_last <= 1'b0;
+      end else if (in_trailer) begin
+        res_data <= byte_index[0] ? crc[7:0] : crc[15:8];
+        res_valid <= 1'b1;
+        res_last <= byte_index[0];
       end else begin
         res_valid <= 1'b0;
         res_last <= 1'b0;
@@ -246,6 +263,31 @@ module result_tx (
     end
   end
 
+  // Frame check sequence
+  // CRC-16 with polynomial 0x1021 over bytes 0 to 527, most significant bit first. The register is
+  // reset by rst_n alone and starts again at every frame, because a frame in flight when clear is
+  // written still completes with its own trailer.
+  always_comb begin
+    crc_next = crc;
+    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
+      if (crc_next[15] ^ next_byte[bit_index]) begin
+        crc_next = {crc_next[14:0], 1'b0} ^ 16'h1021;
+      end else begin
+        crc_next = {crc_next[14:0], 1'b0};
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crc <= 16'h0000;
+    end else if (frame_start) begin
+      crc <= 16'hFFFF;
+    end else if (launch) begin
+      crc <= crc_next;
+    end
+  end
+
   // Result store
   // The sender's read takes the port, so a lane write waits while read_request is high.
   logic       store_write;
diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
index aef1789..623a7f7 100644
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -275,7 +275,7 @@ module spi_regs (
 
   always_comb begin
     case (access_addr)
-      7'h00: read_value = 16'h9D01;
+      7'h00: read_value = 16'h9D02;
       7'h01: read_value = {8'd0, ctrl};
       7'h03: read_value = status_word;
       7'h04: read_value = {6'd0, irq_enable, 2'd0};
diff --git a/tb/peccary_tb.sv b/tb/peccary_tb.sv
index a0b1677..7b8f41c 100644
--- a/tb/peccary_tb.sv
+++ b/tb/peccary_tb.sv
@@ -1,5 +1,9 @@
 // Peccary-DVL top-level testbench
 
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases/"
+`endif
+
 module peccary_tb;
 
   // Register addresses
@@ -51,7 +55,9 @@ module peccary_tb;
   localparam logic [15:0] STICKY_BITS = 16'h03FC;
 
   // Sizes
-  localparam int FRAME_BYTES = 528;
+  localparam int FRAME_BYTES = 530;
+  localparam int CRC_FIRST_BYTE = FRAME_BYTES - 2;
+  localparam int MAX_FRAME_BYTES = 1024;
   localparam int MAX_FRAMES  = 40;
   localparam int MAX_WORDS   = 16384;
   localparam int MAX_REGS    = 256;
@@ -186,7 +192,7 @@ module peccary_tb;
     int expected;
     int resync;
     int tag;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASE_ROOT, name, "/"};
     for (int i = 0; i < MAX_WORDS; i++) case_words[i] = 20'hFFFFF;
     for (int i = 0; i < MAX_REGS; i++) case_regs[i] = 24'hFFFFFF;
     for (int i = 0; i < MAX_FRAMES * FRAME_BYTES; i++) case_frames[i] = 12'hFFF;
@@ -219,7 +225,8 @@ module peccary_tb;
     frame_count = 0;
     while (frame_count < MAX_FRAMES && case_frames[frame_count * FRAME_BYTES] != 12'hFFF) begin
       if (case_frames[frame_count * FRAME_BYTES + FRAME_BYTES - 1][8] !== 1'b1)
-        fail($sformatf("frames.hex of case %s: frame %0d has no last byte at 527", name, frame_count));
+        fail($sformatf("frames.hex of case %s: frame %0d has no last byte at %0d", name, frame_count,
+                       FRAME_BYTES - 1));
       frame_key[frame_count] = {case_frames[frame_count * FRAME_BYTES + 1][1:0],
                                 case_frames[frame_count * FRAME_BYTES + 2][7:0]};
       frame_count++;
@@ -467,8 +474,18 @@ module peccary_tb;
   bit          byte_offered = 1'b0;
   int          offered_rises = 0;
   int          untaken_moves = 0;
-  logic [7:0]  frame_buffer [FRAME_BYTES];
+  logic [7:0]  frame_buffer [MAX_FRAME_BYTES];
   int          byte_count = 0;
+  int          shortest_frame = MAX_FRAME_BYTES;
+  int          longest_frame = 0;
+  int          last_flag_errors = 0;
+  logic [7:0]  offered_data;
+  logic        offered_last;
+  int          offer_moves = 0;
+  localparam int TRAILER_STALL_RISES = 3;
+  bit          trailer_stall = 1'b0;
+  int          stall_count = 0;
+  int          trailer_stall_rises [3] = '{0, 0, 0};
   bit          in_frame = 1'b0;
   int          frames_received = 0;
   int          frames_matched = 0;
@@ -530,10 +547,33 @@ module peccary_tb;
     return 16'(angle);
   endfunction
 
-  // Check the header phase against the bottom gate's L1 sum in the same frame
-  bit phase_only = 1'b0;
-  int phase_frames = 0;
+  // Frame CRC-16, polynomial 0x1021, most significant bit first
+  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;
+  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
+
+  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
+    crc ^= {value, 8'h00};
+    for (int b = 0; b < 8; b++) crc = crc[15] ? ({crc[14:0], 1'b0} ^ CRC_POLYNOMIAL) : {crc[14:0], 1'b0};
+    return crc;
+  endfunction
+
+  // Check the trailer against the bench's own CRC of the received bytes
+  task automatic check_trailer();
+    logic [15:0] crc;
+    logic [15:0] trailer;
+    crc = CRC_INITIAL;
+    for (int i = 0; i < CRC_FIRST_BYTE; i++) crc = crc_byte(crc, frame_buffer[i]);
+    trailer = {frame_buffer[CRC_FIRST_BYTE], frame_buffer[CRC_FIRST_BYTE + 1]};
+    if (trailer !== crc)
+      fail($sformatf("beam %0d block %0d: trailer %04h, the CRC of bytes 0 to %0d is %04h",
+                     frame_buffer[1][1:0], frame_buffer[2], trailer, CRC_FIRST_BYTE - 1, crc));
+  endtask
+
+  // Frames that only their own bytes can check
+  bit self_check_only = 1'b0;
+  int self_checked_frames = 0;
 
+  // Check the header phase against the bottom gate's L1 sum in the same frame
   task automatic check_phase();
     int gate;
     logic [31:0] i_sum, q_sum;
@@ -551,22 +591,30 @@ module peccary_tb;
                      expected));
   endtask
 
-  task automatic finish_frame();
+  task automatic finish_frame(input int length);
     int index;
     int mismatches;
     logic [1:0] beam;
     logic [7:0] block;
     frames_received++;
+    if (length < shortest_frame) shortest_frame = length;
+    if (length > longest_frame) longest_frame = length;
+    if (length != FRAME_BYTES) begin
+      fail($sformatf("frame of %0d bytes, res_last on byte %0d", length, length - 1));
+      return;
+    end
     for (int i = 0; i < 16; i++) last_header[i] = frame_buffer[i];
     last_frame_end = $realtime;
     beam = frame_buffer[1][1:0];
     block = frame_buffer[2];
     if (frame_buffer[0] !== 8'hA5) fail($sformatf("frame starts with %02h, not A5", frame_buffer[0]));
     check_phase();
-    if (phase_only) begin
-      phase_frames++;
-      note($sformatf("frame beam %0d block %0d: phase %02h%02h checked against its L1 sum", beam, block,
-                     frame_buffer[10], frame_buffer[11]));
+    check_trailer();
+    if (self_check_only) begin
+      self_checked_frames++;
+      note($sformatf("frame beam %0d block %0d: phase %02h%02h and trailer %02h%02h checked against its own bytes",
+                     beam, block, frame_buffer[10], frame_buffer[11], frame_buffer[CRC_FIRST_BYTE],
+                     frame_buffer[CRC_FIRST_BYTE + 1]));
       return;
     end
     if (!accounting_open) begin
@@ -634,24 +682,38 @@ module peccary_tb;
     end
     res_clock_running = (rst_n === 1'b1);
 
+    // res_last marks the last byte of a frame and no other
+    if (res_valid === 1'b1 && rst_n === 1'b1 && res_last !== (byte_count == FRAME_BYTES - 1)) begin
+      last_flag_errors++;
+      if (last_flag_errors <= 4)
+        fail($sformatf("res_last is %b with byte %0d of a frame on the port", res_last, byte_count));
+    end
+
+    // a byte that was not taken stays on the port
+    if (byte_offered && rst_n === 1'b1
+        && (res_valid !== 1'b1 || res_data !== offered_data || res_last !== offered_last)) begin
+      offer_moves++;
+      if (offer_moves <= 4)
+        fail($sformatf("byte %0d left the port untaken (was %02h last %b, now %02h last %b valid %b)",
+                       byte_count, offered_data, offered_last, res_data, res_last, res_valid));
+    end
+
     // take a byte
     take = (res_valid === 1'b1) && (res_ready === 1'b1) && (rst_n === 1'b1);
     if (take) begin
       if (!in_frame && core_reset_held) fail("a frame started while the core soft reset was held");
       in_frame = 1'b1;
       frame_buffer[byte_count] = res_data;
+      byte_count++;
+      stall_count = 0;
       if (res_last === 1'b1) begin
-        if (byte_count != FRAME_BYTES - 1) fail($sformatf("res_last on byte %0d", byte_count));
-        else finish_frame();
+        finish_frame(byte_count);
+        byte_count = 0;
+        in_frame = 1'b0;
+      end else if (byte_count == MAX_FRAME_BYTES) begin
+        fail($sformatf("no res_last in %0d bytes", MAX_FRAME_BYTES));
         byte_count = 0;
         in_frame = 1'b0;
-      end else begin
-        byte_count++;
-        if (byte_count == FRAME_BYTES) begin
-          fail("frame longer than 528 bytes");
-          byte_count = 0;
-          in_frame = 1'b0;
-        end
       end
       if (hold_after_bytes >= 0 && byte_count == hold_after_bytes) begin
         hold_after_bytes = -1;
@@ -661,7 +723,11 @@ module peccary_tb;
 
     // note a byte left on the port
     byte_offered = (res_valid === 1'b1) && !take && (rst_n === 1'b1);
+    offered_data = res_data;
+    offered_last = res_last;
     if (byte_offered && ready_mode == READY_OFF_EDGE) offered_rises++;
+    if (byte_offered && trailer_stall && byte_count >= FRAME_BYTES - 3)
+      trailer_stall_rises[byte_count - (FRAME_BYTES - 3)]++;
 
     // launch res_ready after the rising edge
     #(2.0);
@@ -680,6 +746,13 @@ module peccary_tb;
       end
       default:      res_ready = 1'b0;
     endcase
+
+    // hold off the last gate byte and both CRC bytes for a few rises each
+    if (trailer_stall && ready_mode != READY_OFF_EDGE && byte_count >= FRAME_BYTES - 3
+        && stall_count < TRAILER_STALL_RISES) begin
+      res_ready = 1'b0;
+      stall_count++;
+    end
   end
 
   // A chip reset cuts the frame on the port
@@ -687,6 +760,8 @@ module peccary_tb;
     if (in_frame) note($sformatf("frame cut by rst_n after %0d bytes", byte_count));
     byte_count = 0;
     in_frame = 1'b0;
+    byte_offered = 1'b0;
+    stall_count = 0;
     res_clock_running = 1'b0;
   end
 
@@ -953,6 +1028,16 @@ module peccary_tb;
     // depends on every carry of the CORDIC, and the frame is checked against its own sum.
     note("low-level noise ping, phase checked against the L1 sum");
     play_noise();
+
+    // report the length of the frames received
+    if (frames_received == 0) begin
+      fail("no frame received to measure");
+    end else begin
+      note($sformatf("%0d frames of %0d to %0d bytes", frames_received, shortest_frame, longest_frame));
+      $display("FIGURE frame_bytes %0d", longest_frame);
+      if (shortest_frame != longest_frame)
+        fail($sformatf("frames differ in length, %0d to %0d bytes", shortest_frame, longest_frame));
+    end
   endtask
 
   // Noise of -8 to 8 from a fixed LCG, 512 samples of every beam
@@ -968,13 +1053,13 @@ module peccary_tb;
       case_words[i] = {1'b0, 3'(i % 8), 16'(int'(state[31:16] % 32'd17) - 8)};
     end
     case_word_count = NOISE_WORDS;
-    first = phase_frames;
-    phase_only = 1'b1;
+    first = self_checked_frames;
+    self_check_only = 1'b1;
     start_case(1'b0);
     wait (rx_case_done);
-    for (int i = 0; i < 400 && phase_frames == first; i++) #(1000.0);
-    if (phase_frames == first) fail("no frame from the noise ping");
-    phase_only = 1'b0;
+    for (int i = 0; i < 400 && self_checked_frames == first; i++) #(1000.0);
+    if (self_checked_frames == first) fail("no frame from the noise ping");
+    self_check_only = 1'b0;
   endtask
 
   task automatic run_cases(input string names [$]);
@@ -1076,18 +1161,29 @@ module peccary_tb;
                    byte_count, offered_rises, untaken_moves));
     if (offered_rises < 1000) fail("res_ready sampling check: too few rises with a byte offered");
     if (untaken_moves != 0) fail($sformatf("res_ready sampling check: the port moved %0d times without a transfer", untaken_moves));
-    note("host ready again, with random stalls");
+    note("host ready again, with random stalls and bytes 527 to 529 held off");
     ready_mode = READY_RANDOM;
     hold_mode = READY_LOW;
+    trailer_stall = 1'b1;
 
     // BIST is rejected under the core reset while the last frame is sent
     wait (rx_case_done);
     wait (in_frame && byte_count >= 40 && frame_buffer[1][1:0] == 2'd3 && frame_buffer[2] == 8'd1);
-    note("BIST start under CTRL.CORE_RESET while a frame is sent");
+    hold_after_bytes = FRAME_BYTES - 1;
+    wait (ready_mode == READY_LOW);
+    repeat (2) @(posedge res_clk);
+    note("BIST start under CTRL.CORE_RESET with the last byte of a frame on the port");
     spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
     spi_write(ADDR_COMMAND, CMD_BIST_START);
-    if (!in_frame) fail("frame ended before the BIST start could be tried during it");
+    if (!in_frame || byte_count != FRAME_BYTES - 1) fail("frame not held at its last byte across the core reset");
+    ready_mode = READY_RANDOM;
     finish_frames(600.0);
+    trailer_stall = 1'b0;
+    note($sformatf("res_ready held low on bytes 527, 528 and 529 at %0d, %0d and %0d rises",
+                   trailer_stall_rises[0], trailer_stall_rises[1], trailer_stall_rises[2]));
+    foreach (trailer_stall_rises[i])
+      if (trailer_stall_rises[i] < TRAILER_STALL_RISES)
+        fail($sformatf("byte %0d was never held off", FRAME_BYTES - 3 + i));
     expect_reg(ADDR_STATUS, 16'h010E, 16'h0100, "BIST_REJECT while a frame is sent");
 
     // every delivered frame matched its key, and exactly one was dropped
@@ -1105,7 +1201,7 @@ module peccary_tb;
   // Register behaviour
   function automatic logic [15:0] reset_value(input logic [6:0] addr);
     case (addr)
-      ADDR_ID:            return 16'h9D01;
+      ADDR_ID:            return 16'h9D02;
       ADDR_LAG1:          return 16'h0010;
       ADDR_LAG2:          return 16'h0020;
       ADDR_DOPPLER_SCALE: return 16'h4000;
@@ -1343,6 +1439,46 @@ module peccary_tb;
     end
   endtask
 
+  // Core soft reset with byte 528 of beam 0's first frame held on the port. The frame must
+  // complete against the model. The next frame comes from the restart on other samples, so
+  // its trailer is checked against the bench's own CRC.
+  task automatic core_reset_on_trailer();
+    int first;
+    int index;
+    index = find_frame(2'd0, 8'd0);
+    open_accounting();
+    hold_mode = READY_LOW;
+    hold_after_bytes = CRC_FIRST_BYTE;
+    ping_and_play();
+    wait (ready_mode == READY_LOW);
+    repeat (2) @(posedge res_clk);
+    note("CTRL.CORE_RESET with byte 528 of a frame on the port");
+    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
+    expect_reg(ADDR_STATUS, 16'(1 << ST_CORE_IN_RESET), 16'(1 << ST_CORE_IN_RESET), "CORE_IN_RESET with a frame held");
+    if (!in_frame || byte_count != CRC_FIRST_BYTE) fail("frame not held at byte 528 across the core reset");
+    ready_mode = READY_ALWAYS;
+    wait (!in_frame);
+    if (!frame_seen[index]) fail("frame held at its trailer did not complete");
+    accounting_open = 1'b0;
+    first = self_checked_frames;
+    self_check_only = 1'b1;
+    spi_write(ADDR_CTRL, case_ctrl);
+
+    // carry on with random words once the case stream ends
+    wait (rx_case_done);
+    rx_fill_tag = 0;
+    rx_mode = RX_FILL;
+    for (int i = 0; i < 1500 && self_checked_frames == first; i++) #(1000.0);
+    if (self_checked_frames == first) fail("no frame after the core reset");
+    rx_mode = RX_IDLE;
+    settle();
+    self_check_only = 1'b0;
+
+    // clear the beam state that the random words left
+    spi_write(ADDR_CTRL, case_ctrl | CTRL_CORE_RESET);
+    spi_write(ADDR_CTRL, case_ctrl);
+  endtask
+
   task automatic run_resets();
     logic [15:0] data;
     int base;
@@ -1350,9 +1486,13 @@ module peccary_tb;
     power_up();
     start_case(1'b1);
 
-    // chip reset alone while beam 0's first frame is on the port
-    wait (in_frame && byte_count >= 200);
-    note("rst_n alone, in the middle of a frame");
+    // chip reset alone while the last byte of beam 0's first frame is held on the port
+    hold_mode = READY_LOW;
+    hold_after_bytes = FRAME_BYTES - 1;
+    wait (ready_mode == READY_LOW);
+    repeat (2) @(posedge res_clk);
+    if (res_valid !== 1'b1 || res_last !== 1'b1) fail("last byte of the frame not held on the port");
+    note("rst_n alone, with the last byte of a frame on the port");
     @(posedge rx_clk);
     #(1.0);
     rx_mode = RX_BAD;
@@ -1362,6 +1502,7 @@ module peccary_tb;
     accounting_open = 1'b0;
     #(4.0);
     pulse_reset(100.0);
+    ready_mode = READY_ALWAYS;
     probe_spi("rst_n");
     #(8.0 * rx_period_ns);
     expect_reg(ADDR_TAG_ERRORS, 16'hFFFF, 16'd0, "TAG_ERRORS: a word taken in reset, or the first word after it lost");
@@ -1392,6 +1533,7 @@ module peccary_tb;
     expect_reg(ADDR_SKIPPED_BLOCKS, 16'hFFFF, 16'd0, "no block skipped by the core reset");
     for (int b = 0; b < 4; b++)
       expect_reg(7'(ADDR_BEAM_STATE + b), 16'h0007, {13'd0, 1'b0, case_ctrl[7:6]}, "beam state after the core reset");
+    core_reset_on_trailer();
     open_accounting();
     ping_and_play();
 
@@ -1456,6 +1598,16 @@ module peccary_tb;
     wait_frame(1, 0, 1500.0);
   endtask
 
+  // Check the bench's CRC on the standard check string
+  task automatic check_crc_string();
+    string check_string;
+    logic [15:0] crc;
+    check_string = "123456789";
+    crc = CRC_INITIAL;
+    for (int i = 0; i < check_string.len(); i++) crc = crc_byte(crc, check_string[i]);
+    if (crc !== 16'h29B1) fail($sformatf("bench CRC of 123456789 is %04h, not 29b1", crc));
+  endtask
+
   // Main sequence
   initial begin : main
     string cases [$];
@@ -1466,6 +1618,7 @@ module peccary_tb;
       default:                               watchdog_us = 5000.0;
     endcase
     note({"test ", test_name});
+    check_crc_string();
     case (test_name)
       "workload":     run_workload();
       "tracking":     run_tracking();
diff --git a/tests/bist_netlist_tb.sv b/tests/bist_netlist_tb.sv
index a7b5dab..a1c615a 100644
--- a/tests/bist_netlist_tb.sv
+++ b/tests/bist_netlist_tb.sv
@@ -15,7 +15,7 @@ module bist_netlist_tb;
   localparam logic [6:0]  ADDR_COMMAND       = 7'h02;
   localparam logic [6:0]  ADDR_STATUS        = 7'h03;
   localparam logic [6:0]  ADDR_BIST_FAIL_MAP = 7'h1C;
-  localparam logic [15:0] CHIP_ID            = 16'h9D01;
+  localparam logic [15:0] CHIP_ID            = 16'h9D02;
   localparam logic [15:0] CTRL_CORE_RESET    = 16'h0010;
   localparam logic [15:0] CMD_BIST_START     = 16'h0002;
 
diff --git a/tests/cases/bfp_threshold/frames.hex b/tests/cases/bfp_threshold/frames.hex
index 719c1dc..2cf9cc8 100644
--- a/tests/cases/bfp_threshold/frames.hex
+++ b/tests/cases/bfp_threshold/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 002
-180
+080
+07B
+1A0
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 0FF
 0FF
 016
-18E
+08E
+0DB
+180
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 0FF
 0FC
 0DC
-1F8
+0F8
+0C5
+124
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0B1
 0DA
-101
+001
+091
+144
 0A5
 004
 001
@@ -2637,7 +2645,9 @@
 0FF
 0FF
 0DA
-11B
+01B
+062
+142
 0A5
 005
 001
@@ -3165,7 +3175,9 @@
 0FF
 0FF
 078
-1F1
+0F1
+06C
+16C
 0A5
 00A
 001
@@ -3693,7 +3705,9 @@
 000
 008
 07D
-10B
+00B
+0FA
+1A3
 0A5
 02B
 001
@@ -4221,5 +4235,7 @@
 000
 000
 049
-17E
+07E
+0C0
+159
 FFF
diff --git a/tests/cases/exponent_step/frames.hex b/tests/cases/exponent_step/frames.hex
index 63531f6..4571b24 100644
--- a/tests/cases/exponent_step/frames.hex
+++ b/tests/cases/exponent_step/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 000
-109
+009
+02E
+126
 0A5
 021
 000
@@ -1053,7 +1055,9 @@
 000
 000
 000
-101
+001
+026
+1D0
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 0FF
 0FF
 0BF
-142
+042
+0CA
+1CE
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FF
 0A2
-192
+092
+0BB
+128
 0A5
 008
 001
@@ -2637,7 +2645,9 @@
 0FF
 0FF
 0FB
-105
+005
+0B1
+121
 0A5
 005
 001
@@ -3165,7 +3175,9 @@
 0FF
 0FF
 0FF
-100
+000
+040
+16C
 0A5
 006
 001
@@ -3693,7 +3705,9 @@
 000
 000
 038
-10B
+00B
+061
+1F2
 0A5
 007
 001
@@ -4221,5 +4235,7 @@
 0FF
 0FF
 0DB
-10A
+00A
+0BB
+1E9
 FFF
diff --git a/tests/cases/frame_check/notes.rst b/tests/cases/frame_check/notes.rst
new file mode 100644
index 0000000..d64c5cc
--- /dev/null
+++ b/tests/cases/frame_check/notes.rst
@@ -0,0 +1,83 @@
+Frame trailer check
+===================
+
+Bytes 528 and 529 of every result frame hold a CRC-16 of bytes 0 to 527,
+most significant byte first (polynomial 0x1021, initial value 0xFFFF, each
+byte taken most significant bit first, no reflection and no final XOR). The
+values below were worked out without the reference model and typed in.
+``model/make_cases.py --check`` compares the model's CRC with them and fails
+on a difference.
+
+Typed values
+------------
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bytes
+     - CRC
+   * - ASCII ``123456789``
+     - 0x29B1
+   * - ``workload`` frame 0 (beam 0, block 0), bytes 0 to 527
+     - 0x76D0
+
+The first row is the published check value of this CRC. The frame is the
+first frame of ``workload/frames.hex``, and its trailer is therefore sent as
+bytes 0x76 and 0xD0.
+
+How the values were obtained
+----------------------------
+
+Bytes 0 to 527 were taken from the release's ``workload/frames.hex``, which
+was written before the model gained the CRC. Those bytes are unchanged by the
+trailer. The CRC was computed twice outside the model:
+
+* as the remainder of a division over GF(2). With the n bytes read as one
+  binary number M, most significant bit first, the dividend is
+  M x^16 + 0xFFFF x^(8n), and the divisor is x^16 + x^12 + x^5 + 1 (0x11021).
+* with ``binascii.crc_hqx(data, 0xFFFF)`` of the Python standard library, a
+  table-driven CRC with the same polynomial and no reflection.
+
+Both gave the values in the table. The intermediate values below, each the
+CRC of the bytes up to and including the one named, let you repeat the work
+by hand or with another tool.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bytes of ``123456789``
+     - 1
+     - 2
+     - 3
+     - 4
+     - 5
+     - 6
+     - 7
+     - 8
+     - 9
+   * - CRC
+     - C782
+     - 3DBA
+     - 5BCE
+     - 5349
+     - 4560
+     - 2EF4
+     - 7718
+     - A12B
+     - 29B1
+
+.. list-table::
+   :header-rows: 1
+
+   * - Frame bytes
+     - 0 (0xA5)
+     - 0 to 1
+     - 0 to 15 (header)
+     - 0 to 271
+     - 0 to 527
+   * - CRC
+     - 04BF
+     - FF84
+     - 4EEB
+     - 6915
+     - 76D0
diff --git a/tests/cases/full_scale/frames.hex b/tests/cases/full_scale/frames.hex
index d584013..12346b1 100644
--- a/tests/cases/full_scale/frames.hex
+++ b/tests/cases/full_scale/frames.hex
@@ -525,7 +525,9 @@
 000
 002
 0DE
-18D
+08D
+064
+115
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 0FF
 0F1
 02A
-135
+035
+000
+1FE
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 0FF
 0FE
 088
-154
+054
+02F
+1C6
 0A5
 023
 000
@@ -2109,7 +2115,9 @@
 000
 000
 000
-100
+000
+0A3
+11B
 0A5
 004
 001
@@ -2637,7 +2645,9 @@
 000
 000
 06E
-122
+022
+0B6
+1EE
 0A5
 009
 001
@@ -3165,7 +3175,9 @@
 0FF
 0F6
 03D
-145
+045
+090
+15C
 0A5
 00A
 001
@@ -3693,7 +3705,9 @@
 000
 005
 059
-15E
+05E
+042
+1AB
 0A5
 02B
 001
@@ -4221,5 +4235,7 @@
 000
 000
 000
-100
+000
+0C8
+1B9
 FFF
diff --git a/tests/cases/lags_bank/frames.hex b/tests/cases/lags_bank/frames.hex
index d52c928..8370113 100644
--- a/tests/cases/lags_bank/frames.hex
+++ b/tests/cases/lags_bank/frames.hex
@@ -525,7 +525,9 @@
 0FF
 0FF
 0D0
-18E
+08E
+085
+13D
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 000
 003
 0DB
-1F8
+0F8
+0E1
+150
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 0FF
 0FE
 0D1
-1B5
+0B5
+0F6
+19F
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FF
 0A6
-1D8
+0D8
+027
+11C
 0A5
 008
 001
@@ -2637,7 +2645,9 @@
 000
 000
 06C
-10A
+00A
+054
+149
 0A5
 009
 001
@@ -3165,7 +3175,9 @@
 0FF
 0FF
 0E4
-105
+005
+089
+1B6
 0A5
 006
 001
@@ -3693,7 +3705,9 @@
 0FF
 0FE
 0F1
-132
+032
+086
+161
 0A5
 007
 001
@@ -4221,5 +4235,7 @@
 000
 000
 042
-160
+060
+0BE
+121
 FFF
diff --git a/tests/cases/lags_long/frames.hex b/tests/cases/lags_long/frames.hex
index 6dc47d7..4c50f14 100644
--- a/tests/cases/lags_long/frames.hex
+++ b/tests/cases/lags_long/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 003
-1EB
+0EB
+02F
+150
 0A5
 021
 000
@@ -1053,7 +1055,9 @@
 000
 000
 004
-166
+066
+0B6
+16A
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 0FF
 0FF
 0FD
-108
+008
+0F3
+1A7
 0A5
 023
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FF
 0EE
-10C
+00C
+0D9
+147
 0A5
 028
 001
@@ -2637,7 +2645,9 @@
 000
 000
 003
-173
+073
+0AD
+19F
 0A5
 029
 001
@@ -3165,7 +3175,9 @@
 000
 000
 01F
-132
+032
+05E
+1E0
 0A5
 006
 001
@@ -3693,7 +3705,9 @@
 000
 000
 006
-1CE
+0CE
+028
+1E0
 0A5
 00B
 001
@@ -4221,5 +4235,7 @@
 000
 000
 026
-1DF
+0DF
+011
+1BC
 FFF
diff --git a/tests/cases/lags_short/frames.hex b/tests/cases/lags_short/frames.hex
index 4910939..3ea64d0 100644
--- a/tests/cases/lags_short/frames.hex
+++ b/tests/cases/lags_short/frames.hex
@@ -525,7 +525,9 @@
 0FF
 0FF
 0D0
-1DE
+0DE
+013
+1C0
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 0FF
 0FE
 0B0
-115
+015
+0E8
+15F
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 000
 001
 047
-14B
+04B
+06C
+12E
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FE
 08C
-182
+082
+020
+1D3
 0A5
 004
 001
@@ -2637,7 +2645,9 @@
 000
 000
 025
-1AC
+0AC
+0E6
+173
 0A5
 009
 001
@@ -3165,7 +3175,9 @@
 000
 000
 04F
-131
+031
+04F
+184
 0A5
 006
 001
@@ -3693,7 +3705,9 @@
 0FF
 0FF
 0B4
-177
+077
+040
+12E
 0A5
 007
 001
@@ -4221,5 +4235,7 @@
 000
 000
 00A
-1A5
+0A5
+088
+17E
 FFF
diff --git a/tests/cases/replica_mismatch/frames.hex b/tests/cases/replica_mismatch/frames.hex
index 75f18de..c442790 100644
--- a/tests/cases/replica_mismatch/frames.hex
+++ b/tests/cases/replica_mismatch/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 021
-1F7
+0F7
+0B7
+18E
 0A5
 031
 000
@@ -1053,7 +1055,9 @@
 0FF
 0FF
 0FC
-1F6
+0F6
+0E1
+1DC
 0A5
 032
 000
@@ -1581,7 +1585,9 @@
 000
 000
 05A
-1BC
+0BC
+05F
+1D7
 0A5
 033
 000
@@ -2109,7 +2115,9 @@
 000
 000
 004
-177
+077
+0B7
+102
 0A5
 038
 001
@@ -2637,7 +2645,9 @@
 0FF
 0FF
 0FC
-12E
+02E
+0F3
+13F
 0A5
 019
 001
@@ -3165,7 +3175,9 @@
 0FF
 0FF
 0E0
-19D
+09D
+079
+14D
 0A5
 01A
 001
@@ -3693,7 +3705,9 @@
 0FF
 0FF
 0F2
-16D
+06D
+042
+1D4
 0A5
 017
 001
@@ -4221,5 +4235,7 @@
 000
 000
 002
-104
+004
+0E2
+179
 FFF
diff --git a/tests/cases/tag_error/frames.hex b/tests/cases/tag_error/frames.hex
index 7b4aa93..ec770af 100644
--- a/tests/cases/tag_error/frames.hex
+++ b/tests/cases/tag_error/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 044
-151
+051
+048
+16F
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 0FF
 0FF
 08D
-152
+052
+001
+10A
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 000
 003
 0A8
-15C
+05C
+006
+1BA
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FF
 0BD
-10E
+00E
+075
+1B7
 0A5
 028
 001
@@ -2637,7 +2645,9 @@
 000
 000
 0AD
-10B
+00B
+0C0
+1BE
 0A5
 009
 001
@@ -3165,7 +3175,9 @@
 0FF
 0FD
 052
-16B
+06B
+094
+1F1
 0A5
 006
 001
@@ -3693,7 +3705,9 @@
 000
 001
 012
-1D0
+0D0
+0A9
+10A
 0A5
 007
 001
@@ -4221,5 +4235,7 @@
 0FF
 0FF
 0DC
-124
+024
+0AE
+1A7
 FFF
diff --git a/tests/cases/tracking/frames.hex b/tests/cases/tracking/frames.hex
index 99054dd..91c6c5a 100644
--- a/tests/cases/tracking/frames.hex
+++ b/tests/cases/tracking/frames.hex
@@ -525,7 +525,9 @@
 0FF
 0EA
 0AC
-192
+092
+0C2
+15C
 0A5
 011
 000
@@ -1053,7 +1055,9 @@
 000
 011
 03C
-113
+013
+04D
+149
 0A5
 012
 000
@@ -1581,7 +1585,9 @@
 000
 000
 06A
-116
+016
+037
+162
 0A5
 013
 000
@@ -2109,7 +2115,9 @@
 000
 013
 014
-180
+080
+096
+16F
 0A5
 014
 001
@@ -2637,7 +2645,9 @@
 000
 000
 0BA
-137
+037
+00A
+141
 0A5
 015
 001
@@ -3165,7 +3175,9 @@
 000
 001
 044
-101
+001
+0DA
+1B9
 0A5
 01A
 001
@@ -3693,7 +3705,9 @@
 0FF
 0FE
 0E7
-1DA
+0DA
+09A
+18C
 0A5
 03B
 001
@@ -4221,5 +4235,7 @@
 000
 000
 021
-134
+034
+09A
+199
 FFF
diff --git a/tests/cases/workload/frames.hex b/tests/cases/workload/frames.hex
index 4d0d505..2ea03d3 100644
--- a/tests/cases/workload/frames.hex
+++ b/tests/cases/workload/frames.hex
@@ -525,7 +525,9 @@
 000
 000
 02E
-116
+016
+076
+1D0
 0A5
 001
 000
@@ -1053,7 +1055,9 @@
 0FF
 0FF
 0E8
-16B
+06B
+021
+177
 0A5
 002
 000
@@ -1581,7 +1585,9 @@
 000
 000
 03D
-1E2
+0E2
+0DA
+106
 0A5
 003
 000
@@ -2109,7 +2115,9 @@
 0FF
 0FE
 0B1
-1C2
+0C2
+06F
+18F
 0A5
 028
 001
@@ -2637,7 +2645,9 @@
 0FF
 0FF
 099
-1BE
+0BE
+0BA
+11D
 0A5
 005
 001
@@ -3165,7 +3175,9 @@
 000
 000
 009
-138
+038
+078
+1E4
 0A5
 00A
 001
@@ -3693,7 +3705,9 @@
 0FF
 0FF
 0DB
-1FF
+0FF
+0F6
+102
 0A5
 007
 001
@@ -4221,5 +4235,7 @@
 000
 000
 00E
-1AA
+0AA
+051
+19B
 FFF
diff --git a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
index f25c904..534543b 100644
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -15,7 +15,7 @@ module xcheck_tb;
   localparam logic [6:0]  ADDR_ID      = 7'h00;
   localparam logic [6:0]  ADDR_COMMAND = 7'h02;
   localparam logic [6:0]  ADDR_STATUS  = 7'h03;
-  localparam logic [15:0] CHIP_ID      = 16'h9D01;
+  localparam logic [15:0] CHIP_ID      = 16'h9D02;
   localparam logic [15:0] CMD_PING     = 16'h0001;
 
   // Chip ports
