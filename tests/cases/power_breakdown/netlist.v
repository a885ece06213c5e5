module tiny (clk,
    rst_n,
    enable,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input enable;
 input data_in;
 output data_out;

 wire clock_root;
 wire clock_memory;
 wire clock_gated;
 wire clock_leaf;
 wire tie_low;
 wire hold_d;
 wire hold_q;
 wire first_q;
 wire spare_q;
 wire toggle_d;
 wire toggle_q;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clock_root));
 sg13g2_buf_4 memory_clock_buffer_test (.A(clock_root),
    .X(clock_memory));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(enable),
    .SCE(tie_low),
    .CLK(clock_root),
    .GCLK(clock_gated));
 sg13g2_buf_4 clkbuf_1_0__f_clock_gated (.A(clock_gated),
    .X(clock_leaf));
 sg13g2_mux2_1 _1_ (.A0(hold_q),
    .A1(data_in),
    .S(enable),
    .X(hold_d));
 sg13g2_sdfrbpq_1 \u_unit.hold_q$_DFF_P_  (.D(hold_d),
    .SCD(tie_low),
    .SCE(tie_low),
    .CLK(clock_root),
    .RESET_B(rst_n),
    .Q(hold_q));
 sg13g2_inv_1 _2_ (.A(toggle_q),
    .Y(toggle_d));
 sg13g2_sdfrbpq_1 \u_unit.toggle_q$_DFF_P_  (.D(toggle_d),
    .SCD(tie_low),
    .SCE(tie_low),
    .CLK(clock_root),
    .RESET_B(rst_n),
    .Q(toggle_q));
 sg13g2_sdfrbpq_1 \u_unit.data_q[0]$_DFF_P_  (.D(data_in),
    .SCD(tie_low),
    .SCE(tie_low),
    .CLK(clock_leaf),
    .RESET_B(rst_n),
    .Q(first_q));
 sg13g2_sdfrbpq_1 \u_unit.data_q[1]$_DFF_P_  (.D(first_q),
    .SCD(tie_low),
    .SCE(tie_low),
    .CLK(clock_leaf),
    .RESET_B(rst_n),
    .Q(data_out));
 sg13g2_sdfrbpq_1 spare_00_flop (.D(tie_low),
    .SCD(tie_low),
    .SCE(tie_low),
    .CLK(clock_root),
    .RESET_B(rst_n),
    .Q(spare_q));
 sg13g2_tielo spare_00_tie0 (.L_LO(tie_low));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_unit.u_memory  (.A_CLK(clock_memory));
 sg13g2_antennanp ANTENNA_1 (.A(data_in));
 sg13g2_decap_8 DECAP_0 ();
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
