// ----------------------------------------------------------------------------
// fxu_reset_sync_stuck.v  Reset synchronizer that never asserts its output
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    assign rst = 1'b0;

endmodule

`default_nettype wire
