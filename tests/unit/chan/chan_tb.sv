// ============================================================================
// chan_tb.sv    Channel smoke test against the reference model
// ============================================================================

module chan_tb;

  parameter int    ORIENTATIONS = 2;
  parameter string VECTORS      = "vec";

  localparam int COLUMNS  = 1024;
  localparam int MAX_LINE = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic        in_valid = 1'b0;
  logic        phase = 1'b0;
  logic [9:0]  in_col = '0;
  logic        in_pad = 1'b0;
  logic [11:0] in_raw = '0;
  logic [13:0] in_line = '0;
  logic        in_restart = 1'b0;
  logic        in_learned = 1'b0;
  logic [2:0]  in_shift = 3'd4;
  logic [5:0]  in_dither = '0;
  logic        tab_req = 1'b0;
  logic [1:0]  tab_op = '0;
  logic [9:0]  tab_col = '0;
  logic [15:0] tab_wdata = '0;
  logic        tab_busy;
  logic        tab_rvalid;
  logic [15:0] tab_rdata;
  logic        out_valid;
  logic [9:0]  out_col;
  logic [13:0] out_line;
  logic        out_present;
  logic        out_hit;
  logic [10:0] out_resp;
  logic [2:0]  out_orient;
  logic [63:0] bist_dout [4];

  gmel_chan #(
    .ORIENTATIONS (ORIENTATIONS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_phase        (phase),
    .in_col          (in_col),
    .in_pad          (in_pad),
    .in_raw          (in_raw),
    .in_line         (in_line),
    .in_restart      (in_restart),
    .in_learned      (in_learned),
    .in_shift        (in_shift),
    .in_dither       (in_dither),
    .cfg_cfar_k      (8'd72),
    .cfg_min_resp    (11'd40),
    .tab_req         (tab_req),
    .tab_op          (tab_op),
    .tab_col         (tab_col),
    .tab_wdata       (tab_wdata),
    .tab_busy        (tab_busy),
    .tab_rvalid      (tab_rvalid),
    .tab_rdata       (tab_rdata),
    .out_valid       (out_valid),
    .out_col         (out_col),
    .out_line        (out_line),
    .out_present     (out_present),
    .out_hit         (out_hit),
    .out_resp        (out_resp),
    .out_orient      (out_orient),
    .bist_gain       ('0),
    .bist_stats      ('0),
    .bist_even       ('0),
    .bist_odd        ('0),
    .bist_dout_gain  (bist_dout[0]),
    .bist_dout_stats (bist_dout[1]),
    .bist_dout_even  (bist_dout[2]),
    .bist_dout_odd   (bist_dout[3])
  );

  // Free-running pair-slot phase
  always @(posedge clk)
    phase <= ~phase;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0] counts       [2];
  logic [15:0] gains        [COLUMNS];
  logic [27:0] line_info    [MAX_LINE];
  logic [15:0] pixels       [MAX_LINE * COLUMNS];
  logic [15:0] expect_lines [MAX_LINE];
  logic [15:0] expect_cols  [MAX_LINE * COLUMNS];
  int          lines;
  int          centres;
  int          errors = 0;
  int          read_latency = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("chan_tb: ERROR at %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Gain table access
  // ==========================================================================

  task automatic table_command(input logic [1:0] op, input int col, input logic [15:0] data);
    @(negedge clk);
    while (tab_busy)
      @(negedge clk);
    tab_req   = 1'b1;
    tab_op    = op;
    tab_col   = 10'(col);
    tab_wdata = data;
    @(negedge clk);
    tab_req   = 1'b0;
  endtask

  task automatic table_check(input int col, input logic [15:0] expected);
    int wait_cycles;
    table_command(2'd1, col, '0);
    wait_cycles = 0;
    while (!tab_rvalid && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles + 1 > read_latency)
      read_latency = wait_cycles + 1;
    if (!tab_rvalid)
      fail($sformatf("no table read return for column %0d", col));
    else if (wait_cycles + 1 > 11)
      fail($sformatf("table read of column %0d took %0d cycles", col, wait_cycles + 1));
    else if (tab_rdata !== expected)
      fail($sformatf("table column %0d reads %h, expected %h", col, tab_rdata, expected));
  endtask

  // ==========================================================================
  // Column stream
  // ==========================================================================

  // A pair starts on an even phase cycle; bubbles of whole pair slots fall
  // between pairs and longer gaps between lines.
  task automatic send_line(input int index);
    logic [27:0] info;
    info = line_info[index];
    for (int x = 0; x < COLUMNS; x += 2) begin
      @(negedge clk);
      while (phase != 1'b0)
        @(negedge clk);
      if ($urandom_range(0, 7) == 0) begin
        in_valid = 1'b0;
        repeat (2 * $urandom_range(1, 3))
          @(negedge clk);
      end
      for (int half = 0; half < 2; half++) begin
        in_valid   = 1'b1;
        in_col     = 10'(x + half);
        in_pad     = pixels[index * COLUMNS + x + half][12];
        in_raw     = pixels[index * COLUMNS + x + half][11:0];
        in_line    = info[13:0];
        in_dither  = info[19:14];
        in_shift   = info[22:20];
        in_learned = info[23];
        in_restart = info[24];
        if (half == 0)
          @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_col   = $urandom;
    in_raw   = $urandom;
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  int centre_index = 0;
  int next_col = 0;
  int compared = 0;
  int compared_hits = 0;
  int nonzero_resp = 0;
  int phantom = 0;

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (!out_present) begin
        phantom++;
        if (centre_index != 0 || next_col != 0)
          fail("column without a present line after the first present line");
        if (out_hit || out_resp != 0)
          fail($sformatf("column %0d of a line not present has a response", out_col));
      end else if (centre_index >= centres) begin
        fail($sformatf("line %0d beyond the expected lines", out_line));
      end else begin
        logic [15:0] expected;
        expected = expect_cols[centre_index * COLUMNS + next_col];
        if (out_line != expect_lines[centre_index][13:0])
          fail($sformatf("line %0d, expected %0d", out_line, expect_lines[centre_index][13:0]));
        if (out_col != 10'(next_col))
          fail($sformatf("column %0d, expected %0d", out_col, next_col));
        if ({out_hit, out_orient, out_resp} != expected[14:0])
          fail($sformatf("line %0d column %0d: hit %0d orient %0d resp %0d, expected hit %0d orient %0d resp %0d",
                         out_line, out_col, out_hit, out_orient, out_resp,
                         expected[14], expected[13:11], expected[10:0]));
        compared++;
        if (expected[14])
          compared_hits++;
        if (expected[10:0] != 0)
          nonzero_resp++;
        next_col++;
        if (next_col == COLUMNS) begin
          next_col = 0;
          centre_index++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $readmemh({VECTORS, "/counts.hex"}, counts);
    $readmemh({VECTORS, "/gain.hex"}, gains);
    $readmemh({VECTORS, "/lines.hex"}, line_info);
    $readmemh({VECTORS, "/pixels.hex"}, pixels);
    $readmemh({VECTORS, "/expect_lines.hex"}, expect_lines);
    $readmemh({VECTORS, "/expect_cols.hex"}, expect_cols);
    lines   = int'(counts[0]);
    centres = int'(counts[1]);

    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (5)
      @(negedge clk);

    // Fill, then one write per column with a check of some columns
    table_command(2'd2, 0, 16'hA5C3);
    if (!tab_busy)
      fail("fill does not show busy");
    table_check(17, 16'hA5C3);
    table_check(1023, 16'hA5C3);
    for (int x = 0; x < COLUMNS; x++)
      table_command(2'd0, x, gains[x]);
    for (int n = 0; n < 32; n++) begin
      int x;
      x = $urandom_range(0, COLUMNS - 1);
      table_check(x, gains[x]);
    end

    // Lines, with table reads from a second process in free cycles
    fork
      begin
        for (int l = 0; l < lines; l++) begin
          send_line(l);
          repeat ($urandom_range(0, 3) * 5)
            @(negedge clk);
        end
      end
      begin
        repeat (20) begin
          int x;
          repeat ($urandom_range(500, 1500))
            @(negedge clk);
          x = $urandom_range(0, COLUMNS - 1);
          table_check(x, gains[x]);
        end
      end
    join
    repeat (200)
      @(negedge clk);

    // The last centre line waits for columns of a line that never comes
    $display("chan_tb: ORIENTATIONS %0d, %0d lines sent, %0d columns compared over %0d centre lines, %0d hits, %0d non-zero responses, %0d columns of lines not present",
             ORIENTATIONS, lines, compared, centre_index, compared_hits, nonzero_resp, phantom);
    $display("chan_tb: longest table read %0d cycles", read_latency);
    if (centre_index < centres - 1)
      fail($sformatf("only %0d of %0d centre lines completed", centre_index, centres - 1));
    if (compared_hits == 0 || nonzero_resp == 0)
      fail("no hit or response was compared");
    if (errors != 0)
      $fatal(1, "chan_tb: FAIL, %0d errors", errors);
    $display("chan_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "chan_tb: time-out");
  end

endmodule
