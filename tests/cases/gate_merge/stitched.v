// ----------------------------------------------------------------------------
// stitched.v  Two gated SRAM clocks, each from a gate copy
// ----------------------------------------------------------------------------
module gated (clk,
    enable0,
    enable1,
    scan_en,
    data,
    q);
 input clk;
 input enable0;
 input enable1;
 input scan_en;
 input data;
 output q;

 wire clock_root;
 wire enable0_buffered;
 wire gated0;
 wire gated1;
 wire clock_tap_net_0;
 wire clock_tap_net_1;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_root));
 BUFx2_ASAP7_75t_R enable_buffer (.A(enable0),
    .Y(enable0_buffered));
 ICGx1_ASAP7_75t_R \u_bank0.u_icg  (.ENA(enable0),
    .GCLK(gated0),
    .SE(scan_en),
    .CLK(clock_root));
 ICGx1_ASAP7_75t_R \u_bank1.u_icg  (.ENA(enable1),
    .GCLK(gated1),
    .SE(scan_en),
    .CLK(clk));
 ICGx3_ASAP7_75t_R clock_tap_0 (.ENA(enable0_buffered),
    .GCLK(clock_tap_net_0),
    .SE(scan_en),
    .CLK(clk));
 ICGx3_ASAP7_75t_R clock_tap_1 (.ENA(enable1),
    .GCLK(clock_tap_net_1),
    .SE(scan_en),
    .CLK(clock_root));
 DFFHQNx1_ASAP7_75t_R \u_bank0.row_q  (.CLK(gated0),
    .D(data),
    .QN(q));
 fakeram_256x128 \u_bank0.u_ram  (.clk(clock_tap_net_0),
    .ce_in(data));
 fakeram_256x128 \u_bank1.u_ram  (.clk(clock_tap_net_1),
    .ce_in(data));
endmodule
