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
 wire clock_root_n;
 wire clock_tap_1_clock;
 wire data_n;
 wire enable1_when_data;
 wire enable1_when_not_data;
 wire enable1_rebuilt;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_root));
 BUFx2_ASAP7_75t_R enable_buffer (.A(enable0),
    .Y(enable0_buffered));
 INVx2_ASAP7_75t_R clock_inverter_0 (.A(clock_root),
    .Y(clock_root_n));
 INVx2_ASAP7_75t_R clock_inverter_1 (.A(clock_root_n),
    .Y(clock_tap_1_clock));
 INVx1_ASAP7_75t_R data_inverter (.A(data),
    .Y(data_n));
 AND2x2_ASAP7_75t_R enable1_and_0 (.A(enable1),
    .B(data),
    .Y(enable1_when_data));
 AND2x2_ASAP7_75t_R enable1_and_1 (.A(data_n),
    .B(enable1),
    .Y(enable1_when_not_data));
 OR2x2_ASAP7_75t_R enable1_or (.A(enable1_when_data),
    .B(enable1_when_not_data),
    .Y(enable1_rebuilt));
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
