// ----------------------------------------------------------------------------
// fxu_clock_mux.v  Clock select for test mode
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    wire test_mode_n;

    // Kit cells, not an inferred mux: a mapped mux may carry a consensus
    // term that passes clk_func even with test_mode held by case analysis.
    INVx2_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (test_mode),
        .A2 (clk_test),
        .B1 (test_mode_n),
        .B2 (clk_func),
        .Y  (clk_out)
    );

endmodule

`default_nettype wire
