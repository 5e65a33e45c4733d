// ----------------------------------------------------------------------------
// fxu_visit_bank_queue.v  Bank queue and transport stage at the arbiter
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_bank_queue #(
    parameter DEPTH = 8
) (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        scan_en,

    input  wire        write_valid,
    input  wire [14:0] write_entry,
    output wire        room,

    input  wire        bank_hold,
    output reg         xfer_valid,
    output reg  [7:0]  xfer_row,
    output reg  [6:0]  xfer_bit,
    output wire        empty
);

    localparam [1:0] PHASE_OPEN   = 2'd0;
    localparam [1:0] PHASE_SECOND = 2'd1;
    localparam [1:0] PHASE_WRITE  = 2'd2;
    localparam [1:0] PHASE_LAST   = 2'd3;

    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS   = POINTER_BITS + 1;

    localparam [COUNT_BITS:0] ROOM_LEVEL = DEPTH - 1;

    // ------------------------------------------------------------------------
    // Write stage and queue
    // ------------------------------------------------------------------------
    // The granted entry is registered before it is written, so that the
    // grant and the crossbar end at a register and not at the storage
    // enables. The stage counts against the room like a stored entry.
    reg        stage_valid;
    reg [14:0] stage_entry;
    wire [14:0]            storage [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [COUNT_BITS-1:0]   count;
    reg                    room_q;

    // Room ignores this cycle's pop to keep the grant path short.
    assign room  = room_q;
    assign empty = ~stage_valid & (count == {COUNT_BITS{1'b0}}) & ~xfer_valid;

    // ------------------------------------------------------------------------
    // Pair schedule of the bank
    // ------------------------------------------------------------------------
    // A transfer sent in PHASE_OPEN is the first of a pair, and the next
    // cycle may send the second. The bank then writes for two cycles after a
    // full pair, or one after a single read, and takes nothing meanwhile.
    reg       hold_seen;
    reg [1:0] phase;

    wire send = (count != {COUNT_BITS{1'b0}}) & ~hold_seen & ((phase == PHASE_OPEN) | (phase == PHASE_SECOND));

    always @(posedge xclk) begin
        if (xrst) begin
            hold_seen <= 1'b1;
            phase     <= PHASE_OPEN;
        end else begin
            hold_seen <= bank_hold;
            case (phase)
                PHASE_OPEN:   phase <= send ? PHASE_SECOND : PHASE_OPEN;
                PHASE_SECOND: phase <= send ? PHASE_WRITE : PHASE_LAST;
                PHASE_WRITE:  phase <= PHASE_LAST;
                default:      phase <= PHASE_OPEN;
            endcase
        end
    end

    wire [COUNT_BITS-1:0] count_next = count + {{(COUNT_BITS-1){1'b0}}, stage_valid}
                                             - {{(COUNT_BITS-1){1'b0}}, send};
    wire [COUNT_BITS:0]   held_next  = {1'b0, count_next} + {{COUNT_BITS{1'b0}}, write_valid};

    always @(posedge xclk) begin
        stage_entry <= write_entry;
    end

    // Each entry has its own clock gate in place of a load multiplexer
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clock;
            reg [14:0] entry_q;

            fxu_clock_gate u_clock_gate (
                .clk     (xclk),
                .enable  (xrst | stage_valid & (write_pointer == e)),
                .scan_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q <= stage_entry;
            end

            assign storage[e] = entry_q;
        end
    endgenerate

    always @(posedge xclk) begin
        if (xrst) begin
            stage_valid   <= 1'b0;
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            count         <= {COUNT_BITS{1'b0}};
            room_q        <= 1'b0;
            xfer_valid    <= 1'b0;
        end else begin
            stage_valid <= write_valid;
            if (stage_valid)
                write_pointer <= write_pointer + 1'b1;
            if (send)
                read_pointer <= read_pointer + 1'b1;
            count      <= count_next;
            room_q     <= (held_next <= ROOM_LEVEL);
            xfer_valid <= send;
        end
    end

    always @(posedge xclk) begin
        if (send)
            {xfer_row, xfer_bit} <= storage[read_pointer];
    end

endmodule

`default_nettype wire
