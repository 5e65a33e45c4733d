// ----------------------------------------------------------------------------
// port_pack.v  Duplicate drop, delta coding and word packing
// ----------------------------------------------------------------------------
`default_nettype none

module port_pack #(
    parameter BATCH = 16
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                in_valid,
    input  wire [4:0]          in_count,
    input  wire [19*BATCH-1:0] in_id,

    output wire                word_valid,
    input  wire                word_ready,
    output wire [32:0]         word_data,

    output reg                 slot_free,
    output reg                 batch_sent,
    output wire                idle
);

    integer i;

    // Sum of sixteen two-bit values as a tree
    function [5:0] sum_lengths;
        input [31:0] values;
        reg   [23:0] level1;
        reg   [15:0] level2;
        reg   [9:0]  level3;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                level1[3 * j +: 3] = {1'b0, values[4 * j +: 2]} + {1'b0, values[4 * j + 2 +: 2]};
            for (j = 0; j < 4; j = j + 1)
                level2[4 * j +: 4] = {1'b0, level1[6 * j +: 3]} + {1'b0, level1[6 * j + 3 +: 3]};
            for (j = 0; j < 2; j = j + 1)
                level3[5 * j +: 5] = {1'b0, level2[8 * j +: 4]} + {1'b0, level2[8 * j + 4 +: 4]};
            sum_lengths = {1'b0, level3[4:0]} + {1'b0, level3[9:5]};
        end
    endfunction

    function [4:0] count_ones;
        input [15:0] bits;
        reg   [15:0] level1;
        reg   [11:0] level2;
        reg   [7:0]  level3;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                level1[2 * j +: 2] = {1'b0, bits[2 * j]} + {1'b0, bits[2 * j + 1]};
            for (j = 0; j < 4; j = j + 1)
                level2[3 * j +: 3] = {1'b0, level1[4 * j +: 2]} + {1'b0, level1[4 * j + 2 +: 2]};
            for (j = 0; j < 2; j = j + 1)
                level3[4 * j +: 4] = {1'b0, level2[6 * j +: 3]} + {1'b0, level2[6 * j + 3 +: 3]};
            count_ones = {1'b0, level3[3:0]} + {1'b0, level3[7:4]};
        end
    endfunction

    // At most fifteen drops lie ahead of any position
    function [3:0] count_below;
        input [15:0] bits;
        input integer position;
        reg   [15:0] below;
        reg   [15:0] level1;
        reg   [11:0] level2;
        reg   [7:0]  level3;
        integer j;
        begin
            below = bits & ((16'd1 << position) - 16'd1);
            for (j = 0; j < 8; j = j + 1)
                level1[2 * j +: 2] = {1'b0, below[2 * j]} + {1'b0, below[2 * j + 1]};
            for (j = 0; j < 4; j = j + 1)
                level2[3 * j +: 3] = {1'b0, level1[4 * j +: 2]} + {1'b0, level1[4 * j + 2 +: 2]};
            for (j = 0; j < 2; j = j + 1)
                level3[4 * j +: 4] = {1'b0, level2[6 * j +: 3]} + {1'b0, level2[6 * j + 3 +: 3]};
            count_below = level3[3:0] + level3[7:4];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1, differences and duplicates
    // ------------------------------------------------------------------------
    reg  [18:0]      difference1 [0:BATCH-1];
    reg  [BATCH-1:0] keep1;
    reg  [4:0]       count1;
    reg              valid1;

    always @(posedge clk) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            if (i == 0) begin
                difference1[i] <= in_id[18:0];
                keep1[i]       <= (in_count != 5'd0);
            end else begin
                difference1[i] <= in_id[19 * i +: 19] - in_id[19 * (i - 1) +: 19];
                keep1[i]       <= (i < in_count) & (in_id[19 * i +: 19] != in_id[19 * (i - 1) +: 19]);
            end
        end
        count1 <= in_count;
    end

    // ------------------------------------------------------------------------
    // Stage 2, length classes and compaction distances
    // ------------------------------------------------------------------------
    reg  [18:0]      difference2 [0:BATCH-1];
    reg  [1:0]       class2      [0:BATCH-1];
    reg  [3:0]       distance2   [0:BATCH-1];
    reg  [BATCH-1:0] keep2;
    reg  [4:0]       kept2;
    reg  [5:0]       length_sum2;
    reg              valid2;

    reg  [15:0] dropped;
    reg  [31:0] lengths;

    always @(*) begin
        dropped = 16'd0;
        lengths = 32'd0;
        for (i = 0; i < BATCH; i = i + 1) begin
            dropped[i] = (i < count1) & ~keep1[i];
            if (keep1[i])
                lengths[2 * i +: 2] = (difference1[i][18:16] != 3'd0) ? 2'd3
                                    : (difference1[i][15:8] != 8'd0) ? 2'd2 : 2'd1;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            difference2[i] <= difference1[i];
            class2[i]      <= lengths[2 * i +: 2] - 2'd1;
            distance2[i]   <= count_below(dropped, i);
        end
        keep2       <= keep1;
        kept2       <= count1 - count_ones(dropped);
        length_sum2 <= sum_lengths(lengths);
    end

    // ------------------------------------------------------------------------
    // Stages 3 and 4, compaction in two steps of two shifts
    // ------------------------------------------------------------------------
    reg  [18:0]      difference3 [0:BATCH-1];
    reg  [1:0]       class3      [0:BATCH-1];
    reg  [3:2]       distance3   [0:BATCH-1];
    reg  [BATCH-1:0] keep3;
    reg  [4:0]       kept3;
    reg  [5:0]       bytes3;
    reg              valid3;

    reg  [18:0]      difference4 [0:BATCH-1];
    reg  [1:0]       class4      [0:BATCH-1];
    reg  [4:0]       kept4;
    reg  [3:0]       words4;
    reg              valid4;

    reg  [18:0]      shift_difference [0:BATCH-1];
    reg  [1:0]       shift_class      [0:BATCH-1];
    reg  [3:0]       shift_distance   [0:BATCH-1];
    reg  [BATCH-1:0] shift_keep;
    reg  [18:0]      move_difference  [0:BATCH-1];
    reg  [1:0]       move_class       [0:BATCH-1];
    reg  [3:0]       move_distance    [0:BATCH-1];
    reg  [BATCH-1:0] move_keep;
    integer step;
    integer amount;

    always @(*) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            shift_difference[i] = difference2[i];
            shift_class[i]      = class2[i];
            shift_distance[i]   = distance2[i];
            shift_keep[i]       = keep2[i];
        end
        for (step = 0; step < 2; step = step + 1) begin
            amount = 1 << step;
            for (i = 0; i < BATCH; i = i + 1) begin
                if ((i + amount < BATCH) && shift_keep[i + amount] && shift_distance[i + amount][step]) begin
                    move_difference[i] = shift_difference[i + amount];
                    move_class[i]      = shift_class[i + amount];
                    move_distance[i]   = shift_distance[i + amount];
                    move_keep[i]       = 1'b1;
                end else begin
                    move_difference[i] = shift_difference[i];
                    move_class[i]      = shift_class[i];
                    move_distance[i]   = shift_distance[i];
                    move_keep[i]       = shift_keep[i] & ~shift_distance[i][step];
                end
            end
            for (i = 0; i < BATCH; i = i + 1) begin
                shift_difference[i] = move_difference[i];
                shift_class[i]      = move_class[i];
                shift_distance[i]   = move_distance[i];
                shift_keep[i]       = move_keep[i];
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            difference3[i] <= shift_difference[i];
            class3[i]      <= shift_class[i];
            distance3[i]   <= shift_distance[i][3:2];
        end
        keep3  <= shift_keep;
        kept3  <= kept2;
        bytes3 <= length_sum2 + {3'd0, kept2[4:2]} + {5'd0, kept2[1:0] != 2'd0};
    end

    reg  [18:0]      last_difference [0:BATCH-1];
    reg  [1:0]       last_class      [0:BATCH-1];
    reg  [3:2]       last_distance   [0:BATCH-1];
    reg  [BATCH-1:0] last_keep;
    reg  [18:0]      hop_difference  [0:BATCH-1];
    reg  [1:0]       hop_class       [0:BATCH-1];
    reg  [3:2]       hop_distance    [0:BATCH-1];
    reg  [BATCH-1:0] hop_keep;

    always @(*) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            last_difference[i] = difference3[i];
            last_class[i]      = class3[i];
            last_distance[i]   = distance3[i];
            last_keep[i]       = keep3[i];
        end
        for (step = 2; step < 4; step = step + 1) begin
            amount = 1 << step;
            for (i = 0; i < BATCH; i = i + 1) begin
                if ((i + amount < BATCH) && last_keep[i + amount] && last_distance[i + amount][step]) begin
                    hop_difference[i] = last_difference[i + amount];
                    hop_class[i]      = last_class[i + amount];
                    hop_distance[i]   = last_distance[i + amount];
                    hop_keep[i]       = 1'b1;
                end else begin
                    hop_difference[i] = last_difference[i];
                    hop_class[i]      = last_class[i];
                    hop_distance[i]   = last_distance[i];
                    hop_keep[i]       = last_keep[i] & ~last_distance[i][step];
                end
            end
            for (i = 0; i < BATCH; i = i + 1) begin
                last_difference[i] = hop_difference[i];
                last_class[i]      = hop_class[i];
                last_distance[i]   = hop_distance[i];
                last_keep[i]       = hop_keep[i];
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < BATCH; i = i + 1) begin
            difference4[i] <= last_difference[i];
            class4[i]      <= last_class[i];
        end
        kept4  <= kept3;
        words4 <= bytes3[5:2] + {3'd0, bytes3[1:0] != 2'd0};
    end

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    // ------------------------------------------------------------------------
    // Batch buffer, two coded batches
    // ------------------------------------------------------------------------
    reg  [18:0] buffer_delta [0:2*BATCH-1];
    reg  [1:0]  buffer_class [0:2*BATCH-1];
    reg  [4:0]  buffer_kept  [0:1];
    reg  [3:0]  buffer_words [0:1];
    reg  [1:0]  buffer_write;
    reg  [1:0]  buffer_read;
    wire        buffer_empty = (buffer_write == buffer_read);

    always @(posedge clk) begin
        if (valid4) begin
            for (i = 0; i < BATCH; i = i + 1) begin
                buffer_delta[buffer_write[0] * BATCH + i] <= difference4[i];
                buffer_class[buffer_write[0] * BATCH + i] <= class4[i];
            end
            buffer_kept[buffer_write[0]]  <= kept4;
            buffer_words[buffer_write[0]] <= words4;
        end
    end

    // ------------------------------------------------------------------------
    // Group selection
    // ------------------------------------------------------------------------
    localparam GROUP_BITS = (BATCH > 8) ? 2 : 1;
    localparam INDEX_BITS = GROUP_BITS + 3;

    reg  [GROUP_BITS-1:0] group_index;
    wire [4:0]   head_kept   = buffer_kept[buffer_read[0]];
    wire [4:0]   group_end   = ({{(5 - GROUP_BITS){1'b0}}, group_index} << 2) + 5'd4;
    wire         head_last   = (group_end >= head_kept);

    reg          select_valid;
    reg          select_first;
    reg          select_last;
    reg  [3:0]   select_present;
    reg  [18:0]  select_delta [0:3];
    reg  [1:0]   select_class [0:3];
    reg  [31:0]  select_header;
    wire         group_take;
    reg          group_valid;
    wire         group_load   = ~group_valid | group_take;
    wire         select_load  = ~select_valid | group_load;
    wire         select_fetch = select_load & ~buffer_empty;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_select
            wire [INDEX_BITS-2:0] member = {group_index, lane[1:0]};
            wire [INDEX_BITS-1:0] index  = (buffer_read[0] ? BATCH[INDEX_BITS-1:0] : {INDEX_BITS{1'b0}})
                                         + {1'b0, member};

            always @(posedge clk) begin
                if (select_fetch) begin
                    select_present[lane] <= ({{(6 - INDEX_BITS){1'b0}}, member} < head_kept);
                    select_delta[lane]   <= buffer_delta[index];
                    select_class[lane]   <= buffer_class[index];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (select_fetch) begin
            select_first  <= (group_index == {GROUP_BITS{1'b0}});
            select_last   <= head_last;
            select_header <= {4'h1, head_kept, 1'b0, buffer_words[buffer_read[0]], 18'd0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            group_index  <= {GROUP_BITS{1'b0}};
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            slot_free    <= 1'b0;
        end else begin
            if (valid4)
                buffer_write <= buffer_write + 2'd1;
            if (select_load)
                select_valid <= ~buffer_empty;
            slot_free <= select_fetch & head_last;
            if (select_fetch) begin
                if (head_last) begin
                    group_index <= {GROUP_BITS{1'b0}};
                    buffer_read <= buffer_read + 2'd1;
                end else begin
                    group_index <= group_index + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group assembly
    // ------------------------------------------------------------------------
    reg  [103:0] assembled;
    reg  [3:0]   assembled_length;
    reg  [7:0]   class_byte;
    reg  [3:0]   offset;
    reg  [1:0]   id_length;

    always @(*) begin
        assembled = 104'd0;
        offset    = 4'd1;
        for (i = 0; i < 4; i = i + 1) begin
            if (select_present[i]) begin
                class_byte[2 * i +: 2] = select_class[i];
                id_length = select_class[i] + 2'd1;
                assembled = assembled | ({85'd0, select_delta[i]} << {offset, 3'b000});
            end else begin
                class_byte[2 * i +: 2] = 2'd3;
                id_length = 2'd0;
            end
            offset = offset + {2'b00, id_length};
        end
        assembled[7:0]   = class_byte;
        assembled_length = offset;
    end

    reg          group_first;
    reg          group_last;
    reg  [103:0] group_bytes;
    reg  [3:0]   group_length;
    reg  [31:0]  group_header;

    always @(posedge clk) begin
        if (rst)
            group_valid <= 1'b0;
        else if (group_load)
            group_valid <= select_valid;
    end

    always @(posedge clk) begin
        if (group_load & select_valid) begin
            group_first  <= select_first;
            group_last   <= select_last;
            group_bytes  <= assembled;
            group_length <= assembled_length;
            group_header <= select_header;
        end
    end

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------
    reg  [127:0] queue;
    reg  [4:0]   queue_fill;
    reg          tail_done;

    wire         emit_header  = group_valid & group_first & (queue_fill == 5'd0);
    wire         emit_payload = (queue_fill >= 5'd4) | ((queue_fill != 5'd0) & tail_done);
    wire         payload_out  = word_ready & emit_payload;
    wire [4:0]   fill_after   = payload_out ? ((queue_fill >= 5'd4) ? queue_fill - 5'd4 : 5'd0) : queue_fill;
    wire [127:0] queue_after  = payload_out ? {32'd0, queue[127:32]} : queue;

    assign group_take = group_first ? (emit_header & word_ready)
                                    : (group_valid & (fill_after <= 5'd3));

    always @(posedge clk) begin
        if (rst) begin
            queue      <= 128'd0;
            queue_fill <= 5'd0;
            tail_done  <= 1'b0;
            batch_sent <= 1'b0;
        end else begin
            batch_sent <= emit_header & word_ready;
            if (group_take) begin
                queue      <= queue_after | ({24'd0, group_bytes} << {fill_after[1:0], 3'b000});
                queue_fill <= fill_after + {1'b0, group_length};
                tail_done  <= group_last;
            end else begin
                queue      <= queue_after;
                queue_fill <= fill_after;
                if (fill_after == 5'd0)
                    tail_done <= 1'b0;
            end
        end
    end

    assign word_valid = emit_header | emit_payload;
    assign word_data  = emit_header ? {1'b1, group_header} : {1'b0, queue[31:0]};
    assign idle       = ~valid1 & ~valid2 & ~valid3 & ~valid4 & buffer_empty & ~select_valid & ~group_valid
                      & (queue_fill == 5'd0);

endmodule

`default_nettype wire
