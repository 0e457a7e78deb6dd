--- a/tests/unit/ctrl/link_tb.sv
+++ b/tests/unit/ctrl/link_tb.sv
@@ -74,6 +74,7 @@
   logic        fifo_wr_empty;
   logic [13:0] line_num;
   logic        line_far;
+  logic        line_toggle;
   logic [15:0] drop_line_gray;
   logic [15:0] drop_pix_gray;
 
@@ -93,6 +94,7 @@
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (line_num),
     .line_far       (line_far),
+    .line_toggle    (line_toggle),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
@@ -134,43 +136,44 @@
   logic        line_strobe;
 
   gmel_pair u_pair (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .fifo_count    (fifo_count),
-    .fifo_data     (fifo_data),
-    .fifo_pop      (fifo_pop),
-    .fifo_flush    (fifo_flush),
-    .lnk_line_num  (line_num),
-    .lnk_line_far  (line_far),
-    .ctrl_run      (ctrl_run),
-    .bist_busy     (bist_busy),
-    .restart_req   (restart_req),
-    .reg_shift     (reg_shift),
-    .reg_learn     (reg_learn),
-    .core_ready    (core_ready),
-    .idle          (core_idle),
-    .link_idle     (link_idle),
-    .line_current  (line_current),
-    .line_strobe   (line_strobe),
-    .pair_valid    (pair_valid),
-    .pair_phase    (pair_phase),
-    .pair_col      (pair_col),
-    .pair_pad      (pair_pad),
-    .raw_dark      (raw_dark),
-    .raw_scat      (raw_scat),
-    .pair_line     (pair_line),
-    .pair_far      (pair_far),
-    .pair_restart  (pair_restart),
-    .pair_learned  (pair_learned),
-    .pair_shift    (pair_shift),
-    .pair_dither   (pair_dither)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .fifo_count      (fifo_count),
+    .fifo_data       (fifo_data),
+    .fifo_pop        (fifo_pop),
+    .fifo_flush      (fifo_flush),
+    .lnk_line_num    (line_num),
+    .lnk_line_far    (line_far),
+    .lnk_line_toggle (line_toggle),
+    .ctrl_run        (ctrl_run),
+    .bist_busy       (bist_busy),
+    .restart_req     (restart_req),
+    .reg_shift       (reg_shift),
+    .reg_learn       (reg_learn),
+    .core_ready      (core_ready),
+    .idle            (core_idle),
+    .link_idle       (link_idle),
+    .line_current    (line_current),
+    .line_strobe     (line_strobe),
+    .pair_valid      (pair_valid),
+    .pair_phase      (pair_phase),
+    .pair_col        (pair_col),
+    .pair_pad        (pair_pad),
+    .raw_dark        (raw_dark),
+    .raw_scat        (raw_scat),
+    .pair_line       (pair_line),
+    .pair_far        (pair_far),
+    .pair_restart    (pair_restart),
+    .pair_learned    (pair_learned),
+    .pair_shift      (pair_shift),
+    .pair_dither     (pair_dither)
   );
 
   // --------------------------------------------------------------------------
   // Sent lines
   // --------------------------------------------------------------------------
 
-  typedef enum int {ANY, ACCEPT, DROP} outcome_t;
+  typedef enum int {ANY, ACCEPT, DROP, LOST} outcome_t;
 
   int       sent;
   int       sent_length [int];
@@ -216,6 +219,40 @@
     #1 signal = 1'b0;
   endtask
 
+  // A link reset and a one-pixel line that the receiver takes on the edge
+  // after which the reset reaches it, or one edge earlier, so that its
+  // entry is written as the reset falls. The request is seen two link edges
+  // before that, when the synchronizer's output first differs from the
+  // pulse generator's copy.
+  task automatic send_lost(input bit early);
+    int   line;
+    logic toggle;
+    line = sent;
+    sent_length[line] = 1;
+    sent_expect[line] = LOST;
+    sent_cut_ok[line] = 1'b0;
+    sent++;
+    toggle = line_toggle;
+    core_pulse(link_rst_req);
+    wait (u_clk_rst.link_req_sync != u_clk_rst.link_req_seen);
+    if (!early) @(posedge lnk_clk_pad);
+    #1;
+    lnk_lval = 1'b1;
+    lnk_dark = dark_of(line, 0);
+    lnk_scat = scat_of(line, 0);
+    @(posedge lnk_clk_pad);
+    #1;
+    lnk_lval = 1'b0;
+    lnk_dark = '0;
+    lnk_scat = '0;
+    @(posedge lnk_clk_pad);
+    #1;
+    if (line_toggle == toggle) begin
+      $error("link_tb: line %0d was not taken before the link reset", line);
+      errors++;
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Column stream monitor
   // --------------------------------------------------------------------------
@@ -272,7 +309,9 @@
           $error("link_tb: line %0d restarted before its end at column %0d", core_line, next_col);
           errors++;
         end
-        core_line = pair_line;
+        // Lines are known by their place in the sent order, the latest one
+        // sent with the line's 14-bit number
+        core_line = sent - 1 - (sent - 1 - int'(pair_line)) % 16384;
         next_col  = 0;
         real_cols = 0;
         in_pad    = 1'b0;
@@ -307,7 +346,7 @@
           $error("link_tb: line %0d column %0d, expected %0d", core_line, pair_col, next_col);
           errors++;
         end
-        if (pair_line != core_line) begin
+        if (pair_line != 14'(core_line)) begin
           $error("link_tb: line tag changed inside line %0d", core_line);
           errors++;
         end
@@ -499,6 +538,37 @@
       send_line(1024, 1, ACCEPT);
     end
 
+    // Lines taken by the receiver and lost to a link reset count as line
+    // starts that no line took. After 62 drops the next line lies 64 starts
+    // on, or 65 with one more drop in the reset; after 63 the lost line
+    // lies 64 on; after 64 it is far itself.
+    for (int drops = 62; drops <= 64; drops++) begin
+      for (int behind = 0; behind <= int'(drops == 62); behind++) begin
+        for (int early = 0; early <= 1; early++) begin
+          ctrl_run = 1'b0;
+          repeat (20) @(posedge lnk_clk_pad);
+          repeat (drops) send_line(1, 1, DROP);
+          ctrl_run = 1'b1;
+          repeat (20) @(posedge lnk_clk_pad);
+          send_lost(early[0]);
+          repeat (behind) send_line(1, 1, DROP);
+          repeat (60) @(posedge lnk_clk_pad);
+          send_line(1024, 1, ACCEPT);
+        end
+      end
+    end
+
+    // After 16,386 drops the lost line's number lies three on from the last
+    // line begun, so its own far flag must carry the distance
+    ctrl_run = 1'b0;
+    repeat (20) @(posedge lnk_clk_pad);
+    repeat (16386) send_line(1, 1, DROP);
+    ctrl_run = 1'b1;
+    repeat (20) @(posedge lnk_clk_pad);
+    send_lost(1'b0);
+    repeat (60) @(posedge lnk_clk_pad);
+    send_line(1024, 1, ACCEPT);
+
     // Random lengths and gaps
     for (int i = 0; i < 40; i++) begin
       send_line($urandom_range(1, 1060), $urandom_range(1, 300), ANY);
@@ -509,7 +579,7 @@
     // Outcome of every sent line
     expected_drops = 0;
     for (int line = 0; line < sent; line++) begin
-      if (!accepted.exists(line)) expected_drops++;
+      if (!accepted.exists(line) && sent_expect[line] != LOST) expected_drops++;
       if (sent_expect[line] == ACCEPT && !accepted.exists(line)) begin
         $error("link_tb: line %0d (%0d pixels) dropped, expected accepted", line, sent_length[line]);
         errors++;
@@ -518,6 +588,10 @@
         $error("link_tb: line %0d (%0d pixels) accepted, expected dropped", line, sent_length[line]);
         errors++;
       end
+      if (sent_expect[line] == LOST && accepted.exists(line)) begin
+        $error("link_tb: line %0d lost to a link reset reached the core", line);
+        errors++;
+      end
     end
 
     // The cut line is padded, the line under the core reset is lost
@@ -541,12 +615,12 @@
       errors++;
     end
 
-    if (far_lines != 1) begin
-      $error("link_tb: %0d far lines, expected 1", far_lines);
+    if (far_lines != 8) begin
+      $error("link_tb: %0d far lines, expected 8", far_lines);
       errors++;
     end
 
-    if (core_pulses != 1 || lnk_pulses != 1) begin
+    if (core_pulses != 1 || lnk_pulses != 10) begin
       $error("link_tb: %0d core and %0d link soft resets seen", core_pulses, lnk_pulses);
       errors++;
     end
--- a/tests/unit/ctrl/ring_tb.sv
+++ b/tests/unit/ctrl/ring_tb.sv
@@ -214,7 +214,7 @@
 
     // Identity and reset values
     for (int d = 0; d < DIES; d++) begin
-      check_reg(d, 8'h00, 16'h6D12);
+      check_reg(d, 8'h00, 16'h6D1A);
       check_reg(d, 8'h04, 16'h0004);
       check_reg(d, 8'h05, 16'h0010);
       check_reg(d, 8'h08, 16'h0001);
--- a/tests/unit/reset/reset_tb.sv
+++ b/tests/unit/reset/reset_tb.sv
@@ -263,6 +263,7 @@
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (),
     .line_far       (),
+    .line_toggle    (),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
