--- a/rtl/gmel_cfar.sv
+++ b/rtl/gmel_cfar.sv
@@ -9,7 +9,7 @@
   input  logic        in_valid,
   input  logic [9:0]  in_col,
   input  logic        in_pad,
-  input  logic [13:0] in_line,
+  input  logic [14:0] in_line,
   input  logic        in_present,
   input  logic        in_qualified,
   input  logic [10:0] in_resp,
@@ -20,7 +20,7 @@
 
   output logic        out_valid,
   output logic [9:0]  out_col,
-  output logic [13:0] out_line,
+  output logic [14:0] out_line,
   output logic        out_present,
   output logic        out_hit,
   output logic [10:0] out_resp,
@@ -52,10 +52,10 @@
   logic        shifted;
 
   // Line tags of the entering line and of the one before it
-  logic [13:0] line_now;
+  logic [14:0] line_now;
   logic        present_now;
   logic        qualified_now;
-  logic [13:0] line_before;
+  logic [14:0] line_before;
   logic        present_before;
   logic        qualified_before;
 
@@ -136,7 +136,7 @@
   logic [2:0]  orient_1;
   logic        pad_1;
   logic [9:0]  col_1;
-  logic [13:0] line_1;
+  logic [14:0] line_1;
   logic        present_1;
   logic        qualified_1;
 
@@ -186,7 +186,7 @@
   logic [10:0] resp_2;
   logic [2:0]  orient_2;
   logic [9:0]  col_2;
-  logic [13:0] line_2;
+  logic [14:0] line_2;
   logic        present_2;
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/gmel_chan.sv
+++ b/rtl/gmel_chan.sv
@@ -13,7 +13,7 @@
   input  logic [9:0]          in_col,
   input  logic                in_pad,
   input  logic [11:0]         in_raw,
-  input  logic [13:0]         in_line,
+  input  logic [14:0]         in_line,
   input  logic                in_restart,
   input  logic                in_learned,
   input  logic [2:0]          in_shift,
@@ -32,7 +32,7 @@
 
   output logic                out_valid,
   output logic [9:0]          out_col,
-  output logic [13:0]         out_line,
+  output logic [14:0]         out_line,
   output logic                out_present,
   output logic                out_hit,
   output logic [10:0]         out_resp,
@@ -54,7 +54,7 @@
 
   // Held from column 0 until the next line starts, at least 1,024 cycles,
   // which covers the window's use of it.
-  logic [13:0] line_number;
+  logic [14:0] line_number;
   logic        line_learned;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -202,7 +202,7 @@
   logic                 win_valid;
   logic [9:0]           win_col;
   logic                 win_pad;
-  logic [13:0]          win_line;
+  logic [14:0]          win_line;
   logic                 win_present;
   logic                 win_qualified;
   logic [6:0][6:0][9:0] win_pix;
@@ -268,7 +268,7 @@
   // Matched filters
   // ==========================================================================
 
-  localparam int FILT_TAG_W = 26;
+  localparam int FILT_TAG_W = 27;
 
   logic                  filt_valid;
   logic [10:0]           filt_resp;
@@ -301,9 +301,9 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .in_valid     (filt_valid),
-    .in_col       (filt_tag[25:16]),
-    .in_pad       (filt_tag[15]),
-    .in_line      (filt_tag[14:1]),
+    .in_col       (filt_tag[26:17]),
+    .in_pad       (filt_tag[16]),
+    .in_line      (filt_tag[15:1]),
     .in_present   (filt_tag[0]),
     .in_qualified (filt_qualified),
     .in_resp      (filt_resp),
--- a/rtl/gmel_clk_rst.sv
+++ b/rtl/gmel_clk_rst.sv
@@ -31,9 +31,8 @@
   // Ring domain reset
   output logic ring_rst_n,
 
-  // Link FIFO side resets
-  output logic fifo_wr_rst_n,
-  output logic fifo_rd_rst_n
+  // Link receiver reset, link domain
+  output logic fifo_wr_rst_n
 );
 
   localparam int SOFT_CYCLES = 8;
@@ -241,32 +240,31 @@
   );
 
   // --------------------------------------------------------------------------
-  // Link FIFO resets
+  // Link receiver reset
   // --------------------------------------------------------------------------
 
-  // Either reset asserts both sides at once. The AND of two reset nets can
-  // only glitch towards release, which the two synchronizer stages absorb.
-  logic fifo_any_rst_n;
+  // The core reset clears only this capture register, whose output is
+  // synchronized to lnk_clk, so the receiver is reset on a lnk_clk edge and
+  // a core reset pulse of any length is seen at any link clock rate.
+  logic fifo_core_seen;
 
-  assign fifo_any_rst_n = core_rst_n & lnk_rst_n;
+  always_ff @(posedge lnk_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      fifo_core_seen <= 1'b0;
+    end else begin
+      fifo_core_seen <= 1'b1;
+    end
+  end
 
   logic fifo_wr_sync;
-  logic fifo_rd_sync;
 
   gmel_sync #(.RESET_VALUE(1'b0)) u_fifo_wr_rst_sync (
     .clk   (lnk_clk),
-    .rst_n (fifo_any_rst_n),
-    .d     (1'b1),
+    .rst_n (lnk_rst_n),
+    .d     (fifo_core_seen),
     .q     (fifo_wr_sync)
   );
 
-  gmel_sync #(.RESET_VALUE(1'b0)) u_fifo_rd_rst_sync (
-    .clk   (clk),
-    .rst_n (fifo_any_rst_n),
-    .d     (1'b1),
-    .q     (fifo_rd_sync)
-  );
-
   gmel_clk_mux u_fifo_wr_rst_mux (
     .a0  (fifo_wr_sync),
     .a1  (rst_n),
@@ -274,13 +272,6 @@
     .y   (fifo_wr_rst_n)
   );
 
-  gmel_clk_mux u_fifo_rd_rst_mux (
-    .a0  (fifo_rd_sync),
-    .a1  (rst_n),
-    .sel (test_mode),
-    .y   (fifo_rd_rst_n)
-  );
-
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
--- a/rtl/gmel_coinc.sv
+++ b/rtl/gmel_coinc.sv
@@ -15,7 +15,7 @@
   // Column stream of both channels, in lockstep
   input  logic                     in_valid,
   input  logic [9:0]               in_col,
-  input  logic [13:0]              in_line,
+  input  logic [14:0]              in_line,
   input  logic                     in_present,
   input  logic [1:0]               in_hit,
   input  logic [1:0][10:0]         in_resp,
@@ -45,8 +45,10 @@
   // ==========================================================================
 
   // The settings are taken with column 0, and the distance to the last
-  // line is measured there. The history is checked and updated a cycle
-  // later, while column 0 passes the first delay stage.
+  // line is measured there. Line numbers wrap at 16,384, so the line tag's
+  // top bit, set after 64 or more dropped line starts, marks a far line
+  // that the numbers alone cannot show. The history is checked and updated
+  // a cycle later, while column 0 passes the first delay stage.
   logic        start;
   logic        start_q;
   logic [5:0]  slot_delayed;
@@ -63,7 +65,7 @@
 
   assign start        = in_valid && in_present && in_col == 10'd0;
   assign slot_delayed = in_line[5:0] - cfg_delay - 6'd1;
-  assign gap          = in_line - last_line;
+  assign gap          = in_line[13:0] - last_line;
   assign lead_now     = start ? cfg_lead : line_lead;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -81,9 +83,9 @@
       if (start) begin
         line_lead   <= cfg_lead;
         line_delay  <= cfg_delay;
-        line_number <= in_line;
+        line_number <= in_line[13:0];
         line_slot   <= slot_delayed;
-        line_far    <= gap == 14'd0 || gap > 14'd64;
+        line_far    <= in_line[14] || gap == 14'd0 || gap > 14'd64;
         line_reach  <= {8'd0, cfg_delay} + 14'd1 >= gap;
         line_skip   <= gap > 14'd1;
       end
@@ -195,7 +197,7 @@
     entry.present      = in_present;
     entry.ok           = 1'b0;
     entry.col          = in_col;
-    entry.line         = in_line;
+    entry.line         = in_line[13:0];
     entry.lead_hit     = in_hit[lead_now];
     entry.trail_hit    = in_hit[!lead_now];
     entry.lead_resp    = in_resp[lead_now];
--- a/rtl/gmel_core.sv
+++ b/rtl/gmel_core.sv
@@ -42,7 +42,6 @@
   logic lnk_line_rst_n;
   logic ring_rst_n;
   logic fifo_wr_rst_n;
-  logic fifo_rd_rst_n;
   logic core_rst_req;
   logic link_rst_req;
   logic rpt_boundary;
@@ -64,8 +63,7 @@
     .lnk_rst_n      (lnk_rst_n),
     .lnk_line_rst_n (lnk_line_rst_n),
     .ring_rst_n     (ring_rst_n),
-    .fifo_wr_rst_n  (fifo_wr_rst_n),
-    .fifo_rd_rst_n  (fifo_rd_rst_n)
+    .fifo_wr_rst_n  (fifo_wr_rst_n)
   );
 
   // ==========================================================================
@@ -74,16 +72,19 @@
 
   logic        core_ready;
   logic        core_idle;
+  logic        link_idle;
   logic        fifo_wr_en;
   logic [24:0] fifo_wr_data;
   logic        fifo_wr_full;
   logic        fifo_wr_empty;
   logic [13:0] lnk_line_num;
+  logic        lnk_line_far;
   logic [15:0] drop_line_gray;
   logic [15:0] drop_pix_gray;
   logic        fifo_pop;
   logic [24:0] fifo_rd_data;
   logic [4:0]  fifo_rd_count;
+  logic        fifo_flush;
 
   gmel_link_rx u_link_rx (
     .lnk_clk        (lnk_clk_domain),
@@ -94,28 +95,32 @@
     .lnk_dark       (lnk_dark),
     .lnk_scat       (lnk_scat),
     .core_ready     (core_ready),
-    .core_idle      (core_idle),
+    .core_idle      (link_idle),
     .fifo_wr_en     (fifo_wr_en),
     .fifo_wr_data   (fifo_wr_data),
     .fifo_wr_full   (fifo_wr_full),
     .fifo_wr_empty  (fifo_wr_empty),
     .line_num       (lnk_line_num),
+    .line_far       (lnk_line_far),
     .drop_line_gray (drop_line_gray),
     .drop_pix_gray  (drop_pix_gray)
   );
 
   gmel_link_fifo u_link_fifo (
-    .wr_clk   (lnk_clk_domain),
-    .wr_rst_n (fifo_wr_rst_n),
-    .wr_en    (fifo_wr_en),
-    .wr_data  (fifo_wr_data),
-    .wr_full  (fifo_wr_full),
-    .wr_empty (fifo_wr_empty),
-    .rd_clk   (clk),
-    .rd_rst_n (fifo_rd_rst_n),
-    .rd_pop   (fifo_pop),
-    .rd_data  (fifo_rd_data),
-    .rd_count (fifo_rd_count)
+    .wr_clk        (lnk_clk_domain),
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
+    .wr_side_rst_n (fifo_wr_rst_n),
+    .rd_flush      (fifo_flush)
   );
 
   // ==========================================================================
@@ -232,6 +237,7 @@
   logic [11:0] raw_dark;
   logic [11:0] raw_scat;
   logic [13:0] pair_line;
+  logic        pair_far;
   logic        pair_restart;
   logic        pair_learned;
   logic [2:0]  pair_shift;
@@ -243,8 +249,9 @@
     .fifo_count    (fifo_rd_count),
     .fifo_data     (fifo_rd_data),
     .fifo_pop      (fifo_pop),
-    .fifo_rd_rst_n (fifo_rd_rst_n),
+    .fifo_flush    (fifo_flush),
     .lnk_line_num  (lnk_line_num),
+    .lnk_line_far  (lnk_line_far),
     .ctrl_run      (ctrl_run),
     .bist_busy     (bist_busy),
     .restart_req   (restart_req),
@@ -252,6 +259,7 @@
     .reg_learn     (reg_learn),
     .core_ready    (core_ready),
     .idle          (core_idle),
+    .link_idle     (link_idle),
     .line_current  (line_current),
     .line_strobe   (line_strobe),
     .pair_valid    (pair_valid),
@@ -261,6 +269,7 @@
     .raw_dark      (raw_dark),
     .raw_scat      (raw_scat),
     .pair_line     (pair_line),
+    .pair_far      (pair_far),
     .pair_restart  (pair_restart),
     .pair_learned  (pair_learned),
     .pair_shift    (pair_shift),
@@ -273,7 +282,7 @@
 
   logic [1:0]                chan_valid;
   logic [1:0][9:0]           chan_col;
-  logic [1:0][13:0]          chan_line;
+  logic [1:0][14:0]          chan_line;
   logic [1:0]                chan_present;
   logic [1:0]                chan_hit;
   logic [1:0][10:0]          chan_resp;
@@ -320,7 +329,7 @@
     .in_col          (pair_col),
     .in_pad          (pair_pad),
     .in_raw          ({raw_scat, raw_dark}),
-    .in_line         (pair_line),
+    .in_line         ({pair_far, pair_line}),
     .in_restart      (pair_restart),
     .in_learned      (pair_learned),
     .in_shift        (pair_shift),
--- a/rtl/gmel_link_fifo.sv
+++ b/rtl/gmel_link_fifo.sv
@@ -16,7 +16,12 @@
   input  logic        rd_rst_n,
   input  logic        rd_pop,
   output logic [24:0] rd_data,
-  output logic [4:0]  rd_count
+  output logic [4:0]  rd_count,
+
+  // Flush, core domain
+  input  logic        flush_rst_n,
+  input  logic        wr_side_rst_n,
+  output logic        rd_flush
 );
 
   localparam int DEPTH = 16;
@@ -101,24 +106,67 @@
   end
 
   logic [PTR_W-1:0] rd_bin_next;
+  logic [4:0]       stored;
   logic             rd_take;
 
-  assign rd_take     = rd_pop && rd_count != '0;
+  assign rd_take     = (rd_pop || rd_flush) && stored != '0;
   assign rd_bin_next = rd_bin + PTR_W'(rd_take);
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
-      rd_bin   <= '0;
-      rd_gray  <= '0;
-      rd_count <= '0;
+      rd_bin  <= '0;
+      rd_gray <= '0;
+      stored  <= '0;
     end else begin
-      rd_bin   <= rd_bin_next;
-      rd_gray  <= to_gray(rd_bin_next);
-      rd_count <= from_gray(wr_gray_sync) - rd_bin_next;
+      rd_bin  <= rd_bin_next;
+      rd_gray <= to_gray(rd_bin_next);
+      stored  <= from_gray(wr_gray_sync) - rd_bin_next;
     end
   end
 
-  assign rd_data = mem[rd_bin[PTR_W-2:0]];
+  assign rd_data  = mem[rd_bin[PTR_W-2:0]];
+  assign rd_count = rd_flush ? 5'd0 : stored;
+
+  // --------------------------------------------------------------------------
+  // Flush
+  // --------------------------------------------------------------------------
+
+  // Soft resets leave the pointers alone, so that each pointer crossing
+  // stays a Gray code, and empty the FIFO instead. The read side discards
+  // one entry a cycle from a core reset or from the first sight of the
+  // write side in reset, until the write side is seen released and
+  // nothing is left. The write side writes nothing from its reset until it
+  // sees the core idle, which it cannot while the flush lasts.
+  logic wr_side_up;
+
+  gmel_sync #(.RESET_VALUE(1'b0)) u_wr_side_sync (
+    .clk   (rd_clk),
+    .rst_n (rd_rst_n),
+    .d     (wr_side_rst_n),
+    .q     (wr_side_up)
+  );
+
+  logic flush_n;
+  logic flush_seen;
+
+  always_ff @(posedge rd_clk or negedge flush_rst_n) begin
+    if (!flush_rst_n) begin
+      flush_n    <= 1'b0;
+      flush_seen <= 1'b0;
+    end else if (flush_n) begin
+      if (!wr_side_up) begin
+        flush_n    <= 1'b0;
+        flush_seen <= 1'b1;
+      end
+    end else if (!flush_seen) begin
+      flush_seen <= !wr_side_up;
+    end else if (wr_side_up && stored == '0) begin
+      flush_n    <= 1'b1;
+      flush_seen <= 1'b0;
+    end
+  end
+
+  assign rd_flush = !flush_n;
 
   // --------------------------------------------------------------------------
   // Checks
@@ -130,4 +178,7 @@
   assert property (@(posedge rd_clk) $isunknown(rd_rst_n && rd_pop && rd_count == '0) || !(rd_rst_n && rd_pop && rd_count == '0))
     else $error("gmel_link_fifo: pop while empty");
 
+  assert property (@(posedge wr_clk) $isunknown(wr_en && rd_flush && flush_seen) || !(wr_en && rd_flush && flush_seen))
+    else $error("gmel_link_fifo: write after the flush saw the write side reset");
+
 endmodule
--- a/rtl/gmel_link_rx.sv
+++ b/rtl/gmel_link_rx.sv
@@ -23,8 +23,10 @@
   input  logic        fifo_wr_full,
   input  logic        fifo_wr_empty,
 
-  // Accepted line number, held until the next accepted line start
+  // Accepted line number and its distance flag, held until the next
+  // accepted line start
   output logic [13:0] line_num,
+  output logic        line_far,
 
   // Drop counters, Gray coded
   output logic [15:0] drop_line_gray,
@@ -181,16 +183,26 @@
   // Line numbering
   // --------------------------------------------------------------------------
 
+  // Line numbers wrap at 16,384, so an accepted line also carries whether
+  // 64 or more line starts were dropped since the one before it, which
+  // its number alone cannot show.
   logic [13:0] line_count;
+  logic [6:0]  skip_count;
 
   always_ff @(posedge lnk_clk or negedge lnk_line_rst_n) begin
     if (!lnk_line_rst_n) begin
       line_count <= '0;
       line_num   <= '0;
+      line_far   <= 1'b0;
+      skip_count <= '0;
     end else if (line_start) begin
       line_count <= line_count + 14'd1;
       if (accept) begin
-        line_num <= line_count;
+        line_num   <= line_count;
+        line_far   <= skip_count[6];
+        skip_count <= '0;
+      end else if (!skip_count[6]) begin
+        skip_count <= skip_count + 7'd1;
       end
     end
   end
--- a/rtl/gmel_pair.sv
+++ b/rtl/gmel_pair.sv
@@ -10,8 +10,9 @@
   input  logic [4:0]  fifo_count,
   input  logic [24:0] fifo_data,
   output logic        fifo_pop,
-  input  logic        fifo_rd_rst_n,
+  input  logic        fifo_flush,
   input  logic [13:0] lnk_line_num,
+  input  logic        lnk_line_far,
 
   // Registers
   input  logic        ctrl_run,
@@ -23,6 +24,7 @@
   // State
   output logic        core_ready,
   output logic        idle,
+  output logic        link_idle,
   output logic [13:0] line_current,
   output logic        line_strobe,
 
@@ -34,6 +36,7 @@
   output logic [11:0] raw_dark,
   output logic [11:0] raw_scat,
   output logic [13:0] pair_line,
+  output logic        pair_far,
   output logic        pair_restart,
   output logic        pair_learned,
   output logic [2:0]  pair_shift,
@@ -44,31 +47,21 @@
   localparam logic [9:0] LEARN_MAX = 10'd1023;
 
   // --------------------------------------------------------------------------
-  // FIFO reset seen in the core domain
+  // FIFO flush
   // --------------------------------------------------------------------------
 
-  // The FIFO read side is reset asynchronously by a link reset, which this
-  // unit does not share, so its reset is sampled through a synchronizer.
-  logic fifo_up;
-  logic fifo_up_prev;
+  logic flush_prev;
   logic fifo_cut;
 
-  gmel_sync #(.RESET_VALUE(1'b0)) u_fifo_rst_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (fifo_rd_rst_n),
-    .q     (fifo_up)
-  );
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fifo_up_prev <= 1'b0;
+      flush_prev <= 1'b1;
     end else begin
-      fifo_up_prev <= fifo_up;
+      flush_prev <= fifo_flush;
     end
   end
 
-  assign fifo_cut = fifo_up_prev && !fifo_up;
+  assign fifo_cut = fifo_flush && !flush_prev;
 
   // --------------------------------------------------------------------------
   // Slot state
@@ -139,7 +132,7 @@
           padding_next = 1'b1;
         end
       end else if (second != SECOND_NONE) begin
-        // Planned padding, or an entry lost to a FIFO reset
+        // Planned padding, or an entry lost to a FIFO flush
         issue     = 1'b1;
         issue_pad = 1'b1;
         col_next  = col + 10'd1;
@@ -151,7 +144,7 @@
         end
       end
     end else if (active && cut_pending_next) begin
-      // A line cut by a FIFO reset is padded from the next pair slot
+      // A line cut by a FIFO flush is padded from the next pair slot
       issue        = 1'b1;
       issue_pad    = 1'b1;
       padding_next = 1'b1;
@@ -181,6 +174,7 @@
       col         <= '0;
       second      <= SECOND_NONE;
       idle        <= 1'b1;
+      link_idle   <= 1'b0;
     end else begin
       phase       <= ~phase;
       active      <= active_next;
@@ -189,6 +183,9 @@
       col         <= col_next;
       second      <= second_next;
       idle        <= !active_next;
+
+      // The receiver takes no new line while the FIFO flushes
+      link_idle   <= !active_next && !fifo_flush;
     end
   end
 
@@ -251,6 +248,7 @@
       learn_count  <= '0;
       line_count   <= '0;
       pair_line    <= '0;
+      pair_far     <= 1'b0;
       pair_restart <= 1'b0;
       pair_learned <= 1'b0;
       pair_shift   <= 3'd1;
@@ -265,6 +263,7 @@
         learn_count  <= learn_next;
         line_count   <= line_count + 6'd1;
         pair_line    <= lnk_line_num;
+        pair_far     <= lnk_line_far;
         pair_restart <= restart_flag;
         pair_learned <= learn_next >= learn_min;
         pair_shift   <= shift_eff;
--- a/rtl/gmel_regs.sv
+++ b/rtl/gmel_regs.sv
@@ -80,7 +80,7 @@
   localparam logic [7:0] A_CFAR_K1   = 8'h10;
   localparam logic [7:0] A_MIN_RESP1 = 8'h11;
 
-  localparam logic [4:0] REVISION = 5'd1;
+  localparam logic [4:0] REVISION = 5'd2;
 
   localparam logic [1:0] OP_WRITE = 2'd0;
   localparam logic [1:0] OP_READ  = 2'd1;
--- a/rtl/gmel_window.sv
+++ b/rtl/gmel_window.sv
@@ -12,7 +12,7 @@
   input  logic signed [9:0]         in_w,
 
   // line record of the entering line, held from its first column
-  input  logic [13:0]               line_number,
+  input  logic [14:0]               line_number,
   input  logic                      line_learned,
 
   output logic                      even_men,
@@ -32,7 +32,7 @@
   output logic                      out_valid,
   output logic [9:0]                out_col,
   output logic                      out_pad,
-  output logic [13:0]               out_line,
+  output logic [14:0]               out_line,
   output logic                      out_present,
   output logic                      out_qualified,
   output logic [6:0][6:0][9:0]      out_pix
@@ -156,12 +156,12 @@
 
   // Row 6 is the entering line and row 3 the centre line. The rows shift
   // when a line's first column enters.
-  logic [13:0] row_line    [7];
+  logic [14:0] row_line    [7];
   logic [6:0]  row_present;
   logic [6:0]  row_learned;
   logic        line_enter;
   logic        qualified;
-  logic [13:0] prev_line;
+  logic [14:0] prev_line;
   logic        prev_present;
   logic        prev_qualified;
 
