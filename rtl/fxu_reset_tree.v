// ----------------------------------------------------------------------------
// fxu_reset_tree.v  Registered copies of the xclk reset per region
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_reset_tree #(
    parameter REGIONS = 11
) (
    input  wire               xclk,
    input  wire               rst_in,
    output wire [REGIONS-1:0] rst
);

    // Two register levels, one copy per region at each level. The copies
    // must not be merged, because each drives only its own part of the die.
    reg [REGIONS-1:0] trunk_q;
    reg [REGIONS-1:0] leaf_q;

    always @(posedge xclk) begin
        trunk_q <= {REGIONS{rst_in}};
        leaf_q  <= trunk_q;
    end

    assign rst = leaf_q;

endmodule

`default_nettype wire
