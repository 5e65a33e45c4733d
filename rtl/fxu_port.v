// ----------------------------------------------------------------------------
// fxu_port.v  Port partition, batch codec and PHY link
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_port #(
    parameter BATCH = 8
) (
    input  wire        xclk,
    input  wire        xrst_n,
    input  wire        pclk,
    input  wire        prst_n,

    output wire [31:0] phy_tx_data,
    output wire        phy_tx_valid,
    input  wire [31:0] phy_rx_data,
    input  wire        phy_rx_valid,

    input  wire [1:0]  tx_valid,
    output wire        tx_ready,
    input  wire [37:0] tx_id,

    output wire [3:0]  rx_valid,
    input  wire        rx_ready,
    output wire [75:0] rx_id,

    // CTRL.ENABLE stops only the top's sources. IDs already in the port
    // are sent whatever it is, so the port leaves it unconnected.
    input  wire        cfg_enable,
    input  wire        cfg_flush,
    input  wire [15:0] cfg_batch_timeout,

    output wire        stat_link_up,
    output reg         stat_idle,
    output reg         stat_tx_batch,
    output reg         stat_rx_batch,
    output reg         stat_rx_error,
    output reg         stat_rx_discard,

    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire link_clk;
    wire xclk_xrst;
    wire xclk_prst;
    wire pclk_xrst;
    wire pclk_prst;
    wire xrst;
    wire prst;

    fxu_clock_mux u_pclk_mux (
        .clk_func  (pclk),
        .clk_test  (xclk),
        .test_mode (test_mode),
        .clk_out   (link_clk)
    );

    fxu_reset_sync u_xclk_xrst_sync (
        .clk         (xclk),
        .rst_n_async (xrst_n),
        .rst         (xclk_xrst)
    );

    fxu_reset_sync u_xclk_prst_sync (
        .clk         (xclk),
        .rst_n_async (prst_n),
        .rst         (xclk_prst)
    );

    fxu_reset_sync u_pclk_xrst_sync (
        .clk         (link_clk),
        .rst_n_async (xrst_n),
        .rst         (pclk_xrst)
    );

    fxu_reset_sync u_pclk_prst_sync (
        .clk         (link_clk),
        .rst_n_async (prst_n),
        .rst         (pclk_prst)
    );

    // Either pin resets the whole port, in both domains
    assign xrst = xclk_xrst | xclk_prst;
    assign prst = pclk_xrst | pclk_prst;

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg  [1:0]  tx_valid_q;
    reg  [37:0] tx_id_q;
    reg         rx_ready_q;
    reg         cfg_flush_q;
    reg  [15:0] cfg_batch_timeout_q;

    always @(posedge xclk) begin
        if (xrst) begin
            tx_valid_q   <= 2'd0;
            rx_ready_q   <= 1'b0;
            cfg_flush_q  <= 1'b0;
        end else begin
            tx_valid_q   <= tx_valid;
            rx_ready_q   <= rx_ready;
            cfg_flush_q  <= cfg_flush;
        end
    end

    always @(posedge xclk) begin
        tx_id_q             <= tx_id;
        cfg_batch_timeout_q <= cfg_batch_timeout;
    end

    // ------------------------------------------------------------------------
    // Send path
    // ------------------------------------------------------------------------
    wire                slot_free;
    wire                launch_valid;
    wire [4:0]          launch_count;
    wire [19*BATCH-1:0] launch_id;
    wire                collect_idle;
    wire                sorted_valid;
    wire [4:0]          sorted_count;
    wire [19*BATCH-1:0] sorted_id;
    wire                sort_idle;
    wire                word_valid;
    wire                word_ready;
    wire [32:0]         word_data;
    wire                batch_sent;
    wire                pack_idle;
    wire                send_empty;

    port_collect #(
        .BATCH (BATCH)
    ) u_collect (
        .clk               (xclk),
        .rst               (xrst),
        .in_valid          (tx_valid_q),
        .in_id             (tx_id_q),
        .in_ready          (tx_ready),
        .cfg_flush         (cfg_flush_q),
        .cfg_batch_timeout (cfg_batch_timeout_q),
        .slot_free         (slot_free),
        .launch_valid      (launch_valid),
        .launch_count      (launch_count),
        .launch_id         (launch_id),
        .idle              (collect_idle)
    );

    port_sort #(
        .BATCH (BATCH)
    ) u_sort (
        .clk       (xclk),
        .rst       (xrst),
        .in_valid  (launch_valid),
        .in_count  (launch_count),
        .in_id     (launch_id),
        .out_valid (sorted_valid),
        .out_count (sorted_count),
        .out_id    (sorted_id),
        .idle      (sort_idle)
    );

    port_pack #(
        .BATCH (BATCH)
    ) u_pack (
        .clk        (xclk),
        .rst        (xrst),
        .in_valid   (sorted_valid),
        .in_count   (sorted_count),
        .in_id      (sorted_id),
        .word_valid (word_valid),
        .word_ready (word_ready),
        .word_data  (word_data),
        .slot_free  (slot_free),
        .batch_sent (batch_sent),
        .idle       (pack_idle)
    );

    // ------------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------------
    wire        heard_init;
    wire        heard_init_ack;
    wire        heard_credit;
    wire [6:0]  heard_amount;
    wire        credit_request;
    wire [6:0]  credit_value;
    wire        credit_sent;
    wire        link_quiet;
    wire        link_up;
    wire        credit_error;
    wire        word_discard;
    wire        frame_error;
    wire        fifo_valid;
    wire        fifo_ready;
    wire [32:0] fifo_data;
    wire        fifo_empty;

    port_link_tx u_link_tx (
        .xclk           (xclk),
        .xrst           (xrst),
        .word_valid     (word_valid),
        .word_ready     (word_ready),
        .word_data      (word_data),
        .send_empty     (send_empty),
        .pclk           (link_clk),
        .prst           (prst),
        .phy_tx_data    (phy_tx_data),
        .phy_tx_valid   (phy_tx_valid),
        .heard_init     (heard_init),
        .heard_init_ack (heard_init_ack),
        .heard_credit   (heard_credit),
        .heard_amount   (heard_amount),
        .credit_request (credit_request),
        .credit_value   (credit_value),
        .credit_sent    (credit_sent),
        .link_quiet     (link_quiet),
        .link_up        (link_up),
        .credit_error   (credit_error)
    );

    port_link_rx u_link_rx (
        .pclk           (link_clk),
        .prst           (prst),
        .phy_rx_data    (phy_rx_data),
        .phy_rx_valid   (phy_rx_valid),
        .link_quiet     (link_quiet),
        .link_up        (link_up),
        .heard_init     (heard_init),
        .heard_init_ack (heard_init_ack),
        .heard_credit   (heard_credit),
        .heard_amount   (heard_amount),
        .credit_request (credit_request),
        .credit_value   (credit_value),
        .credit_sent    (credit_sent),
        .word_discard   (word_discard),
        .frame_error    (frame_error),
        .xclk           (xclk),
        .xrst           (xrst),
        .fifo_valid     (fifo_valid),
        .fifo_ready     (fifo_ready),
        .fifo_data      (fifo_data),
        .fifo_empty     (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    wire header_taken;
    wire batch_error;
    wire decode_idle;

    port_decode u_decode (
        .clk         (xclk),
        .rst         (xrst),
        .fifo_valid  (fifo_valid),
        .fifo_ready  (fifo_ready),
        .fifo_data   (fifo_data),
        .rx_ready    (rx_ready_q),
        .rx_valid    (rx_valid),
        .rx_id       (rx_id),
        .header_taken (header_taken),
        .batch_error (batch_error),
        .idle        (decode_idle)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    wire link_error_strobe;
    wire discard_strobe;

    port_event_cross u_error_cross (
        .pclk        (link_clk),
        .prst        (prst),
        .event_pulse (frame_error | credit_error),
        .xclk        (xclk),
        .xrst        (xrst),
        .hold        (batch_error),
        .strobe      (link_error_strobe)
    );

    port_event_cross u_discard_cross (
        .pclk        (link_clk),
        .prst        (prst),
        .event_pulse (word_discard),
        .xclk        (xclk),
        .xrst        (xrst),
        .hold        (1'b0),
        .strobe      (discard_strobe)
    );

    // Registered in pclk first, because link_up is a decode of the state bits
    reg link_up_q;

    always @(posedge link_clk) begin
        if (prst)
            link_up_q <= 1'b0;
        else
            link_up_q <= link_up;
    end

    fxu_sync #(.WIDTH(1)) u_link_up_sync (
        .clk (xclk),
        .d   (link_up_q),
        .q   (stat_link_up)
    );

    always @(posedge xclk) begin
        if (xrst) begin
            stat_idle       <= 1'b0;
            stat_tx_batch   <= 1'b0;
            stat_rx_batch   <= 1'b0;
            stat_rx_error   <= 1'b0;
            stat_rx_discard <= 1'b0;
        end else begin
            stat_idle       <= (tx_valid_q == 2'd0) & collect_idle & sort_idle
                             & pack_idle & send_empty & fifo_empty & ~fifo_valid & decode_idle;
            stat_tx_batch   <= batch_sent;
            stat_rx_batch   <= header_taken;
            stat_rx_error   <= batch_error | link_error_strobe;
            stat_rx_discard <= discard_strobe;
        end
    end

endmodule

`default_nettype wire
