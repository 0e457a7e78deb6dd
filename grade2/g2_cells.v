// ============================================================================
// g2_cells.v    Clock gate model for the grade's Verilator builds
// ============================================================================

// The Liberty files give this cell as a state table, which the cell models
// written from them leave out
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
