// ----------------------------------------------------------------------------
// fxu_regs.v  APB registers, counters and control
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_regs (
    input  wire        aclk,
    input  wire        arst,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        apb_irq,

    input  wire        xclk,
    input  wire        xrst,

    output wire        cfg_enable,
    output wire        cfg_flush,
    output wire [3:0]  cfg_chip_id,
    output wire [12:0] cfg_slice_base,
    output wire [15:0] cfg_batch_timeout,
    output wire        clear_start,

    input  wire        idle,
    input  wire        send_idle,
    input  wire        clear_busy,
    input  wire [7:0]  link_up,

    input  wire [3:0]  ev_binned,
    input  wire [1:0]  ev_local,
    input  wire [4:0]  ev_invalid,
    input  wire [4:0]  ev_new,
    input  wire [4:0]  ev_seen,
    input  wire [7:0]  port_tx_batch,
    input  wire [7:0]  port_rx_batch,
    input  wire [7:0]  port_rx_error,
    input  wire [7:0]  port_rx_discard
);

    localparam [31:0] IDENTITY        = 32'h4658_5501;
    localparam [15:0] TIMEOUT_DEFAULT = 16'd256;

    // ------------------------------------------------------------------------
    // APB side (aclk)
    // ------------------------------------------------------------------------
    // An access is held in aclk registers and passed to xclk by a four-phase
    // request and acknowledge. A new access waits until the acknowledge of
    // the last one has fallen, so the held registers never change while
    // xclk may read them.
    reg         request_q;
    reg         held_write_q;
    reg  [11:0] held_address_q;
    reg  [31:0] held_wdata_q;
    reg         pready_q;
    reg         pslverr_q;
    reg  [31:0] prdata_q;
    reg         irq_out_q;
    wire        acknowledge_seen;
    wire        irq_seen;
    reg         acknowledge_q;
    reg         result_error_q;
    reg  [31:0] result_data_q;
    reg         irq_q;

    wire start = apb_psel & apb_penable & ~request_q & ~pready_q & ~acknowledge_seen;

    fxu_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (aclk),
        .d   (acknowledge_q),
        .q   (acknowledge_seen)
    );

    fxu_sync #(.WIDTH(1)) u_irq_sync (
        .clk (aclk),
        .d   (irq_q),
        .q   (irq_seen)
    );

    always @(posedge aclk) begin
        if (arst) begin
            request_q <= 1'b0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;
            irq_out_q <= 1'b0;
        end else begin
            pready_q  <= 1'b0;
            irq_out_q <= irq_seen;
            if (start)
                request_q <= 1'b1;
            if (request_q & acknowledge_seen) begin
                request_q <= 1'b0;
                pready_q  <= 1'b1;
                pslverr_q <= result_error_q;
                prdata_q  <= result_data_q;
            end
        end
    end

    always @(posedge aclk) begin
        if (start & ~arst) begin
            held_write_q   <= apb_pwrite;
            held_address_q <= apb_paddr;
            held_wdata_q   <= apb_pwdata;
        end
    end

    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = prdata_q;
    assign apb_irq     = irq_out_q;

    // ------------------------------------------------------------------------
    // Register side (xclk)
    // ------------------------------------------------------------------------
    wire request_seen;
    wire serve = request_seen & ~acknowledge_q & ~xrst;

    fxu_sync #(.WIDTH(1)) u_request_sync (
        .clk (xclk),
        .d   (request_q),
        .q   (request_seen)
    );

    reg         enable_q;
    reg         flush_busy_q;
    reg  [3:0]  flush_wait_q;
    reg         clear_pending_q;
    reg         clear_seen_q;
    reg         clear_start_q;
    reg  [3:0]  chip_id_q;
    reg  [12:0] slice_base_q;
    reg  [15:0] timeout_q;
    reg  [3:0]  irq_status_q;
    reg  [3:0]  irq_enable_q;
    reg  [7:0]  link_up_q;

    reg  [31:0] ids_binned_q;
    reg  [31:0] ids_local_q;
    reg  [31:0] ids_invalid_q;
    reg  [31:0] ids_new_q;
    reg  [31:0] ids_seen_q;
    reg  [31:0] batches_sent_q     [0:7];
    reg  [31:0] batches_received_q [0:7];
    reg  [31:0] rx_errors_q        [0:7];
    reg  [31:0] rx_discards_q      [0:7];

    // Decode
    // Word addresses: 0x000 to 0x01C are words 0 to 7, the unit counters
    // are words 64 to 68 and port N has words 128 + 4N to 131 + 4N.
    wire [9:0] word     = held_address_q[11:2];
    wire       aligned  = (held_address_q[1:0] == 2'b00);
    wire       do_write = serve & held_write_q;
    wire       is_port  = (word[9:5] == 5'b00100);
    wire [2:0] port     = word[4:2];
    wire       clearing = clear_pending_q | clear_busy;
    reg [31:0] read_data;
    reg        mapped;
    reg        writable;
    reg        refused;

    always @* begin
        read_data = 32'd0;
        mapped    = 1'b1;
        writable  = 1'b0;
        refused   = 1'b0;
        if (is_port) begin
            case (word[1:0])
                2'd0:    read_data = batches_sent_q[port];
                2'd1:    read_data = batches_received_q[port];
                2'd2:    read_data = rx_errors_q[port];
                default: read_data = rx_discards_q[port];
            endcase
        end else begin
            case (word)
                10'd0:   read_data = IDENTITY;
                10'd1: begin
                    read_data = {29'd0, clearing, flush_busy_q, enable_q};
                    writable  = 1'b1;
                end
                10'd2:   read_data = {16'd0, link_up, 5'd0, flush_busy_q, clearing, idle & ~clearing};
                10'd3: begin
                    read_data = {28'd0, chip_id_q};
                    writable  = 1'b1;
                    refused   = enable_q | (held_wdata_q > 32'd8);
                end
                10'd4: begin
                    read_data = {19'd0, slice_base_q};
                    writable  = 1'b1;
                end
                10'd5: begin
                    read_data = {16'd0, timeout_q};
                    writable  = 1'b1;
                end
                10'd6: begin
                    read_data = {28'd0, irq_status_q};
                    writable  = 1'b1;
                end
                10'd7: begin
                    read_data = {28'd0, irq_enable_q};
                    writable  = 1'b1;
                end
                10'd64:  read_data = ids_binned_q;
                10'd65:  read_data = ids_local_q;
                10'd66:  read_data = ids_invalid_q;
                10'd67:  read_data = ids_new_q;
                10'd68:  read_data = ids_seen_q;
                default: mapped = 1'b0;
            endcase
        end
    end

    wire error      = ~mapped | ~aligned | held_write_q & (~writable | refused);
    wire write_ok   = do_write & ~error;
    wire write_ctrl = write_ok & (word == 10'd1);

    // Handshake
    // An access pending during xrst waits and is served on the reset values.
    always @(posedge xclk) begin
        if (xrst)
            acknowledge_q <= 1'b0;
        else if (serve)
            acknowledge_q <= 1'b1;
        else if (~request_seen)
            acknowledge_q <= 1'b0;
    end

    always @(posedge xclk) begin
        if (serve) begin
            result_error_q <= error;
            result_data_q  <= error | held_write_q ? 32'd0 : read_data;
        end
    end

    // Configuration
    always @(posedge xclk) begin
        if (xrst) begin
            enable_q     <= 1'b0;
            chip_id_q    <= 4'd0;
            slice_base_q <= 13'd0;
            timeout_q    <= TIMEOUT_DEFAULT;
            irq_enable_q <= 4'd0;
        end else if (write_ok) begin
            case (word)
                10'd1:   enable_q     <= held_wdata_q[0];
                10'd3:   chip_id_q    <= held_wdata_q[3:0];
                10'd4:   slice_base_q <= held_wdata_q[12:0];
                10'd5:   timeout_q    <= held_wdata_q[15:0];
                10'd7:   irq_enable_q <= held_wdata_q[3:0];
                default: ;
            endcase
        end
    end

    // Flush
    // FLUSH waits at least 15 cycles before it looks at send_idle, so that
    // the flush level has reached every bin and port and send_idle has
    // caught up with it.
    wire flush_start = write_ctrl & held_wdata_q[1] & ~flush_busy_q;
    wire flush_done  = flush_busy_q & (flush_wait_q == 4'hF) & send_idle;

    always @(posedge xclk) begin
        if (xrst) begin
            flush_busy_q <= 1'b0;
            flush_wait_q <= 4'd0;
        end else if (flush_start) begin
            flush_busy_q <= 1'b1;
            flush_wait_q <= 4'd0;
        end else if (flush_busy_q) begin
            if (flush_done)
                flush_busy_q <= 1'b0;
            if (flush_wait_q != 4'hF)
                flush_wait_q <= flush_wait_q + 4'd1;
        end
    end

    // Bitmap clear
    wire clear_request = write_ctrl & held_wdata_q[2] & ~clearing;
    wire clear_done    = clear_pending_q & clear_seen_q & ~clear_busy;

    always @(posedge xclk) begin
        if (xrst) begin
            clear_pending_q <= 1'b0;
            clear_seen_q    <= 1'b0;
            clear_start_q   <= 1'b0;
        end else begin
            clear_start_q <= clear_request;
            if (clear_request) begin
                clear_pending_q <= 1'b1;
                clear_seen_q    <= 1'b0;
            end else if (clear_done) begin
                clear_pending_q <= 1'b0;
            end else if (clear_busy) begin
                clear_seen_q <= 1'b1;
            end
        end
    end

    // Interrupts
    wire [3:0] irq_set   = {|(link_up_q & ~link_up), |port_rx_error, clear_done, flush_done};
    wire [3:0] irq_clear = (write_ok & (word == 10'd6)) ? held_wdata_q[3:0] : 4'd0;

    always @(posedge xclk) begin
        if (xrst) begin
            link_up_q    <= 8'd0;
            irq_status_q <= 4'd0;
            irq_q        <= 1'b0;
        end else begin
            link_up_q    <= link_up;
            irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
            irq_q        <= |(irq_status_q & irq_enable_q);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    integer n;

    always @(posedge xclk) begin
        if (xrst) begin
            ids_binned_q  <= 32'd0;
            ids_local_q   <= 32'd0;
            ids_invalid_q <= 32'd0;
            ids_new_q     <= 32'd0;
            ids_seen_q    <= 32'd0;
            for (n = 0; n < 8; n = n + 1) begin
                batches_sent_q[n]     <= 32'd0;
                batches_received_q[n] <= 32'd0;
                rx_errors_q[n]        <= 32'd0;
                rx_discards_q[n]      <= 32'd0;
            end
        end else begin
            ids_binned_q  <= ids_binned_q + {28'd0, ev_binned};
            ids_local_q   <= ids_local_q + {30'd0, ev_local};
            ids_invalid_q <= ids_invalid_q + {27'd0, ev_invalid};
            ids_new_q     <= ids_new_q + {27'd0, ev_new};
            ids_seen_q    <= ids_seen_q + {27'd0, ev_seen};
            for (n = 0; n < 8; n = n + 1) begin
                batches_sent_q[n]     <= batches_sent_q[n] + {31'd0, port_tx_batch[n]};
                batches_received_q[n] <= batches_received_q[n] + {31'd0, port_rx_batch[n]};
                rx_errors_q[n]        <= rx_errors_q[n] + {31'd0, port_rx_error[n]};
                rx_discards_q[n]      <= rx_discards_q[n] + {31'd0, port_rx_discard[n]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration outputs
    // ------------------------------------------------------------------------
    assign cfg_enable        = enable_q;
    assign cfg_flush         = flush_busy_q;
    assign cfg_chip_id       = chip_id_q;
    assign cfg_slice_base    = slice_base_q;
    assign cfg_batch_timeout = timeout_q;
    assign clear_start       = clear_start_q;

endmodule

`default_nettype wire
