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
    // The held access is copied into xclk registers one cycle before it is
    // served, so that only plain register-to-register paths cross from aclk
    // and the decode starts from xclk registers.
    wire        request_seen;
    reg         captured_q;
    reg         access_write_q;
    reg  [11:0] access_address_q;
    reg  [31:0] access_wdata_q;
    wire        capture = request_seen & ~acknowledge_q & ~captured_q;
    wire        serve   = captured_q & ~acknowledge_q & ~xrst;

    fxu_sync #(.WIDTH(1)) u_request_sync (
        .clk (xclk),
        .d   (request_q),
        .q   (request_seen)
    );

    always @(posedge xclk) begin
        if (xrst)
            captured_q <= 1'b0;
        else if (serve)
            captured_q <= 1'b0;
        else if (capture)
            captured_q <= 1'b1;
    end

    always @(posedge xclk) begin
        if (capture) begin
            access_write_q   <= held_write_q;
            access_address_q <= held_address_q;
            access_wdata_q   <= held_wdata_q;
        end
    end

    reg         enable_q;
    reg         flush_busy_q;
    reg  [4:0]  flush_wait_q;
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
    // are words 64 to 68 and port N has words 128 + 4N to 131 + 4N. The read
    // selects are decoded as the access is copied, one bit per register, so
    // that the read is an AND-OR of registered selects.
    wire [9:0] word      = access_address_q[11:2];
    wire [9:0] held_word = held_address_q[11:2];
    wire       aligned   = (access_address_q[1:0] == 2'b00);
    wire       do_write  = serve & access_write_q;
    wire       clearing  = clear_pending_q | clear_busy;
    reg [31:0] select_port_q;
    reg [12:0] select_unit_q;
    reg [31:0] read_data;
    integer    k;
    integer    m;

    always @(posedge xclk) begin
        if (capture) begin
            for (k = 0; k < 32; k = k + 1)
                select_port_q[k] <= (held_word == 10'd128 + k[9:0]);
            for (k = 0; k < 8; k = k + 1)
                select_unit_q[k] <= (held_word == k[9:0]);
            for (k = 0; k < 5; k = k + 1)
                select_unit_q[8 + k] <= (held_word == 10'd64 + k[9:0]);
        end
    end

    always @* begin
        read_data = ({32{select_unit_q[0]}}  & IDENTITY)
                  | ({32{select_unit_q[1]}}  & {29'd0, clearing, flush_busy_q, enable_q})
                  | ({32{select_unit_q[2]}}  & {16'd0, link_up, 5'd0, flush_busy_q, clearing, idle & ~clearing})
                  | ({32{select_unit_q[3]}}  & {28'd0, chip_id_q})
                  | ({32{select_unit_q[4]}}  & {19'd0, slice_base_q})
                  | ({32{select_unit_q[5]}}  & {16'd0, timeout_q})
                  | ({32{select_unit_q[6]}}  & {28'd0, irq_status_q})
                  | ({32{select_unit_q[7]}}  & {28'd0, irq_enable_q})
                  | ({32{select_unit_q[8]}}  & ids_binned_q)
                  | ({32{select_unit_q[9]}}  & ids_local_q)
                  | ({32{select_unit_q[10]}} & ids_invalid_q)
                  | ({32{select_unit_q[11]}} & ids_new_q)
                  | ({32{select_unit_q[12]}} & ids_seen_q);
        for (m = 0; m < 8; m = m + 1)
            read_data = read_data
                      | ({32{select_port_q[4*m]}}     & batches_sent_q[m])
                      | ({32{select_port_q[4*m + 1]}} & batches_received_q[m])
                      | ({32{select_port_q[4*m + 2]}} & rx_errors_q[m])
                      | ({32{select_port_q[4*m + 3]}} & rx_discards_q[m]);
    end

    // Words 1 and 3 to 7 are writable. CHIP_ID and SLICE_BASE refuse writes
    // while ENABLE is set, and CHIP_ID a value above 8.
    wire mapped   = |select_port_q | |select_unit_q;
    wire writable = select_unit_q[1] | |select_unit_q[7:3];
    wire refused  = select_unit_q[3] & (enable_q | (access_wdata_q > 32'd8))
                  | select_unit_q[4] & enable_q;

    wire error      = ~mapped | ~aligned | access_write_q & (~writable | refused);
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
            result_data_q  <= error | access_write_q ? 32'd0 : read_data;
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
                10'd1:   enable_q     <= access_wdata_q[0];
                10'd3:   chip_id_q    <= access_wdata_q[3:0];
                10'd4:   slice_base_q <= access_wdata_q[12:0];
                10'd5:   timeout_q    <= access_wdata_q[15:0];
                10'd7:   irq_enable_q <= access_wdata_q[3:0];
                default: ;
            endcase
        end
    end

    // Flush
    // FLUSH waits at least 31 cycles before it looks at send_idle, so that
    // the flush level has passed the spine registers to every bin and port
    // and send_idle, which returns through spine registers, has caught up
    // with it.
    wire flush_start = write_ctrl & access_wdata_q[1] & ~flush_busy_q;
    wire flush_done  = flush_busy_q & (flush_wait_q == 5'h1F) & send_idle;

    always @(posedge xclk) begin
        if (xrst) begin
            flush_busy_q <= 1'b0;
            flush_wait_q <= 5'd0;
        end else if (flush_start) begin
            flush_busy_q <= 1'b1;
            flush_wait_q <= 5'd0;
        end else if (flush_busy_q) begin
            if (flush_done)
                flush_busy_q <= 1'b0;
            if (flush_wait_q != 5'h1F)
                flush_wait_q <= flush_wait_q + 5'd1;
        end
    end

    // Bitmap clear
    wire clear_request = write_ctrl & access_wdata_q[2] & ~clearing;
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
    wire [3:0] irq_clear = (write_ok & (word == 10'd6)) ? access_wdata_q[3:0] : 4'd0;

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
    // The unit event counts are registered here before they are added, so
    // that the wires from the allocator and the visited events end at a
    // register and not at a 32-bit adder.
    reg  [3:0] binned_q;
    reg  [1:0] local_q;
    reg  [4:0] invalid_q;
    reg  [4:0] new_q;
    reg  [4:0] seen_q;

    always @(posedge xclk) begin
        if (xrst) begin
            binned_q  <= 4'd0;
            local_q   <= 2'd0;
            invalid_q <= 5'd0;
            new_q     <= 5'd0;
            seen_q    <= 5'd0;
        end else begin
            binned_q  <= ev_binned;
            local_q   <= ev_local;
            invalid_q <= ev_invalid;
            new_q     <= ev_new;
            seen_q    <= ev_seen;
        end
    end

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
            ids_binned_q  <= ids_binned_q + {28'd0, binned_q};
            ids_local_q   <= ids_local_q + {30'd0, local_q};
            ids_invalid_q <= ids_invalid_q + {27'd0, invalid_q};
            ids_new_q     <= ids_new_q + {27'd0, new_q};
            ids_seen_q    <= ids_seen_q + {27'd0, seen_q};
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
