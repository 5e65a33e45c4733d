// ----------------------------------------------------------------------------
// port_collect.v  Batch collection, two IDs per cycle
// ----------------------------------------------------------------------------
`default_nettype none

module port_collect #(
    parameter BATCH = 16
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [1:0]          in_valid,
    input  wire [37:0]         in_id,
    output reg                 in_ready,

    input  wire                cfg_flush,
    input  wire [15:0]         cfg_batch_timeout,

    input  wire                slot_free,
    output reg                 launch_valid,
    output reg  [4:0]          launch_count,
    output reg  [19*BATCH-1:0] launch_id,

    output wire                idle
);

    // A high ready decided in cycle d reaches the pins in d+1, where the skid
    // allowance lets beats arrive until d+4, seen here until d+5: up to six
    // beats, twelve IDs, after the arrivals that the decision counted.
    localparam RESERVE = 12;
    localparam BUFFERS    = (BATCH >= 12) ? 2 : 3;
    localparam INDEX_BITS = (BUFFERS > 2) ? 2 : 1;

    integer buffer;
    genvar  slot;
    genvar  entry;

    reg  [18:0]  store  [0:BUFFERS*BATCH-1];
    reg  [4:0]   count  [0:BUFFERS-1];
    reg  [BUFFERS-1:0] closed;
    reg  [INDEX_BITS-1:0] fill;
    reg  [INDEX_BITS-1:0] launch;
    reg  [1:0]   credits;
    reg  [15:0]  timer;

    function [INDEX_BITS-1:0] following;
        input [INDEX_BITS-1:0] index;
        begin
            if (index == BUFFERS[INDEX_BITS-1:0] - 1'b1)
                following = {INDEX_BITS{1'b0}};
            else
                following = index + 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Fill
    // ------------------------------------------------------------------------
    wire [INDEX_BITS-1:0] next_fill = following(fill);
    reg  [4:0] fill_count;
    reg  [4:0] launch_count_next;
    reg        next_closed;
    reg        launch_closed;
    reg        others_free;

    // Selects written out, so that no index runs past three buffers
    always @(*) begin
        fill_count        = 5'd0;
        launch_count_next = 5'd0;
        next_closed       = 1'b0;
        launch_closed     = 1'b0;
        others_free       = 1'b1;
        for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1) begin
            if ((fill != buffer[INDEX_BITS-1:0]) & closed[buffer])
                others_free = 1'b0;
            if (fill == buffer[INDEX_BITS-1:0])
                fill_count = count[buffer];
            if (launch == buffer[INDEX_BITS-1:0]) begin
                launch_count_next = count[buffer];
                launch_closed     = closed[buffer];
            end
            if (next_fill == buffer[INDEX_BITS-1:0])
                next_closed = closed[buffer];
        end
    end

    wire [1:0] arriving     = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    wire [5:0] total        = {1'b0, fill_count} + {4'd0, arriving};
    wire       overflow     = (total > BATCH[5:0]);
    wire [4:0] kept_count   = overflow ? BATCH[4:0] : total[4:0];
    wire       expired      = (timer >= cfg_batch_timeout);
    wire       next_free    = ~next_closed;
    // A partial batch closes only while no other batch waits, so that its
    // unused entries never leave the space below the IDs already promised.
    wire       close        = next_free & ((kept_count == BATCH[4:0])
                            | (others_free & (kept_count != 5'd0) & (expired | cfg_flush)));
    wire       launch_now   = launch_closed & (credits != 2'd0);

    wire [4:0] second_position = fill_count + 5'd1;

    generate
        for (slot = 0; slot < BUFFERS; slot = slot + 1) begin : g_buffer
            for (entry = 0; entry < BATCH; entry = entry + 1) begin : g_entry
                always @(posedge clk) begin
                    if (fill == slot) begin
                        if (in_valid[0] & (fill_count == entry))
                            store[slot * BATCH + entry] <= in_id[18:0];
                        else if (in_valid[1] & (second_position == entry))
                            store[slot * BATCH + entry] <= in_id[37:19];
                    end else if ((next_fill == slot) & overflow & (entry == 0)) begin
                        store[slot * BATCH + entry] <= in_id[37:19];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fill   <= {INDEX_BITS{1'b0}};
            launch <= {INDEX_BITS{1'b0}};
            closed <= {BUFFERS{1'b0}};
            for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1)
                count[buffer] <= 5'd0;
        end else begin
            for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1) begin
                if (launch_now & (launch == buffer[INDEX_BITS-1:0]))
                    closed[buffer] <= 1'b0;
                if (close & (fill == buffer[INDEX_BITS-1:0]))
                    closed[buffer] <= 1'b1;
                if (fill == buffer[INDEX_BITS-1:0])
                    count[buffer] <= kept_count;
                if (close & (next_fill == buffer[INDEX_BITS-1:0]))
                    count[buffer] <= {4'd0, overflow};
            end
            if (launch_now)
                launch <= following(launch);
            if (close)
                fill <= next_fill;
        end
    end

    // Batch timeout, from the first ID of the batch being filled
    always @(posedge clk) begin
        if (rst | close)
            timer <= 16'd0;
        else if ((fill_count != 5'd0) & ~expired)
            timer <= timer + 1'b1;
    end

    // ------------------------------------------------------------------------
    // Ready, on the space left after the IDs already promised
    // ------------------------------------------------------------------------
    reg [6:0] space;

    always @(*) begin
        space = 7'd0;
        for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1)
            if ((buffer[INDEX_BITS-1:0] != fill) & ~closed[buffer])
                space = space + BATCH[6:0];
        if (close)
            space = space - {6'd0, overflow};
        else
            space = space + BATCH[6:0] - {2'd0, kept_count};
    end

    always @(posedge clk) begin
        if (rst)
            in_ready <= 1'b0;
        else
            in_ready <= (space >= RESERVE);
    end

    // ------------------------------------------------------------------------
    // Launch into the sorting network
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            launch_valid <= 1'b0;
            credits      <= 2'd2;
        end else begin
            launch_valid <= launch_now;
            credits      <= credits - {1'b0, launch_now} + {1'b0, slot_free};
        end
    end

    always @(posedge clk) begin
        if (launch_now)
            launch_count <= launch_count_next;
    end

    generate
        for (entry = 0; entry < BATCH; entry = entry + 1) begin : g_launch
            reg [18:0] launch_store;

            always @(*) begin
                launch_store = 19'd0;
                for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1)
                    if (launch == buffer[INDEX_BITS-1:0])
                        launch_store = store[buffer * BATCH + entry];
            end

            always @(posedge clk) begin
                if (launch_now)
                    launch_id[19 * entry +: 19] <= launch_store;
            end
        end
    endgenerate

    assign idle = (closed == {BUFFERS{1'b0}}) & (fill_count == 5'd0);

endmodule

`default_nettype wire
