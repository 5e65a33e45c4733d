module tiny_top (xclk,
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
 wire scan_en_buf;
 wire test_mode_buf;
 wire top_qn;
 wire port_dout;
 wire \port_scan_out[0] ;
 wire \port_scan_out[1] ;

 INVx2_ASAP7_75t_R u_select_inv (.A(test_mode),
    .Y(test_mode_n));
 AO22x2_ASAP7_75t_R u_xclk_mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(xclk),
    .Y(xclk_root));
 BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en),
    .Y(scan_en_buf));
 BUFx2_ASAP7_75t_R u_test_mode_buf (.A(test_mode),
    .Y(test_mode_buf));
 SDFHx1_ASAP7_75t_R \top_q$_DFF_P_  (.CLK(xclk_root),
    .D(port_dout),
    .QN(top_qn),
    .SE(scan_en_buf),
    .SI(scan_in[0]));
 tiny u_tiny (.din(top_qn),
    .dout(port_dout),
    .fclk(fclk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en_buf),
    .test_mode(test_mode_buf),
    .xclk(xclk),
    .scan_in({scan_in[1],
    top_qn}),
    .scan_out({\port_scan_out[1] ,
    \port_scan_out[0] }));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(\port_scan_out[0] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(\port_scan_out[1] ),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R u_dout_buf (.A(port_dout),
    .Y(dout));
endmodule
