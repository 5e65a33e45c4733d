// ----------------------------------------------------------------------------
// port_decode.v  Batch decoder, one group per cycle
// ----------------------------------------------------------------------------
`default_nettype none

module port_decode (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [32:0] fifo_data,

    input  wire        rx_ready,
    output reg  [3:0]  rx_valid,
    output reg  [75:0] rx_id,

    output reg         header_taken,
    output reg         batch_error,
    output wire        idle
);

    localparam MODE_GROUP = 1'b0;
    localparam MODE_SKIP  = 1'b1;

    integer i;
    genvar  b;

    // ------------------------------------------------------------------------
    // Word ring, eight payload words with per-byte walk tables
    // ------------------------------------------------------------------------
    reg [31:0] slot_data     [0:7];
    reg [7:0]  slot_valid;
    reg [7:0]  slot_abort;
    reg [7:0]  slot_last;
    reg [4:0]  table_next    [0:31];
    reg [2:0]  table_word    [0:31];
    reg [1:0]  table_span    [0:31];
    reg [31:0] table_overrun;
    reg [31:0] table_end;

    // Batch queue, groups and size of the last group per batch
    reg [1:0]  queue_groups  [0:3];
    reg [1:0]  queue_tail    [0:3];
    reg [2:0]  queue_write;
    reg [2:0]  queue_read;
    wire       queue_empty;
    wire       queue_full;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    reg  [2:0] input_slot;
    reg  [3:0] words_left;
    wire       is_header;
    wire       is_abort;
    wire       take;
    wire [3:0] words_after;
    wire [3:0] header_count_less;

    assign queue_empty = (queue_write == queue_read);
    assign queue_full  = (queue_write[1:0] == queue_read[1:0]) & (queue_write[2] != queue_read[2]);
    assign fifo_ready  = ~slot_valid[input_slot] & ~queue_full;
    assign take        = fifo_valid & fifo_ready;
    assign is_header   = fifo_data[32] & (fifo_data[31:28] == 4'h1);
    assign is_abort    = fifo_data[32] & ~is_header;
    assign words_after = words_left - 1'b1;
    assign header_count_less = fifo_data[26:23] - 1'b1;

    // Group length terms of each byte, were it a class byte
    function [2:0] pair_length;
        input [3:0] classes;
        reg   [1:0] first;
        reg   [1:0] second;
        begin
            first  = (classes[1:0] == 2'd3) ? 2'd0 : classes[1:0] + 2'd1;
            second = (classes[3:2] == 2'd3) ? 2'd0 : classes[3:2] + 2'd1;
            pair_length = {1'b0, first} + {1'b0, second};
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            input_slot  <= 3'd0;
            words_left  <= 4'd0;
            queue_write <= 3'd0;
        end else if (take) begin
            if (is_header) begin
                words_left  <= fifo_data[21:18];
                queue_write <= queue_write + 1'b1;
            end else begin
                input_slot <= input_slot + 1'b1;
                if (~is_abort)
                    words_left <= words_after;
            end
        end
    end

    always @(posedge clk) begin
        if (take & is_header) begin
            queue_groups[queue_write[1:0]] <= header_count_less[3:2];
            queue_tail[queue_write[1:0]]   <= header_count_less[1:0];
        end
    end

    always @(posedge clk) begin
        if (take & ~is_header) begin
            slot_data[input_slot] <= fifo_data[31:0];
            slot_abort[input_slot] <= is_abort;
            slot_last[input_slot]  <= (words_left == 4'd1);
        end
    end

    generate
        for (b = 0; b < 32; b = b + 1) begin : g_table
            localparam [1:0] OFFSET = b[1:0];
            wire [3:0] span_bytes;
            wire [4:0] next_byte;
            wire [1:0] span;

            assign span_bytes = {2'b00, OFFSET}
                              + {1'b0, pair_length(fifo_data[8 * OFFSET +: 4])}
                              + {1'b0, pair_length(fifo_data[8 * OFFSET + 4 +: 4])};
            assign span       = span_bytes[3:2];
            assign next_byte  = {input_slot, 2'b00} + {1'b0, span_bytes} + 5'd1;

            always @(posedge clk) begin
                if (take & ~is_header & (input_slot == b[4:2])) begin
                    table_next[b]    <= next_byte;
                    table_word[b]    <= input_slot + {1'b0, span} + 3'd1;
                    table_span[b]    <= span;
                    table_overrun[b] <= ({2'b00, span} > words_after);
                    table_end[b]     <= ({2'b00, span} == words_after);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Group walk
    // ------------------------------------------------------------------------
    reg        mode;
    reg  [4:0] position;
    reg  [1:0] group_index;
    reg        group_seen;
    reg  [2:0] free_slot;
    wire [2:0] position_slot;
    wire [2:0] following_slot;
    wire [7:0] slot_good;
    wire [7:0] slot_bad;
    wire [31:0] group_complete;
    wire [31:0] group_blocked;

    assign position_slot  = position[4:2];
    assign following_slot = position_slot + 3'd1;
    assign slot_good      = slot_valid & ~slot_abort;
    assign slot_bad       = slot_valid & slot_abort;

    // Readiness of a group at every byte position, ahead of the select
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_ready
            localparam [2:0] SLOT = b[4:2];
            wire [2:0] slot1 = SLOT + 3'd1;
            wire [2:0] slot2 = SLOT + 3'd2;
            wire [2:0] slot3 = SLOT + 3'd3;
            wire [1:0] span  = table_span[b];

            assign group_complete[b] = slot_good[SLOT]
                                     & ((span < 2'd1) | slot_good[slot1])
                                     & ((span < 2'd2) | slot_good[slot2])
                                     & ((span < 2'd3) | slot_good[slot3]);
            assign group_blocked[b]  = slot_bad[SLOT]
                                     | ((span >= 2'd1) & slot_bad[slot1])
                                     | ((span >= 2'd2) & slot_bad[slot2])
                                     | ((span >= 2'd3) & slot_bad[slot3]);
        end
    endgenerate

    wire       here        = slot_good[position_slot];
    wire       complete    = group_complete[position];
    wire       blocked     = group_blocked[position];
    wire       overrun     = table_overrun[position];
    wire       ends_batch  = table_end[position];
    wire [4:0] next_byte   = table_next[position];
    wire [2:0] next_word   = table_word[position];
    wire       slot_now    = slot_valid[position_slot];
    wire       slot_is_bad = slot_abort[position_slot];
    wire       slot_is_end = slot_last[position_slot];
    wire [1:0] head_groups = queue_groups[queue_read[1:0]];
    wire [1:0] head_tail   = queue_tail[queue_read[1:0]];
    wire       last_group  = (group_index == head_groups);
    wire       walk        = rx_ready & ~queue_empty;

    reg        emit_group;
    reg        emit_error;
    reg        next_mode;
    reg  [4:0] next_position;
    reg        pop_batch;
    reg        advance_group;

    always @(*) begin
        emit_group    = 1'b0;
        emit_error    = 1'b0;
        next_mode     = mode;
        next_position = position;
        pop_batch     = 1'b0;
        advance_group = 1'b0;
        if (walk) begin
            if (mode == MODE_GROUP) begin
                if (blocked) begin
                    next_mode = MODE_SKIP;
                end else if (here & overrun) begin
                    emit_error = 1'b1;
                    next_mode  = MODE_SKIP;
                end else if (complete) begin
                    emit_group = 1'b1;
                    if (last_group) begin
                        next_position = {next_word, 2'b00};
                        if (ends_batch)
                            pop_batch = 1'b1;
                        else
                            next_mode = MODE_SKIP;
                    end else begin
                        next_position = next_byte;
                        advance_group = 1'b1;
                    end
                end
            end else if (slot_now) begin
                next_position = {following_slot, 2'b00};
                if (slot_is_bad) begin
                    emit_error = 1'b1;
                    pop_batch  = 1'b1;
                    next_mode  = MODE_GROUP;
                end else if (slot_is_end) begin
                    pop_batch = 1'b1;
                    next_mode = MODE_GROUP;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mode        <= MODE_GROUP;
            position    <= 5'd0;
            group_index <= 2'd0;
            group_seen  <= 1'b0;
            queue_read  <= 3'd0;
        end else begin
            mode     <= next_mode;
            position <= next_position;
            if (pop_batch) begin
                group_index <= 2'd0;
                group_seen  <= 1'b0;
                queue_read  <= queue_read + 1'b1;
            end else begin
                if (advance_group)
                    group_index <= group_index + 1'b1;
                if (emit_group | emit_error)
                    group_seen <= 1'b1;
            end
        end
    end

    // Slots behind the walk are freed a cycle later, off the walk loop
    wire [2:0] free_span = position_slot - free_slot;

    always @(posedge clk) begin
        if (rst) begin
            free_slot  <= 3'd0;
            slot_valid <= 8'd0;
        end else begin
            free_slot <= position_slot;
            for (i = 0; i < 8; i = i + 1) begin
                if ((take & ~is_header) & (input_slot == i[2:0]))
                    slot_valid[i] <= 1'b1;
                else if ((i[2:0] - free_slot) < free_span)
                    slot_valid[i] <= 1'b0;
            end
        end
    end

    // Group bytes aligned to the class byte
    wire [2:0]   word_slot1 = position_slot + 3'd1;
    wire [2:0]   word_slot2 = position_slot + 3'd2;
    wire [2:0]   word_slot3 = position_slot + 3'd3;
    wire [127:0] group_words = {slot_data[word_slot3], slot_data[word_slot2],
                                slot_data[word_slot1], slot_data[position_slot]};
    reg  [103:0] group_shifted;

    always @(*) begin
        case (position[1:0])
            2'd0:    group_shifted = group_words[103:0];
            2'd1:    group_shifted = group_words[111:8];
            2'd2:    group_shifted = group_words[119:16];
            default: group_shifted = group_words[127:24];
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 2, delta extraction and carry-save prefix sums
    // ------------------------------------------------------------------------
    reg         group_valid;
    reg         group_error;
    reg         group_first;
    reg         group_last;
    reg  [1:0]  group_tail;
    reg  [103:0] group_bytes;

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= emit_group | emit_error;
        end
    end

    always @(posedge clk) begin
        group_error <= emit_error;
        group_first <= ~group_seen;
        group_last  <= last_group;
        group_tail  <= head_tail;
        group_bytes <= group_shifted;
    end

    function [1:0] class_length;
        input [1:0] class_code;
        begin
            class_length = (class_code == 2'd3) ? 2'd0 : class_code + 2'd1;
        end
    endfunction

    function [23:0] delta_at;
        input [127:0] bytes;
        input [3:0]   offset;
        input [1:0]   length;
        reg   [23:0]  raw;
        begin
            raw = bytes[{offset, 3'b000} +: 24];
            case (length)
                2'd1:    delta_at = {16'd0, raw[7:0]};
                2'd2:    delta_at = {8'd0, raw[15:0]};
                2'd3:    delta_at = raw;
                default: delta_at = 24'd0;
            endcase
        end
    endfunction

    wire [7:0]  class_byte = group_bytes[7:0];
    wire [1:0]  length0    = class_length(class_byte[1:0]);
    wire [1:0]  length1    = class_length(class_byte[3:2]);
    wire [1:0]  length2    = class_length(class_byte[5:4]);
    wire [1:0]  length3    = class_length(class_byte[7:6]);
    wire [3:0]  offset1    = 4'd1 + {2'b00, length0};
    wire [3:0]  offset2    = offset1 + {2'b00, length1};
    wire [3:0]  offset3    = offset2 + {2'b00, length2};
    wire [23:0] delta0     = delta_at({24'd0, group_bytes}, 4'd1, length0);
    wire [23:0] delta1     = delta_at({24'd0, group_bytes}, offset1, length1);
    wire [23:0] delta2     = delta_at({24'd0, group_bytes}, offset2, length2);
    wire [23:0] delta3     = delta_at({24'd0, group_bytes}, offset3, length3);
    wire [3:0]  present    = {length3 != 2'd0, length2 != 2'd0, length1 != 2'd0, length0 != 2'd0};
    reg  [3:0]  expected;

    always @(*) begin
        if (~group_last)
            expected = 4'b1111;
        else begin
            case (group_tail)
                2'd0:    expected = 4'b0001;
                2'd1:    expected = 4'b0011;
                2'd2:    expected = 4'b0111;
                default: expected = 4'b1111;
            endcase
        end
    end

    wire [3:0] delta_zero = {delta3 == 24'd0, delta2 == 24'd0, delta1 == 24'd0,
                             (delta0 == 24'd0) & ~group_first};
    wire [3:0] delta_wide = {delta3[23:19] != 5'd0, delta2[23:19] != 5'd0,
                             delta1[23:19] != 5'd0, delta0[23:19] != 5'd0};
    wire       malformed  = group_error | (present != expected)
                          | (|(expected & (delta_zero | delta_wide)));

    // Prefix sums kept as sum and carry vectors
    wire [20:0] term0 = {2'b00, delta0[18:0]};
    wire [20:0] term1 = {2'b00, delta1[18:0]};
    wire [20:0] term2 = {2'b00, delta2[18:0]};
    wire [20:0] term3 = {2'b00, delta3[18:0]};
    wire [20:0] sum2   = term0 ^ term1 ^ term2;
    wire [20:0] carry2 = {((term0[19:0] & term1[19:0]) | (term0[19:0] & term2[19:0]) | (term1[19:0] & term2[19:0])), 1'b0};
    wire [20:0] sum3   = sum2 ^ carry2 ^ term3;
    wire [20:0] carry3 = {((sum2[19:0] & carry2[19:0]) | (sum2[19:0] & term3[19:0]) | (carry2[19:0] & term3[19:0])), 1'b0};

    reg         sums_valid;
    reg         sums_bad;
    reg         sums_first;
    reg  [3:0]  sums_mask;
    reg  [20:0] sums_sum   [0:3];
    reg  [20:0] sums_carry [0:3];
    reg  [20:0] end_sum;
    reg  [20:0] end_carry;

    always @(posedge clk) begin
        if (rst)
            sums_valid <= 1'b0;
        else
            sums_valid <= group_valid;
    end

    always @(posedge clk) begin
        sums_bad      <= malformed;
        sums_first    <= group_first;
        sums_mask     <= expected;
        sums_sum[0]   <= term0;
        sums_carry[0] <= 21'd0;
        sums_sum[1]   <= term0;
        sums_carry[1] <= term1;
        sums_sum[2]   <= sum2;
        sums_carry[2] <= carry2;
        sums_sum[3]   <= sum3;
        sums_carry[3] <= carry3;
        case (expected)
            4'b0001: begin
                end_sum   <= term0;
                end_carry <= 21'd0;
            end
            4'b0011: begin
                end_sum   <= term0;
                end_carry <= term1;
            end
            4'b0111: begin
                end_sum   <= sum2;
                end_carry <= carry2;
            end
            default: begin
                end_sum   <= sum3;
                end_carry <= carry3;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 3, IDs against the previous one, output register
    // ------------------------------------------------------------------------
    reg  [18:0] previous;
    reg         batch_failed;
    wire [18:0] base         = sums_first ? 19'd0 : previous;
    wire        failed_early = ~sums_first & batch_failed;
    wire [21:0] last_id      = {3'b000, base} + {1'b0, end_sum} + {1'b0, end_carry};
    wire        out_of_range = (last_id[21:19] != 3'd0);
    wire        group_bad    = sums_bad | out_of_range;
    wire        group_good   = sums_valid & ~failed_early & ~group_bad;
    reg  [75:0] identifiers;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            identifiers[19 * i +: 19] = base + sums_sum[i][18:0] + sums_carry[i][18:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_valid     <= 4'd0;
            header_taken <= 1'b0;
            batch_error  <= 1'b0;
            batch_failed <= 1'b0;
            previous     <= 19'd0;
        end else begin
            rx_valid    <= group_good ? sums_mask : 4'd0;
            header_taken <= take & is_header;
            batch_error <= sums_valid & ~failed_early & group_bad;
            if (sums_valid) begin
                batch_failed <= failed_early | group_bad;
                previous     <= last_id[18:0];
            end
        end
    end

    always @(posedge clk) begin
        rx_id <= identifiers;
    end

    assign idle = (slot_valid == 8'd0) & queue_empty & ~group_valid & ~sums_valid;

endmodule

`default_nettype wire
