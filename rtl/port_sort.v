// ----------------------------------------------------------------------------
// port_sort.v  Pipelined odd-even merge sorting network
// ----------------------------------------------------------------------------
`default_nettype none

module port_sort #(
    parameter BATCH = 16
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                in_valid,
    input  wire [4:0]          in_count,
    input  wire [19*BATCH-1:0] in_id,

    output wire                out_valid,
    output wire [4:0]          out_count,
    output wire [19*BATCH-1:0] out_id,
    output wire                idle
);

    // Network of the next power of two, with comparators on absent
    // positions removed. Entries past in_count carry a set flag above the
    // ID, so they sort after every present entry.
    localparam SPAN   = (BATCH > 8) ? 16 : 8;
    localparam LEVELS = (SPAN == 16) ? 4 : 3;
    localparam LAYERS = LEVELS * (LEVELS + 1) / 2;

    function integer layer_merge;
        input integer layer;
        integer level;
        integer remaining;
        begin
            remaining   = layer;
            layer_merge = 1;
            for (level = 0; level < LEVELS; level = level + 1) begin
                if (remaining >= 0 && remaining <= level)
                    layer_merge = 1 << level;
                remaining = remaining - (level + 1);
            end
        end
    endfunction

    function integer layer_step;
        input integer layer;
        integer level;
        integer remaining;
        begin
            remaining  = layer;
            layer_step = 1;
            for (level = 0; level < LEVELS; level = level + 1) begin
                if (remaining >= 0 && remaining <= level)
                    layer_step = (1 << level) >> remaining;
                remaining = remaining - (level + 1);
            end
        end
    endfunction

    // Lower element of a comparator at this layer
    function integer is_lower;
        input integer layer;
        input integer position;
        integer merge;
        integer step;
        integer start;
        begin
            merge    = layer_merge(layer);
            step     = layer_step(layer);
            start    = step % merge;
            is_lower = 0;
            if (position >= start && position + step < BATCH)
                if (((position - start) % (2 * step)) < step)
                    if ((position / (2 * merge)) == ((position + step) / (2 * merge)))
                        is_lower = 1;
        end
    endfunction

    genvar layer;
    genvar position;

    wire [20*BATCH-1:0] keys [0:LAYERS];
    reg  [20*BATCH-1:0] stage_key   [1:LAYERS];
    reg  [4:0]          stage_count [1:LAYERS];
    reg  [LAYERS:1]     stage_valid;

    generate
        for (position = 0; position < BATCH; position = position + 1) begin : g_input
            assign keys[0][20 * position +: 20] = {(position >= in_count), in_id[19 * position +: 19]};
        end

        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
            localparam STEP = layer_step(layer);
            wire [20*BATCH-1:0] result;
            wire [BATCH-1:0]    swap;

            for (position = 0; position < BATCH; position = position + 1) begin : g_position
                wire [19:0] own = keys[layer][20 * position +: 20];

                if (is_lower(layer, position) != 0) begin : g_lower
                    wire [19:0] other = keys[layer][20 * (position + STEP) +: 20];
                    // Compare the flags first, so that the unwritten ID of an
                    // absent entry never decides a swap with a present one.
                    assign swap[position] = (other[19] == own[19]) ? (other[18:0] < own[18:0]) : own[19];
                    assign result[20 * position +: 20] = swap[position] ? other : own;
                end else if (position >= STEP && is_lower(layer, position - STEP) != 0) begin : g_upper
                    wire [19:0] other = keys[layer][20 * (position - STEP) +: 20];
                    assign swap[position] = 1'b0;
                    assign result[20 * position +: 20] = swap[position - STEP] ? other : own;
                end else begin : g_pass
                    assign swap[position] = 1'b0;
                    assign result[20 * position +: 20] = own;
                end
            end

            always @(posedge clk) begin
                stage_key[layer + 1] <= result;
            end

            if (layer == 0) begin : g_first
                always @(posedge clk) begin
                    stage_count[1] <= in_count;
                end
            end else begin : g_next
                always @(posedge clk) begin
                    stage_count[layer + 1] <= stage_count[layer];
                end
            end

            assign keys[layer + 1] = stage_key[layer + 1];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            stage_valid <= {LAYERS{1'b0}};
        else
            stage_valid <= {stage_valid[LAYERS-1:1], in_valid};
    end

    generate
        for (position = 0; position < BATCH; position = position + 1) begin : g_output
            assign out_id[19 * position +: 19] = keys[LAYERS][20 * position +: 19];
        end
    endgenerate

    assign out_valid = stage_valid[LAYERS];
    assign out_count = stage_count[LAYERS];
    assign idle      = ~in_valid & (stage_valid == {LAYERS{1'b0}});

endmodule

`default_nettype wire
