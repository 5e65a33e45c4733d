// ----------------------------------------------------------------------------
// fxu_spine_pipe.v  Chain of spine registers for status bits
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_spine_pipe #(
    parameter WIDTH  = 8,
    parameter STAGES = 3
) (
    input  wire             xclk,
    input  wire             xrst,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    // Only the first register is reset, by the reset copy of the region it
    // sits in. The others clear within STAGES cycles of any reset, which is
    // far shorter than a reset, and a reset net along the chain would cross
    // the spine.
    reg [WIDTH-1:0] stage_q [0:STAGES-1];

    integer i;

    always @(posedge xclk) begin
        if (xrst)
            stage_q[0] <= {WIDTH{1'b0}};
        else
            stage_q[0] <= in_data;
    end

    always @(posedge xclk) begin
        for (i = 1; i < STAGES; i = i + 1)
            stage_q[i] <= stage_q[i-1];
    end

    assign out_data = stage_q[STAGES-1];

endmodule

`default_nettype wire
