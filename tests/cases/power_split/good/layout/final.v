module tiny (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input d;
 output q;

 wire clk_root;
 wire clk_leaf;
 wire enable_late;
 wire gated_clock;
 wire gated_top;
 wire high;
 wire idle;
 wire count;
 wire count_next;
 wire d_buffered;
 wire dout;

 sg13g2_buf_16 sample_clk_root_buffer (.A(clk),
    .X(clk_root));
 sg13g2_buf_8 _20_ (.A(clk_root),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.GATE(enable_late),
    .SCE(high),
    .CLK(clk_root),
    .GCLK(gated_clock));
 sg13g2_buf_8 u_core_u_gate_u_cell_clock_top_buffer (.A(gated_clock),
    .X(gated_top));
 sg13g2_dlygate4sd3_1 hold1 (.A(enable),
    .X(enable_late));
 sg13g2_sdfrbpq_1 \u_core.idle$_DFF_P_  (.Q(idle),
    .CLK(clk_leaf),
    .RESET_B(high),
    .SCD(high),
    .D(high),
    .SCE(high));
 sg13g2_sdfrbpq_1 \u_core.count[0]$_DFF_P_  (.Q(count),
    .CLK(gated_top),
    .RESET_B(high),
    .SCD(idle),
    .D(count_next),
    .SCE(high));
 sg13g2_inv_1 _10_ (.A(count),
    .Y(count_next));
 sg13g2_sdfrbpq_1 \stamp$_DFF_P_  (.Q(q),
    .CLK(clk_leaf),
    .RESET_B(high),
    .SCD(count),
    .D(d_buffered),
    .SCE(high));
 sg13g2_buf_1 input1 (.A(d),
    .X(d_buffered));
 sg13g2_tiehi \u_core.idle$_DFF_P__1  (.L_HI(high));
 RM_IHPSG13_1P_64x8_c2_bm_bist \u_core.u_memory.u_macro  (.A_CLK(clk_root),
    .A_MEN(count),
    .A_DOUT(dout));
endmodule
