// ============================================================================
// reset_tb.sv    Resets swept over ring and link FIFO transfers
// ============================================================================

`timescale 1ps/1ps

module reset_tb;

  localparam int CLK  = 0;
  localparam int LNK  = 1;
  localparam int RING = 2;

  // Reset sets, one bit a reset
  localparam int R_PIN  = 1;
  localparam int R_CORE = 2;
  localparam int R_LINK = 4;

  localparam longint RST_LENGTH  = 200_000;
  localparam int     SOFT_CYCLES = 8;
  localparam int     POINT_LIMIT = 80;

  int errors   = 0;
  bit checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $error("reset_tb: %s", message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every period is a multiple of 8 ps and the phases differ modulo 4, so no
  // two rising edges of different clocks ever coincide. The bench's own
  // asynchronous events fall on times of residue 3.
  longint period [3];
  longint phase  [3];
  bit     started = 1'b0;
  logic   clocks [3];

  for (genvar c = 0; c < 3; c++) begin : g_clock
    initial begin
      clocks[c] = 1'b0;
      wait (started);
      #(phase[c]);
      forever begin
        clocks[c] = 1'b1;
        #(period[c] / 2);
        clocks[c] = 1'b0;
        #(period[c] / 2);
      end
    end
  end

  logic clk;
  logic lnk_clk_pad;
  logic ring_clk_pad;

  assign clk          = clocks[CLK];
  assign lnk_clk_pad  = clocks[LNK];
  assign ring_clk_pad = clocks[RING];

  // First rising edge at or after t
  function automatic longint edge_from(input int c, input longint t);
    if (t <= phase[c]) return phase[c];
    return phase[c] + (t - phase[c] + period[c] - 1) / period[c] * period[c];
  endfunction

  // Last rising edge before t
  function automatic longint edge_before(input int c, input longint t);
    return phase[c] + (t - 1 - phase[c]) / period[c] * period[c];
  endfunction

  // n-th rising edge after t
  function automatic longint edge_after(input int c, input longint t, input int n);
    return edge_from(c, t + 1) + (n - 1) * period[c];
  endfunction

  function automatic longint any_from(input int mask, input longint t);
    longint best = -1;
    for (int c = 0; c < 3; c++) begin
      if ((mask >> c & 1) != 0 && (best < 0 || edge_from(c, t) < best)) best = edge_from(c, t);
    end
    return best;
  endfunction

  function automatic longint any_before(input int mask, input longint t);
    longint best = -1;
    for (int c = 0; c < 3; c++) begin
      if ((mask >> c & 1) != 0 && edge_before(c, t) > best) best = edge_before(c, t);
    end
    return best;
  endfunction

  // Edge p of the clocks in mask from the request edge on; p = -1 is the
  // last edge before it
  function automatic longint point_edge(input int mask, input longint request, input int p);
    longint tick;
    if (p < 0) return any_before(mask, request);
    tick = any_from(mask, request);
    for (int i = 0; i < p; i++) tick = any_from(mask, tick + 1);
    return tick;
  endfunction

  function automatic longint earlier(input longint a, input longint b);
    if (a < 0) return b;
    if (b < 0 || a < b) return a;
    return b;
  endfunction

  task automatic wait_until(input longint t);
    assert (t >= $time) else fail($sformatf("event at %0d ps scheduled after its time", t));
    #(t - $time);
  endtask

  // ==========================================================================
  // Units
  // ==========================================================================

  logic rst_n        = 1'b0;
  logic core_rst_req = 1'b0;
  logic link_rst_req = 1'b0;

  logic lnk_clk;
  logic ring_clk;
  logic core_rst_n;
  logic core_reg_rst_n;
  logic lnk_rst_n;
  logic lnk_line_rst_n;
  logic ring_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;

  gmel_clk_rst u_clk_rst (
    .clk            (clk),
    .lnk_clk_pad    (lnk_clk_pad),
    .ring_clk_pad   (ring_clk_pad),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .core_rst_req   (core_rst_req),
    .link_rst_req   (link_rst_req),
    .rpt_boundary   (1'b1),
    .lnk_clk        (lnk_clk),
    .ring_clk       (ring_clk),
    .rpt_div        (),
    .core_rst_n     (core_rst_n),
    .core_reg_rst_n (core_reg_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .lnk_line_rst_n (lnk_line_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fifo_wr_rst_n  (fifo_wr_rst_n),
    .fifo_rd_rst_n  (fifo_rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Ring node and register file
  // --------------------------------------------------------------------------

  logic        ring_sin = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_sout;
  logic        ring_dout;
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] ack_rdata;
  logic [15:0] drop_line_gray;
  logic [15:0] drop_pix_gray;
  logic [5:0]  reg_delay;
  logic [2:0]  reg_shift;
  logic [9:0]  reg_learn;
  logic [7:0]  reg_cfar_k;
  logic [10:0] reg_min_resp;

  gmel_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sin   (ring_sin),
    .ring_din   (ring_din),
    .ring_sout  (ring_sout),
    .ring_dout  (ring_dout),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  gmel_regs #(.ORIENTATIONS(2)) u_regs (
    .clk            (clk),
    .rst_n          (core_reg_rst_n),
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
    .reg_delay      (reg_delay),
    .reg_shift      (reg_shift),
    .reg_learn      (reg_learn),
    .reg_cfar_k     (reg_cfar_k),
    .reg_min_resp   (reg_min_resp),
    .core_rst_req   (),
    .link_rst_req   (),
    .bist_start     (),
    .restart_req    (),
    .run_rise       (),
    .bist_busy      (1'b0),
    .bist_done      (1'b1),
    .bist_fail      (10'd0),
    .line_current   (14'd0),
    .line_strobe    (1'b0),
    .drop_line_gray (drop_line_gray),
    .drop_pix_gray  (drop_pix_gray),
    .drop_rec       (1'b0),
    .tab_req        (),
    .tab_op         (),
    .tab_col        (),
    .tab_wdata      (),
    .tab_busy       (2'b00),
    .tab_rvalid     (2'b00),
    .tab_rdata      ('0)
  );

  // --------------------------------------------------------------------------
  // Link receiver and FIFO
  // --------------------------------------------------------------------------

  logic        lnk_lval = 1'b0;
  logic [11:0] lnk_dark = '0;
  logic [11:0] lnk_scat = '0;
  logic        core_ready;
  logic        core_idle;
  logic        fifo_wr_en;
  logic [24:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_wr_empty;
  logic        fifo_pop;
  logic [24:0] fifo_rd_data;
  logic [4:0]  fifo_rd_count;

  gmel_link_rx u_link_rx (
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .lnk_line_rst_n (lnk_line_rst_n),
    .fifo_wr_rst_n  (fifo_wr_rst_n),
    .lnk_lval       (lnk_lval),
    .lnk_dark       (lnk_dark),
    .lnk_scat       (lnk_scat),
    .core_ready     (core_ready),
    .core_idle      (core_idle),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_full   (fifo_wr_full),
    .fifo_wr_empty  (fifo_wr_empty),
    .line_num       (),
    .drop_line_gray (drop_line_gray),
    .drop_pix_gray  (drop_pix_gray)
  );

  // +fault=fifo_wr_reset wires the FIFO's write side to the rst_n-only link
  // reset, so that soft resets clear its read side alone. It exists to show
  // that the sweep catches a FIFO side left out of a reset.
  string fault = "";
  logic  fifo_wr_side_rst_n;

  initial void'($value$plusargs("fault=%s", fault));

  assign fifo_wr_side_rst_n = fault == "fifo_wr_reset" ? lnk_line_rst_n : fifo_wr_rst_n;

  gmel_link_fifo u_link_fifo (
    .wr_clk   (lnk_clk),
    .wr_rst_n (fifo_wr_side_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .wr_empty (fifo_wr_empty),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_pop   (fifo_pop),
    .rd_data  (fifo_rd_data),
    .rd_count (fifo_rd_count)
  );

  // ==========================================================================
  // Core model on the FIFO read side
  // ==========================================================================

  // Ready from the first cycle after the core reset, as pair issue is with
  // run set, and idle outside a line. A cut line is dropped, not padded.
  bit   pop_enable     = 1'b1;
  bit   steady         = 1'b0;
  bit   reader_in_line = 1'b0;
  logic idle_q         = 1'b1;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) core_ready <= 1'b0;
    else             core_ready <= 1'b1;
  end

  assign core_idle = !core_rst_n || idle_q;
  assign fifo_pop  = fifo_rd_rst_n && fifo_rd_count != 5'd0 && pop_enable;

  // Pops are random in the start state and steady in the swept transfer,
  // so that it spans the same edges at every point
  always @(negedge clk) pop_enable = steady || $urandom_range(0, 3) != 0;

  // ==========================================================================
  // Checks at the ports
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  localparam int REGS = 5;

  logic [15:0] reg_mask  [REGS] = '{16'h003F, 16'h0007, 16'h03FF, 16'h00FF, 16'h07FF};
  logic [15:0] reg_reset [REGS] = '{16'h0000, 16'h0004, 16'h0010, 16'h0040, 16'h0040};
  logic [15:0] reg_model [REGS] = '{16'h0000, 16'h0004, 16'h0010, 16'h0040, 16'h0040};
  bit          write_pending = 1'b0;
  int          pending_index = 0;
  logic [15:0] pending_value = '0;

  function automatic logic [15:0] reg_out(input int i);
    case (i)
      0:       return 16'(reg_delay);
      1:       return 16'(reg_shift);
      2:       return 16'(reg_learn);
      3:       return 16'(reg_cfar_k);
      default: return 16'(reg_min_resp);
    endcase
  endfunction

  // A register holds its model value, and may take the value of the one
  // write in flight, once, while the register file is out of reset
  always @(negedge core_reg_rst_n) begin
    reg_model     = reg_reset;
    write_pending = 1'b0;
  end

  always @(negedge clk) begin
    for (int i = 0; i < REGS && checking; i++) begin
      if (reg_out(i) !== reg_model[i]) begin
        if (core_reg_rst_n && write_pending && pending_index == i && reg_out(i) === pending_value) begin
          reg_model[i]  = pending_value;
          write_pending = 1'b0;
        end else begin
          fail($sformatf("register %h changed to %h, expected %h, register file reset %b",
                         8'(i + 3), reg_out(i), reg_model[i], !core_reg_rst_n));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge toggles
  // --------------------------------------------------------------------------

  // Every acknowledge answers an outstanding request, and the read data
  // changes only with an acknowledge
  int          outstanding = 0;
  longint      request_at  = -1;
  logic        ack_seen    = 1'b0;
  logic [15:0] rdata_seen  = '0;

  always @(negedge rst_n) outstanding = 0;

  always @(req_toggle) begin
    if (checking && ring_rst_n === 1'b1) begin
      outstanding++;
      request_at = $time;
    end
  end

  always @(negedge clk) begin
    if (checking && core_reg_rst_n !== 1'b1) begin
      assert (ack_toggle === 1'b0 && ack_rdata === 16'd0)
        else fail($sformatf("acknowledge %b, data %h from a register file in reset", ack_toggle, ack_rdata));
    end else if (checking && ack_toggle !== ack_seen) begin
      assert (outstanding > 0) else fail("acknowledge with no request outstanding");
      outstanding--;
    end else if (checking) begin
      assert (ack_rdata === rdata_seen) else fail($sformatf("read data %h with no acknowledge", ack_rdata));
    end
    ack_seen   = ack_toggle;
    rdata_seen = ack_rdata;
  end

  always @(posedge ring_clk_pad) begin
    if (checking && ring_rst_n === 1'b0) begin
      assert (ring_sout === 1'b0 && ring_dout === 1'b0)
        else fail($sformatf("ring outputs %b %b while the ring domain is in reset", ring_sout, ring_dout));
    end
  end

  // --------------------------------------------------------------------------
  // Link FIFO words
  // --------------------------------------------------------------------------

  logic [24:0] line_words [$];
  int          line_written   = 0;
  int          line_popped    = 0;
  longint      first_write_at = -1;
  logic [24:0] fifo_words [$];

  // Words in flight are lost when either side is reset
  always @(negedge fifo_wr_rst_n or negedge fifo_rd_rst_n) begin
    fifo_words.delete();
    reader_in_line = 1'b0;
  end

  always @(posedge lnk_clk_pad) begin
    if (checking && fifo_wr_rst_n !== 1'b1) begin
      assert (fifo_wr_en !== 1'b1) else fail("FIFO word written while its write side is in reset");
    end else if (checking && fifo_wr_en) begin
      assert (line_written < line_words.size() && fifo_wr_data === line_words[line_written])
        else fail($sformatf("FIFO word %0d written as %h, line of %0d pixels", line_written, fifo_wr_data, line_words.size()));
      if (line_written == 0) first_write_at = $time;
      line_written++;
      fifo_words.push_back(fifo_wr_data);
    end
  end

  always @(posedge clk) begin
    if (checking && fifo_rd_rst_n === 1'b1 && fifo_pop) begin
      assert (fifo_words.size() != 0)
        else fail($sformatf("FIFO word %h taken that was not written since its reset", fifo_rd_data));
      assert (fifo_words.size() == 0 || fifo_rd_data === fifo_words[0])
        else fail($sformatf("FIFO read %h, written %h", fifo_rd_data, fifo_words[0]));
      if (fifo_words.size() != 0) void'(fifo_words.pop_front());
      reader_in_line = !fifo_rd_data[24];
      line_popped++;
    end
    idle_q <= !reader_in_line;
  end

  always @(negedge clk) begin
    if (checking && fifo_rd_rst_n !== 1'b1) begin
      assert (fifo_rd_count === 5'd0)
        else fail($sformatf("FIFO counts %0d words while its read side is in reset", fifo_rd_count));
    end else if (checking) begin
      assert (fifo_rd_count <= fifo_words.size())
        else fail($sformatf("FIFO counts %0d words, %0d written since its reset", fifo_rd_count, fifo_words.size()));
    end
  end

  // --------------------------------------------------------------------------
  // Reset nets
  // --------------------------------------------------------------------------

  localparam int NETS      = 7;
  localparam int N_CORE_RG = 0;
  localparam int N_CORE    = 1;
  localparam int N_LINE    = 2;
  localparam int N_LNK     = 3;
  localparam int N_RING    = 4;
  localparam int N_FIFO_WR = 5;
  localparam int N_FIFO_RD = 6;

  string           net_name [NETS] = '{"core_reg_rst_n", "core_rst_n", "lnk_line_rst_n", "lnk_rst_n",
                                       "ring_rst_n", "fifo_wr_rst_n", "fifo_rd_rst_n"};
  logic [NETS-1:0] nets;
  logic [NETS-1:0] nets_prev;
  int              net_falls   [NETS];
  longint          net_fall    [NETS];
  longint          net_rise    [NETS];
  longint          expect_fall [NETS];
  longint          expect_rise [NETS];

  assign nets = {fifo_rd_rst_n, fifo_wr_rst_n, ring_rst_n, lnk_rst_n, lnk_line_rst_n, core_rst_n, core_reg_rst_n};

  always @(nets) begin
    for (int n = 0; n < NETS; n++) begin
      if (nets[n] === 1'b0 && nets_prev[n] !== 1'b0) begin
        net_falls[n]++;
        if (net_falls[n] == 1) net_fall[n] = $time;
      end
      if (nets[n] === 1'b1 && nets_prev[n] !== 1'b1) net_rise[n] = $time;
    end
    nets_prev = nets;
  end

  function automatic void clear_nets();
    for (int n = 0; n < NETS; n++) begin
      net_falls[n] = 0;
      net_fall[n]  = -1;
      net_rise[n]  = -1;
    end
  endfunction

  function automatic void check_nets();
    for (int n = 0; n < NETS; n++) begin
      if (expect_fall[n] < 0) begin
        assert (net_falls[n] == 0) else fail($sformatf("%s asserted by a reset that must not reach it", net_name[n]));
      end else begin
        assert (net_falls[n] == 1 && net_fall[n] == expect_fall[n] && net_rise[n] == expect_rise[n])
          else fail($sformatf("%s asserted %0d times, from %0d to %0d ps, expected once from %0d to %0d ps",
                              net_name[n], net_falls[n], net_fall[n], net_rise[n], expect_fall[n], expect_rise[n]));
      end
    end
  endfunction

  // ==========================================================================
  // Reset plans
  // ==========================================================================

  // Delays in cycles of the clock that ends them, from a bench action to
  // what it causes, measured once at the start
  int k_core;
  int k_link;
  int k_frame;
  int k_line;

  longint plan_pin;
  longint plan_core;
  longint plan_link;
  longint pin_rise;
  int     point_mask;

  // A point is an edge of the clocks that time the set's resets: the two
  // clocks of the transfer when rst_n is in the set, else the soft resets'
  // own clocks. rst_n falls half way to the next such edge, and each soft
  // reset on its own clock's first edge at or after the point.
  function automatic void plan_point(input int set, input int transfer_mask, input longint request, input int p);
    longint tick;
    longint next;
    longint t;

    point_mask = (set & R_PIN) != 0 ? transfer_mask
                                    : ((set & R_CORE) != 0 ? 1 << CLK : 0) | ((set & R_LINK) != 0 ? 1 << LNK : 0);
    tick      = point_edge(point_mask, request, p);
    plan_pin  = -1;
    pin_rise  = -1;
    plan_core = (set & R_CORE) != 0 ? edge_from(CLK, tick) : -1;
    plan_link = (set & R_LINK) != 0 ? edge_from(LNK, tick) : -1;
    if ((set & R_PIN) != 0) begin
      next = any_from(point_mask, tick + 1);
      t = (tick + next) / 2;
      t = t - ((t % 4) + 1) % 4;
      if (t <= tick) t = tick + 1;
      assert (t < next) else fail($sformatf("no time between edges at %0d and %0d ps", tick, next));
      plan_pin = t;
      pin_rise = t + RST_LENGTH;
    end
    plan_release(set);
  endfunction

  // Each domain leaves rst_n on the second edge of its own clock after the
  // pin rises, a soft reset lasts exactly 8 cycles of its clock, and each
  // FIFO side is released on the second edge of its clock after both
  // domains are out. A soft reset under rst_n is cleared with it.
  function automatic void plan_release(input int set);
    bit     pin;
    longint core_rise;
    longint lnk_rise;
    longint any_rise;

    pin = (set & R_PIN) != 0;
    core_rise = pin ? edge_after(CLK, pin_rise, 2) : (plan_core >= 0 ? plan_core + SOFT_CYCLES * period[CLK] : -1);
    lnk_rise  = pin ? edge_after(LNK, pin_rise, 2) : (plan_link >= 0 ? plan_link + SOFT_CYCLES * period[LNK] : -1);
    any_rise  = core_rise > lnk_rise ? core_rise : lnk_rise;

    expect_fall[N_CORE_RG] = plan_pin;
    expect_fall[N_CORE]    = earlier(plan_pin, plan_core);
    expect_fall[N_LINE]    = plan_pin;
    expect_fall[N_LNK]     = earlier(plan_pin, plan_link);
    expect_fall[N_RING]    = plan_pin;
    expect_fall[N_FIFO_WR] = earlier(expect_fall[N_CORE], expect_fall[N_LNK]);
    expect_fall[N_FIFO_RD] = expect_fall[N_FIFO_WR];

    expect_rise[N_CORE_RG] = pin ? core_rise : -1;
    expect_rise[N_CORE]    = core_rise;
    expect_rise[N_LINE]    = pin ? lnk_rise : -1;
    expect_rise[N_LNK]     = lnk_rise;
    expect_rise[N_RING]    = pin ? edge_after(RING, pin_rise, 2) : -1;
    expect_rise[N_FIFO_WR] = edge_after(LNK, any_rise, 2);
    expect_rise[N_FIFO_RD] = edge_after(CLK, any_rise, 2);
  endfunction

  function automatic longint first_fall();
    return earlier(plan_pin, earlier(plan_core, plan_link));
  endfunction

  function automatic longint last_release();
    longint latest = -1;
    for (int n = 0; n < NETS; n++) if (expect_fall[n] >= 0 && expect_rise[n] > latest) latest = expect_rise[n];
    return latest;
  endfunction

  task automatic soft_request(input bit link, input longint tick);
    wait_until(tick - period[CLK] / 2);
    if (link) link_rst_req = 1'b1;
    else      core_rst_req = 1'b1;
    wait_until(tick + period[CLK] / 2);
    if (link) link_rst_req = 1'b0;
    else      core_rst_req = 1'b0;
  endtask

  // The link request is taken on the last core edge from which exactly
  // k_link link edges lead to the planned one
  function automatic longint link_request_edge(input longint fall);
    return edge_before(CLK, fall - (k_link - 1) * period[LNK]);
  endfunction

  task automatic apply_resets(input int set);
    fork
      begin
        if ((set & R_PIN) != 0) begin
          wait_until(plan_pin);
          rst_n = 1'b0;
          wait_until(pin_rise);
          rst_n = 1'b1;
        end
      end
      begin
        if ((set & R_CORE) != 0) soft_request(1'b0, plan_core - k_core * period[CLK]);
      end
      begin
        if ((set & R_LINK) != 0) soft_request(1'b1, link_request_edge(plan_link));
      end
    join
  endtask

  // ==========================================================================
  // Ring controller
  // ==========================================================================

  longint      frame_last = -1_000_000_000;
  logic [31:0] frame_back;

  function automatic longint frame_slot();
    longint t = $time + period[RING];
    if (frame_last + 32 * period[RING] > t) t = frame_last + 32 * period[RING];
    return edge_from(RING, t);
  endfunction

  // One frame for the die with hop 0, first bit on the edge at start. A
  // write is marked in flight as its last bit goes out.
  task automatic ring_frame(input longint start, input bit write, input int index,
                            input logic [15:0] data, input bit collect);
    logic [31:0] bits;
    bits = {2'b00, write, 8'(index + 3), 5'd0, data};
    frame_last = start;
    fork
      begin
        for (int i = 0; i < 32; i++) begin
          wait_until(start + i * period[RING] - period[RING] / 2);
          if (write && i == 31) begin
            write_pending = 1'b1;
            pending_index = index;
            pending_value = data & reg_mask[index];
          end
          ring_sin = i == 0;
          ring_din = bits[31 - i];
        end
        wait_until(start + 32 * period[RING] - period[RING] / 2);
        ring_sin = 1'b0;
        ring_din = 1'b0;
      end
      begin
        for (int i = 0; i < 32 && collect; i++) begin
          wait_until(start + (i + 1) * period[RING] + period[RING] / 2);
          assert (ring_sout === (i == 0)) else fail($sformatf("returned frame start out of place at bit %0d", i));
          frame_back[31 - i] = ring_dout;
        end
        assert (!collect || frame_back[31:16] === {2'b11, write, 8'(index + 3), 5'd0})
          else fail($sformatf("returned header %h", frame_back[31:16]));
      end
    join
  endtask

  // A write may land while a read frame goes out, so a read of the model
  // (expected < 0) takes its value once the frame has passed
  task automatic ring_read(input longint start, input int index, input int expected, input string what);
    logic [15:0] value;
    ring_frame(start, 1'b0, index, 16'd0, 1'b1);
    value = expected < 0 ? reg_model[index] : 16'(expected);
    assert (frame_back[15:0] === value)
      else fail($sformatf("%s, register %h read %h, expected %h", what, 8'(index + 3), frame_back[15:0], value));
  endtask

  function automatic logic [15:0] new_value(input int index);
    logic [15:0] value;
    value = 16'($urandom) & reg_mask[index];
    if (value == reg_model[index]) value ^= 16'd1;
    return value;
  endfunction

  // ==========================================================================
  // Link source
  // ==========================================================================

  task automatic send_line(input longint start, input int length);
    line_words.delete();
    for (int i = 0; i < length; i++) line_words.push_back({i == length - 1, 24'($urandom)});
    line_written   = 0;
    line_popped    = 0;
    first_write_at = -1;
    for (int i = 0; i < length; i++) begin
      wait_until(start + i * period[LNK] - period[LNK] / 2);
      lnk_lval = 1'b1;
      lnk_dark = line_words[i][11:0];
      lnk_scat = line_words[i][23:12];
    end
    wait_until(start + length * period[LNK] - period[LNK] / 2);
    lnk_lval = 1'b0;
    lnk_dark = '0;
    lnk_scat = '0;
  endtask

  // The whole line must come out of the FIFO soon after it ends
  task automatic line_read_out(input longint start, input int length, input string what);
    wait_until(start + (length + 24) * period[LNK]);
    assert (line_written == length && line_popped == length && fifo_words.size() == 0)
      else fail($sformatf("%s, %0d of %0d words written and %0d read", what, line_written, length, line_popped));
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  longint done_at = -1;
  bit     watch   = 1'b0;
  int     window;

  // The ring node has the acknowledge when its pending flag clears
  always @(negedge u_ring.pending) if (watch && done_at < 0 && ring_rst_n === 1'b1) done_at = $time;

  // The write side has the read pointer back when the FIFO reads empty again
  always @(posedge fifo_wr_empty) begin
    if (watch && done_at < 0 && fifo_wr_rst_n === 1'b1 && line_popped == line_words.size()
        && line_written == line_words.size())
      done_at = $time;
  end

  // -1 reset before the request, 0 during the transfer, 1 after it ended.
  // A transfer seen to end sets the window, in points, that the sweep must
  // pass.
  function automatic int outcome(input longint request);
    int count;
    if (done_at >= 0) begin
      count = 0;
      for (longint t = any_from(point_mask, request); t <= done_at; t = any_from(point_mask, t + 1)) count++;
      if (count > window) window = count;
    end
    if (first_fall() < request) return -1;
    if (done_at >= 0 && done_at < first_fall()) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Ring write
  // --------------------------------------------------------------------------

  task automatic ring_trial(input int set, input int p, output int result);
    int          index;
    int          other;
    logic [15:0] value;
    logic [15:0] first;
    longint      start;
    longint      request;
    longint      slot;

    // Random start state: register values and toggle phases
    repeat ($urandom_range(0, 2)) begin
      index = $urandom_range(0, REGS - 1);
      if ($urandom_range(0, 1) == 1) ring_frame(frame_slot(), 1'b1, index, new_value(index), 1'b0);
      else                           ring_read(frame_slot(), index, -1, "start state");
    end

    index   = $urandom_range(0, REGS - 1);
    value   = new_value(index);
    start   = frame_slot();
    request = start + k_frame * period[RING];
    plan_point(set, 1 << CLK | 1 << RING, request, p);
    clear_nets();

    // Bookkeeping starts 8 cycles into the frame, once the previous
    // frame's handshake has ended
    fork
      ring_frame(start, 1'b1, index, value, 1'b0);
      apply_resets(set);
      begin
        wait_until(start + 8 * period[RING]);
        request_at = -1;
        done_at    = -1;
        watch      = 1'b1;
      end
    join
    slot = (first_fall() > request ? first_fall() : request) + 1;
    if (slot > $time) wait_until(slot);
    watch = 1'b0;

    // The request goes out unless rst_n came first
    if (plan_pin >= 0 && plan_pin < request) begin
      assert (request_at < 0) else fail($sformatf("ring request at %0d ps from a node in reset", request_at));
    end else begin
      assert (request_at == request)
        else fail($sformatf("ring request at %0d ps, planned at %0d ps", request_at, request));
    end

    // First access: a write from the first edge allowed, then two reads.
    // +fault=early_frame starts it one edge too soon.
    if (plan_pin >= 0) slot = edge_after(RING, pin_rise, fault == "early_frame" ? 2 : 3);
    else               slot = edge_from(RING, last_release() + 1);
    if (slot < frame_slot()) slot = frame_slot();
    other = (index + $urandom_range(1, REGS - 1)) % REGS;
    first = new_value(other);
    ring_frame(slot, 1'b1, other, first, 1'b0);
    fork
      ring_read(slot + 32 * period[RING], other, int'(first), "first write after reset");
      begin
        wait_until(slot + 41 * period[RING] + 1);
        assert (reg_out(other) === first)
          else fail($sformatf("first write after reset, register %h is %h, written %h", 8'(other + 3), reg_out(other), first));
      end
    join
    ring_read(frame_slot(), index, plan_pin >= 0 ? int'(reg_reset[index]) : int'(value), "swept write");
    check_nets();
    assert (outstanding == 0 && !write_pending)
      else fail($sformatf("%0d requests unanswered, write in flight %b", outstanding, write_pending));
    result = outcome(request);
  endtask

  // --------------------------------------------------------------------------
  // Link FIFO pointer transfer
  // --------------------------------------------------------------------------

  int swept_length;

  task automatic fifo_trial(input int set, input int p, output int result);
    int     length;
    longint start;
    longint request;
    longint slot;

    // Random start state: pointer positions
    repeat ($urandom_range(0, 4)) begin
      length = $urandom_range(1, 4);
      start  = edge_from(LNK, $time + period[LNK]);
      send_line(start, length);
      line_read_out(start, length, "line of the start state");
    end

    start   = edge_from(LNK, $time + 12 * period[LNK]);
    request = start + k_line * period[LNK];
    plan_point(set, 1 << CLK | 1 << LNK, request, p);
    clear_nets();
    done_at = -1;
    watch   = 1'b1;
    steady  = 1'b1;
    fork
      send_line(start, swept_length);
      apply_resets(set);
    join
    wait_until(expect_rise[N_FIFO_WR] + 1);
    watch  = 1'b0;
    steady = 1'b0;

    // A write goes in at the request unless a reset came first
    if (first_fall() < request) begin
      assert (first_write_at < 0) else fail($sformatf("FIFO written at %0d ps from a receiver in reset", first_write_at));
    end else begin
      assert (first_write_at == request)
        else fail($sformatf("first FIFO write at %0d ps, planned at %0d ps", first_write_at, request));
    end

    // First access: the write side waits for the FIFO seen empty for four
    // cycles and for the core idle, so a line is taken from the fifth edge
    // after its release. +fault=early_line starts it one edge too soon.
    slot   = expect_rise[N_FIFO_WR] + (fault == "early_line" ? 4 : 5) * period[LNK];
    length = $urandom_range(1, 4);
    send_line(slot, length);
    line_read_out(slot, length, "first line after reset");
    if (last_release() >= $time) wait_until(last_release() + 1);
    check_nets();
    result = outcome(request);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int    sets     [5] = '{R_PIN, R_CORE, R_LINK, R_CORE | R_LINK, R_PIN | R_CORE | R_LINK};
  string set_name [8] = '{"", "rst_n", "core", "rst_n+core", "link", "rst_n+link", "core+link", "rst_n+core+link"};
  int    points   [2][8];
  int    placed   [2][8][3];

  // From the edge before the request until two points in a row, past the
  // longest transfer seen, land after its end
  task automatic sweep(input int transfer, input int set);
    int after;
    int result;
    int p;

    after  = 0;
    p      = -1;
    window = 0;
    while (after < 2 || p <= window) begin
      if (transfer == 0) ring_trial(set, p, result);
      else               fifo_trial(set, p, result);
      points[transfer][set]++;
      placed[transfer][set][result + 1]++;
      after = result == 1 ? after + 1 : 0;
      p++;
      if (p > POINT_LIMIT) begin
        fail($sformatf("%s sweep not closed after %0d points", set_name[set], POINT_LIMIT));
        break;
      end
    end
    $display("reset_tb: %s, %s: %0d points, %0d before the request, %0d during, %0d after, window %0d edges",
             transfer == 0 ? "ring write" : "FIFO words", set_name[set], points[transfer][set],
             placed[transfer][set][0], placed[transfer][set][1], placed[transfer][set][2], window);
  endtask

  task automatic calibrate();
    longint tick;
    longint fall;
    longint start;

    tick = edge_from(CLK, $time + 4 * period[CLK]);
    soft_request(1'b0, tick);
    @(negedge core_rst_n);
    fall   = $time;
    k_core = int'((fall - tick) / period[CLK]);
    assert ((fall - tick) % period[CLK] == 0 && k_core > 0 && k_core < 10)
      else fail($sformatf("core reset fell %0d ps after its request", fall - tick));
    wait_until(fall + 40 * period[LNK]);

    tick = edge_from(CLK, $time + 4 * period[CLK]);
    soft_request(1'b1, tick);
    @(negedge lnk_rst_n);
    fall   = $time;
    k_link = int'((fall - edge_from(LNK, tick + 1)) / period[LNK]) + 1;
    assert (fall == edge_from(LNK, fall) && k_link > 0 && k_link < 10)
      else fail($sformatf("link reset fell %0d ps after its request", fall - tick));
    wait_until(fall + 40 * period[LNK]);

    start      = frame_slot();
    request_at = -1;
    ring_frame(start, 1'b1, 0, new_value(0), 1'b0);
    wait_until(start + 40 * period[RING]);
    k_frame = int'((request_at - start) / period[RING]);
    assert (request_at > start && (request_at - start) % period[RING] == 0)
      else fail($sformatf("ring request at %0d ps for a frame from %0d ps", request_at, start));

    start = edge_from(LNK, $time + period[LNK]);
    send_line(start, 2);
    line_read_out(start, 2, "calibration line");
    k_line = int'((first_write_at - start) / period[LNK]);
    assert (first_write_at > start && (first_write_at - start) % period[LNK] == 0)
      else fail($sformatf("FIFO write at %0d ps for a line from %0d ps", first_write_at, start));
  endtask

  initial begin
    int    seed;
    int    total;
    string transfers;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    transfers = "ring,fifo";
    void'($value$plusargs("transfers=%s", transfers));
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 8; s++) begin
        points[t][s] = 0;
        for (int r = 0; r < 3; r++) placed[t][s][r] = 0;
      end
    end

    // Periods within each clock's setup uncertainty of nominal, in steps of 8 ps
    period[CLK]  = 8 * longint'($urandom_range((8511 - 250) / 8, (8511 + 250) / 8));
    period[LNK]  = 8 * longint'($urandom_range((10000 - 300) / 8, (10000 + 300) / 8));
    period[RING] = 8 * longint'($urandom_range((50000 - 250) / 8, (50000 + 250) / 8));
    for (int c = 0; c < 3; c++) phase[c] = 4 * longint'($urandom_range(0, int'(period[c] / 4) - 1)) + c;
    swept_length = $urandom_range(1, 3);
    $display("reset_tb: seed %0d, clk %0d ps, lnk_clk %0d ps, ring_clk %0d ps, swept line %0d pixels, fault '%s'",
             seed, period[CLK], period[LNK], period[RING], swept_length, fault);

    // Registers start random, so every check waits until the first reset
    // has reached them all
    $assertoff;
    started = 1'b1;
    #(RST_LENGTH + 3);
    $asserton;
    rst_n = 1'b1;
    #(20 * period[RING]);
    checking = 1'b1;
    calibrate();
    $display("reset_tb: delays core reset %0d, link reset %0d, ring request %0d, FIFO write %0d cycles",
             k_core, k_link, k_frame, k_line);

    for (int transfer = 0; transfer < 2; transfer++) begin
      if (transfer == 0 && transfers != "ring" && transfers != "ring,fifo") continue;
      if (transfer == 1 && transfers != "fifo" && transfers != "ring,fifo") continue;
      foreach (sets[s]) sweep(transfer, sets[s]);
    end

    total = 0;
    for (int t = 0; t < 2; t++) for (int s = 0; s < 8; s++) total += points[t][s];
    $display("reset_tb: %0d reset points in %0d ns, errors %0d", total, $time / 1000, errors);
    if (errors != 0) fail("FAILED");
    else             $display("reset_tb: PASSED");
    $finish;
  end

endmodule
