// ----------------------------------------------------------------------------
// fxu_ret_egress.v  Return stream of two banks, xclk to fclk
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_ret_egress #(
    parameter STREAM      = 0,
    parameter ADDR_BITS   = 3,
    parameter STALL_LEVEL = 5
) (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        scan_en,
    input  wire [1:0]  in_valid,
    input  wire [29:0] in_entry,
    output reg  [1:0]  stall,
    output reg         idle,

    input  wire        fclk,
    input  wire        frst,
    input  wire [12:0] slice_base,
    output reg         ret_valid,
    input  wire        ret_ready,
    output reg  [1:0]  ret_keep,
    output wire [63:0] ret_id
);

    localparam COUNT_BITS = ADDR_BITS + 1;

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
    // The stall count takes the IDs in the input and entry registers as
    // already written. With them, at most four IDs can still reach a FIFO
    // after its stall is raised, so four entries are kept for them.
    wire [1:0]  read_valid;
    wire [1:0]  read_pop;
    wire [1:0]  read_clear;
    wire [29:0] read_entry;
    wire [1:0]  write_valid;
    wire [1:0]  write_ready;
    reg  [1:0]  stall_next;
    reg  [1:0]  empty_seen;

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : g_bank
            reg  [COUNT_BITS-1:0] write_count;
            wire [COUNT_BITS-1:0] read_count;
            wire [COUNT_BITS-1:0] unused_write_count;
            wire [COUNT_BITS-1:0] occupancy = write_count - read_count;
            wire [COUNT_BITS:0]   pending   = {1'b0, occupancy}
                                            + {{COUNT_BITS{1'b0}}, in_valid[j]}
                                            + {{COUNT_BITS{1'b0}}, entry_valid[j]};

            assign write_valid[j] = entry_valid[j] & ~write_clear;

            always @(posedge xclk) begin
                if (write_clear)
                    write_count <= {COUNT_BITS{1'b0}};
                else if (write_valid[j] & write_ready[j])
                    write_count <= write_count + 1'b1;
            end

            always @(*) begin
                stall_next[j] = write_clear | (pending >= STALL_LEVEL);
                empty_seen[j] = (occupancy == {COUNT_BITS{1'b0}});
            end

            fxu_async_fifo_gated #(
                .WIDTH     (15),
                .ADDR_BITS (ADDR_BITS)
            ) u_fifo (
                .wclk          (xclk),
                .wrst          (xrst),
                .scan_en       (scan_en),
                .w_valid       (write_valid[j]),
                .w_ready       (write_ready[j]),
                .w_data        (entry_rowbit[15*j +: 15]),
                .w_read_count  (read_count),
                .rclk          (fclk),
                .rrst          (frst),
                .r_valid       (read_valid[j]),
                .r_ready       (read_pop[j]),
                .r_data        (read_entry[15*j +: 15]),
                .r_write_count (unused_write_count),
                .r_clear       (read_clear[j])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stall and idle
    // ------------------------------------------------------------------------
    // An ID popped into the skid register behind a held beat is still held.
    // The skid flag and the read pointers cross in synchronizers of equal
    // depth, but may resolve a cycle apart, so the FIFOs count as empty only
    // after two empty cycles.
    wire skid_seen;
    reg  empty_last;

    always @(posedge xclk) begin
        if (xrst) begin
            stall      <= 2'b11;
            idle       <= 1'b0;
            empty_last <= 1'b0;
        end else begin
            stall      <= stall_next;
            empty_last <= &empty_seen;
            idle       <= ~|in_valid & ~|entry_valid & (&empty_seen) & empty_last & ~skid_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Beat builder (fclk)
    // ------------------------------------------------------------------------
    // Only row and bit are taken from the FIFOs. The slice base is loaded
    // with the beat, so that a held beat keeps it whatever SLICE_BASE does,
    // and the bank number is fixed but for slot 0's low bit. A slot whose
    // keep bit is low carries no defined ID.
    wire [1:0]  head_keep     = {&read_valid, |read_valid};
    wire [29:0] head_rowbit   = {read_entry[29:15], read_valid[0] ? read_entry[14:0] : read_entry[29:15]};
    wire        head_odd_bank = ~read_valid[0];

    // ret_ready loads only the beat register. The FIFOs are popped while
    // the skid register is empty, so the fabric's 375-ps input budget does
    // not reach the FIFO read pointers. A beat held in the skid register
    // when either FIFO side enters clear is dropped with the FIFO contents.
    wire        beat_load = ~ret_valid | ret_ready;
    reg         skid_valid;
    reg  [1:0]  skid_keep;
    reg  [29:0] skid_rowbit;
    reg         skid_odd_bank;
    wire        skid_live = skid_valid & ~|read_clear;
    reg  [12:0] skid_base;
    reg  [29:0] beat_rowbit;
    reg         beat_odd_bank;
    reg  [12:0] beat_base;

    assign read_pop = {2{~skid_valid}} & read_valid;

    always @(posedge fclk) begin
        if (frst) begin
            ret_valid  <= 1'b0;
            ret_keep   <= 2'b00;
            skid_valid <= 1'b0;
        end else if (beat_load) begin
            ret_valid  <= skid_live | (|read_valid);
            ret_keep   <= skid_live ? skid_keep : head_keep;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_live | (|read_valid);
        end
    end

    always @(posedge fclk) begin
        if (beat_load) begin
            beat_rowbit   <= skid_live ? skid_rowbit : head_rowbit;
            beat_odd_bank <= skid_live ? skid_odd_bank : head_odd_bank;
            beat_base     <= skid_live ? skid_base : slice_base;
        end
        if (~skid_valid) begin
            skid_keep     <= head_keep;
            skid_rowbit   <= head_rowbit;
            skid_odd_bank <= head_odd_bank;
            skid_base     <= slice_base;
        end
    end

    fxu_sync #(.WIDTH(1)) u_skid_sync (
        .clk (xclk),
        .d   (skid_valid),
        .q   (skid_seen)
    );

    wire [2:0] stream_code = STREAM;

    assign ret_id[31:0]  = {beat_base, beat_rowbit[14:0], stream_code, beat_odd_bank};
    assign ret_id[63:32] = {beat_base, beat_rowbit[29:15], stream_code, 1'b1};

endmodule

`default_nettype wire
