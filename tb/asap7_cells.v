// ----------------------------------------------------------------------------
// asap7_cells.v  Behavioral kit cells used in the RTL
// ----------------------------------------------------------------------------
`default_nettype none

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_R (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

`default_nettype wire
