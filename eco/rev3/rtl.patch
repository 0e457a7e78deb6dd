--- a/rtl/gmel_core.sv
+++ b/rtl/gmel_core.sv
@@ -79,6 +79,7 @@
   logic        fifo_wr_empty;
   logic [13:0] lnk_line_num;
   logic        lnk_line_far;
+  logic        lnk_line_toggle;
   logic [15:0] drop_line_gray;
   logic [15:0] drop_pix_gray;
   logic        fifo_pop;
@@ -102,6 +103,7 @@
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (lnk_line_num),
     .line_far       (lnk_line_far),
+    .line_toggle    (lnk_line_toggle),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
@@ -244,36 +246,37 @@
   logic [5:0]  pair_dither;
 
   gmel_pair u_pair (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .fifo_count    (fifo_rd_count),
-    .fifo_data     (fifo_rd_data),
-    .fifo_pop      (fifo_pop),
-    .fifo_flush    (fifo_flush),
-    .lnk_line_num  (lnk_line_num),
-    .lnk_line_far  (lnk_line_far),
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
+    .fifo_count      (fifo_rd_count),
+    .fifo_data       (fifo_rd_data),
+    .fifo_pop        (fifo_pop),
+    .fifo_flush      (fifo_flush),
+    .lnk_line_num    (lnk_line_num),
+    .lnk_line_far    (lnk_line_far),
+    .lnk_line_toggle (lnk_line_toggle),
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
 
   // ==========================================================================
--- a/rtl/gmel_link_rx.sv
+++ b/rtl/gmel_link_rx.sv
@@ -23,10 +23,11 @@
   input  logic        fifo_wr_full,
   input  logic        fifo_wr_empty,
 
-  // Accepted line number and its distance flag, held until the next
-  // accepted line start
+  // Accepted line number, its distance flag and a toggle that changes at
+  // each accepted line start, all held until the next accepted line start
   output logic [13:0] line_num,
   output logic        line_far,
+  output logic        line_toggle,
 
   // Drop counters, Gray coded
   output logic [15:0] drop_line_gray,
@@ -185,22 +186,25 @@
 
   // Line numbers wrap at 16,384, so an accepted line also carries whether
   // 64 or more line starts were dropped since the one before it, which
-  // its number alone cannot show.
+  // its number alone cannot show. The toggle tells pair issue, after a
+  // FIFO flush, whether a line was accepted that the core never began.
   logic [13:0] line_count;
   logic [6:0]  skip_count;
 
   always_ff @(posedge lnk_clk or negedge lnk_line_rst_n) begin
     if (!lnk_line_rst_n) begin
-      line_count <= '0;
-      line_num   <= '0;
-      line_far   <= 1'b0;
-      skip_count <= '0;
+      line_count  <= '0;
+      line_num    <= '0;
+      line_far    <= 1'b0;
+      line_toggle <= 1'b0;
+      skip_count  <= '0;
     end else if (line_start) begin
       line_count <= line_count + 14'd1;
       if (accept) begin
-        line_num   <= line_count;
-        line_far   <= skip_count[6];
-        skip_count <= '0;
+        line_num    <= line_count;
+        line_far    <= skip_count[6];
+        line_toggle <= ~line_toggle;
+        skip_count  <= '0;
       end else if (!skip_count[6]) begin
         skip_count <= skip_count + 7'd1;
       end
--- a/rtl/gmel_pair.sv
+++ b/rtl/gmel_pair.sv
@@ -13,6 +13,7 @@
   input  logic        fifo_flush,
   input  logic [13:0] lnk_line_num,
   input  logic        lnk_line_far,
+  input  logic        lnk_line_toggle,
 
   // Registers
   input  logic        ctrl_run,
@@ -63,6 +64,12 @@
 
   assign fifo_cut = fifo_flush && !flush_prev;
 
+  // At the end of a flush the receiver has been reset, and it takes no new
+  // line until it sees link_idle, which rises with this cycle
+  logic flush_end;
+
+  assign flush_end = flush_prev && !fifo_flush;
+
   // --------------------------------------------------------------------------
   // Slot state
   // --------------------------------------------------------------------------
@@ -212,6 +219,45 @@
   end
 
   // --------------------------------------------------------------------------
+  // Lines lost to a flush
+  // --------------------------------------------------------------------------
+
+  // A line that the receiver accepted and the core never began counts as a
+  // dropped line start for the distance flag. The receiver's line tag is
+  // held at the end of a flush, and its toggle differs from that of the
+  // last line begun or lost when a line was accepted since. The next line
+  // begun is far when a lost line was far or lay 64 or more line starts
+  // after the last line begun, which is checked at each lost line so that
+  // the sum cannot wrap, or when it lies itself 65 or more starts after it.
+  logic        tag_known;
+  logic        tag_toggle;
+  logic        lost_any;
+  logic        lost_far;
+  logic        lost_now;
+  logic [13:0] tag_gap;
+
+  assign lost_now = lnk_line_toggle != tag_toggle;
+  assign tag_gap  = lnk_line_num - pair_line;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_known  <= 1'b0;
+      tag_toggle <= 1'b0;
+      lost_any   <= 1'b0;
+      lost_far   <= 1'b0;
+    end else if (issue_start) begin
+      tag_known  <= 1'b1;
+      tag_toggle <= lnk_line_toggle;
+      lost_any   <= 1'b0;
+      lost_far   <= 1'b0;
+    end else if (flush_end && tag_known) begin
+      tag_toggle <= lnk_line_toggle;
+      lost_any   <= lost_any || lost_now;
+      lost_far   <= lost_far || (lost_now && (lnk_line_far || tag_gap >= 14'd64));
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Restart, learning and dither
   // --------------------------------------------------------------------------
 
@@ -263,7 +309,7 @@
         learn_count  <= learn_next;
         line_count   <= line_count + 6'd1;
         pair_line    <= lnk_line_num;
-        pair_far     <= lnk_line_far;
+        pair_far     <= lnk_line_far || lost_far || (lost_any && tag_gap > 14'd64);
         pair_restart <= restart_flag;
         pair_learned <= learn_next >= learn_min;
         pair_shift   <= shift_eff;
--- a/rtl/gmel_regs.sv
+++ b/rtl/gmel_regs.sv
@@ -80,7 +80,7 @@
   localparam logic [7:0] A_CFAR_K1   = 8'h10;
   localparam logic [7:0] A_MIN_RESP1 = 8'h11;
 
-  localparam logic [4:0] REVISION = 5'd2;
+  localparam logic [4:0] REVISION = 5'd3;
 
   localparam logic [1:0] OP_WRITE = 2'd0;
   localparam logic [1:0] OP_READ  = 2'd1;
