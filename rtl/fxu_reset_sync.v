// ----------------------------------------------------------------------------
// fxu_reset_sync.v  Reset synchronizer, synchronous active-high output
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    // The pin is sampled as data because the kit's scan flops have no
    // asynchronous reset.
    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= rst_n_async;
        stage2_q <= stage1_q;
    end

    assign rst = ~stage2_q;

endmodule

`default_nettype wire
