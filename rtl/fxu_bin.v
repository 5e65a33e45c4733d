// ----------------------------------------------------------------------------
// fxu_bin.v  Bin staging, banks and serializer
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_bin #(
    parameter ROOM_ROWS = 16
) (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        scan_en,

    input  wire [1:0]  in_valid,
    input  wire [37:0] in_id,
    output wire        room,
    output wire        empty,

    output wire [1:0]  tx_valid,
    input  wire        tx_ready,
    output wire [37:0] tx_id,

    input  wire [15:0] cfg_batch_timeout,
    input  wire        cfg_flush
);

    // A row holds six IDs at [19i +: 19] and its count at [116:114]. Row r
    // lives in bank r[0] at address r[8:1].
    localparam ROWS = 512;

    wire gclk;

    // ------------------------------------------------------------------------
    // Input, ready and status registers (free-running clock)
    // ------------------------------------------------------------------------
    // tx_ready is sampled here and not behind the gate, because a copy held
    // while the gate is closed would be stale when the bin wakes and could
    // send beats past the partition's skid allowance.
    reg  [1:0]  in_valid_q;
    reg  [37:0] in_id_q;
    reg         ready_q;
    reg         room_q;
    reg         empty_q;
    wire        busy;
    wire [9:0]  rows_stored;
    reg  [9:0]  rows_stored_q;

    always @(posedge xclk) begin
        if (xrst) begin
            in_valid_q    <= 2'b00;
            ready_q       <= 1'b0;
            rows_stored_q <= 10'd0;
            room_q        <= 1'b0;
            empty_q       <= 1'b1;
        end else begin
            in_valid_q    <= in_valid;
            ready_q       <= tx_ready;
            rows_stored_q <= rows_stored;
            room_q        <= (rows_stored_q <= ROWS - ROOM_ROWS);
            empty_q       <= ~busy & ~|in_valid_q;
        end
    end

    always @(posedge xclk) begin
        in_id_q <= in_id;
    end

    assign room  = room_q;
    assign empty = empty_q;

    // Clock gate
    // The gate is held open through reset so that every gated register
    // sees it.
    fxu_clock_gate u_clock_gate (
        .clk     (xclk),
        .enable  (xrst | busy | |in_valid_q),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Staging row
    // ------------------------------------------------------------------------
    reg  [113:0] stage_q;
    reg  [2:0]   stage_count_q;
    reg  [15:0]  age_q;
    reg  [18:0]  first_id;
    reg  [18:0]  second_id;
    reg  [1:0]   arrivals;
    reg  [2:0]   total;
    reg  [113:0] merged;
    reg          form_full;
    reg          form_partial;
    wire         form_row;
    wire         due;
    integer      i;

    always @* begin
        arrivals  = {1'b0, in_valid_q[0]} + {1'b0, in_valid_q[1]};
        first_id  = in_valid_q[0] ? in_id_q[18:0] : in_id_q[37:19];
        second_id = in_id_q[37:19];
        total     = stage_count_q + {1'b0, arrivals};
        for (i = 0; i < 6; i = i + 1)
            if (i[2:0] < stage_count_q)
                merged[19*i +: 19] = stage_q[19*i +: 19];
            else if (i[2:0] == stage_count_q && arrivals != 2'd0)
                merged[19*i +: 19] = first_id;
            else if (i[2:0] == stage_count_q + 3'd1 && arrivals == 2'd2)
                merged[19*i +: 19] = second_id;
            else
                merged[19*i +: 19] = 19'd0;
    end

    // The timeout test is made a cycle ahead, on the age and count that the
    // row will hold, so that only the registered result reaches the row
    // decision. Both outcomes are formed before form_row selects one. The
    // next age is also held ready (age_plus_q, with a carry bit for the
    // saturated age), so that the test is one compare behind a select.
    reg         timed_out_q;
    reg  [16:0] age_plus_q;
    wire        age_steps  = (stage_count_q != 3'd0) & ~age_plus_q[16];
    wire [15:0] age_step   = age_steps ? age_plus_q[15:0] : age_q;
    wire        kept_due   = (total != 3'd0) & (age_step >= cfg_batch_timeout);
    wire        formed_due = (total == 3'd7) & (cfg_batch_timeout == 16'd0);

    assign due = cfg_flush | timed_out_q;

    always @* begin
        form_full    = (total >= 3'd6);
        form_partial = ~form_full & due & (total != 3'd0);
    end

    assign form_row = form_full | form_partial;

    always @(posedge gclk) begin
        if (xrst) begin
            stage_count_q <= 3'd0;
            age_q         <= 16'd0;
            age_plus_q    <= 17'd1;
            timed_out_q   <= 1'b0;
        end else if (form_row) begin
            stage_count_q <= (total == 3'd7) ? 3'd1 : 3'd0;
            age_q         <= 16'd0;
            age_plus_q    <= 17'd1;
            timed_out_q   <= formed_due;
        end else begin
            stage_count_q <= total;
            age_q         <= age_step;
            age_plus_q    <= {1'b0, age_step} + 17'd1;
            timed_out_q   <= kept_due;
        end
    end

    // The ID left over from a full row starts the next one.
    always @(posedge gclk) begin
        if (form_row)
            stage_q[18:0] <= second_id;
        else
            stage_q <= merged;
    end

    // ------------------------------------------------------------------------
    // Row pointers
    // ------------------------------------------------------------------------
    reg  [9:0] form_ptr_q;
    reg  [9:0] commit_ptr_q;
    reg  [9:0] read_ptr_q;

    assign rows_stored = form_ptr_q - read_ptr_q;

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------
    // A read takes its bank first. A new row that finds its bank taken waits
    // one cycle in the write buffer. Reads and writes both step through the
    // rows in order, so the buffered row never meets the next read on its
    // bank, and the buffer always drains in the next cycle. The bank pins are
    // driven from the staging logic, the buffer and the read pointer without
    // a register of their own.
    reg          buffer_valid_q;
    reg  [8:0]   buffer_row_q;
    reg  [116:0] buffer_data_q;

    reg  [1:0]   bank_ce;
    reg  [1:0]   bank_we;
    reg  [7:0]   bank_addr  [0:1];
    reg  [116:0] bank_wdata [0:1];
    wire [127:0] bank_rdata [0:1];

    wire         read_go;
    wire         read_bank    = read_ptr_q[0];
    wire         new_bank     = form_ptr_q[0];
    wire         buffer_bank  = buffer_row_q[0];
    wire [116:0] new_data     = {total > 3'd6 ? 3'd6 : total, merged};
    wire         buffer_write = buffer_valid_q & ~(read_go & read_bank == buffer_bank);
    wire         new_write    = form_row & ~(read_go & read_bank == new_bank)
                              & ~(buffer_valid_q & buffer_bank == new_bank);
    wire         new_buffered = form_row & ~new_write;

    integer b;

    always @* begin
        for (b = 0; b < 2; b = b + 1) begin
            bank_ce[b] = ~xrst & ((read_go & read_bank == b[0])
                                | (buffer_write & buffer_bank == b[0])
                                | (new_write & new_bank == b[0]));
            bank_we[b] = ~(read_go & read_bank == b[0]);
            if (read_go & read_bank == b[0])
                bank_addr[b] = read_ptr_q[8:1];
            else if (buffer_write & buffer_bank == b[0])
                bank_addr[b] = buffer_row_q[8:1];
            else
                bank_addr[b] = form_ptr_q[8:1];
            bank_wdata[b] = (buffer_write & buffer_bank == b[0]) ? buffer_data_q : new_data;
        end
    end

    always @(posedge gclk) begin
        if (xrst)
            buffer_valid_q <= 1'b0;
        else
            buffer_valid_q <= new_buffered;
    end

    always @(posedge gclk) begin
        if (new_buffered) begin
            buffer_row_q  <= form_ptr_q[8:0];
            buffer_data_q <= new_data;
        end
    end

    always @(posedge gclk) begin
        if (xrst) begin
            form_ptr_q   <= 10'd0;
            commit_ptr_q <= 10'd0;
        end else begin
            if (form_row)
                form_ptr_q <= form_ptr_q + 10'd1;
            commit_ptr_q <= commit_ptr_q + {9'd0, buffer_write} + {9'd0, new_write};
        end
    end

    fxu_sram u_bank0 (
        .clk   (gclk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata ({11'd0, bank_wdata[0]}),
        .rdata (bank_rdata[0])
    );

    fxu_sram u_bank1 (
        .clk   (gclk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata ({11'd0, bank_wdata[1]}),
        .rdata (bank_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // The read data of each bank stays at its output until that bank is read
    // again, so the two bank outputs hold the row queue. A read is issued
    // only when at most one row is held, which is then on the other bank, so
    // no row is overwritten before its last beat.
    reg          issue_valid_q;
    reg  [1:0]   queue_count_q;
    reg          queue_read_q;
    reg  [1:0]   beat_q;
    reg  [1:0]   tx_valid_q;
    reg  [37:0]  tx_id_q;
    wire [2:0]   queue_load = {1'b0, queue_count_q} + {2'b0, issue_valid_q};

    assign read_go = (read_ptr_q != commit_ptr_q) & (queue_load < 3'd2);

    always @(posedge gclk) begin
        if (xrst) begin
            read_ptr_q    <= 10'd0;
            issue_valid_q <= 1'b0;
        end else begin
            if (read_go)
                read_ptr_q <= read_ptr_q + 10'd1;
            issue_valid_q <= read_go;
        end
    end

    // Serializer
    wire [116:0] head_row   = queue_read_q ? bank_rdata[1][116:0] : bank_rdata[0][116:0];
    wire [2:0]   head_count = head_row[116:114];
    wire [2:0]   sent       = {beat_q, 1'b0};
    wire         send       = ready_q & (queue_count_q != 2'd0);
    wire         last_beat  = (sent + 3'd2 >= head_count);
    wire         pop_row    = send & last_beat;

    always @(posedge gclk) begin
        if (xrst) begin
            queue_count_q <= 2'd0;
            queue_read_q  <= 1'b0;
            beat_q        <= 2'd0;
            tx_valid_q    <= 2'b00;
        end else begin
            queue_count_q <= queue_count_q + {1'b0, issue_valid_q} - {1'b0, pop_row};
            if (pop_row)
                queue_read_q <= ~queue_read_q;
            if (send)
                beat_q <= last_beat ? 2'd0 : beat_q + 2'd1;
            if (send)
                tx_valid_q <= (head_count - sent >= 3'd2) ? 2'b11 : 2'b01;
            else
                tx_valid_q <= 2'b00;
        end
    end

    always @(posedge gclk) begin
        if (send)
            tx_id_q <= head_row[38*beat_q +: 38];
    end

    assign tx_valid = tx_valid_q;
    assign tx_id    = tx_id_q;

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------
    assign busy = (stage_count_q != 3'd0) | buffer_valid_q | (form_ptr_q != read_ptr_q)
                | issue_valid_q | (queue_count_q != 2'd0) | |tx_valid_q;

endmodule

`default_nettype wire
