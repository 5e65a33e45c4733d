// ----------------------------------------------------------------------------
// fxu_src_ingress.v  Source stream crossing from fclk to xclk
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_src_ingress #(
    parameter ADDR_BITS = 3
) (
    input  wire        fclk,
    input  wire        frst,
    input  wire        scan_en,
    input  wire        enable_fclk,
    input  wire        src_valid,
    output wire        src_ready,
    input  wire [1:0]  src_keep,
    input  wire [45:0] src_id,

    input  wire        xclk,
    input  wire        xrst,
    output wire        head_valid,
    output wire [1:0]  head_keep,
    output wire [45:0] head_id,
    input  wire        pop
);

    wire        fifo_w_ready;
    wire [47:0] head_data;

    // ------------------------------------------------------------------------
    // Crossing FIFO
    // ------------------------------------------------------------------------
    // Intake stops while CTRL.ENABLE is low or while either side of the FIFO
    // is in clear, which w_ready already covers. The FIFO holds its head word
    // in a register, which is the head presented to the allocator.
    assign src_ready = fifo_w_ready & enable_fclk;

    /* verilator lint_off PINCONNECTEMPTY */
    fxu_async_fifo_gated #(
        .WIDTH           (48),
        .ADDR_BITS       (ADDR_BITS),
        .OUTPUT_REGISTER (1)
    ) u_fifo (
        .wclk          (fclk),
        .wrst          (frst),
        .scan_en       (scan_en),
        .w_valid       (src_valid & enable_fclk),
        .w_ready       (fifo_w_ready),
        .w_data        ({src_keep, src_id}),
        .w_read_count  (),
        .rclk          (xclk),
        .rrst          (xrst),
        .r_valid       (head_valid),
        .r_ready       (pop),
        .r_data        (head_data),
        .r_write_count (),
        .r_clear       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign head_keep = head_data[47:46];
    assign head_id   = head_data[45:0];

endmodule

`default_nettype wire
