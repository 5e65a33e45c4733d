module tiny (xclk,
    fclk,
    scan_clk,
    test_mode,
    scan_en,
    rst_n,
    din,
    dout,
    scan_in,
    scan_out);
 input xclk;
 input fclk;
 input scan_clk;
 input test_mode;
 input scan_en;
 input rst_n;
 input din;
 output dout;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n;
 wire xclk_root;
 wire fclk_root;
 wire xclk_gated;
 wire scan_en_buf;
 wire scan_in_buf_0;
 wire head_qn;
 wire enable_qn;
 wire scan_lockup_0_0_q;
 wire storage_0_qn;
 wire storage_1_qn;
 wire count_qn;
 wire count_d;
 wire head_gated;
 wire scan_lockup_0_1_q;
 wire stage1_qn;
 wire stage2_qn;
 wire tail_qn;
 wire reset_stage1_qn;
 wire reset_stage2_qn;

 INVx2_ASAP7_75t_R u_select_inv (.A(test_mode),
    .Y(test_mode_n));
 AO22x2_ASAP7_75t_R u_xclk_mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(xclk),
    .Y(xclk_root));
 AO22x2_ASAP7_75t_R u_fclk_mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(fclk),
    .Y(fclk_root));
 BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en),
    .Y(scan_en_buf));
 ICGx1_ASAP7_75t_R u_gate (.CLK(xclk_root),
    .ENA(enable_qn),
    .GCLK(xclk_gated),
    .SE(scan_en_buf));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buf_0));
 SDFHx1_ASAP7_75t_R \head_q$_DFF_P_  (.CLK(xclk_root),
    .D(din),
    .QN(head_qn),
    .SE(scan_en_buf),
    .SI(scan_in_buf_0));
 AND4x1_ASAP7_75t_R u_scan_gate (.A(scan_en_buf),
    .B(scan_en_buf),
    .C(scan_en_buf),
    .D(head_qn),
    .Y(head_gated));
 SDFHx1_ASAP7_75t_R \enable_q$_DFF_P_  (.CLK(xclk_root),
    .D(head_qn),
    .QN(enable_qn),
    .SE(scan_en_buf),
    .SI(head_gated));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(xclk_root),
    .D(enable_qn),
    .Q(scan_lockup_0_0_q));
 SDFHx1_ASAP7_75t_R \storage_q[0]$_DFF_P_  (.CLK(fclk_root),
    .D(din),
    .QN(storage_0_qn),
    .SE(scan_en_buf),
    .SI(scan_lockup_0_0_q));
 SDFHx1_ASAP7_75t_R \storage_q[1]$_DFF_P_  (.CLK(fclk_root),
    .D(storage_0_qn),
    .QN(storage_1_qn),
    .SE(scan_en_buf),
    .SI(storage_0_qn));
 XOR2x1_ASAP7_75t_R u_count_next (.A(count_qn),
    .B(din),
    .Y(count_d));
 SDFHx1_ASAP7_75t_R \count_q$_DFF_P_  (.CLK(fclk_root),
    .D(count_d),
    .QN(count_qn),
    .SE(scan_en_buf),
    .SI(storage_1_qn));
 DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK(fclk_root),
    .D(count_qn),
    .Q(scan_lockup_0_1_q));
 SDFHx1_ASAP7_75t_R \sync.stage1_q$_DFF_P_  (.CLK(xclk_root),
    .D(storage_1_qn),
    .QN(stage1_qn),
    .SE(scan_en_buf),
    .SI(scan_lockup_0_1_q));
 SDFHx1_ASAP7_75t_R \sync.stage2_q$_DFF_P_  (.CLK(xclk_root),
    .D(stage1_qn),
    .QN(stage2_qn),
    .SE(scan_en_buf),
    .SI(stage1_qn));
 SDFHx1_ASAP7_75t_R \tail_q$_DFF_P_  (.CLK(xclk_gated),
    .D(stage2_qn),
    .QN(tail_qn),
    .SE(scan_en_buf),
    .SI(stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(tail_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_dout_buf (.A(tail_qn),
    .Y(dout));
 SDFHx1_ASAP7_75t_R \reset_sync.stage1_q$_DFF_P_  (.CLK(xclk_root),
    .D(rst_n),
    .QN(reset_stage1_qn),
    .SE(scan_en_buf),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \reset_sync.stage2_q$_DFF_P_  (.CLK(xclk_root),
    .D(reset_stage1_qn),
    .QN(reset_stage2_qn),
    .SE(scan_en_buf),
    .SI(reset_stage1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(reset_stage2_qn),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
