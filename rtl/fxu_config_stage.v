// ----------------------------------------------------------------------------
// fxu_config_stage.v  Spine register for quasi-static configuration
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_config_stage #(
    parameter WIDTH = 18
) (
    input  wire             xclk,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    // Loaded in every cycle, reset included, so it needs no reset of its own.
    reg [WIDTH-1:0] data_q;

    always @(posedge xclk) begin
        data_q <= in_data;
    end

    assign out_data = data_q;

endmodule

`default_nettype wire
