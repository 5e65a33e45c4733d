// ----------------------------------------------------------------------------
// fxu_async_fifo_gated.v  Asynchronous FIFO with clock-gated storage
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_async_fifo_gated #(
    parameter WIDTH           = 32,
    parameter ADDR_BITS       = 4,
    parameter OUTPUT_REGISTER = 0
) (
    input  wire                 wclk,
    input  wire                 wrst,
    input  wire                 scan_en,
    input  wire                 w_valid,
    output wire                 w_ready,
    input  wire [WIDTH-1:0]     w_data,
    output wire [ADDR_BITS:0]   w_read_count,

    input  wire                 rclk,
    input  wire                 rrst,
    output wire                 r_valid,
    input  wire                 r_ready,
    output wire [WIDTH-1:0]     r_data,
    output wire [ADDR_BITS:0]   r_write_count,
    output wire                 r_clear
);

    localparam DEPTH = 1 << ADDR_BITS;

    function [ADDR_BITS:0] gray_to_binary;
        input [ADDR_BITS:0] gray;
        integer i;
        begin
            gray_to_binary[ADDR_BITS] = gray[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] entry_data [0:DEPTH-1];

    // Pointers
    reg  [ADDR_BITS:0] write_binary;
    reg  [ADDR_BITS:0] write_gray;
    wire [ADDR_BITS:0] write_next;
    wire [ADDR_BITS:0] read_gray_seen;
    wire               read_reset_seen;
    wire               write_clear;
    wire               full;
    wire               write_enable;

    reg  [ADDR_BITS:0] read_binary;
    reg  [ADDR_BITS:0] read_gray;
    wire [ADDR_BITS:0] read_next;
    wire [ADDR_BITS:0] write_gray_seen;
    wire               write_reset_seen;
    wire               read_clear;
    wire               read_enable;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    fxu_sync #(.WIDTH(1)) u_read_reset_sync (
        .clk (wclk),
        .d   (rrst),
        .q   (read_reset_seen)
    );

    fxu_sync #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
        .clk (wclk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    assign write_clear  = wrst | read_reset_seen;
    assign full         = (read_gray_seen == {~write_gray[ADDR_BITS:ADDR_BITS-1], write_gray[ADDR_BITS-2:0]});
    assign w_ready      = ~write_clear & ~full;
    assign write_enable = w_valid & w_ready;
    assign write_next   = write_binary + 1'b1;

    always @(posedge wclk) begin
        if (write_clear) begin
            write_binary <= {(ADDR_BITS + 1){1'b0}};
            write_gray   <= {(ADDR_BITS + 1){1'b0}};
        end else if (write_enable) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    // Each entry has its own clock gate in place of a load multiplexer. The
    // entries keep the storage name, by which the crossing constraints find
    // them. A reset never writes an entry, since the read side may still
    // read it until that reset has crossed.
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : storage
            wire            entry_clock;
            reg [WIDTH-1:0] entry_q;

            fxu_clock_gate u_clock_gate (
                .clk     (wclk),
                .enable  (write_enable & (write_binary[ADDR_BITS-1:0] == e)),
                .scan_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q <= w_data;
            end

            assign entry_data[e] = entry_q;
        end
    endgenerate

    assign w_read_count = gray_to_binary(read_gray_seen);

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    fxu_sync #(.WIDTH(1)) u_write_reset_sync (
        .clk (rclk),
        .d   (wrst),
        .q   (write_reset_seen)
    );

    fxu_sync #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
        .clk (rclk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    assign read_clear = rrst | write_reset_seen;
    assign read_next  = read_binary + 1'b1;
    assign r_clear    = read_clear;

    always @(posedge rclk) begin
        if (read_clear) begin
            read_binary <= {(ADDR_BITS + 1){1'b0}};
            read_gray   <= {(ADDR_BITS + 1){1'b0}};
        end else if (read_enable) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end
    end

    generate
        if (OUTPUT_REGISTER != 0) begin : g_output_register
            // Head word held in a register, so that a reader can decode
            // it in the cycle in which it is taken.
            reg             head_valid;
            reg [WIDTH-1:0] head_data;
            wire            stored;

            assign stored      = ~read_clear & (write_gray_seen != read_gray);
            assign read_enable = stored & (~head_valid | r_ready);

            always @(posedge rclk) begin
                if (read_clear)
                    head_valid <= 1'b0;
                else if (read_enable)
                    head_valid <= 1'b1;
                else if (r_ready)
                    head_valid <= 1'b0;
            end

            always @(posedge rclk) begin
                if (read_enable)
                    head_data <= entry_data[read_binary[ADDR_BITS-1:0]];
            end

            assign r_valid = head_valid;
            assign r_data  = head_data;
        end else begin : g_fall_through
            assign r_valid     = ~read_clear & (write_gray_seen != read_gray);
            assign read_enable = r_valid & r_ready;
            assign r_data      = entry_data[read_binary[ADDR_BITS-1:0]];
        end
    endgenerate

    assign r_write_count = gray_to_binary(write_gray_seen);

endmodule

`default_nettype wire
