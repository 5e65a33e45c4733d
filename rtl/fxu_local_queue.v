// ----------------------------------------------------------------------------
// fxu_local_queue.v  Queue of local IDs to the visited arbiter
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_local_queue #(
    parameter ADDR_BITS = 4,
    parameter ROOM_FREE = 12
) (
    input  wire        xclk,
    input  wire        xrst,

    input  wire [1:0]  in_valid,
    input  wire [37:0] in_id,
    output wire        room,

    output wire [1:0]  out_valid,
    output wire [37:0] out_id,
    input  wire [1:0]  out_ready,
    output wire        empty
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [18:0]        storage [0:DEPTH-1];
    reg  [ADDR_BITS:0] write_ptr_q;
    reg  [ADDR_BITS:0] read_ptr_q;
    reg  [1:0]         slot_valid_q;
    reg  [37:0]        slot_id_q;
    reg                room_q;
    reg                empty_q;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire [1:0]         writes     = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    wire [18:0]        first_in   = in_valid[0] ? in_id[18:0] : in_id[37:19];
    wire [ADDR_BITS:0] write_next = write_ptr_q + {{(ADDR_BITS-1){1'b0}}, writes};

    always @(posedge xclk) begin
        if (writes != 2'd0)
            storage[write_ptr_q[ADDR_BITS-1:0]] <= first_in;
        if (writes == 2'd2)
            storage[write_ptr_q[ADDR_BITS-1:0] + 1'b1] <= in_id[37:19];
    end

    // ------------------------------------------------------------------------
    // Output slots
    // ------------------------------------------------------------------------
    // Each slot is refilled as soon as it is taken or empty. The two slots
    // are independent, so the arbiter may take slot 1 alone.
    wire [1:0]         held      = slot_valid_q & ~out_ready;
    wire [ADDR_BITS:0] stored    = write_ptr_q - read_ptr_q;
    wire               one_ready = (stored != {(ADDR_BITS+1){1'b0}});
    wire               two_ready = (stored > {{ADDR_BITS{1'b0}}, 1'b1});
    wire [18:0]        oldest    = storage[read_ptr_q[ADDR_BITS-1:0]];
    wire [18:0]        next      = storage[read_ptr_q[ADDR_BITS-1:0] + 1'b1];
    reg  [1:0]         fill;
    reg  [1:0]         reads;

    always @* begin
        fill[0] = ~held[0] & one_ready;
        fill[1] = ~held[1] & (held[0] ? one_ready : two_ready);
        reads   = {1'b0, fill[0]} + {1'b0, fill[1]};
    end

    wire [ADDR_BITS:0] read_next  = read_ptr_q + {{(ADDR_BITS-1){1'b0}}, reads};
    wire [1:0]         slot_next  = held | fill;

    // Room and empty are judged before this cycle's reads, so that the
    // arbiter's ready, which comes from mid-spine, reaches only the slots
    // and the read pointer. Both then err on the safe side for one cycle.
    wire [ADDR_BITS:0] count_before_reads = write_next - read_ptr_q;

    always @(posedge xclk) begin
        if (xrst) begin
            write_ptr_q  <= {(ADDR_BITS+1){1'b0}};
            read_ptr_q   <= {(ADDR_BITS+1){1'b0}};
            slot_valid_q <= 2'b00;
            room_q       <= 1'b0;
            empty_q      <= 1'b1;
        end else begin
            write_ptr_q  <= write_next;
            read_ptr_q   <= read_next;
            slot_valid_q <= slot_next;
            room_q       <= (DEPTH - count_before_reads >= ROOM_FREE);
            empty_q      <= (count_before_reads == {(ADDR_BITS+1){1'b0}}) & (slot_valid_q == 2'b00);
        end
    end

    always @(posedge xclk) begin
        if (fill[0])
            slot_id_q[18:0] <= oldest;
        if (fill[1])
            slot_id_q[37:19] <= held[0] | ~fill[0] ? oldest : next;
    end

    assign room      = room_q;
    assign empty     = empty_q;
    assign out_valid = slot_valid_q;
    assign out_id    = slot_id_q;

endmodule

`default_nettype wire
