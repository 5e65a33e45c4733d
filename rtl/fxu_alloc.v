// ----------------------------------------------------------------------------
// fxu_alloc.v  Owner decode, allocator and crossbar
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_alloc (
    input  wire         xclk,
    input  wire         xrst,
    input  wire [3:0]   chip_id,

    input  wire [7:0]   head_valid,
    input  wire [15:0]  head_keep,
    input  wire [367:0] head_id,
    output wire [7:0]   pop,

    input  wire [7:0]   bin_room,
    output wire [15:0]  bin_valid,
    output wire [303:0] bin_id,

    input  wire         local_room,
    output wire [1:0]   local_valid,
    output wire [37:0]  local_id,

    output wire [3:0]   ev_binned,
    output wire [1:0]   ev_local,
    output wire [4:0]   ev_invalid
);

    // Candidate c is slot c % 2 of source c / 2. Destinations 0 to 7 are the
    // bins and destination 8 is the local queue.
    localparam SOURCES    = 8;
    localparam CANDIDATES = 16;
    localparam DESTS      = 9;

    function automatic [3:0] count8;
        input [7:0] bits;
        reg   [1:0] pair [0:3];
        reg   [2:0] quad [0:1];
        integer     i;
        begin
            for (i = 0; i < 4; i = i + 1)
                pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
            for (i = 0; i < 2; i = i + 1)
                quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
            count8 = {1'b0, quad[0]} + {1'b0, quad[1]};
        end
    endfunction

    function automatic [4:0] count16;
        input [15:0] bits;
        begin
            count16 = {1'b0, count8(bits[7:0])} + {1'b0, count8(bits[15:8])};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Owner decode tables
    // ------------------------------------------------------------------------
    // Bin p serves owner p below CHIP_ID and owner p + 1 above it. An owner
    // that maps to no destination is invalid.
    reg [7:0] lower_q;
    reg [8:0] local_owner_q;

    integer t;

    always @(posedge xclk) begin
        for (t = 0; t < 8; t = t + 1)
            lower_q[t] <= (t[3:0] < chip_id);
        for (t = 0; t < 9; t = t + 1)
            local_owner_q[t] <= (t[3:0] == chip_id);
    end

    reg [DESTS*CANDIDATES-1:0] head_dest;
    reg [8:0]                  owner_onehot;
    reg [3:0]                  owner;

    always @* begin
        for (t = 0; t < CANDIDATES; t = t + 1) begin
            owner        = head_id[23*t+19 +: 4];
            owner_onehot = 9'd1 << owner;
            head_dest[DESTS*t +: 8] = (owner_onehot[7:0] & lower_q) | (owner_onehot[8:1] & ~lower_q);
            head_dest[DESTS*t + 8]  = |(owner_onehot & local_owner_q);
        end
    end

    // ------------------------------------------------------------------------
    // Candidate state
    // ------------------------------------------------------------------------
    // The sources form two groups, even and odd, which take turns. A group is
    // ranked in one cycle and its grants are applied in the next, so that each
    // group holds a two-cycle loop and a cycle offers at most eight
    // candidates.
    reg [CANDIDATES-1:0]       pending_q;
    reg [DESTS*CANDIDATES-1:0] dest_q;
    reg [19*CANDIDATES-1:0]    lid_q;
    reg [DESTS-1:0]            room_q;
    reg                        phase_q;
    reg [1:0]                  start_q;

    always @(posedge xclk) begin
        if (xrst) begin
            phase_q <= 1'b0;
            start_q <= 2'd0;
        end else begin
            phase_q <= ~phase_q;
            if (phase_q)
                start_q <= start_q + 2'd1;
        end
    end

    // A local queue without room holds every source and not only those
    // whose head beat has a local ID, so that the sources keep the common
    // pace on which the spread of owners rests.
    always @(posedge xclk) begin
        if (xrst)
            room_q <= {DESTS{1'b0}};
        else
            room_q <= local_room ? {1'b1, bin_room} : {DESTS{1'b0}};
    end

    // ------------------------------------------------------------------------
    // Ranking stage
    // ------------------------------------------------------------------------
    // Candidate q of a group is slot q % 2 of group member q / 2, which is
    // source 2 * (q / 2) + phase. The group's pending bits, destinations and
    // order come from copies loaded in the previous cycle, to keep the phase
    // select off this path. A candidate passes unless two candidates ahead of
    // it request the same destination.
    // The destination copies are masked with the room of the previous
    // cycle, which keeps room off the ranking path and adds one cycle to
    // every room loop.
    localparam GROUP = 8;

    reg [GROUP-1:0]       rank_pending_q;
    reg [GROUP*DESTS-1:0] rank_dest_q;
    reg [GROUP*GROUP-1:0] ahead_q;
    reg [GROUP*GROUP-1:0] ahead_next;
    reg [1:0]             start_coming;
    reg [1:0]             place_k;
    reg [1:0]             place_q;

    integer q;
    integer k;

    // ahead_q[8q + k] is set when candidate k is ahead of candidate q
    always @* begin
        start_coming = phase_q ? start_q + 2'd1 : start_q;
        for (q = 0; q < GROUP; q = q + 1)
            for (k = 0; k < GROUP; k = k + 1) begin
                place_k = k[2:1] - start_coming;
                place_q = q[2:1] - start_coming;
                if (place_k != place_q)
                    ahead_next[GROUP*q + k] = (place_k < place_q);
                else
                    ahead_next[GROUP*q + k] = (k < q);
            end
    end

    always @(posedge xclk) begin
        ahead_q <= ahead_next;
    end

    reg [GROUP-1:0] request;
    reg [GROUP-1:0] second;
    reg [GROUP-1:0] passed;
    reg [GROUP-1:0] same_ahead;

    always @* begin
        for (q = 0; q < GROUP; q = q + 1)
            request[q] = rank_pending_q[q] & |rank_dest_q[DESTS*q +: DESTS];
        for (q = 0; q < GROUP; q = q + 1) begin
            for (k = 0; k < GROUP; k = k + 1)
                same_ahead[k] = ahead_q[GROUP*q + k] & request[k]
                              & |(rank_dest_q[DESTS*k +: DESTS] & rank_dest_q[DESTS*q +: DESTS]);
            second[q] = |same_ahead;
            passed[q] = request[q] & (count8(same_ahead) < 4'd2);
        end
    end

    reg [GROUP-1:0] grant_q;
    reg [GROUP-1:0] second_q;

    always @(posedge xclk) begin
        if (xrst)
            grant_q <= {GROUP{1'b0}};
        else
            grant_q <= passed;
    end

    always @(posedge xclk) begin
        second_q <= second;
    end

    // ------------------------------------------------------------------------
    // Grant stage
    // ------------------------------------------------------------------------
    // The group ranked in the last cycle is the one not ranked now. A beat
    // stays until both of its slots are granted or dropped, and the next beat
    // is taken in the same cycle in which the last slot goes.
    wire                  apply_phase = ~phase_q;
    reg [CANDIDATES-1:0]  grant;
    reg [CANDIDATES-1:0]  left;
    reg [SOURCES-1:0]     take;
    reg [CANDIDATES-1:0]  dropped;

    always @* begin
        grant = {CANDIDATES{1'b0}};
        for (q = 0; q < GROUP; q = q + 1)
            grant[4*(q/2) + 2*apply_phase + q%2] = grant_q[q];
        left = pending_q & ~grant;
        for (t = 0; t < SOURCES; t = t + 1)
            take[t] = (t[0] == apply_phase) & head_valid[t] & ~left[2*t] & ~left[2*t+1];
        for (t = 0; t < CANDIDATES; t = t + 1)
            dropped[t] = take[t/2] & head_keep[t] & ~|head_dest[DESTS*t +: DESTS];
    end

    reg [CANDIDATES-1:0]       pending_next;
    reg [DESTS*CANDIDATES-1:0] dest_next;

    always @* begin
        for (t = 0; t < CANDIDATES; t = t + 1)
            if (take[t/2]) begin
                pending_next[t]              = head_keep[t] & |head_dest[DESTS*t +: DESTS];
                dest_next[DESTS*t +: DESTS] = head_dest[DESTS*t +: DESTS];
            end else begin
                pending_next[t]              = left[t];
                dest_next[DESTS*t +: DESTS] = dest_q[DESTS*t +: DESTS];
            end
    end

    always @(posedge xclk) begin
        if (xrst) begin
            pending_q      <= {CANDIDATES{1'b0}};
            rank_pending_q <= {GROUP{1'b0}};
        end else begin
            pending_q <= pending_next;
            for (q = 0; q < GROUP; q = q + 1)
                rank_pending_q[q] <= pending_next[4*(q/2) + 2*apply_phase + q%2];
        end
    end

    always @(posedge xclk) begin
        dest_q <= dest_next;
        for (q = 0; q < GROUP; q = q + 1)
            rank_dest_q[DESTS*q +: DESTS] <= dest_next[DESTS*(4*(q/2) + 2*apply_phase + q%2) +: DESTS] & room_q;
        for (t = 0; t < CANDIDATES; t = t + 1)
            if (take[t/2])
                lid_q[19*t +: 19] <= head_id[23*t +: 19];
    end

    assign pop = take;

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------
    // Per destination the first grant in order takes slot 0 and the second
    // slot 1. The ranked group's destinations and IDs are copied at the end
    // of its ranking cycle, so that the phase select stays off the crossbar.
    // A granted candidate had room, so its masked destination is whole.
    reg [GROUP*DESTS-1:0] apply_dest_q;
    reg [GROUP*19-1:0]    apply_lid_q;

    always @(posedge xclk) begin
        apply_dest_q <= rank_dest_q;
        for (q = 0; q < GROUP; q = q + 1)
            apply_lid_q[19*q +: 19] <= lid_q[19*(4*(q/2) + 2*phase_q + q%2) +: 19];
    end

    reg [2*DESTS-1:0]  out_valid;
    reg [38*DESTS-1:0] out_id;
    reg [2*DESTS-1:0]  out_valid_q;
    reg [38*DESTS-1:0] out_id_q;
    reg [DESTS-1:0]    apply_dest;
    reg [18:0]         apply_lid;
    integer            d;

    always @* begin
        out_valid = {2*DESTS{1'b0}};
        out_id    = {38*DESTS{1'b0}};
        for (q = 0; q < GROUP; q = q + 1) begin
            apply_dest = apply_dest_q[DESTS*q +: DESTS];
            apply_lid  = apply_lid_q[19*q +: 19];
            for (d = 0; d < DESTS; d = d + 1) begin
                if (grant_q[q] & apply_dest[d] & ~second_q[q]) begin
                    out_valid[2*d]     = 1'b1;
                    out_id[38*d +: 19] = out_id[38*d +: 19] | apply_lid;
                end
                if (grant_q[q] & apply_dest[d] & second_q[q]) begin
                    out_valid[2*d+1]      = 1'b1;
                    out_id[38*d+19 +: 19] = out_id[38*d+19 +: 19] | apply_lid;
                end
            end
        end
    end

    always @(posedge xclk) begin
        if (xrst)
            out_valid_q <= {2*DESTS{1'b0}};
        else
            out_valid_q <= out_valid;
    end

    always @(posedge xclk) begin
        out_id_q <= out_id;
    end

    assign bin_valid   = out_valid_q[15:0];
    assign bin_id      = out_id_q[303:0];
    assign local_valid = out_valid_q[17:16];
    assign local_id    = out_id_q[341:304];

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------
    // Dropped slots are counted a cycle late, off the owner decode path.
    reg [CANDIDATES-1:0] dropped_q;
    reg [3:0]            ev_binned_q;
    reg [1:0]            ev_local_q;
    reg [4:0]            ev_invalid_q;

    always @(posedge xclk) begin
        if (xrst) begin
            dropped_q    <= {CANDIDATES{1'b0}};
            ev_binned_q  <= 4'd0;
            ev_local_q   <= 2'd0;
            ev_invalid_q <= 5'd0;
        end else begin
            dropped_q    <= dropped;
            ev_binned_q  <= count8(grant_q);
            ev_local_q   <= {out_valid[17], out_valid[16] & ~out_valid[17]};
            ev_invalid_q <= count16(dropped_q);
        end
    end

    assign ev_binned  = ev_binned_q;
    assign ev_local   = ev_local_q;
    assign ev_invalid = ev_invalid_q;

endmodule

`default_nettype wire
