// ----------------------------------------------------------------------------
// fxu_visit_rx_queue.v  Receive group queue of one port
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_rx_queue #(
    parameter QUEUE_DEPTH  = 4,
    parameter SPINE_STAGES = 0
) (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        scan_en,

    input  wire [3:0]  rx_valid,
    input  wire [75:0] rx_id,
    output reg         rx_ready,

    input  wire [15:0] bank_grant,
    output reg  [15:0] head_need,
    output reg  [3:0]  head_first,
    output reg  [59:0] head_entry,
    output reg  [63:0] head_bank,
    output wire        empty
);

    // Groups are taken unconditionally. rx_ready is lowered while more than
    // READY_LEVEL groups are held, which leaves room for the groups that can
    // still arrive: the one in the ready register's own cycle, the four that
    // the partition may send after it sees rx_ready low, and one for each
    // spine register between the partition and this queue.
    localparam READY_GROUPS = QUEUE_DEPTH - 4 - SPINE_STAGES;
    localparam POINTER_BITS = (QUEUE_DEPTH > 4) ? 3 : 2;
    localparam COUNT_BITS   = POINTER_BITS + 1;

    localparam [COUNT_BITS:0] READY_LEVEL = READY_GROUPS[COUNT_BITS:0];

    localparam [POINTER_BITS-1:0] LAST_ENTRY = QUEUE_DEPTH[POINTER_BITS-1:0] - 1'b1;
    localparam [COUNT_BITS-1:0]   FULL_COUNT = QUEUE_DEPTH[COUNT_BITS-1:0];

    integer k;
    integer j;

    // ------------------------------------------------------------------------
    // Group storage behind the head
    // ------------------------------------------------------------------------
    // A stored group always has slot 0, so only valid bits 3 to 1 are kept.
    wire [78:0]            storage [0:QUEUE_DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [COUNT_BITS-1:0]   queue_count;

    wire        in_valid    = rx_valid[0];
    wire [79:0] in_group    = {rx_valid, rx_id};
    wire [78:0] queue_entry = storage[read_pointer];
    wire [79:0] queue_head  = {queue_entry[78:76], 1'b1, queue_entry[75:0]};
    wire        queue_empty = (queue_count == {COUNT_BITS{1'b0}});

    // ------------------------------------------------------------------------
    // Head group
    // ------------------------------------------------------------------------
    // head_same marks a later slot whose bank equals that of an earlier slot,
    // pair (k, j) at bit j * (j - 1) / 2 + k. Of the pending IDs on one bank
    // only the first is offered, and head_need holds the banks still wanted.
    reg [3:0]  head_pending;
    reg [5:0]  head_same;
    reg [15:0] shared_bank;
    reg [3:0]  granted;

    always @(*) begin
        shared_bank = 16'd0;
        for (j = 0; j < 4; j = j + 1) begin
            head_first[j] = head_pending[j];
            for (k = 0; k < j; k = k + 1)
                if (head_pending[j] && head_pending[k] && head_same[j * (j - 1) / 2 + k]) begin
                    head_first[j] = 1'b0;
                    shared_bank   = shared_bank | head_bank[16*j +: 16];
                end
            granted[j] = head_first[j] & |(bank_grant & head_bank[16*j +: 16]);
        end
    end

    // A granted bank stays wanted only when a second ID waits for it
    wire [3:0]  remaining = head_pending & ~granted;
    wire [15:0] need_kept = head_need & ~(bank_grant & ~shared_bank);
    wire        head_free = ~|need_kept;
    wire        take_queue = head_free & ~queue_empty;
    wire        take_input = head_free & queue_empty & in_valid;
    wire        push = in_valid & ~take_input;

    // The next group is chosen from registers alone, so that the late
    // head_free only enables the load.
    wire [79:0] load_group = queue_empty ? in_group : queue_head;

    // Bank decode ahead of the arbiter
    reg [59:0] load_entry;
    reg [63:0] load_bank;
    reg [15:0] load_need;
    reg [5:0]  load_same;

    always @(*) begin
        load_need = 16'd0;
        for (k = 0; k < 4; k = k + 1) begin
            load_entry[15*k +: 15] = load_group[19*k + 4 +: 15];
            load_bank[16*k +: 16]  = 16'd1 << load_group[19*k +: 4];
            if (load_group[76 + k])
                load_need = load_need | load_bank[16*k +: 16];
        end
        for (j = 1; j < 4; j = j + 1)
            for (k = 0; k < j; k = k + 1)
                load_same[j * (j - 1) / 2 + k] = (load_group[19*k +: 4] == load_group[19*j +: 4]);
    end

    always @(posedge xclk) begin
        if (xrst) begin
            head_pending <= 4'b0000;
            head_need    <= 16'd0;
        end else if (head_free) begin
            head_pending <= load_group[79:76];
            head_need    <= load_need;
        end else begin
            head_pending <= remaining;
            head_need    <= need_kept;
        end
    end

    always @(posedge xclk) begin
        if (head_free) begin
            head_entry <= load_entry;
            head_bank  <= load_bank;
            head_same  <= load_same;
        end
    end

    // ------------------------------------------------------------------------
    // Queue pointers and ready
    // ------------------------------------------------------------------------
    // Both outcomes of head_free are prepared, so that it only selects
    wire [COUNT_BITS-1:0] in_count   = {{(COUNT_BITS - 1){1'b0}}, in_valid};
    wire [COUNT_BITS-1:0] count_busy = queue_count + in_count;
    wire [COUNT_BITS-1:0] count_free = queue_empty ? {COUNT_BITS{1'b0}} : count_busy - 1'b1;
    wire                  ready_busy = ({1'b0, count_busy} + 1'b1 <= READY_LEVEL);
    wire                  ready_free = ({1'b0, count_busy} <= READY_LEVEL);
    wire [COUNT_BITS-1:0] queue_count_next = head_free ? count_free : count_busy;

    // The entry at the write pointer is free unless the queue is full, so it
    // takes the input in every cycle and the pointer moves only when a group
    // is kept. This keeps the input valid off the storage enables. Each
    // entry has its own clock gate in place of a load multiplexer per bit.
    genvar e;
    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_entry
            wire       entry_clock;
            reg [78:0] entry_q;

            fxu_clock_gate u_clock_gate (
                .clk     (xclk),
                .enable  (xrst | (write_pointer == e) & (queue_count != FULL_COUNT)),
                .scan_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q <= {rx_valid[3:1], rx_id};
            end

            assign storage[e] = entry_q;
        end
    endgenerate

    always @(posedge xclk) begin
        if (xrst) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            queue_count   <= {COUNT_BITS{1'b0}};
            rx_ready      <= 1'b0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}}
                                                               : write_pointer + 1'b1;
            if (take_queue)
                read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}}
                                                             : read_pointer + 1'b1;
            queue_count <= queue_count_next;
            rx_ready    <= head_free ? ready_free : ready_busy;
        end
    end

    assign empty = ~|head_pending & queue_empty;

endmodule

`default_nettype wire
