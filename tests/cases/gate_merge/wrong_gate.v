// ----------------------------------------------------------------------------
// wrong_gate.v  Bank 1 SRAM merged into the bank 0 gate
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
 DFFHQNx1_ASAP7_75t_R \u_bank0.row_q  (.CLK(gated0),
    .D(data),
    .QN(q));
 fakeram_256x128 \u_bank0.u_ram  (.clk(gated0),
    .ce_in(data));
 fakeram_256x128 \u_bank1.u_ram  (.clk(gated0),
    .ce_in(data));
endmodule
