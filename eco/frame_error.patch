diff --git a/model/iqc_model.py b/model/iqc_model.py
index a45a988..8921680 100644
--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -26,7 +26,7 @@ LANES = 4
 TONES = 64
 
 ID_CODE = 0x4951
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 CTRL_RESET = 0x41
 CTRL_MASK = 0xF3
 
@@ -230,6 +230,7 @@ class Block:
         self.tone_count = 0
         self.cal_count = 0
         self.overflow = 0
+        self.frame_error = 0
         self.locked = False
         self.beat_index = 0
         self.matched = False
@@ -293,7 +294,7 @@ class Block:
 
     def status(self):
         return (int(self.locked) | (int(self.matched) << 1)
-                | (self.overflow << 2))
+                | (self.overflow << 2) | (self.frame_error << 4))
 
     def read(self, address):
         if address == ADDR_ID:
@@ -325,6 +326,8 @@ class Block:
         elif address == ADDR_STATUS:
             if data & 4:
                 self.overflow = 0
+            if data & 0x10:
+                self.frame_error = 0
         elif address == ADDR_TONE_COUNT:
             self.tone_count = min(data & 0x7F, TONES)
         elif address == ADDR_MBIST_CTRL:
@@ -352,6 +355,9 @@ class Block:
         """Returns the output beat (frame start, data), or None if dropped."""
         if not valid:
             return None
+        wrap = self.beat_index == BEATS - 1
+        if self.locked and bool(frame_start) != wrap:
+            self.frame_error = 1
         if frame_start:
             self.locked = True
             self.beat_index = 0
diff --git a/model/test_iqc_model.py b/model/test_iqc_model.py
index 0c7deb8..7789bf0 100644
--- a/model/test_iqc_model.py
+++ b/model/test_iqc_model.py
@@ -119,7 +119,9 @@ class Registers(unittest.TestCase):
 
     def test_reset_values(self):
         block = m.Block(width=12)
-        self.assertEqual(block.read(m.ADDR_ID), 0x4951010C)
+        self.assertEqual(block.read(m.ADDR_ID), 0x4951020C)
+        self.assertEqual(m.Block(width=14).read(m.ADDR_ID), 0x4951020E)
+        self.assertEqual(block.read(m.ADDR_STATUS), 0)
         self.assertEqual(block.read(m.ADDR_CTRL), 0x41)
         self.assertEqual(block.read(0x7FF), 0)
 
@@ -181,5 +183,88 @@ class Matching(unittest.TestCase):
         self.assertEqual(block.cal_count, 0)
 
 
+class FrameErrors(unittest.TestCase):
+
+    def frame(self, block, beats=512, first=0):
+        for index in range(first, first + beats):
+            block.beat(1, index == 0, 0)
+
+    def error(self, block):
+        return (block.read(m.ADDR_STATUS) >> 4) & 1
+
+    def test_full_frames(self):
+        block = m.Block()
+        for _ in range(3):
+            self.frame(block)
+        self.assertEqual(block.read(m.ADDR_STATUS), 0x01)
+
+    def test_beats_before_first_start(self):
+        block = m.Block()
+        self.frame(block, 600, first=1)
+        self.frame(block)
+        self.assertEqual(self.error(block), 0)
+
+    def test_short_frame(self):
+        block = m.Block()
+        self.frame(block, 511)
+        self.assertEqual(self.error(block), 0)
+        self.frame(block)
+        self.assertEqual(block.read(m.ADDR_STATUS), 0x11)
+
+    def test_long_frame(self):
+        # flagged at beat 512, before any further frame start
+        block = m.Block()
+        self.frame(block)
+        self.assertEqual(self.error(block), 0)
+        block.beat(1, 0, 0)
+        self.assertEqual(self.error(block), 1)
+
+    def test_missed_frame_start(self):
+        block = m.Block()
+        self.frame(block)
+        self.frame(block, first=1)
+        self.assertEqual(self.error(block), 1)
+        block.write(m.ADDR_STATUS, 0x10)
+        self.frame(block)
+        self.assertEqual(self.error(block), 0)
+
+    def test_start_without_valid(self):
+        block = m.Block()
+        self.frame(block, 100)
+        block.beat(0, 1, 0)
+        self.frame(block, 412, first=100)
+        self.frame(block)
+        self.assertEqual(self.error(block), 0)
+
+    def test_write_one_clears(self):
+        block = m.Block()
+        self.frame(block, 3)
+        self.frame(block)
+        block.write(m.ADDR_STATUS, 0xFFFFFFEF)
+        self.assertEqual(self.error(block), 1)
+        block.write(m.ADDR_STATUS, 0x10)
+        self.assertEqual(self.error(block), 0)
+
+    def test_reset_clears(self):
+        block = m.Block()
+        self.frame(block, 3)
+        self.frame(block)
+        block.reset()
+        self.assertEqual(block.read(m.ADDR_STATUS), 0)
+        self.frame(block, 1)
+        self.assertEqual(self.error(block), 0)
+
+    def test_mbist_keeps_bit_and_unlocks(self):
+        block = m.Block()
+        self.frame(block, 3)
+        self.frame(block)
+        block.run_mbist([])
+        self.assertEqual(block.read(m.ADDR_STATUS), 0x10)
+        block.write(m.ADDR_STATUS, 0x10)
+        self.frame(block, 40, first=1)
+        self.frame(block)
+        self.assertEqual(self.error(block), 0)
+
+
 if __name__ == '__main__':
     unittest.main()
diff --git a/rtl/iqc_distributor.sv b/rtl/iqc_distributor.sv
index e52ba4c..5025b21 100644
--- a/rtl/iqc_distributor.sv
+++ b/rtl/iqc_distributor.sv
@@ -16,6 +16,7 @@ module iqc_distributor
   input  logic                        stop,
   input  logic                        unlock,
   output logic                        locked,
+  output logic                        frame_slip,
 
   output logic                        beat_valid,
   output logic                        beat_zero,
@@ -64,6 +65,10 @@ module iqc_distributor
     beat_data <= in_data;
   end
 
+  // Frame slip, for STATUS.frame_error from release 1.5 (specification section Frame errors). A
+  // forwarded beat while locked whose frame start disagrees with the index wrapping to 0.
+  assign frame_slip = forward && locked && (in_frame_start ^ (beat_index == '1));
+
   // Distributor registers (edge 2)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/iqc_pkg.sv b/rtl/iqc_pkg.sv
index 63b0ebb..d58561f 100644
--- a/rtl/iqc_pkg.sv
+++ b/rtl/iqc_pkg.sv
@@ -30,9 +30,9 @@ package iqc_pkg;
   parameter logic [11:0] ADDR_TBL_INDEX = 12'h009;
   parameter logic [11:0] ADDR_TBL_DATA = 12'h00A;
 
-  // Identification
+  // Identification, version 2 from release 1.5 (specification section Frame errors)
   parameter logic [15:0] ID_CODE = 16'h4951;
-  parameter logic [7:0] ID_VERSION = 8'h01;
+  parameter logic [7:0] ID_VERSION = 8'h02;
 
   // Table window selects of the 64x64 macros
   parameter logic [3:0] SELECT_REFERENCE = 4'd3;
diff --git a/rtl/iqc_registers.sv b/rtl/iqc_registers.sv
index 4255253..0aaa3c1 100644
--- a/rtl/iqc_registers.sv
+++ b/rtl/iqc_registers.sv
@@ -36,6 +36,7 @@ module iqc_registers
   output logic [6:0]  tone_count,
 
   input  logic        locked,
+  input  logic        frame_slip,
   input  logic        cal_active,
   input  logic        overflow_event,
   input  logic        update_done,
@@ -223,13 +224,18 @@ module iqc_registers
   // Status and update count
   logic overflow;
   logic overflow_clear;
+  logic frame_error;
+  logic frame_error_clear;
   logic [15:0] cal_count;
 
   assign overflow_clear = register_write && command_address == ADDR_STATUS && command_data[2];
+  // frame_error from release 1.5 (specification section Frame errors)
+  assign frame_error_clear = register_write && command_address == ADDR_STATUS && command_data[4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overflow <= 1'b0;
+      frame_error <= 1'b0;
       cal_count <= '0;
     end else begin
       if (overflow_event) begin
@@ -237,6 +243,11 @@ module iqc_registers
       end else if (overflow_clear) begin
         overflow <= 1'b0;
       end
+      if (frame_slip) begin
+        frame_error <= 1'b1;
+      end else if (frame_error_clear) begin
+        frame_error <= 1'b0;
+      end
       if (update_done) begin
         cal_count <= cal_count + 16'd1;
       end
@@ -292,7 +303,7 @@ module iqc_registers
     case (command_address)
       ADDR_ID:           register_value = {ID_CODE, ID_VERSION, 8'(IMAGE_COEF_WIDTH)};
       ADDR_CTRL:         register_value = {24'd0, mu_shift, 2'b00, cal_enable, bypass};
-      ADDR_STATUS:       register_value = {28'd0, mbist_busy, overflow, cal_active, locked};
+      ADDR_STATUS:       register_value = {27'd0, frame_error, mbist_busy, overflow, cal_active, locked};
       ADDR_TONE_COUNT:   register_value = {25'd0, tone_count};
       ADDR_CAL_COUNT:    register_value = {16'd0, cal_count};
       ADDR_MBIST_STATUS: register_value = {14'd0, mbist_busy, mbist_done, 1'b0, mbist_fail};
diff --git a/rtl/maribo_iqc.sv b/rtl/maribo_iqc.sv
index ce5b631..d8ca590 100644
--- a/rtl/maribo_iqc.sv
+++ b/rtl/maribo_iqc.sv
@@ -131,6 +131,7 @@ module maribo_iqc
   logic [3:0] mu_shift;
   logic [6:0] tone_count;
   logic locked;
+  logic frame_slip;
   logic cal_active;
   logic overflow;
   logic update_done;
@@ -175,6 +176,7 @@ module maribo_iqc
     .mu_shift       (mu_shift),
     .tone_count     (tone_count),
     .locked         (locked),
+    .frame_slip     (frame_slip),
     .cal_active     (cal_active),
     .overflow_event (overflow),
     .update_done    (update_done),
@@ -225,6 +227,7 @@ module maribo_iqc
     .stop           (mbist_busy),
     .unlock         (mbist_start),
     .locked         (locked),
+    .frame_slip     (frame_slip),
     .beat_valid     (beat_valid),
     .beat_zero      (beat_zero),
     .beat_index     (beat_index),
diff --git a/tb/maribo_iqc_tb.sv b/tb/maribo_iqc_tb.sv
index 71efdb3..d6d0891 100644
--- a/tb/maribo_iqc_tb.sv
+++ b/tb/maribo_iqc_tb.sv
@@ -93,6 +93,7 @@ module maribo_iqc_tb;
   // Errors and run control
 
   string test_name = "workload";
+  string vector_folder = "tests/cases";
   int errors = 0;
   longint cycle = 0;
 
@@ -114,6 +115,7 @@ module maribo_iqc_tb;
   int cal_count;
   bit cal_count_known;
   bit overflow;
+  bit frame_error;
   logic [3:0] tbl_select;
   int tbl_index;
   logic [31:0] low_half;
@@ -144,6 +146,7 @@ module maribo_iqc_tb;
     cal_count = 0;
     cal_count_known = 1'b1;
     overflow = 1'b0;
+    frame_error = 1'b0;
     tbl_select = '0;
     tbl_index = 0;
     low_half_known = 1'b0;
@@ -217,12 +220,14 @@ module maribo_iqc_tb;
 
   bit trace = 1'b0;
   bit gap_watch = 1'b0;
+  realtime clk_rise = 0.0;
   int gaps;
   longint gap_length;
   longint last_valid;
 
   always @(posedge clk) begin
     cycle++;
+    clk_rise = $realtime;
     if (trace && (in_valid === 1'b1 || out_valid === 1'b1))
       $display("cycle %0d in %b %b %h out %b %b %h", cycle, in_valid, in_frame_start, in_data,
                out_valid, out_frame_start, out_data);
@@ -314,6 +319,8 @@ module maribo_iqc_tb;
     // The first edges after rst_n rises still see the synchronized reset
     if (release_edges <= 3 || mbist_window)
       return;
+    if (locked && (in_frame_start === 1'b1) != (beat_index == 511))
+      frame_error = 1'b1;
     if (in_frame_start === 1'b1) begin
       locked = 1'b1;
       beat_index = 0;
@@ -502,7 +509,9 @@ module maribo_iqc_tb;
       ADDR_STATUS: begin
         if (write && data[2])
           overflow = 1'b0;
-        result = {28'd0, mbist_window, overflow, matched, locked};
+        if (write && data[4])
+          frame_error = 1'b0;
+        result = {27'd0, frame_error, mbist_window, overflow, matched, locked};
       end
       ADDR_TONE_COUNT: begin
         if (write)
@@ -1036,7 +1045,7 @@ module maribo_iqc_tb;
       send_frames(100, 4);
       idle(8);
       overflow = 1'b1;
-      check_reg(ADDR_STATUS, 32'h7);
+      check_reg(ADDR_STATUS, 32'h17);
       write_reg(ADDR_STATUS, 32'hFFFF_FFFB);
       check_reg(ADDR_STATUS, 32'h7);
       write_reg(ADDR_STATUS, 32'h4);
@@ -1754,6 +1763,8 @@ module maribo_iqc_tb;
       gap_watch = 1'b0;
       locked = 1'b1;
       beat_index = 0;
+      // Frame starts in consecutive beats are slips
+      frame_error = 1'b1;
       $display("MBIST run of %0d cycles from the start write to the first beat taken",
                gap_length + 1);
       if (gaps != 1 || gap_length + 1 != MBIST_RUN_CYCLES)
@@ -1775,7 +1786,7 @@ module maribo_iqc_tb;
 
       // Reset values
       check_reg(ADDR_ID, {ID_CODE, ID_VERSION, 8'(IMAGE_COEF_WIDTH)});
-      check_reg(ADDR_ID, 32'h4951_0100 | IMAGE_COEF_WIDTH);
+      check_reg(ADDR_ID, 32'h4951_020E);
       check_reg(ADDR_CTRL, 32'h41);
       check_reg(ADDR_STATUS, 32'h0);
       check_reg(ADDR_TONE_COUNT, 32'h0);
@@ -1863,7 +1874,7 @@ module maribo_iqc_tb;
         beat(1'b0, 1'b1, frame_beat(0));
       send_frame(200, 50);
       idle(LATENCY + 2);
-      check_reg(ADDR_STATUS, 32'h1);
+      check_reg(ADDR_STATUS, 32'h11);
 
       // Unsorted and duplicate entries, tones at bins 0 and 1024, a skipped entry
       amplitude = 8000;
@@ -1888,7 +1899,7 @@ module maribo_iqc_tb;
       idle(4);
       send_frames(3);
       idle(600);
-      check_reg(ADDR_STATUS, 32'h3);
+      check_reg(ADDR_STATUS, 32'h13);
       check_cal_count();
       if (tone_beats != 3 * 5)
         fail($sformatf("bench: %0d tone beats, expected 15", tone_beats));
@@ -1935,6 +1946,219 @@ module maribo_iqc_tb;
       check_tone_words();
     endtask
 
+    // Frame slips and STATUS.frame_error, with the lanes in bypass so that no table is needed
+
+    // Beats first to first + count - 1 of a frame, the first with a frame start if asked
+    task automatic send_beats(input int first, input int count, input bit frame_start);
+      for (int i = 0; i < count; i++)
+        beat(1'b1, frame_start && i == 0, frame_beat((first + i) % 512));
+    endtask
+
+    // STATUS with locked set, then the frame error cleared
+    task automatic check_frame_error(input bit expected);
+      idle(2);
+      check_reg(ADDR_STATUS, {27'd0, expected, 4'h1});
+      write_reg(ADDR_STATUS, 32'h10);
+    endtask
+
+    // A reg_clk rising edge between 2.5 and 3.0 ns after a clk rising edge. A request raised
+    // from such an edge is executed the same number of clk cycles later every time.
+    task automatic align_request();
+      int waited;
+      waited = 0;
+      do begin
+        @(posedge reg_clk);
+        waited++;
+      end while (($realtime - clk_rise < 2.5 || $realtime - clk_rise > 3.0) && waited < 1000);
+      if (waited >= 1000)
+        fail("bench: no reg_clk edge at the wanted distance from clk");
+    endtask
+
+    // One STATUS access from an aligned edge, a write of the frame error's clear bit or a read,
+    // while the only valid beat is a frame start slip in the given clk cycle after that edge.
+    // Every other cycle carries a frame start without in_valid.
+    task automatic slip_trial(input bit write, input int slip_cycle, output logic [31:0] read_data);
+      logic [31:0] model_data;
+      bit known;
+      bit timed_out;
+      repeat (8) @(posedge reg_clk);
+      align_request();
+      fork
+        transfer(write, ADDR_STATUS, 32'h10, read_data, model_data, known, timed_out);
+        for (int c = 0; c < 24; c++)
+          beat(c == slip_cycle, 1'b1, frame_beat(0));
+      join
+      idle(2);
+    endtask
+
+    task automatic run_frame_slips();
+      logic [31:0] read_data;
+      longint mbist_cycles;
+      bit seen [16];
+      int executed;
+      logic [11:0] others [5] = '{ADDR_ID, ADDR_MBIST_CTRL, 12'h007, 12'h802, 12'h012};
+      tones.delete();
+      amplitude = 8000;
+      start_up();
+      check_reg(ADDR_ID, 32'h4951_020E);
+      check_reg(ADDR_STATUS, 32'h0);
+
+      // The first frame after reset: beats before its start are dropped, wrap included
+      idle(4);
+      send_beats(0, 600, 1'b0);
+      idle(2);
+      check_reg(ADDR_STATUS, 32'h0);
+      send_frame(512);
+      check_frame_error(1'b0);
+
+      // Frames of exactly 512 beats, gapped or not, and frame starts without in_valid
+      send_beats(0, 200, 1'b1);
+      for (int i = 0; i < 8; i++)
+        beat(1'b0, 1'b1, frame_beat(0));
+      send_beats(200, 312, 1'b0);
+      send_frame(512, 70);
+      send_frame(512);
+      check_frame_error(1'b0);
+
+      // Short frames: 511 beats, and a single beat
+      send_frame(511);
+      send_frame(512);
+      check_frame_error(1'b1);
+      send_frame(1);
+      send_frame(512);
+      check_frame_error(1'b1);
+
+      // A long frame is flagged at its beat 512, and the next frame start is a slip too
+      send_frame(513);
+      check_frame_error(1'b1);
+      send_frame(512);
+      check_frame_error(1'b1);
+
+      // A missed frame start, after which the frames line up again
+      send_frame(512);
+      send_beats(0, 512, 1'b0);
+      check_frame_error(1'b1);
+      send_frame(512);
+      check_frame_error(1'b0);
+
+      // Only a write of 1 to bit 4 of STATUS clears it, not one to another address, 0x802 and 0x012
+      // among them
+      send_frame(100);
+      send_frame(512);
+      idle(2);
+      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
+      check_reg(ADDR_STATUS, 32'h11);
+      write_reg(ADDR_STATUS, 32'h0);
+      check_reg(ADDR_STATUS, 32'h11);
+      foreach (others[i])
+        write_reg(others[i], 32'hFFFF_FFFE);
+      write_reg(ADDR_TONE_COUNT, 32'h10);
+      write_reg(ADDR_TBL_INDEX, 32'h10);
+      check_reg(ADDR_STATUS, 32'h11);
+      write_reg(ADDR_TONE_COUNT, 32'h0);
+      write_reg(ADDR_STATUS, 32'h10);
+      check_reg(ADDR_STATUS, 32'h1);
+
+      // A slip in the cycle in which the clearing write executes leaves the bit set. Reads
+      // first find that cycle: a read sees a slip of the cycles before its own, and none later.
+      send_frame(5);
+      idle(2);
+      for (int d = 0; d < 16; d++) begin
+        slip_trial(1'b0, d, read_data);
+        seen[d] = read_data[4];
+        write_reg(ADDR_STATUS, 32'h10);
+      end
+      executed = 0;
+      while (executed < 16 && seen[executed])
+        executed++;
+      for (int d = executed; d < 16; d++)
+        if (seen[d])
+          fail($sformatf("a read saw the slip of cycle %0d but not the one of cycle %0d", d,
+                         executed));
+      if (executed == 0 || executed == 16)
+        fail($sformatf("no read executed between cycles 0 and 15 (%0d)", executed));
+      $display("STATUS access executes in cycle %0d after the aligned reg_clk edge", executed);
+      for (int d = 0; d < 16; d++) begin
+        slip_trial(1'b1, d, read_data);
+        frame_error = d >= executed;
+        check_reg(ADDR_STATUS, {27'd0, d >= executed, 4'h1});
+        write_reg(ADDR_STATUS, 32'h10);
+      end
+
+      // rst_n alone in mid-frame, with beats going on through it and a STATUS read raised in
+      // the first reg_clk cycle after it. The first frame start afterwards is no slip.
+      send_frame(512);
+      send_frame(300);
+      idle(2);
+      check_reg(ADDR_STATUS, 32'h11);
+      fork
+        send_beats(300, 60, 1'b0);
+        begin
+          repeat (10) @(posedge clk);
+          #2.1 next_rst_n = 1'b0;
+          repeat (4) @(posedge clk);
+          @(negedge reg_clk);
+          next_rst_n = 1'b1;
+          check_reg(ADDR_STATUS, 32'h0);
+        end
+      join
+      send_beats(360, 200, 1'b0);
+      idle(2);
+      check_reg(ADDR_STATUS, 32'h0);
+      send_frame(512);
+      check_frame_error(1'b0);
+
+      // reg_rst_n alone in mid-frame, with the bit set and then clear, the first access after it
+      // a read, then the clearing write
+      send_frame(511);
+      send_frame(512);
+      for (int n = 0; n < 3; n++) begin
+        fork
+          begin
+            send_frame(512);
+            idle(2);
+          end
+          begin
+            repeat (100) @(posedge clk);
+            @(negedge reg_clk);
+            #4.0 next_reg_rst_n = 1'b0;
+            repeat (2) @(negedge reg_clk);
+            #2.0 next_reg_rst_n = 1'b1;
+            if (n == 1)
+              write_reg(ADDR_STATUS, 32'h10);
+            else
+              check_reg(ADDR_STATUS, n == 0 ? 32'h11 : 32'h1);
+          end
+        join
+      end
+      check_reg(ADDR_STATUS, 32'h1);
+
+      // An MBIST run leaves a set bit as it is. Beats during the run are dropped, and so are
+      // those after it until the next frame start, which is no slip.
+      send_frame(300);
+      send_frame(40);
+      idle(2);
+      check_reg(ADDR_STATUS, 32'h11);
+      fork
+        mbist_run('0, mbist_cycles);
+        begin
+          wait (mbist_window);
+          send_stream(200);
+          beat(1'b1, 1'b1, frame_beat(0));
+          send_stream(600);
+          idle(1);
+        end
+      join
+      check_reg(ADDR_STATUS, 32'h10);
+      write_reg(ADDR_STATUS, 32'h10);
+      check_reg(ADDR_STATUS, 32'h0);
+      send_stream(30);
+      idle(2);
+      check_reg(ADDR_STATUS, 32'h0);
+      send_frame(512);
+      check_frame_error(1'b0);
+    endtask
+
     // Records of one word closer together than an engine round: frames of a few beats with one
     // tone at beat 4, the second frame's bins zero, so that its update changes nothing. The engine
     // takes the records in order, so the first frame's update must be in the word afterwards.
@@ -1989,19 +2213,19 @@ module maribo_iqc_tb;
     logic [63:0] vector_reference [0:63];
     logic [129:0] vector_beats [0:4095];
     logic [129:0] vector_outputs [0:4095];
-    logic [31:0] vector_settings [0:3];
+    logic [31:0] vector_settings [0:4];
     logic [31:0] vector_tables_final [0:6143];
     logic [63:0] vector_capture [0:127];
 
     task automatic read_vectors(output bit complete);
-      $readmemh("tests/cases/vectors_tables.hex", vector_tables);
-      $readmemh("tests/cases/vectors_reference.hex", vector_reference);
-      $readmemh("tests/cases/vectors_beats.hex", vector_beats);
-      $readmemh("tests/cases/vectors_outputs.hex", vector_outputs);
-      $readmemh("tests/cases/vectors_settings.hex", vector_settings);
-      $readmemh("tests/cases/vectors_tables_final.hex", vector_tables_final);
-      $readmemh("tests/cases/vectors_capture.hex", vector_capture);
-      complete = vector_settings[0] !== 'x && vector_tables[6143] !== 'x
+      $readmemh({vector_folder, "/vectors_tables.hex"}, vector_tables);
+      $readmemh({vector_folder, "/vectors_reference.hex"}, vector_reference);
+      $readmemh({vector_folder, "/vectors_beats.hex"}, vector_beats);
+      $readmemh({vector_folder, "/vectors_outputs.hex"}, vector_outputs);
+      $readmemh({vector_folder, "/vectors_settings.hex"}, vector_settings);
+      $readmemh({vector_folder, "/vectors_tables_final.hex"}, vector_tables_final);
+      $readmemh({vector_folder, "/vectors_capture.hex"}, vector_capture);
+      complete = vector_settings[4] !== 'x && vector_tables[6143] !== 'x
                  && vector_tables_final[6143] !== 'x && vector_capture[127] !== 'x;
       if (!complete)
         fail("vector files missing or short");
@@ -2031,6 +2255,7 @@ module maribo_iqc_tb;
         fail($sformatf("%0d beats of the vector file did not come out", reference_out.size()));
       idle(600);
       check_reg(ADDR_CAL_COUNT, vector_settings[3]);
+      check_reg(ADDR_STATUS, vector_settings[4]);
     endtask
 
     task automatic run_vectors();
@@ -2161,7 +2386,7 @@ module maribo_iqc_tb;
                start_distance, end_distance);
       if (end_distance * 2 > start_distance)
         fail("B did not move toward its null");
-      $readmemh("tests/cases/dither_b.hex", expected_b);
+      $readmemh({vector_folder, "/dither_b.hex"}, expected_b);
       for (int n = 0; n < 8; n++)
         if (lane_table[1][1][n + 1] !== expected_b[n])
           fail($sformatf("B of tone %0d: bench model %h, Python model %h", n,
@@ -2253,6 +2478,7 @@ module maribo_iqc_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     trace = $test$plusargs("trace");
+    void'($value$plusargs("vectors=%s", vector_folder));
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     for (int id = 0; id < 15; id++) begin
@@ -2268,7 +2494,11 @@ module maribo_iqc_tb;
       "resets": bench.run_resets();
       "mbist": bench.run_mbist();
       "mbist_faults": bench.run_mbist_faults();
-      "frame_errors": bench.run_frame_errors();
+      "frame_errors": begin
+        bench.run_frame_errors();
+        bench.run_frame_slips();
+      end
+      "frame_slips": bench.run_frame_slips();
       "vectors": bench.run_vectors();
       "register_load": bench.run_register_load();
       "dither": bench.run_dither();
diff --git a/tests/cases/frame_error_clear_wins.sed b/tests/cases/frame_error_clear_wins.sed
new file mode 100644
index 0000000..26745a9
--- /dev/null
+++ b/tests/cases/frame_error_clear_wins.sed
@@ -0,0 +1,2 @@
+# A clearing write that wins over a slip in the same cycle
+s/^\(        frame_error <= \)1'b1;$/\1!frame_error_clear;/
diff --git a/tests/cases/frame_slip_cut.sed b/tests/cases/frame_slip_cut.sed
new file mode 100644
index 0000000..0fa8beb
--- /dev/null
+++ b/tests/cases/frame_slip_cut.sed
@@ -0,0 +1,2 @@
+# The frame slip term tied low, so that STATUS.frame_error is never set
+s/^\(  assign frame_slip = \).*;$/\11'b0;/
diff --git a/tests/cases/make_vectors.py b/tests/cases/make_vectors.py
index 1a2daec..7772781 100644
--- a/tests/cases/make_vectors.py
+++ b/tests/cases/make_vectors.py
@@ -133,7 +133,8 @@ def vectors(seed=7):
     write_hex('vectors_reference.hex', reference, 16)
     write_hex('vectors_beats.hex', beats, 33)
     write_hex('vectors_outputs.hex', outputs, 33)
-    write_hex('vectors_settings.hex', [ctrl, tone_count, len(schedule), block.cal_count], 8)
+    write_hex('vectors_settings.hex', [ctrl, tone_count, len(schedule), block.cal_count,
+                                       block.read(m.ADDR_STATUS)], 8)
 
     # Tables and capture buffer after the last beat, read back by the register_load run
     final_tables = [block.tables[lane][t][i] for lane in range(4) for t in range(3) for i in range(512)]
diff --git a/tests/cases/vectors_settings.hex b/tests/cases/vectors_settings.hex
index e33b56e..3709e37 100644
--- a/tests/cases/vectors_settings.hex
+++ b/tests/cases/vectors_settings.hex
@@ -3,3 +3,4 @@
 0000001c
 000009bf
 0000005c
+00000013
