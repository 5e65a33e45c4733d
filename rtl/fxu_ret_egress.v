// ----------------------------------------------------------------------------
// fxu_ret_egress.v  Return stream of two banks, xclk to fclk
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_ret_egress #(
    parameter STREAM      = 0,
    parameter ADDR_BITS   = 4,
    parameter STALL_LEVEL = 9
) (
    input  wire        xclk,
    input  wire        xrst,
    input  wire [12:0] slice_base,
    input  wire [1:0]  in_valid,
    input  wire [29:0] in_entry,
    output reg  [1:0]  stall,
    output reg         idle,

    input  wire        fclk,
    input  wire        frst,
    output reg         ret_valid,
    input  wire        ret_ready,
    output reg  [1:0]  ret_keep,
    output reg  [63:0] ret_id
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg [1:0]  entry_valid;
    reg [29:0] entry_rowbit;

    always @(posedge xclk) begin
        if (xrst)
            entry_valid <= 2'b00;
        else
            entry_valid <= in_valid;
        entry_rowbit <= in_entry;
    end

    // The FIFO clears its write side when the fclk side is reset. The
    // occupancy count follows its own view of that reset and writes nothing
    // while it is asserted, so that the count never runs behind the FIFO.
    wire frst_seen;

    fxu_sync #(.WIDTH(1)) u_frst_sync (
        .clk (xclk),
        .d   (frst),
        .q   (frst_seen)
    );

    wire write_clear = xrst | frst_seen;

    // ------------------------------------------------------------------------
    // One FIFO per bank
    // ------------------------------------------------------------------------
    // An entry is {SLICE_BASE, row, bit}. The bank number is fixed for each
    // FIFO and is put back on the fclk side.
    wire [1:0]  read_valid;
    wire [1:0]  read_pop;
    wire [55:0] read_entry;
    wire [63:0] read_data;
    wire [1:0]  write_valid;
    wire [1:0]  write_ready;
    reg  [1:0]  stall_next;
    reg  [1:0]  empty_seen;

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : g_bank
            reg  [ADDR_BITS:0] write_count;
            wire [ADDR_BITS:0] read_count;
            wire [ADDR_BITS:0] occupancy = write_count - read_count;
            wire [ADDR_BITS:0] unused_write_count;

            assign write_valid[j] = entry_valid[j] & ~write_clear;

            always @(posedge xclk) begin
                if (write_clear)
                    write_count <= {(ADDR_BITS + 1){1'b0}};
                else if (write_valid[j] & write_ready[j])
                    write_count <= write_count + 1'b1;
            end

            always @(*) begin
                stall_next[j] = write_clear | (occupancy >= STALL_LEVEL);
                empty_seen[j] = (occupancy == {(ADDR_BITS + 1){1'b0}});
            end

            wire [3:0] bank_code = 2 * STREAM + j;

            assign read_data[32*j +: 32] = {read_entry[28*j +: 28], bank_code};

            fxu_async_fifo #(
                .WIDTH     (28),
                .ADDR_BITS (ADDR_BITS)
            ) u_fifo (
                .wclk          (xclk),
                .wrst          (xrst),
                .w_valid       (write_valid[j]),
                .w_ready       (write_ready[j]),
                .w_data        ({slice_base, entry_rowbit[15*j +: 15]}),
                .w_read_count  (read_count),
                .rclk          (fclk),
                .rrst          (frst),
                .r_valid       (read_valid[j]),
                .r_ready       (read_pop[j]),
                .r_data        (read_entry[28*j +: 28]),
                .r_write_count (unused_write_count)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stall and idle
    // ------------------------------------------------------------------------
    always @(posedge xclk) begin
        if (xrst) begin
            stall <= 2'b11;
            idle  <= 1'b0;
        end else begin
            stall <= stall_next;
            idle  <= ~|in_valid & ~|entry_valid & (&empty_seen);
        end
    end

    // ------------------------------------------------------------------------
    // Beat builder (fclk)
    // ------------------------------------------------------------------------
    wire beat_load = ~ret_valid | ret_ready;

    assign read_pop = {2{beat_load}} & read_valid;

    always @(posedge fclk) begin
        if (frst) begin
            ret_valid <= 1'b0;
            ret_keep  <= 2'b00;
        end else if (beat_load) begin
            ret_valid <= |read_valid;
            ret_keep  <= {&read_valid, |read_valid};
        end
    end

    always @(posedge fclk) begin
        if (beat_load) begin
            ret_id[31:0]  <= read_valid[0] ? read_data[31:0] : (read_valid[1] ? read_data[63:32] : 32'd0);
            ret_id[63:32] <= (&read_valid) ? read_data[63:32] : 32'd0;
        end
    end

endmodule

`default_nettype wire
