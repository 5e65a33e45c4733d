// ----------------------------------------------------------------------------
// fxu_src_ingress.v  Source stream crossing from fclk to xclk
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_src_ingress #(
    parameter ADDR_BITS = 3
) (
    input  wire        fclk,
    input  wire        frst,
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
    wire        fifo_r_valid;
    wire        fifo_r_ready;
    wire [47:0] fifo_r_data;
    wire        fifo_take;
    wire        advance;

    reg         head_valid_q;
    reg  [47:0] head_q;
    reg         skid_valid_q;
    reg  [47:0] skid_q;

    // ------------------------------------------------------------------------
    // Crossing FIFO
    // ------------------------------------------------------------------------
    // Intake stops while CTRL.ENABLE is low or while either side of the FIFO
    // is in clear, which w_ready already covers.
    assign src_ready = fifo_w_ready & enable_fclk;

    /* verilator lint_off PINCONNECTEMPTY */
    fxu_async_fifo #(
        .WIDTH     (48),
        .ADDR_BITS (ADDR_BITS)
    ) u_fifo (
        .wclk          (fclk),
        .wrst          (frst),
        .w_valid       (src_valid & enable_fclk),
        .w_ready       (fifo_w_ready),
        .w_data        ({src_keep, src_id}),
        .w_read_count  (),
        .rclk          (xclk),
        .rrst          (xrst),
        .r_valid       (fifo_r_valid),
        .r_ready       (fifo_r_ready),
        .r_data        (fifo_r_data),
        .r_write_count ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Head stage
    // ------------------------------------------------------------------------
    // Two entries with a registered ready toward the FIFO, so that pop from
    // the allocator reaches only these registers and never the FIFO pointers.
    assign fifo_r_ready = ~skid_valid_q;
    assign fifo_take    = fifo_r_valid & fifo_r_ready;
    assign advance      = ~head_valid_q | pop;

    always @(posedge xclk) begin
        if (xrst) begin
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (advance) begin
            head_valid_q <= skid_valid_q | fifo_take;
            skid_valid_q <= skid_valid_q & fifo_take;
        end else begin
            skid_valid_q <= skid_valid_q | fifo_take;
        end
    end

    always @(posedge xclk) begin
        if (advance)
            head_q <= skid_valid_q ? skid_q : fifo_r_data;
        if (fifo_take & (skid_valid_q | ~advance))
            skid_q <= fifo_r_data;
    end

    assign head_valid = head_valid_q;
    assign head_keep  = head_q[47:46];
    assign head_id    = head_q[45:0];

endmodule

`default_nettype wire
