// ----------------------------------------------------------------------------
// port_link_rx.v  Receive framing, receive FIFO and credit return
// ----------------------------------------------------------------------------
`default_nettype none

module port_link_rx (
    input  wire        pclk,
    input  wire        prst,
    input  wire [31:0] phy_rx_data,
    input  wire        phy_rx_valid,

    input  wire        link_quiet,
    input  wire        link_up,
    output reg         heard_init,
    output reg         heard_init_ack,
    output reg         heard_credit,
    output reg  [6:0]  heard_amount,
    output reg         credit_request,
    output reg  [6:0]  credit_value,
    input  wire        credit_sent,
    output reg         word_discard,
    output reg         frame_error,

    input  wire        xclk,
    input  wire        xrst,
    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [32:0] fifo_data,
    output wire        fifo_empty
);

    localparam FRAME_HUNT    = 2'd0;
    localparam FRAME_IDLE    = 2'd1;
    localparam FRAME_PAYLOAD = 2'd2;

    localparam [32:0] ENTRY_ABORT = {1'b1, 32'hF000_0000};

    // ------------------------------------------------------------------------
    // PHY input register
    // ------------------------------------------------------------------------
    reg  [31:0] data;
    reg         valid;

    always @(posedge pclk) begin
        data  <= phy_rx_data;
        valid <= phy_rx_valid;
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    reg  [1:0]  frame;
    reg  [3:0]  words_left;
    reg         keeping;
    reg         write_valid;
    reg  [32:0] write_data;
    wire        write_ready;

    wire [3:0]  word_type   = data[31:28];
    wire [4:0]  id_count    = data[27:23];
    wire [4:0]  word_count  = data[22:18];
    wire        header_good = (id_count != 5'd0) & (id_count <= 5'd16)
                            & (word_count != 5'd0) & (word_count <= 5'd13);
    // Headers and payload counts are followed in QUIET too, so that a batch
    // that runs across its end is never read as control words. Control words
    // are taken only outside QUIET, and nothing counts as an error there.
    wire        listening   = valid & (frame == FRAME_IDLE);
    wire        is_header   = listening & (word_type == 4'h1) & header_good;
    wire        is_control  = listening & ((word_type == 4'h2) | (word_type == 4'h3) | (word_type == 4'h4));
    wire        is_credit   = is_control & ~link_quiet & (word_type == 4'h2);
    wire        is_init     = is_control & ~link_quiet & (word_type == 4'h3);
    wire        is_init_ack = is_control & ~link_quiet & (word_type == 4'h4);
    wire        malformed   = listening & ~is_header & ~is_control;

    // The link state moves up a cycle after the event that raises it, and
    // a CREDIT can follow INIT_ACK at once.
    wire        taking      = link_up | heard_init_ack | heard_init;

    always @(posedge pclk) begin
        if (prst) begin
            frame       <= FRAME_HUNT;
            words_left  <= 4'd0;
            keeping     <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            write_valid <= 1'b0;
            case (frame)
                FRAME_HUNT: begin
                    if (~valid)
                        frame <= FRAME_IDLE;
                end
                FRAME_IDLE: begin
                    if (is_header) begin
                        frame       <= FRAME_PAYLOAD;
                        words_left  <= word_count[3:0];
                        keeping     <= taking;
                        write_valid <= taking;
                    end else if (malformed) begin
                        frame <= FRAME_HUNT;
                    end
                end
                default: begin
                    if (~valid) begin
                        frame       <= FRAME_IDLE;
                        write_valid <= keeping;
                    end else begin
                        words_left  <= words_left - 1'b1;
                        write_valid <= keeping;
                        if (words_left == 4'd1)
                            frame <= FRAME_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge pclk) begin
        if ((frame == FRAME_PAYLOAD) & ~valid)
            write_data <= ENTRY_ABORT;
        else
            write_data <= {frame == FRAME_IDLE, data};
    end

    // Control words, taken out ahead of the receive FIFO
    always @(posedge pclk) begin
        if (prst) begin
            heard_init     <= 1'b0;
            heard_init_ack <= 1'b0;
            heard_credit   <= 1'b0;
            word_discard   <= 1'b0;
            frame_error    <= 1'b0;
        end else begin
            heard_init     <= is_init;
            heard_init_ack <= is_init_ack;
            heard_credit   <= is_credit & taking;
            frame_error    <= malformed & ~link_quiet;
            word_discard   <= valid & ((frame == FRAME_HUNT) | link_quiet
                                     | ((is_header | is_credit) & ~taking)
                                     | ((frame == FRAME_PAYLOAD) & ~keeping))
                            | (write_valid & ~write_ready);
        end
    end

    always @(posedge pclk) begin
        heard_amount <= data[6:0];
    end

    // ------------------------------------------------------------------------
    // Receive FIFO, pclk to xclk
    // ------------------------------------------------------------------------
    wire [6:0] read_seen;
    wire [6:0] written_seen;
    reg  [6:0] written;
    reg  [6:0] taken;

    fxu_async_fifo #(
        .WIDTH           (33),
        .ADDR_BITS       (6),
        .OUTPUT_REGISTER (1)
    ) u_receive_fifo (
        .wclk          (pclk),
        .wrst          (prst),
        .w_valid       (write_valid),
        .w_ready       (write_ready),
        .w_data        (write_data),
        .w_read_count  (read_seen),
        .rclk          (xclk),
        .rrst          (xrst),
        .r_valid       (fifo_valid),
        .r_ready       (fifo_ready),
        .r_data        (fifo_data),
        .r_write_count (written_seen)
    );

    always @(posedge pclk) begin
        if (prst)
            written <= 7'd0;
        else if (write_valid & write_ready)
            written <= written + 1'b1;
    end

    always @(posedge xclk) begin
        if (xrst)
            taken <= 7'd0;
        else if (fifo_valid & fifo_ready)
            taken <= taken + 1'b1;
    end

    assign fifo_empty = (written_seen == taken);

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    reg  [6:0] limit;
    reg  [4:0] quiet;
    wire [6:0] due = read_seen + 7'd64 - limit;

    always @(posedge pclk) begin
        if (prst)
            quiet <= 5'd0;
        else if (write_valid)
            quiet <= 5'd0;
        else if (~quiet[4])
            quiet <= quiet + 1'b1;
    end

    always @(posedge pclk) begin
        if (prst) begin
            limit          <= 7'd0;
            credit_request <= 1'b0;
            credit_value   <= 7'd0;
        end else if (heard_init & link_up) begin
            limit          <= written;
            credit_request <= 1'b0;
        end else if (credit_sent) begin
            limit          <= limit + credit_value;
            credit_request <= 1'b0;
        end else if (link_up & ~credit_request & ((due >= 7'd16) | ((due != 7'd0) & quiet[4]))) begin
            credit_request <= 1'b1;
            credit_value   <= due;
        end
    end

endmodule

`default_nettype wire
