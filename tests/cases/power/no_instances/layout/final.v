module gmel_chip (clk);
 input clk;

 wire clk_core;
 wire clk_tree;
 wire toggle;
 wire toggle_n;

 bondpad_70x70 \IO_BOND_u_pad_clk/u_cell  (.pad(clk));
 sg13g2_IOPadIn \u_pad_clk/u_cell  (.pad(clk),
    .p2c(clk_core));
 sg13g2_buf_4 clkbuf_0 (.A(clk_core),
    .X(clk_tree));
 sg13g2_dfrbpq_1 \u_core/u_ring/sout_q  (.CLK(clk_tree),
    .D(toggle_n),
    .RESET_B(1'b1),
    .Q(toggle));
 sg13g2_inv_1 _1_ (.A(toggle),
    .Y(toggle_n));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_core/u_chan[0]/u_stats/u_mem  (.A_CLK(clk_tree),
    .A_ADDR({toggle,
    toggle_n}));
endmodule
