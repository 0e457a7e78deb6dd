// ============================================================================
// ring_tb.sv    Four chained ring nodes with their register files
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  localparam int DIES = 4;

  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  always #25.0 ring_clk = ~ring_clk;

  // Core clocks of the dies differ slightly
  logic [DIES-1:0] clk = '0;

  always #4.2555 clk[0] = ~clk[0];
  always #4.2000 clk[1] = ~clk[1];
  always #4.3100 clk[2] = ~clk[2];
  always #4.2700 clk[3] = ~clk[3];

  int tab_latency = 8;

  // --------------------------------------------------------------------------
  // Dies
  // --------------------------------------------------------------------------

  logic [DIES:0] chain_sin;
  logic [DIES:0] chain_din;

  logic [DIES-1:0][5:0] reg_delay;

  for (genvar d = 0; d < DIES; d++) begin : g_die
    logic core_rst_n;
    logic ring_rst_n;

    // Reset synchronizers as in the clock and reset unit
    gmel_sync u_core_rst (.clk(clk[d]), .rst_n(rst_n), .d(1'b1), .q(core_rst_n));
    gmel_sync u_ring_rst (.clk(ring_clk), .rst_n(rst_n), .d(1'b1), .q(ring_rst_n));

    logic        req_toggle;
    logic        req_write;
    logic [7:0]  req_addr;
    logic [15:0] req_wdata;
    logic        ack_toggle;
    logic [15:0] ack_rdata;

    gmel_ring u_ring (
      .ring_clk   (ring_clk),
      .ring_rst_n (ring_rst_n),
      .ring_sin   (chain_sin[d]),
      .ring_din   (chain_din[d]),
      .ring_sout  (chain_sin[d+1]),
      .ring_dout  (chain_din[d+1]),
      .req_toggle (req_toggle),
      .req_write  (req_write),
      .req_addr   (req_addr),
      .req_wdata  (req_wdata),
      .ack_toggle (ack_toggle),
      .ack_rdata  (ack_rdata)
    );

    logic [1:0]       tab_req;
    logic [1:0][1:0]  tab_op;
    logic [1:0][9:0]  tab_col;
    logic [1:0][15:0] tab_wdata;
    logic [1:0]       tab_busy;
    logic [1:0]       tab_rvalid;
    logic [1:0][15:0] tab_rdata;

    gmel_regs #(.ORIENTATIONS(2)) u_regs (
      .clk            (clk[d]),
      .rst_n          (core_rst_n),
      .req_toggle     (req_toggle),
      .req_write      (req_write),
      .req_addr       (req_addr),
      .req_wdata      (req_wdata),
      .ack_toggle     (ack_toggle),
      .ack_rdata      (ack_rdata),
      .ctrl_run       (),
      .ctrl_lead      (),
      .ctrl_single    (),
      .ctrl_marker    (),
      .ctrl_segment   (),
      .reg_delay      (reg_delay[d]),
      .reg_shift      (),
      .reg_learn      (),
      .reg_cfar_k     (),
      .reg_min_resp   (),
      .core_rst_req   (),
      .link_rst_req   (),
      .bist_start     (),
      .restart_req    (),
      .run_rise       (),
      .bist_busy      (1'b0),
      .bist_done      (1'b1),
      .bist_fail      (10'd0),
      .line_current   (14'(d)),
      .line_strobe    (1'b1),
      .drop_line_gray (16'd0),
      .drop_pix_gray  (16'd0),
      .drop_rec       (1'b0),
      .tab_req        (tab_req),
      .tab_op         (tab_op),
      .tab_col        (tab_col),
      .tab_wdata      (tab_wdata),
      .tab_busy       (tab_busy),
      .tab_rvalid     (tab_rvalid),
      .tab_rdata      (tab_rdata)
    );

    // Table stub with a fixed read latency
    logic [15:0] table_words [2][1024];
    int          wait_count [2];

    for (genvar h = 0; h < 2; h++) begin : g_chan
      always @(posedge clk[d]) begin
        tab_rvalid[h] <= 1'b0;
        if (tab_req[h]) begin
          case (tab_op[h])
            2'd0: table_words[h][tab_col[h]] <= tab_wdata[h];
            2'd1: wait_count[h] <= tab_latency;
            default: for (int c = 0; c < 1024; c++) table_words[h][c] <= tab_wdata[h];
          endcase
        end else if (wait_count[h] == 1) begin
          tab_rvalid[h] <= 1'b1;
          tab_rdata[h]  <= table_words[h][tab_col[h]];
          wait_count[h] <= 0;
        end else if (wait_count[h] > 1) begin
          wait_count[h] <= wait_count[h] - 1;
        end
      end
      assign tab_busy[h] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring controller
  // --------------------------------------------------------------------------

  int errors;
  int frames;

  logic [31:0] returned;

  // Sends one frame and collects the frame that leaves the last die
  task automatic frame(input int die, input bit write, input logic [7:0] addr,
                       input logic [15:0] data, output logic [15:0] data_back);
    logic [31:0] bits;
    bits = {2'(die), write, addr, 5'd0, data};
    fork
      begin
        for (int i = 0; i < 32; i++) begin
          @(negedge ring_clk);
          chain_sin[0] = i == 0;
          chain_din[0] = bits[31-i];
        end
        @(negedge ring_clk);
        chain_sin[0] = 1'b0;
        chain_din[0] = 1'b0;
      end
      begin
        // Two cycles a die
        @(negedge ring_clk);
        repeat (2 * DIES) @(posedge ring_clk);
        for (int i = 0; i < 32; i++) begin
          @(posedge ring_clk);
          if ((i == 0) != chain_sin[DIES]) begin
            $error("ring_tb: frame start out of place at bit %0d", i);
            errors++;
          end
          returned[31-i] = chain_din[DIES];
        end
      end
    join
    frames++;
    if (returned[31:30] != 2'(die) || returned[29] != write || returned[28:21] != addr ||
        returned[20:16] != 0) begin
      $error("ring_tb: returned header %h, sent %h", returned[31:16], bits[31:16]);
      errors++;
    end
    if (write && returned[15:0] != data) begin
      $error("ring_tb: write data changed to %h", returned[15:0]);
      errors++;
    end
    data_back = returned[15:0];
  endtask

  task automatic write_reg(input int die, input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    frame(die, 1'b1, addr, data, unused);
  endtask

  task automatic check_reg(input int die, input logic [7:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    frame(die, 1'b0, addr, 16'h0000, value);
    if (value !== expected) begin
      $error("ring_tb: die %0d register %h read %h, expected %h", die, addr, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [15:0] value;
    int order [DIES];

    if ($value$plusargs("tab_latency=%d", tab_latency)) ;
    chain_sin[0] = 1'b0;
    chain_din[0] = 1'b0;
    #120 rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Identity and reset values
    for (int d = 0; d < DIES; d++) begin
      check_reg(d, 8'h00, 16'h6D02);
      check_reg(d, 8'h04, 16'h0004);
      check_reg(d, 8'h05, 16'h0010);
      check_reg(d, 8'h08, 16'h0001);
      check_reg(d, 8'h09, 16'(d));
    end

    // A different DELAY to each die, in the order 0 to 3, then 3 to 0
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < DIES; i++) begin
        order[i] = pass == 0 ? i : DIES - 1 - i;
        write_reg(order[i], 8'h03, 16'(8 * pass + order[i] + 1));
      end
      for (int d = 0; d < DIES; d++) begin
        check_reg(d, 8'h03, 16'(8 * pass + d + 1));
        if (reg_delay[d] != 6'(8 * pass + d + 1)) begin
          $error("ring_tb: die %0d DELAY output %0d", d, reg_delay[d]);
          errors++;
        end
      end
    end

    // Unused bits, unused address, write-only registers read zero
    write_reg(2, 8'h06, 16'hFFFF);
    check_reg(2, 8'h06, 16'h00FF);
    check_reg(1, 8'h06, 16'h0040);
    check_reg(1, 8'h20, 16'h0000);
    check_reg(1, 8'h02, 16'h0000);

    // Table writes advance the column; reads return it
    write_reg(3, 8'h0D, 16'h0400 | 16'd1022);
    write_reg(3, 8'h0E, 16'hA5C3);
    write_reg(3, 8'h0E, 16'h1234);
    write_reg(3, 8'h0E, 16'h0F0F);
    check_reg(3, 8'h0D, 16'h0400 | 16'd1);
    write_reg(3, 8'h0D, 16'h0400 | 16'd1023);
    check_reg(3, 8'h0E, 16'h1234);
    write_reg(3, 8'h0D, 16'h0400 | 16'd0);
    check_reg(3, 8'h0E, 16'h0F0F);
    check_reg(3, 8'h0D, 16'h0400);
    check_reg(0, 8'h0E, 16'h0000);

    // Frames back to back at the minimum spacing of 32 cycles
    for (int d = 0; d < DIES; d++) begin
      write_reg(d, 8'h05, 16'(100 + d));
    end
    for (int d = 0; d < DIES; d++) begin
      check_reg(d, 8'h05, 16'(100 + d));
    end

    repeat (20) @(posedge ring_clk);
    $display("ring_tb: %0d frames, table read latency %0d, errors %0d", frames, tab_latency, errors);
    if (errors != 0) begin
      $error("ring_tb: FAILED");
    end else begin
      $display("ring_tb: PASSED");
    end
    $finish;
  end

endmodule
