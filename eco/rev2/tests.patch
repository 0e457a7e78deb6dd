--- a/tests/unit/ctrl/fifo_tb.sv
+++ b/tests/unit/ctrl/fifo_tb.sv
@@ -18,6 +18,9 @@
   logic        rd_pop;
   logic [24:0] rd_data;
   logic [4:0]  rd_count;
+  logic        flush_rst_n;
+  logic        wr_side_rst_n;
+  logic        rd_flush;
 
   always #5.0   wr_clk = ~wr_clk;
   always #4.2555 rd_clk = ~rd_clk;
@@ -25,6 +28,25 @@
   gmel_sync u_wr_rst (.clk(wr_clk), .rst_n(any_rst_n), .d(1'b1), .q(wr_rst_n));
   gmel_sync u_rd_rst (.clk(rd_clk), .rst_n(any_rst_n), .d(1'b1), .q(rd_rst_n));
 
+  // Soft resets as gmel_clk_rst makes them: the core reset in the read
+  // domain, and the write side's reset, which a link reset asserts and the
+  // core reset reaches through a capture register and a synchronizer
+  logic core_soft_n = 1'b1;
+  logic link_soft_n = 1'b1;
+  logic core_seen;
+  logic wr_side_sync;
+
+  assign flush_rst_n = rd_rst_n && core_soft_n;
+
+  always_ff @(posedge wr_clk or negedge flush_rst_n) begin
+    if (!flush_rst_n) core_seen <= 1'b0;
+    else              core_seen <= 1'b1;
+  end
+
+  gmel_sync u_wr_side (.clk(wr_clk), .rst_n(wr_rst_n && link_soft_n), .d(core_seen), .q(wr_side_sync));
+
+  assign wr_side_rst_n = wr_side_sync;
+
   gmel_link_fifo dut (.*);
 
   // Scoreboard
@@ -32,6 +54,7 @@
   int          written;
   int          read;
   int          errors;
+  int          flushed;
   bit          overflow;
   int          write_percent;
   int          pop_percent;
@@ -40,12 +63,22 @@
     overflow = $test$plusargs("overflow");
   end
 
+  // The writer stands for the link receiver: it writes nothing while its
+  // side is in reset, and after that waits until it sees the flush over
+  logic flush_q1;
+  logic flush_q2;
+
+  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
+    if (!wr_side_rst_n) {flush_q2, flush_q1} <= 2'b11;
+    else                {flush_q2, flush_q1} <= {flush_q1, rd_flush};
+  end
+
   // Writer, driven on the falling edge so that it sees the current full flag
   logic [24:0] next_word;
 
   always @(negedge wr_clk) begin
     wr_en <= 1'b0;
-    if (wr_rst_n && ($urandom_range(99) < write_percent) && (!wr_full || overflow)) begin
+    if (wr_side_rst_n && !flush_q2 && ($urandom_range(99) < write_percent) && (!wr_full || overflow)) begin
       wr_en     <= 1'b1;
       wr_data   <= next_word;
       next_word <= next_word + 25'd1;
@@ -59,9 +92,30 @@
     end
   end
 
-  // Reader
+  // Words written before a soft reset must never be read after it: from
+  // the core reset on, and after the third read edge from the write side's
+  // reset, on which the read side has seen it through its synchronizer
+  logic [24:0] stale_below = '0;
+
+  always @(negedge core_soft_n) stale_below = next_word;
+
+  always @(negedge wr_side_rst_n) begin
+    if (rd_rst_n) begin
+      repeat (3) @(posedge rd_clk);
+      #1 stale_below = next_word;
+    end
+  end
+
+  // Reader. A flush discards every word written before it ends.
   always @(posedge rd_clk) begin
-    if (rd_rst_n && rd_pop) begin
+    if (rd_flush) begin
+      if (rd_pop) begin
+        $error("fifo_tb: pop during a flush");
+        errors++;
+      end
+      flushed += expected.size();
+      expected.delete();
+    end else if (rd_rst_n && rd_pop) begin
       if (expected.size() == 0) begin
         $error("fifo_tb: pop with nothing written");
         errors++;
@@ -70,12 +124,23 @@
           $error("fifo_tb: read %h, expected %h", rd_data, expected[0]);
           errors++;
         end
+        if (rd_data < stale_below) begin
+          $error("fifo_tb: read %h, written before the last soft reset", rd_data);
+          errors++;
+        end
         void'(expected.pop_front());
         read++;
       end
     end
   end
 
+  always @(negedge rd_clk) begin
+    if (rd_rst_n && rd_flush && rd_count != 0) begin
+      $error("fifo_tb: %0d words counted during a flush", rd_count);
+      errors++;
+    end
+  end
+
   always_comb begin
     rd_pop = rd_rst_n && rd_count != 0 && ($urandom_range(99) < pop_percent);
   end
@@ -86,11 +151,35 @@
     repeat (cycles) @(posedge rd_clk);
   endtask
 
-  task automatic reset_both(input real length_ns);
-    any_rst_n = 1'b0;
-    #(length_ns);
-    expected.delete();
-    any_rst_n = 1'b1;
+  task automatic core_reset();
+    @(posedge rd_clk);
+    #1 core_soft_n = 1'b0;
+    repeat (8) @(posedge rd_clk);
+    #1 core_soft_n = 1'b1;
+  endtask
+
+  task automatic link_reset();
+    @(posedge wr_clk);
+    #1 link_soft_n = 1'b0;
+    repeat (8) @(posedge wr_clk);
+    #1 link_soft_n = 1'b1;
+  endtask
+
+  // The flush ends once the write side is seen out of reset and the FIFO
+  // empty, and a word written after that must come through
+  task automatic check_flush(input string what);
+    int reads_before;
+    repeat (40) @(posedge rd_clk);
+    if (rd_flush) begin
+      $error("fifo_tb: flush after a %s still running", what);
+      errors++;
+    end
+    reads_before = read;
+    repeat (200) @(posedge rd_clk);
+    if (read == reads_before) begin
+      $error("fifo_tb: nothing read after the flush of a %s", what);
+      errors++;
+    end
   endtask
 
   initial begin
@@ -106,16 +195,23 @@
     run_phase(4000, 30, 90);
     run_phase(4000, 100, 100);
 
-    // Reset in the middle of traffic, both sides together
+    // Core reset and link reset in the middle of traffic, each flushing
+    // what was written, with the pointers kept
     write_percent = 80;
-    pop_percent   = 50;
+    pop_percent   = 30;
     repeat (37) @(posedge rd_clk);
-    reset_both(60.0);
-    repeat (3) @(posedge wr_clk);
-    if (wr_rst_n && !wr_empty) begin
-      $error("fifo_tb: write side not empty after reset");
-      errors++;
-    end
+    core_reset();
+    check_flush("core reset");
+    run_phase(2000, 70, 60);
+    repeat (29) @(posedge rd_clk);
+    link_reset();
+    check_flush("link reset");
+    run_phase(2000, 70, 60);
+    fork
+      core_reset();
+      link_reset();
+    join
+    check_flush("core and link reset");
     run_phase(4000, 70, 60);
 
     // Drain
@@ -127,8 +223,8 @@
       errors++;
     end
 
-    $display("fifo_tb: written %0d, read %0d, errors %0d", written, read, errors);
-    if (errors != 0 || read < 8000) begin
+    $display("fifo_tb: written %0d, read %0d, flushed %0d, errors %0d", written, read, flushed, errors);
+    if (errors != 0 || read < 8000 || flushed == 0) begin
       $error("fifo_tb: FAILED");
     end else begin
       $display("fifo_tb: PASSED");
--- a/tests/unit/ctrl/link_tb.sv
+++ b/tests/unit/ctrl/link_tb.sv
@@ -43,7 +43,6 @@
   logic lnk_line_rst_n;
   logic ring_rst_n;
   logic fifo_wr_rst_n;
-  logic fifo_rd_rst_n;
 
   gmel_clk_rst u_clk_rst (
     .clk            (clk),
@@ -62,17 +61,19 @@
     .lnk_rst_n      (lnk_rst_n),
     .lnk_line_rst_n (lnk_line_rst_n),
     .ring_rst_n     (ring_rst_n),
-    .fifo_wr_rst_n  (fifo_wr_rst_n),
-    .fifo_rd_rst_n  (fifo_rd_rst_n)
+    .fifo_wr_rst_n  (fifo_wr_rst_n)
   );
 
   logic        core_ready;
   logic        core_idle;
+  logic        link_idle;
+  logic        fifo_flush;
   logic        fifo_wr_en;
   logic [24:0] fifo_wr_data;
   logic        fifo_wr_full;
   logic        fifo_wr_empty;
   logic [13:0] line_num;
+  logic        line_far;
   logic [15:0] drop_line_gray;
   logic [15:0] drop_pix_gray;
 
@@ -85,12 +86,13 @@
     .lnk_dark       (lnk_dark),
     .lnk_scat       (lnk_scat),
     .core_ready     (core_ready),
-    .core_idle      (core_idle),
+    .core_idle      (link_idle),
     .fifo_wr_en     (fifo_wr_en),
     .fifo_wr_data   (fifo_wr_data),
     .fifo_wr_full   (fifo_wr_full),
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (line_num),
+    .line_far       (line_far),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
@@ -100,17 +102,20 @@
   logic [4:0]  fifo_count;
 
   gmel_link_fifo u_link_fifo (
-    .wr_clk   (lnk_clk),
-    .wr_rst_n (fifo_wr_rst_n),
-    .wr_en    (fifo_wr_en),
-    .wr_data  (fifo_wr_data),
-    .wr_full  (fifo_wr_full),
-    .wr_empty (fifo_wr_empty),
-    .rd_clk   (clk),
-    .rd_rst_n (fifo_rd_rst_n),
-    .rd_pop   (fifo_pop),
-    .rd_data  (fifo_data),
-    .rd_count (fifo_count)
+    .wr_clk        (lnk_clk),
+    .wr_rst_n      (lnk_line_rst_n),
+    .wr_en         (fifo_wr_en),
+    .wr_data       (fifo_wr_data),
+    .wr_full       (fifo_wr_full),
+    .wr_empty      (fifo_wr_empty),
+    .rd_clk        (clk),
+    .rd_rst_n      (core_reg_rst_n),
+    .rd_pop        (fifo_pop),
+    .rd_data       (fifo_data),
+    .rd_count      (fifo_count),
+    .flush_rst_n   (core_rst_n),
+    .wr_side_rst_n (fifo_wr_rst_n),
+    .rd_flush      (fifo_flush)
   );
 
   logic        pair_valid;
@@ -120,6 +125,7 @@
   logic [11:0] raw_dark;
   logic [11:0] raw_scat;
   logic [13:0] pair_line;
+  logic        pair_far;
   logic        pair_restart;
   logic        pair_learned;
   logic [2:0]  pair_shift;
@@ -133,8 +139,9 @@
     .fifo_count    (fifo_count),
     .fifo_data     (fifo_data),
     .fifo_pop      (fifo_pop),
-    .fifo_rd_rst_n (fifo_rd_rst_n),
+    .fifo_flush    (fifo_flush),
     .lnk_line_num  (line_num),
+    .lnk_line_far  (line_far),
     .ctrl_run      (ctrl_run),
     .bist_busy     (bist_busy),
     .restart_req   (restart_req),
@@ -142,6 +149,7 @@
     .reg_learn     (reg_learn),
     .core_ready    (core_ready),
     .idle          (core_idle),
+    .link_idle     (link_idle),
     .line_current  (line_current),
     .line_strobe   (line_strobe),
     .pair_valid    (pair_valid),
@@ -151,6 +159,7 @@
     .raw_dark      (raw_dark),
     .raw_scat      (raw_scat),
     .pair_line     (pair_line),
+    .pair_far      (pair_far),
     .pair_restart  (pair_restart),
     .pair_learned  (pair_learned),
     .pair_shift    (pair_shift),
@@ -218,6 +227,8 @@
   int  seen_lines;
   int  extra_pixels;
   int  accepted [int];
+  int  last_start = -1;
+  int  far_lines;
 
   // Reference for the line tags
   bit  model_restart = 1'b1;
@@ -265,6 +276,13 @@
         next_col  = 0;
         real_cols = 0;
         in_pad    = 1'b0;
+        // Far after 64 or more line starts that no line took
+        if (pair_far !== (core_line - last_start - 1 >= 64)) begin
+          $error("link_tb: line %0d far flag %b after line %0d", core_line, pair_far, last_start);
+          errors++;
+        end
+        far_lines += pair_far;
+        last_start = core_line;
         // Tags against the reference
         shift = reg_shift == 0 ? 1 : (reg_shift == 7 ? 6 : reg_shift);
         learned_limit = reg_learn == 0 ? 1 : reg_learn;
@@ -471,6 +489,16 @@
     repeat (20) @(posedge lnk_clk_pad);
     repeat (2) send_line(1024, 1, ACCEPT);
 
+    // 63 dropped line starts before a line, then 64
+    for (int drops = 63; drops <= 64; drops++) begin
+      ctrl_run = 1'b0;
+      repeat (20) @(posedge lnk_clk_pad);
+      repeat (drops) send_line(1, 1, DROP);
+      ctrl_run = 1'b1;
+      repeat (20) @(posedge lnk_clk_pad);
+      send_line(1024, 1, ACCEPT);
+    end
+
     // Random lengths and gaps
     for (int i = 0; i < 40; i++) begin
       send_line($urandom_range(1, 1060), $urandom_range(1, 300), ANY);
@@ -513,14 +541,19 @@
       errors++;
     end
 
+    if (far_lines != 1) begin
+      $error("link_tb: %0d far lines, expected 1", far_lines);
+      errors++;
+    end
+
     if (core_pulses != 1 || lnk_pulses != 1) begin
       $error("link_tb: %0d core and %0d link soft resets seen", core_pulses, lnk_pulses);
       errors++;
     end
 
     $display("link_tb: cut line %0d kept %0d pixels", cut_line, accepted[cut_line]);
-    $display("link_tb: sent %0d lines, %0d through the core, DROP_LINE %0d, DROP_PIX %0d, errors %0d",
-             sent, seen_lines, dropped, gray_to_bin(drop_pix_gray), errors);
+    $display("link_tb: sent %0d lines, %0d through the core, %0d far, DROP_LINE %0d, DROP_PIX %0d, errors %0d",
+             sent, seen_lines, far_lines, dropped, gray_to_bin(drop_pix_gray), errors);
     if (errors != 0) begin
       $error("link_tb: FAILED");
     end else begin
--- a/tests/unit/ctrl/ring_tb.sv
+++ b/tests/unit/ctrl/ring_tb.sv
@@ -214,7 +214,7 @@
 
     // Identity and reset values
     for (int d = 0; d < DIES; d++) begin
-      check_reg(d, 8'h00, 16'h6D02);
+      check_reg(d, 8'h00, 16'h6D12);
       check_reg(d, 8'h04, 16'h0004);
       check_reg(d, 8'h05, 16'h0010);
       check_reg(d, 8'h08, 16'h0001);
--- a/tests/unit/out/coinc_tb.sv
+++ b/tests/unit/out/coinc_tb.sv
@@ -14,7 +14,7 @@
   logic [5:0]                cfg_delay;
   logic                      in_valid;
   logic [9:0]                in_col;
-  logic [13:0]               in_line;
+  logic [14:0]               in_line;
   logic                      in_present;
   logic [1:0]                in_hit;
   logic [1:0][10:0]          in_resp;
@@ -72,13 +72,14 @@
   bit          hit_now[2][1024];
 
   // History of the leading channel by line number, cleared as the
-  // interface specification gives
-  task automatic model_line(int line, bit present, int delay, int lead);
+  // interface specification gives. A far line, 64 or more dropped line
+  // starts after the line before, clears it too.
+  task automatic model_line(int line, bit present, int delay, int lead, bit far);
     int          back;
     bit [1023:0] lead_map;
     bit          found;
     if (present) begin
-      if (rose || delay != last_delay || lead != last_lead) begin
+      if (rose || far || delay != last_delay || lead != last_lead) begin
         history.delete();
       end
       rose       = 0;
@@ -137,8 +138,8 @@
 
   // The delay and lead settings move at random inside the line; the model
   // takes those of column 0.
-  task automatic drive_line(int line, bit present, int delay, int lead);
-    model_line(line, present, delay, lead);
+  task automatic drive_line(int line, bit present, int delay, int lead, bit far = 1'b0);
+    model_line(line, present, delay, lead, far);
     for (int x = 0; x < 1024; x++) begin
       if (x[0] == 1'b0) begin
         while ($urandom_range(99) < bubble_pct) begin
@@ -156,7 +157,7 @@
       end
       in_valid      = 1'b1;
       in_col        = x[9:0];
-      in_line       = line[13:0];
+      in_line       = {far, line[13:0]};
       in_present    = present;
       in_hit[0]     = hit_now[0][x];
       in_hit[1]     = hit_now[1][x];
@@ -239,7 +240,7 @@
     cfg_lead    = 1'b0;
     cfg_delay   = 6'd0;
     in_col      = 10'd0;
-    in_line     = 14'd0;
+    in_line     = 15'd0;
     in_present  = 1'b0;
     in_resp     = '0;
     in_orient   = '0;
@@ -306,6 +307,24 @@
     end
     settle("setting changes and run restarts");
 
+    // A far line whose number follows the line before, as after 16,384
+    // dropped starts, matches nothing, and D lines after it the history
+    // holds it again
+    line = 500;
+    repeat (20) begin
+      random_hits();
+      drive_line(line, 1'b1, 12, 0);
+      line++;
+    end
+    random_hits();
+    drive_line(line, 1'b1, 12, 0, 1'b1);
+    repeat (20) begin
+      line++;
+      random_hits();
+      drive_line(line, 1'b1, 12, 0);
+    end
+    settle("far line");
+
     // Hand case at D = 64 across a word boundary and the line ends: leading
     // hits at columns 1, 63 and 1023 of one line match trailing hits at 0,
     // 62, 63, 64 and 1023 only, 64 lines later, after a line without a valid
--- a/tests/unit/out/rpt_tb.sv
+++ b/tests/unit/out/rpt_tb.sv
@@ -85,8 +85,7 @@
     .lnk_rst_n      (),
     .lnk_line_rst_n (),
     .ring_rst_n     (),
-    .fifo_wr_rst_n  (),
-    .fifo_rd_rst_n  ()
+    .fifo_wr_rst_n  ()
   );
 
   assign rst_n     = mode == 5 ? crg_core_rst_n : tb_rst_n;
--- a/tests/unit/reset/Makefile
+++ b/tests/unit/reset/Makefile
@@ -54,12 +54,12 @@
 endef
 
 # A first frame on the ring domain's release edge and a first line one edge
-# before the fifth after the FIFO's release are both lost, and a FIFO write
-# side left out of the soft resets leaves stale words to count
+# before the receiver takes lines again are both lost, and a flush that does
+# not see the receiver's reset in a link reset starts late
 faults: $(SIM)
 	$(call fault,early_frame,ring,first write after reset)
 	$(call fault,early_line,fifo,first line after reset)
-	$(call fault,fifo_wr_reset,fifo,written since its reset)
+	$(call fault,flush_blind,fifo,fifo_flush_n asserted)
 
 clean:
 	rm -rf $(BUILD)
--- a/tests/unit/reset/reset_tb.sv
+++ b/tests/unit/reset/reset_tb.sv
@@ -130,7 +130,6 @@
   logic lnk_line_rst_n;
   logic ring_rst_n;
   logic fifo_wr_rst_n;
-  logic fifo_rd_rst_n;
 
   gmel_clk_rst u_clk_rst (
     .clk            (clk),
@@ -149,8 +148,7 @@
     .lnk_rst_n      (lnk_rst_n),
     .lnk_line_rst_n (lnk_line_rst_n),
     .ring_rst_n     (ring_rst_n),
-    .fifo_wr_rst_n  (fifo_wr_rst_n),
-    .fifo_rd_rst_n  (fifo_rd_rst_n)
+    .fifo_wr_rst_n  (fifo_wr_rst_n)
   );
 
   // --------------------------------------------------------------------------
@@ -239,7 +237,8 @@
   logic [11:0] lnk_dark = '0;
   logic [11:0] lnk_scat = '0;
   logic        core_ready;
-  logic        core_idle;
+  logic        link_idle;
+  logic        fifo_flush;
   logic        fifo_wr_en;
   logic [24:0] fifo_wr_data;
   logic        fifo_wr_full;
@@ -257,38 +256,43 @@
     .lnk_dark       (lnk_dark),
     .lnk_scat       (lnk_scat),
     .core_ready     (core_ready),
-    .core_idle      (core_idle),
+    .core_idle      (link_idle),
     .fifo_wr_en     (fifo_wr_en),
     .fifo_wr_data   (fifo_wr_data),
     .fifo_wr_full   (fifo_wr_full),
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (),
+    .line_far       (),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
 
-  // +fault=fifo_wr_reset wires the FIFO's write side to the rst_n-only link
-  // reset, so that soft resets clear its read side alone. It exists to show
-  // that the sweep catches a FIFO side left out of a reset.
+  // +fault=flush_blind hides the receiver's reset from the FIFO's read side
+  // while the link domain is in a link reset, so that the flush comes only
+  // after the words of the cut line can have been taken. It exists to show
+  // that the sweep catches words of a cut line left in the FIFO.
   string fault = "";
-  logic  fifo_wr_side_rst_n;
+  logic  flush_wr_side_rst_n;
 
   initial void'($value$plusargs("fault=%s", fault));
 
-  assign fifo_wr_side_rst_n = fault == "fifo_wr_reset" ? lnk_line_rst_n : fifo_wr_rst_n;
+  assign flush_wr_side_rst_n = fault == "flush_blind" ? fifo_wr_rst_n || (lnk_line_rst_n && !lnk_rst_n) : fifo_wr_rst_n;
 
   gmel_link_fifo u_link_fifo (
-    .wr_clk   (lnk_clk),
-    .wr_rst_n (fifo_wr_side_rst_n),
-    .wr_en    (fifo_wr_en),
-    .wr_data  (fifo_wr_data),
-    .wr_full  (fifo_wr_full),
-    .wr_empty (fifo_wr_empty),
-    .rd_clk   (clk),
-    .rd_rst_n (fifo_rd_rst_n),
-    .rd_pop   (fifo_pop),
-    .rd_data  (fifo_rd_data),
-    .rd_count (fifo_rd_count)
+    .wr_clk        (lnk_clk),
+    .wr_rst_n      (lnk_line_rst_n),
+    .wr_en         (fifo_wr_en),
+    .wr_data       (fifo_wr_data),
+    .wr_full       (fifo_wr_full),
+    .wr_empty      (fifo_wr_empty),
+    .rd_clk        (clk),
+    .rd_rst_n      (core_reg_rst_n),
+    .rd_pop        (fifo_pop),
+    .rd_data       (fifo_rd_data),
+    .rd_count      (fifo_rd_count),
+    .flush_rst_n   (core_rst_n),
+    .wr_side_rst_n (flush_wr_side_rst_n),
+    .rd_flush      (fifo_flush)
   );
 
   // ==========================================================================
@@ -296,7 +300,9 @@
   // ==========================================================================
 
   // Ready from the first cycle after the core reset, as pair issue is with
-  // run set, and idle outside a line. A cut line is dropped, not padded.
+  // run set. Its idle flag to the receiver is a register, low in the core
+  // reset, in a line and while the FIFO flushes. A cut line is dropped, not
+  // padded.
   bit   pop_enable     = 1'b1;
   bit   steady         = 1'b0;
   bit   reader_in_line = 1'b0;
@@ -307,8 +313,8 @@
     else             core_ready <= 1'b1;
   end
 
-  assign core_idle = !core_rst_n || idle_q;
-  assign fifo_pop  = fifo_rd_rst_n && fifo_rd_count != 5'd0 && pop_enable;
+  assign link_idle = core_rst_n && idle_q;
+  assign fifo_pop  = core_rst_n && fifo_rd_count != 5'd0 && pop_enable;
 
   // Pops are random in the start state and steady in the swept transfer,
   // so that it spans the same edges at every point
@@ -412,11 +418,19 @@
   int          line_popped    = 0;
   longint      first_write_at = -1;
   logic [24:0] fifo_words [$];
+  int          stale_words    = 0;
 
-  // Words in flight are lost when either side is reset
-  always @(negedge fifo_wr_rst_n or negedge fifo_rd_rst_n) begin
-    fifo_words.delete();
-    reader_in_line = 1'b0;
+  // Words written before a soft reset must never be taken after it: from
+  // the core reset on, and after the third core edge from the receiver's
+  // reset, on which the read side has seen it through its synchronizer.
+  // The flush then discards them.
+  always @(negedge core_rst_n) stale_words = fifo_words.size();
+
+  always @(negedge fifo_wr_rst_n) begin
+    if (core_reg_rst_n === 1'b1) begin
+      repeat (3) @(posedge clk);
+      #1 stale_words = fifo_words.size();
+    end
   end
 
   always @(posedge lnk_clk_pad) begin
@@ -432,25 +446,32 @@
   end
 
   always @(posedge clk) begin
-    if (checking && fifo_rd_rst_n === 1'b1 && fifo_pop) begin
+    if (fifo_flush === 1'b1) begin
+      fifo_words.delete();
+      stale_words    = 0;
+      reader_in_line = 1'b0;
+    end else if (checking && core_reg_rst_n === 1'b1 && fifo_pop) begin
       assert (fifo_words.size() != 0)
-        else fail($sformatf("FIFO word %h taken that was not written since its reset", fifo_rd_data));
+        else fail($sformatf("FIFO word %h taken that was not written since the last flush", fifo_rd_data));
       assert (fifo_words.size() == 0 || fifo_rd_data === fifo_words[0])
         else fail($sformatf("FIFO read %h, written %h", fifo_rd_data, fifo_words[0]));
+      assert (stale_words == 0)
+        else fail($sformatf("FIFO word %h taken that was written before the soft reset", fifo_rd_data));
       if (fifo_words.size() != 0) void'(fifo_words.pop_front());
+      if (stale_words != 0) stale_words--;
       reader_in_line = !fifo_rd_data[24];
       line_popped++;
     end
-    idle_q <= !reader_in_line;
+    idle_q <= !reader_in_line && !fifo_flush;
   end
 
   always @(negedge clk) begin
-    if (checking && fifo_rd_rst_n !== 1'b1) begin
+    if (checking && (core_reg_rst_n !== 1'b1 || fifo_flush !== 1'b0)) begin
       assert (fifo_rd_count === 5'd0)
-        else fail($sformatf("FIFO counts %0d words while its read side is in reset", fifo_rd_count));
+        else fail($sformatf("FIFO counts %0d words while it flushes", fifo_rd_count));
     end else if (checking) begin
       assert (fifo_rd_count <= fifo_words.size())
-        else fail($sformatf("FIFO counts %0d words, %0d written since its reset", fifo_rd_count, fifo_words.size()));
+        else fail($sformatf("FIFO counts %0d words, %0d written since the last flush", fifo_rd_count, fifo_words.size()));
     end
   end
 
@@ -465,10 +486,11 @@
   localparam int N_LNK     = 3;
   localparam int N_RING    = 4;
   localparam int N_FIFO_WR = 5;
-  localparam int N_FIFO_RD = 6;
+  localparam int N_FLUSH   = 6;
 
   string           net_name [NETS] = '{"core_reg_rst_n", "core_rst_n", "lnk_line_rst_n", "lnk_rst_n",
-                                       "ring_rst_n", "fifo_wr_rst_n", "fifo_rd_rst_n"};
+                                       "ring_rst_n", "fifo_wr_rst_n", "fifo_flush_n"};
+  logic            fifo_flush_n;
   logic [NETS-1:0] nets;
   logic [NETS-1:0] nets_prev;
   int              net_falls   [NETS];
@@ -477,7 +499,8 @@
   longint          expect_fall [NETS];
   longint          expect_rise [NETS];
 
-  assign nets = {fifo_rd_rst_n, fifo_wr_rst_n, ring_rst_n, lnk_rst_n, lnk_line_rst_n, core_rst_n, core_reg_rst_n};
+  assign fifo_flush_n = !fifo_flush;
+  assign nets = {fifo_flush_n, fifo_wr_rst_n, ring_rst_n, lnk_rst_n, lnk_line_rst_n, core_rst_n, core_reg_rst_n};
 
   always @(nets) begin
     for (int n = 0; n < NETS; n++) begin
@@ -556,35 +579,52 @@
   endfunction
 
   // Each domain leaves rst_n on the second edge of its own clock after the
-  // pin rises, a soft reset lasts exactly 8 cycles of its clock, and each
-  // FIFO side is released on the second edge of its clock after both
-  // domains are out. A soft reset under rst_n is cleared with it.
+  // pin rises, and a soft reset lasts exactly 8 cycles of its clock. The
+  // receiver's reset follows the link reset at once and the core reset on
+  // the second link edge, through the capture register, and is released
+  // on the second link edge after the link domain is out and the capture
+  // register has seen the core out. The flush starts with the core reset,
+  // or on the third core edge after the receiver's reset, and ends on the
+  // third core edge after the receiver's release. A soft reset under rst_n
+  // is cleared with it.
   function automatic void plan_release(input int set);
     bit     pin;
     longint core_rise;
     longint lnk_rise;
-    longint any_rise;
+    longint seen_rise;
 
     pin = (set & R_PIN) != 0;
     core_rise = pin ? edge_after(CLK, pin_rise, 2) : (plan_core >= 0 ? plan_core + SOFT_CYCLES * period[CLK] : -1);
     lnk_rise  = pin ? edge_after(LNK, pin_rise, 2) : (plan_link >= 0 ? plan_link + SOFT_CYCLES * period[LNK] : -1);
-    any_rise  = core_rise > lnk_rise ? core_rise : lnk_rise;
+    seen_rise = core_rise >= 0 ? edge_after(LNK, core_rise, 1) : -1;
 
     expect_fall[N_CORE_RG] = plan_pin;
     expect_fall[N_CORE]    = earlier(plan_pin, plan_core);
     expect_fall[N_LINE]    = plan_pin;
     expect_fall[N_LNK]     = earlier(plan_pin, plan_link);
     expect_fall[N_RING]    = plan_pin;
-    expect_fall[N_FIFO_WR] = earlier(expect_fall[N_CORE], expect_fall[N_LNK]);
-    expect_fall[N_FIFO_RD] = expect_fall[N_FIFO_WR];
+    expect_fall[N_FIFO_WR] = earlier(expect_fall[N_LNK], expect_fall[N_CORE] >= 0 ? edge_after(LNK, expect_fall[N_CORE], 2) : -1);
+    expect_fall[N_FLUSH]   = earlier(expect_fall[N_CORE],
+                                     expect_fall[N_FIFO_WR] >= 0 ? edge_after(CLK, expect_fall[N_FIFO_WR], 3) : -1);
 
     expect_rise[N_CORE_RG] = pin ? core_rise : -1;
     expect_rise[N_CORE]    = core_rise;
     expect_rise[N_LINE]    = pin ? lnk_rise : -1;
     expect_rise[N_LNK]     = lnk_rise;
     expect_rise[N_RING]    = pin ? edge_after(RING, pin_rise, 2) : -1;
-    expect_rise[N_FIFO_WR] = edge_after(LNK, any_rise, 2);
-    expect_rise[N_FIFO_RD] = edge_after(CLK, any_rise, 2);
+    expect_rise[N_FIFO_WR] = edge_after(LNK, lnk_rise > seen_rise ? lnk_rise : seen_rise, 2);
+    expect_rise[N_FLUSH]   = edge_after(CLK, expect_rise[N_FIFO_WR], 3);
+  endfunction
+
+  // The receiver takes a line once it has seen the FIFO empty for four
+  // cycles after its release and, through a two-stage synchronizer, the
+  // idle flag that rises on the core edge after the flush
+  function automatic longint first_line_edge();
+    longint idle;
+    longint drained;
+    idle    = edge_after(LNK, edge_after(CLK, expect_rise[N_FLUSH], 1), 2);
+    drained = expect_rise[N_FIFO_WR] + 4 * period[LNK];
+    return edge_after(LNK, idle > drained ? idle : drained, 1);
   endfunction
 
   function automatic longint first_fall();
@@ -867,18 +907,17 @@
     watch  = 1'b0;
     steady = 1'b0;
 
-    // A write goes in at the request unless a reset came first
-    if (first_fall() < request) begin
+    // A write goes in at the request unless the receiver's reset came first
+    if (expect_fall[N_FIFO_WR] >= 0 && expect_fall[N_FIFO_WR] < request) begin
       assert (first_write_at < 0) else fail($sformatf("FIFO written at %0d ps from a receiver in reset", first_write_at));
     end else begin
       assert (first_write_at == request)
         else fail($sformatf("first FIFO write at %0d ps, planned at %0d ps", first_write_at, request));
     end
 
-    // First access: the write side waits for the FIFO seen empty for four
-    // cycles and for the core idle, so a line is taken from the fifth edge
-    // after its release. +fault=early_line starts it one edge too soon.
-    slot   = expect_rise[N_FIFO_WR] + (fault == "early_line" ? 4 : 5) * period[LNK];
+    // First access on the edge that first_line_edge gives. +fault=early_line
+    // starts it one edge too soon.
+    slot   = first_line_edge() - (fault == "early_line" ? period[LNK] : 0);
     length = $urandom_range(1, 4);
     send_line(slot, length);
     line_read_out(slot, length, "first line after reset");
