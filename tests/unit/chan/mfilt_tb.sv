// ============================================================================
// mfilt_tb.sv    Kernel tables and matched-filter responses
// ============================================================================

module mfilt_tb;

  parameter int    ORIENTATIONS = 2;
  parameter string KERNEL_FILE  = "kernels.hex";

  import gmel_pkg::*;

  localparam kernel_set_t KERNELS = build_kernels(ORIENTATIONS);
  localparam int          LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                 in_valid = 1'b0;
  logic [6:0][6:0][9:0] in_pix = '0;
  logic                 in_qualified = 1'b0;
  logic [31:0]          in_tag = '0;
  logic                 out_valid;
  logic [10:0]          out_resp;
  logic [2:0]           out_orient;
  logic                 out_qualified;
  logic [31:0]          out_tag;

  gmel_mfilt #(
    .ORIENTATIONS (ORIENTATIONS),
    .TAG_W        (32)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_pix        (in_pix),
    .in_qualified  (in_qualified),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_resp      (out_resp),
    .out_orient    (out_orient),
    .out_qualified (out_qualified),
    .out_tag       (out_tag)
  );

  // Reference kernels from the model, one hex digit a weight
  logic [3:0] reference_digits [MAX_ORIENTATIONS * 49];
  int         reference [MAX_ORIENTATIONS][7][7];
  int         errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("mfilt_tb: ERROR: %s", text);
  endtask

  // Expected response of one window
  typedef struct {
    int resp;
    int orient;
  } expected_t;

  function automatic expected_t respond(input logic [6:0][6:0][9:0] pix, input logic qualified);
    expected_t result;
    int best;
    best = 0;
    result.orient = 0;
    for (int k = 0; k < ORIENTATIONS; k++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < 7; i++)
        for (int j = 0; j < 7; j++)
          sum += reference[k][i][j] * int'(signed'(pix[i][j]));
      if (sum > best) begin
        best = sum;
        result.orient = k;
      end
    end
    result.resp = best >>> 3;
    if (!qualified) begin
      result.resp = 0;
      result.orient = 0;
    end
    return result;
  endfunction

  // Windows in flight, by tag
  expected_t pending [int];
  int        checked = 0;
  int        nonzero = 0;
  int        orient_seen [MAX_ORIENTATIONS];

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (!pending.exists(int'(out_tag))) begin
        fail($sformatf("unexpected tag %0d", out_tag));
      end else begin
        expected_t e;
        e = pending[int'(out_tag)];
        pending.delete(int'(out_tag));
        if (int'(out_resp) != e.resp || int'(out_orient) != e.orient)
          fail($sformatf("window %0d: resp %0d orient %0d, expected resp %0d orient %0d",
                         out_tag, out_resp, out_orient, e.resp, e.orient));
        checked++;
        if (e.resp != 0)
          nonzero++;
        orient_seen[e.orient]++;
      end
    end
  end

  int sent = 0;

  task automatic send(input logic [6:0][6:0][9:0] pix, input logic qualified);
    @(negedge clk);
    in_valid     = 1'b1;
    in_pix       = pix;
    in_qualified = qualified;
    in_tag       = 32'(sent);
    pending[sent] = respond(pix, qualified);
    sent++;
  endtask

  initial begin
    logic [6:0][6:0][9:0] pix;

    // Kernels against the model's tables
    $readmemh(KERNEL_FILE, reference_digits);
    for (int k = 0; k < ORIENTATIONS; k++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < 7; i++) begin
        for (int j = 0; j < 7; j++) begin
          reference[k][i][j] = int'(signed'(reference_digits[k * 49 + i * 7 + j]));
          sum += int'(KERNELS[k][i][j]);
          if (int'(KERNELS[k][i][j]) != reference[k][i][j])
            fail($sformatf("orientation %0d row %0d column %0d: weight %0d, model %0d",
                           k, i, j, KERNELS[k][i][j], reference[k][i][j]));
        end
      end
      if (sum != 0)
        fail($sformatf("orientation %0d sums to %0d", k, sum));
    end

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;

    // Flat patches give no response at any level
    for (int n = 0; n < 64; n++) begin
      logic [9:0] level;
      level = (n == 0) ? 10'h1FF : (n == 1) ? 10'h200 : 10'($urandom);
      for (int i = 0; i < 7; i++)
        for (int j = 0; j < 7; j++)
          pix[i][j] = level;
      send(pix, 1'b1);
    end

    // Impulses at every cell, both signs, full scale
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++) begin
        for (int s = 0; s < 2; s++) begin
          pix = '0;
          pix[i][j] = s ? 10'h200 : 10'h1FF;
          send(pix, 1'b1);
        end
      end
    end

    // Each orientation's centre line lit, the others dark
    for (int k = 0; k < ORIENTATIONS; k++) begin
      for (int i = 0; i < 7; i++)
        for (int j = 0; j < 7; j++)
          pix[i][j] = (KERNELS[k][i][j] > 0) ? 10'd300 : (KERNELS[k][i][j] < 0) ? 10'h3F0 : 10'd0;
      send(pix, 1'b1);
    end

    // Random windows, extremes and unqualified lines
    for (int n = 0; n < 20000; n++) begin
      for (int i = 0; i < 7; i++)
        for (int j = 0; j < 7; j++)
          case ($urandom_range(0, 5))
            0:       pix[i][j] = 10'h1FF;
            1:       pix[i][j] = 10'h200;
            default: pix[i][j] = 10'($urandom);
          endcase
      send(pix, $urandom_range(0, 9) != 0);
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2)
      @(negedge clk);

    $display("mfilt_tb: ORIENTATIONS %0d, %0d windows checked, %0d with a response", ORIENTATIONS, checked, nonzero);
    for (int k = 0; k < ORIENTATIONS; k++)
      if (orient_seen[k] == 0)
        fail($sformatf("orientation %0d never won", k));
    if (checked != sent || pending.size() != 0)
      fail($sformatf("%0d windows sent, %0d checked", sent, checked));
    if (errors != 0)
      $fatal(1, "mfilt_tb: FAIL, %0d errors", errors);
    $display("mfilt_tb: PASS");
    $finish;
  end

endmodule
