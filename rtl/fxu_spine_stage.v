// ----------------------------------------------------------------------------
// fxu_spine_stage.v  Spine pipeline register
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_spine_stage #(
    parameter VALID_WIDTH = 2,
    parameter DATA_WIDTH  = 38
) (
    input  wire                   xclk,
    input  wire                   xrst,
    input  wire [VALID_WIDTH-1:0] in_valid,
    input  wire [DATA_WIDTH-1:0]  in_data,
    output wire [VALID_WIDTH-1:0] out_valid,
    output wire [DATA_WIDTH-1:0]  out_data
);

    reg [VALID_WIDTH-1:0] valid_q;
    reg [DATA_WIDTH-1:0]  data_q;

    always @(posedge xclk) begin
        if (xrst)
            valid_q <= {VALID_WIDTH{1'b0}};
        else
            valid_q <= in_valid;
    end

    always @(posedge xclk) begin
        data_q <= in_data;
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;

endmodule

`default_nettype wire
