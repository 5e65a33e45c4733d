// ----------------------------------------------------------------------------
// fxu_visit_arb.v  Visited arbiter, 34 candidates to 16 bank queues
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_arb #(
    parameter RX_QUEUE_DEPTH = 4,
    parameter SPINE_PORTS    = 8'b0000_0000
) (
    input  wire          xclk,
    input  wire          xrst,
    input  wire          scan_en,

    input  wire [31:0]   rx_valid,
    input  wire [607:0]  rx_id,
    output wire [7:0]    rx_ready,

    input  wire [1:0]    local_valid,
    input  wire [37:0]   local_id,
    output wire [1:0]    local_ready,

    input  wire [15:0]   bank_hold,
    output wire [15:0]   xfer_valid,
    output wire [127:0]  xfer_row,
    output wire [111:0]  xfer_bit,
    output reg           idle
);

    localparam CANDIDATES = 34;
    localparam SOURCES    = 9;

    // ------------------------------------------------------------------------
    // Candidates: four per port head group, then two local
    // ------------------------------------------------------------------------
    wire [SOURCES*16-1:0]    source_need;
    wire [CANDIDATES-1:0]    cand_first;
    wire [CANDIDATES*15-1:0] cand_entry;
    wire [CANDIDATES*16-1:0] cand_bank;
    wire [SOURCES*16-1:0]    source_bank_grant;
    wire [7:0]               port_empty;
    wire                     local_empty;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            // A port behind a spine register keeps one more group
            fxu_visit_rx_queue #(
                .QUEUE_DEPTH  (SPINE_PORTS[p] ? RX_QUEUE_DEPTH + 1 : RX_QUEUE_DEPTH),
                .SPINE_STAGES (SPINE_PORTS[p] ? 1 : 0)
            ) u_rx_queue (
                .xclk         (xclk),
                .xrst         (xrst),
                .scan_en      (scan_en),
                .rx_valid     (rx_valid[4*p +: 4]),
                .rx_id        (rx_id[76*p +: 76]),
                .rx_ready     (rx_ready[p]),
                .bank_grant   (source_bank_grant[16*p +: 16]),
                .head_need    (source_need[16*p +: 16]),
                .head_first   (cand_first[4*p +: 4]),
                .head_entry   (cand_entry[60*p +: 60]),
                .head_bank    (cand_bank[64*p +: 64]),
                .empty        (port_empty[p])
            );
        end
    endgenerate

    fxu_visit_local_head u_local_head (
        .xclk         (xclk),
        .xrst         (xrst),
        .in_valid     (local_valid),
        .in_id        (local_id),
        .in_ready     (local_ready),
        .bank_grant   (source_bank_grant[143:128]),
        .head_need    (source_need[143:128]),
        .head_first   (cand_first[33:32]),
        .head_entry   (cand_entry[509:480]),
        .head_bank    (cand_bank[543:512]),
        .empty        (local_empty)
    );

    // ------------------------------------------------------------------------
    // Rotating priority over the sources
    // ------------------------------------------------------------------------
    // The eight ports and the local slots take turns at the first place, one
    // step each cycle.
    // priority_before[SOURCES * t + u] is set when source t comes ahead of
    // source u in this cycle's order, so that a grant is one level of
    // AND-OR over the other requests.
    reg [3:0]                 priority_start;
    reg [SOURCES*SOURCES-1:0] priority_before;
    reg [SOURCES*SOURCES-1:0] priority_before_next;
    wire [3:0]                priority_start_next = (priority_start == SOURCES - 1) ? 4'd0 : priority_start + 4'd1;
    reg [SOURCES*SOURCES-1:0] priority_before_reset;
    integer                   start_index;
    integer                   t;
    integer                   u;

    always @(*) begin
        start_index = {28'd0, priority_start_next};
        for (t = 0; t < SOURCES; t = t + 1)
            for (u = 0; u < SOURCES; u = u + 1) begin
                priority_before_next[SOURCES*t + u] = ((t + SOURCES - start_index) % SOURCES)
                                                    < ((u + SOURCES - start_index) % SOURCES);
                priority_before_reset[SOURCES*t + u] = (t < u);
            end
    end

    always @(posedge xclk) begin
        if (xrst) begin
            priority_start  <= 4'd0;
            priority_before <= priority_before_reset;
        end else begin
            priority_start  <= priority_start_next;
            priority_before <= priority_before_next;
        end
    end

    // ------------------------------------------------------------------------
    // Per-bank grant and queue
    // ------------------------------------------------------------------------
    wire [SOURCES-1:0] source_grant [0:15];
    wire [15:0]        bank_room;
    wire [15:0]        bank_empty;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            reg  [SOURCES-1:0] request;
            reg  [14:0]        entry;
            integer            s;
            integer            c;

            reg  [SOURCES-1:0] grant;
            reg                blocked;

            always @(*) begin
                for (s = 0; s < SOURCES; s = s + 1)
                    request[s] = source_need[16*s + b] & bank_room[b];
            end

            // Round robin: a source wins unless one ahead of it requests
            always @(*) begin
                for (s = 0; s < SOURCES; s = s + 1) begin
                    blocked = 1'b0;
                    for (c = 0; c < SOURCES; c = c + 1)
                        blocked = blocked | (request[c] & priority_before[SOURCES*c + s]);
                    grant[s] = request[s] & ~blocked;
                end
            end

            assign source_grant[b] = grant;

            always @(*) begin
                entry = 15'd0;
                for (c = 0; c < CANDIDATES; c = c + 1)
                    if (source_grant[b][c / 4] && cand_first[c] && cand_bank[16*c + b])
                        entry = entry | cand_entry[15*c +: 15];
            end

            fxu_visit_bank_queue u_queue (
                .xclk        (xclk),
                .xrst        (xrst),
                .scan_en     (scan_en),
                .write_valid (|request),
                .write_entry (entry),
                .room        (bank_room[b]),
                .bank_hold   (bank_hold[b]),
                .xfer_valid  (xfer_valid[b]),
                .xfer_row    (xfer_row[8*b +: 8]),
                .xfer_bit    (xfer_bit[7*b +: 7]),
                .empty       (bank_empty[b])
            );
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < SOURCES * 16; g = g + 1) begin : g_grant
            assign source_bank_grant[g] = source_grant[g % 16][g / 16];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    always @(posedge xclk) begin
        if (xrst)
            idle <= 1'b0;
        else
            idle <= (&port_empty) & local_empty & (&bank_empty) & ~|rx_valid & ~|local_valid;
    end

endmodule

`default_nettype wire
