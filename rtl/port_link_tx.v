// ----------------------------------------------------------------------------
// port_link_tx.v  Send FIFO, credits, control words, link state
// ----------------------------------------------------------------------------
`default_nettype none

module port_link_tx (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        word_valid,
    output wire        word_ready,
    input  wire [32:0] word_data,
    output wire        send_empty,

    input  wire        pclk,
    input  wire        prst,
    output reg  [31:0] phy_tx_data,
    output reg         phy_tx_valid,

    input  wire        heard_init,
    input  wire        heard_init_ack,
    input  wire        heard_credit,
    input  wire [6:0]  heard_amount,
    input  wire        credit_request,
    input  wire [6:0]  credit_value,
    output wire        credit_sent,

    output wire        link_quiet,
    output wire        link_up,
    output reg         credit_error
);

    localparam STATE_QUIET = 2'd0;
    localparam STATE_WAIT  = 2'd1;
    localparam STATE_UP    = 2'd2;

    localparam [31:0] WORD_INIT     = 32'h3000_0000;
    localparam [31:0] WORD_INIT_ACK = 32'h4000_0000;

    // ------------------------------------------------------------------------
    // Send FIFO, xclk to pclk
    // ------------------------------------------------------------------------
    wire [5:0]  read_seen;
    wire        head_valid;
    wire        head_pop;
    wire [32:0] head_data;
    wire [5:0]  written_seen;
    reg  [5:0]  written;

    fxu_async_fifo #(
        .WIDTH           (33),
        .ADDR_BITS       (5),
        .OUTPUT_REGISTER (1)
    ) u_send_fifo (
        .wclk          (xclk),
        .wrst          (xrst),
        .w_valid       (word_valid),
        .w_ready       (word_ready),
        .w_data        (word_data),
        .w_read_count  (read_seen),
        .rclk          (pclk),
        .rrst          (prst),
        .r_valid       (head_valid),
        .r_ready       (head_pop),
        .r_data        (head_data),
        .r_write_count (written_seen)
    );

    always @(posedge xclk) begin
        if (xrst)
            written <= 6'd0;
        else if (word_valid & word_ready)
            written <= written + 1'b1;
    end

    assign send_empty = (written == read_seen);

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg  [9:0]  timer;
    reg         init_due;
    reg         ack_due;
    reg  [6:0]  credits;

    assign link_quiet = (state == STATE_QUIET);
    assign link_up    = (state == STATE_UP);

    always @(posedge pclk) begin
        if (prst) begin
            state <= STATE_QUIET;
            timer <= 10'd0;
        end else begin
            timer <= timer + 1'b1;
            case (state)
                STATE_QUIET: begin
                    if (timer == 10'd511) begin
                        state <= STATE_WAIT;
                        timer <= 10'd0;
                    end
                end
                STATE_WAIT: begin
                    if (heard_init | heard_init_ack)
                        state <= STATE_UP;
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Control words and batches onto the lane
    // ------------------------------------------------------------------------
    reg  [3:0]  words_left;
    wire        sending     = (words_left != 4'd0);
    wire [4:0]  batch_words = {1'b0, head_data[21:18]} + 5'd1;
    reg  [5:0]  read_count;
    wire [5:0]  available   = written_seen - read_count;
    wire        control_due = ack_due | init_due;
    wire        gap_ready   = ~phy_tx_valid;
    wire        send_control = ~sending & control_due & gap_ready;
    wire        send_credit  = ~sending & ~control_due & link_up & credit_request;
    wire        start_batch  = ~sending & ~control_due & ~credit_request & link_up
                             & head_valid & head_data[32]
                             & (available >= {1'b0, batch_words})
                             & ({2'b00, batch_words} <= credits);

    assign head_pop    = start_batch | sending;
    assign credit_sent = send_credit;

    always @(posedge pclk) begin
        if (prst) begin
            init_due <= 1'b0;
            ack_due  <= 1'b0;
        end else begin
            if (state == STATE_QUIET)
                init_due <= (timer == 10'd511);
            else if (state == STATE_WAIT & timer == 10'd1023)
                init_due <= 1'b1;
            else if (send_control & ~ack_due)
                init_due <= 1'b0;
            else if (state == STATE_UP)
                init_due <= 1'b0;

            if (heard_init & (state != STATE_QUIET))
                ack_due <= 1'b1;
            else if (send_control)
                ack_due <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (prst) begin
            phy_tx_valid <= 1'b0;
            phy_tx_data  <= 32'd0;
            words_left   <= 4'd0;
            read_count   <= 6'd0;
        end else begin
            phy_tx_valid <= send_control | send_credit | head_pop;
            if (send_control)
                phy_tx_data <= ack_due ? WORD_INIT_ACK : WORD_INIT;
            else if (send_credit)
                phy_tx_data <= {4'h2, 21'd0, credit_value};
            else if (head_pop)
                phy_tx_data <= head_data[31:0];
            if (start_batch)
                words_left <= head_data[21:18];
            else if (sending)
                words_left <= words_left - 1'b1;
            if (head_pop)
                read_count <= read_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Send credits, spent here when a batch starts
    // ------------------------------------------------------------------------
    wire [7:0] credit_added = heard_credit ? {1'b0, heard_amount} : 8'd0;
    wire [7:0] credit_spent = start_batch ? {3'd0, batch_words} : 8'd0;
    wire [7:0] credit_total = {1'b0, credits} + credit_added - credit_spent;

    always @(posedge pclk) begin
        if (prst) begin
            credits      <= 7'd0;
            credit_error <= 1'b0;
        end else begin
            credit_error <= link_up & ~heard_init & (credit_total > 8'd64);
            if (~link_up | heard_init)
                credits <= 7'd0;
            else if (credit_total > 8'd64)
                credits <= 7'd64;
            else
                credits <= credit_total[6:0];
        end
    end

endmodule

`default_nettype wire
