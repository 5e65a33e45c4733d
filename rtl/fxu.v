// ----------------------------------------------------------------------------
// fxu.v  Frontier exchange unit, top level
// ----------------------------------------------------------------------------
`default_nettype none

module fxu (
    input  wire [7:0]   src_valid,
    output wire [7:0]   src_ready,
    input  wire [15:0]  src_keep,
    input  wire [367:0] src_id,

    output wire [7:0]   ret_valid,
    input  wire [7:0]   ret_ready,
    output wire [15:0]  ret_keep,
    output wire [511:0] ret_id,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    output wire [31:0]  phy0_tx_data,
    output wire         phy0_tx_valid,
    input  wire [31:0]  phy0_rx_data,
    input  wire         phy0_rx_valid,
    output wire [31:0]  phy1_tx_data,
    output wire         phy1_tx_valid,
    input  wire [31:0]  phy1_rx_data,
    input  wire         phy1_rx_valid,
    output wire [31:0]  phy2_tx_data,
    output wire         phy2_tx_valid,
    input  wire [31:0]  phy2_rx_data,
    input  wire         phy2_rx_valid,
    output wire [31:0]  phy3_tx_data,
    output wire         phy3_tx_valid,
    input  wire [31:0]  phy3_rx_data,
    input  wire         phy3_rx_valid,
    output wire [31:0]  phy4_tx_data,
    output wire         phy4_tx_valid,
    input  wire [31:0]  phy4_rx_data,
    input  wire         phy4_rx_valid,
    output wire [31:0]  phy5_tx_data,
    output wire         phy5_tx_valid,
    input  wire [31:0]  phy5_rx_data,
    input  wire         phy5_rx_valid,
    output wire [31:0]  phy6_tx_data,
    output wire         phy6_tx_valid,
    input  wire [31:0]  phy6_rx_data,
    input  wire         phy6_rx_valid,
    output wire [31:0]  phy7_tx_data,
    output wire         phy7_tx_valid,
    input  wire [31:0]  phy7_rx_data,
    input  wire         phy7_rx_valid,

    input  wire         xclk,
    input  wire         fclk,
    input  wire         aclk,
    input  wire         scan_clk,
    input  wire         pclk0,
    input  wire         pclk1,
    input  wire         pclk2,
    input  wire         pclk3,
    input  wire         pclk4,
    input  wire         pclk5,
    input  wire         pclk6,
    input  wire         pclk7,
    input  wire         xrst_n,
    input  wire         frst_n,
    input  wire         arst_n,
    input  wire         prst0_n,
    input  wire         prst1_n,
    input  wire         prst2_n,
    input  wire         prst3_n,
    input  wire         prst4_n,
    input  wire         prst5_n,
    input  wire         prst6_n,
    input  wire         prst7_n,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clock roots and resets
    // ------------------------------------------------------------------------
    wire xclk_root;
    wire fclk_root;
    wire aclk_root;
    wire xrst;
    wire frst;
    wire arst;
    wire xrst_regs;
    wire xrst_west;
    wire xrst_status;
    wire xrst_arbiter;
    wire xrst_middle;
    wire [7:0] xrst_column;

    fxu_clock_mux u_xclk_mux (
        .clk_func  (xclk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (xclk_root)
    );

    fxu_clock_mux u_fclk_mux (
        .clk_func  (fclk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (fclk_root)
    );

    fxu_clock_mux u_aclk_mux (
        .clk_func  (aclk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (aclk_root)
    );

    fxu_reset_sync u_xrst_sync (
        .clk         (xclk_root),
        .rst_n_async (xrst_n),
        .rst         (xrst)
    );

    // The synchronized xclk reset reaches the units through two registers,
    // one copy per region at each level, because a single net across the
    // die misses the cycle. Column N holds bin N and banks 2N and 2N+1, the
    // middle holds the mid-spine registers, and the arbiter, the status
    // monitors and the registers have copies of their own. The return
    // streams take the synchronizer output itself, so that ret_valid still
    // falls within the same number of fclk edges after xrst_n.
    fxu_reset_tree #(
        .REGIONS (13)
    ) u_xrst_tree (
        .xclk   (xclk_root),
        .rst_in (xrst),
        .rst    ({xrst_regs, xrst_west, xrst_status, xrst_arbiter, xrst_middle, xrst_column})
    );

    fxu_reset_sync u_frst_sync (
        .clk         (fclk_root),
        .rst_n_async (frst_n),
        .rst         (frst)
    );

    fxu_reset_sync u_arst_sync (
        .clk         (aclk_root),
        .rst_n_async (arst_n),
        .rst         (arst)
    );

    // ------------------------------------------------------------------------
    // Registers and configuration
    // ------------------------------------------------------------------------
    wire        cfg_enable;
    wire        cfg_flush;
    wire [3:0]  cfg_chip_id;
    wire [12:0] cfg_slice_base;
    wire [15:0] cfg_batch_timeout;
    wire        clear_start;
    wire        clear_busy_any;
    wire        unit_idle;
    wire        enable_fclk;

    wire [3:0]  ev_binned;
    wire [1:0]  ev_local;
    wire [4:0]  ev_invalid;
    wire [4:0]  ev_new;
    wire [4:0]  ev_seen;

    wire [7:0]  port_link_up;
    wire [7:0]  port_idle;
    wire [7:0]  port_tx_batch;
    wire [7:0]  port_rx_batch;
    wire [7:0]  port_rx_error;
    wire [7:0]  port_rx_discard;

    wire [7:0]  status_link_up;
    wire [7:0]  status_idle;
    wire [7:0]  status_tx_batch;
    wire [7:0]  status_rx_batch;
    wire [7:0]  status_rx_error;
    wire [7:0]  status_rx_discard;
    wire [7:0]  status_bin_empty;
    wire [7:0]  status_spine_empty;

    fxu_regs u_regs (
        .aclk              (aclk_root),
        .arst              (arst),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .apb_irq           (apb_irq),
        .xclk              (xclk_root),
        .xrst              (xrst_regs),
        .cfg_enable        (cfg_enable),
        .cfg_flush         (cfg_flush),
        .cfg_chip_id       (cfg_chip_id),
        .cfg_slice_base    (cfg_slice_base),
        .cfg_batch_timeout (cfg_batch_timeout),
        .clear_start       (clear_start),
        .idle              (unit_idle),
        .send_idle         (send_idle),
        .clear_busy        (clear_busy_any),
        .link_up           (status_link_up),
        .ev_binned         (ev_binned),
        .ev_local          (ev_local),
        .ev_invalid        (ev_invalid),
        .ev_new            (ev_new),
        .ev_seen           (ev_seen),
        .port_tx_batch     (status_tx_batch),
        .port_rx_batch     (status_rx_batch),
        .port_rx_error     (status_rx_error),
        .port_rx_discard   (status_rx_discard)
    );

    fxu_sync #(.WIDTH(1)) u_enable_sync (
        .clk (fclk_root),
        .d   (cfg_enable),
        .q   (enable_fclk)
    );

    // SLICE_BASE is static while ENABLE is set (writes are refused), so the
    // return streams apply an fclk copy of it.
    wire [12:0] slice_base_fclk;

    fxu_sync #(.WIDTH(13)) u_slice_base_sync (
        .clk (fclk_root),
        .d   (cfg_slice_base),
        .q   (slice_base_fclk)
    );

    // Configuration copies
    // Bin N and port N take the configuration from their own copy, two
    // registers away from the registers and three for the far columns. The
    // north and south columns at one position share the registers ahead of
    // their own. The ports send the IDs that they hold whatever CTRL.ENABLE
    // is, so their cfg_enable pins read nothing and are tied low.
    wire [7:0]   column_flush;
    wire [127:0] column_timeout;

    genvar x;
    generate
        for (x = 0; x < 4; x = x + 1) begin : g_config
            wire [16:0] root_config;
            wire [16:0] position_config;

            if (x >= 2) begin : g_far
                fxu_config_stage #(
                    .WIDTH (17)
                ) u_lane_stage (
                    .xclk     (xclk_root),
                    .in_data  ({cfg_flush, cfg_batch_timeout}),
                    .out_data (root_config)
                );
            end else begin : g_near
                assign root_config = {cfg_flush, cfg_batch_timeout};
            end

            fxu_config_stage #(
                .WIDTH (17)
            ) u_position_stage (
                .xclk     (xclk_root),
                .in_data  (root_config),
                .out_data (position_config)
            );

            fxu_config_stage #(
                .WIDTH (17)
            ) u_north_stage (
                .xclk     (xclk_root),
                .in_data  (position_config),
                .out_data ({column_flush[x], column_timeout[16*x +: 16]})
            );

            fxu_config_stage #(
                .WIDTH (17)
            ) u_south_stage (
                .xclk     (xclk_root),
                .in_data  (position_config),
                .out_data ({column_flush[x+4], column_timeout[16*(x+4) +: 16]})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Source ingress and allocator
    // ------------------------------------------------------------------------
    wire [7:0]   head_valid;
    wire [15:0]  head_keep;
    wire [367:0] head_id;
    wire [7:0]   head_pop;
    wire [7:0]   bin_room;
    wire [15:0]  alloc_bin_valid;
    wire [303:0] alloc_bin_id;
    wire         local_room;
    wire [1:0]   alloc_local_valid;
    wire [37:0]  alloc_local_id;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_ingress
            fxu_src_ingress u_ingress (
                .fclk        (fclk_root),
                .frst        (frst),
                .scan_en     (scan_en),
                .enable_fclk (enable_fclk),
                .src_valid   (src_valid[s]),
                .src_ready   (src_ready[s]),
                .src_keep    (src_keep[2*s +: 2]),
                .src_id      (src_id[46*s +: 46]),
                .xclk        (xclk_root),
                .xrst        (xrst_west),
                .head_valid  (head_valid[s]),
                .head_keep   (head_keep[2*s +: 2]),
                .head_id     (head_id[46*s +: 46]),
                .pop         (head_pop[s])
            );
        end
    endgenerate

    fxu_alloc u_alloc (
        .xclk        (xclk_root),
        .xrst        (xrst_west),
        .chip_id     (cfg_chip_id),
        .head_valid  (head_valid),
        .head_keep   (head_keep),
        .head_id     (head_id),
        .pop         (head_pop),
        .bin_room    (bin_room),
        .bin_valid   (alloc_bin_valid),
        .bin_id      (alloc_bin_id),
        .local_room  (local_room),
        .local_valid (alloc_local_valid),
        .local_id    (alloc_local_id),
        .ev_binned   (ev_binned),
        .ev_local    (ev_local),
        .ev_invalid  (ev_invalid)
    );

    // ------------------------------------------------------------------------
    // Bins
    // ------------------------------------------------------------------------
    // Bins 2, 3, 6 and 7 sit at the far end of the spine and get one more
    // register each way.
    wire [15:0]  port_tx_valid;
    wire [7:0]   port_tx_ready;
    wire [303:0] port_tx_id;
    wire [7:0]   bin_empty;
    wire [7:0]   bin_spine_empty;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_bin
            wire [1:0]  in_valid;
            wire [37:0] in_id;
            wire        room;

            if ((n % 4) >= 2) begin : g_far
                wire        unused_room_data;
                wire [1:0]  lane_valid;
                wire [37:0] lane_id;

                // A second lane register lets the allocator's output
                // register stay beside the crossbar.
                fxu_spine_stage #(
                    .VALID_WIDTH (2),
                    .DATA_WIDTH  (38)
                ) u_lane_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (alloc_bin_valid[2*n +: 2]),
                    .in_data   (alloc_bin_id[38*n +: 38]),
                    .out_valid (lane_valid),
                    .out_data  (lane_id)
                );

                fxu_spine_stage #(
                    .VALID_WIDTH (2),
                    .DATA_WIDTH  (38)
                ) u_spine_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (lane_valid),
                    .in_data   (lane_id),
                    .out_valid (in_valid),
                    .out_data  (in_id)
                );

                fxu_spine_stage #(
                    .VALID_WIDTH (1),
                    .DATA_WIDTH  (1)
                ) u_room_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (room),
                    .in_data   (1'b0),
                    .out_valid (bin_room[n]),
                    .out_data  (unused_room_data)
                );

                assign bin_spine_empty[n] = ~|lane_valid & ~|in_valid;
            end else begin : g_near
                assign in_valid           = alloc_bin_valid[2*n +: 2];
                assign in_id              = alloc_bin_id[38*n +: 38];
                assign bin_room[n]        = room;
                assign bin_spine_empty[n] = 1'b1;
            end

            fxu_bin u_bin (
                .xclk              (xclk_root),
                .xrst              (xrst_column[n]),
                .scan_en           (scan_en),
                .in_valid          (in_valid),
                .in_id             (in_id),
                .room              (room),
                .empty             (bin_empty[n]),
                .tx_valid          (port_tx_valid[2*n +: 2]),
                .tx_ready          (port_tx_ready[n]),
                .tx_id             (port_tx_id[38*n +: 38]),
                .cfg_batch_timeout (column_timeout[16*n +: 16]),
                .cfg_flush         (column_flush[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------
    // Scan chains 2N and 2N+1 each pass through two chains of partition N.
    // The top registers are stitched ahead of them in the layout.
    wire [31:0]  port_rx_valid;
    wire [7:0]   port_rx_ready;
    wire [607:0] port_rx_id;
    wire [31:0]  port_scan_out;

    fxu_port u_port0 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk0),
        .prst_n            (prst0_n),
        .phy_tx_data       (phy0_tx_data),
        .phy_tx_valid      (phy0_tx_valid),
        .phy_rx_data       (phy0_rx_data),
        .phy_rx_valid      (phy0_rx_valid),
        .tx_valid          (port_tx_valid[1:0]),
        .tx_ready          (port_tx_ready[0]),
        .tx_id             (port_tx_id[37:0]),
        .rx_valid          (port_rx_valid[3:0]),
        .rx_ready          (port_rx_ready[0]),
        .rx_id             (port_rx_id[75:0]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[0]),
        .cfg_batch_timeout (column_timeout[15:0]),
        .stat_link_up      (port_link_up[0]),
        .stat_idle         (port_idle[0]),
        .stat_tx_batch     (port_tx_batch[0]),
        .stat_rx_batch     (port_rx_batch[0]),
        .stat_rx_error     (port_rx_error[0]),
        .stat_rx_discard   (port_rx_discard[0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[2], scan_in[1], port_scan_out[0], scan_in[0]}),
        .scan_out          (port_scan_out[3:0])
    );

    fxu_port u_port1 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk1),
        .prst_n            (prst1_n),
        .phy_tx_data       (phy1_tx_data),
        .phy_tx_valid      (phy1_tx_valid),
        .phy_rx_data       (phy1_rx_data),
        .phy_rx_valid      (phy1_rx_valid),
        .tx_valid          (port_tx_valid[3:2]),
        .tx_ready          (port_tx_ready[1]),
        .tx_id             (port_tx_id[75:38]),
        .rx_valid          (port_rx_valid[7:4]),
        .rx_ready          (port_rx_ready[1]),
        .rx_id             (port_rx_id[151:76]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[1]),
        .cfg_batch_timeout (column_timeout[31:16]),
        .stat_link_up      (port_link_up[1]),
        .stat_idle         (port_idle[1]),
        .stat_tx_batch     (port_tx_batch[1]),
        .stat_rx_batch     (port_rx_batch[1]),
        .stat_rx_error     (port_rx_error[1]),
        .stat_rx_discard   (port_rx_discard[1]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[6], scan_in[3], port_scan_out[4], scan_in[2]}),
        .scan_out          (port_scan_out[7:4])
    );

    fxu_port u_port2 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk2),
        .prst_n            (prst2_n),
        .phy_tx_data       (phy2_tx_data),
        .phy_tx_valid      (phy2_tx_valid),
        .phy_rx_data       (phy2_rx_data),
        .phy_rx_valid      (phy2_rx_valid),
        .tx_valid          (port_tx_valid[5:4]),
        .tx_ready          (port_tx_ready[2]),
        .tx_id             (port_tx_id[113:76]),
        .rx_valid          (port_rx_valid[11:8]),
        .rx_ready          (port_rx_ready[2]),
        .rx_id             (port_rx_id[227:152]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[2]),
        .cfg_batch_timeout (column_timeout[47:32]),
        .stat_link_up      (port_link_up[2]),
        .stat_idle         (port_idle[2]),
        .stat_tx_batch     (port_tx_batch[2]),
        .stat_rx_batch     (port_rx_batch[2]),
        .stat_rx_error     (port_rx_error[2]),
        .stat_rx_discard   (port_rx_discard[2]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[10], scan_in[5], port_scan_out[8], scan_in[4]}),
        .scan_out          (port_scan_out[11:8])
    );

    fxu_port u_port3 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk3),
        .prst_n            (prst3_n),
        .phy_tx_data       (phy3_tx_data),
        .phy_tx_valid      (phy3_tx_valid),
        .phy_rx_data       (phy3_rx_data),
        .phy_rx_valid      (phy3_rx_valid),
        .tx_valid          (port_tx_valid[7:6]),
        .tx_ready          (port_tx_ready[3]),
        .tx_id             (port_tx_id[151:114]),
        .rx_valid          (port_rx_valid[15:12]),
        .rx_ready          (port_rx_ready[3]),
        .rx_id             (port_rx_id[303:228]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[3]),
        .cfg_batch_timeout (column_timeout[63:48]),
        .stat_link_up      (port_link_up[3]),
        .stat_idle         (port_idle[3]),
        .stat_tx_batch     (port_tx_batch[3]),
        .stat_rx_batch     (port_rx_batch[3]),
        .stat_rx_error     (port_rx_error[3]),
        .stat_rx_discard   (port_rx_discard[3]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[14], scan_in[7], port_scan_out[12], scan_in[6]}),
        .scan_out          (port_scan_out[15:12])
    );

    fxu_port u_port4 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk4),
        .prst_n            (prst4_n),
        .phy_tx_data       (phy4_tx_data),
        .phy_tx_valid      (phy4_tx_valid),
        .phy_rx_data       (phy4_rx_data),
        .phy_rx_valid      (phy4_rx_valid),
        .tx_valid          (port_tx_valid[9:8]),
        .tx_ready          (port_tx_ready[4]),
        .tx_id             (port_tx_id[189:152]),
        .rx_valid          (port_rx_valid[19:16]),
        .rx_ready          (port_rx_ready[4]),
        .rx_id             (port_rx_id[379:304]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[4]),
        .cfg_batch_timeout (column_timeout[79:64]),
        .stat_link_up      (port_link_up[4]),
        .stat_idle         (port_idle[4]),
        .stat_tx_batch     (port_tx_batch[4]),
        .stat_rx_batch     (port_rx_batch[4]),
        .stat_rx_error     (port_rx_error[4]),
        .stat_rx_discard   (port_rx_discard[4]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[18], scan_in[9], port_scan_out[16], scan_in[8]}),
        .scan_out          (port_scan_out[19:16])
    );

    fxu_port u_port5 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk5),
        .prst_n            (prst5_n),
        .phy_tx_data       (phy5_tx_data),
        .phy_tx_valid      (phy5_tx_valid),
        .phy_rx_data       (phy5_rx_data),
        .phy_rx_valid      (phy5_rx_valid),
        .tx_valid          (port_tx_valid[11:10]),
        .tx_ready          (port_tx_ready[5]),
        .tx_id             (port_tx_id[227:190]),
        .rx_valid          (port_rx_valid[23:20]),
        .rx_ready          (port_rx_ready[5]),
        .rx_id             (port_rx_id[455:380]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[5]),
        .cfg_batch_timeout (column_timeout[95:80]),
        .stat_link_up      (port_link_up[5]),
        .stat_idle         (port_idle[5]),
        .stat_tx_batch     (port_tx_batch[5]),
        .stat_rx_batch     (port_rx_batch[5]),
        .stat_rx_error     (port_rx_error[5]),
        .stat_rx_discard   (port_rx_discard[5]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[22], scan_in[11], port_scan_out[20], scan_in[10]}),
        .scan_out          (port_scan_out[23:20])
    );

    fxu_port u_port6 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk6),
        .prst_n            (prst6_n),
        .phy_tx_data       (phy6_tx_data),
        .phy_tx_valid      (phy6_tx_valid),
        .phy_rx_data       (phy6_rx_data),
        .phy_rx_valid      (phy6_rx_valid),
        .tx_valid          (port_tx_valid[13:12]),
        .tx_ready          (port_tx_ready[6]),
        .tx_id             (port_tx_id[265:228]),
        .rx_valid          (port_rx_valid[27:24]),
        .rx_ready          (port_rx_ready[6]),
        .rx_id             (port_rx_id[531:456]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[6]),
        .cfg_batch_timeout (column_timeout[111:96]),
        .stat_link_up      (port_link_up[6]),
        .stat_idle         (port_idle[6]),
        .stat_tx_batch     (port_tx_batch[6]),
        .stat_rx_batch     (port_rx_batch[6]),
        .stat_rx_error     (port_rx_error[6]),
        .stat_rx_discard   (port_rx_discard[6]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[26], scan_in[13], port_scan_out[24], scan_in[12]}),
        .scan_out          (port_scan_out[27:24])
    );

    fxu_port u_port7 (
        .xclk              (xclk_root),
        .xrst_n            (xrst_n),
        .pclk              (pclk7),
        .prst_n            (prst7_n),
        .phy_tx_data       (phy7_tx_data),
        .phy_tx_valid      (phy7_tx_valid),
        .phy_rx_data       (phy7_rx_data),
        .phy_rx_valid      (phy7_rx_valid),
        .tx_valid          (port_tx_valid[15:14]),
        .tx_ready          (port_tx_ready[7]),
        .tx_id             (port_tx_id[303:266]),
        .rx_valid          (port_rx_valid[31:28]),
        .rx_ready          (port_rx_ready[7]),
        .rx_id             (port_rx_id[607:532]),
        .cfg_enable        (1'b0),
        .cfg_flush         (column_flush[7]),
        .cfg_batch_timeout (column_timeout[127:112]),
        .stat_link_up      (port_link_up[7]),
        .stat_idle         (port_idle[7]),
        .stat_tx_batch     (port_tx_batch[7]),
        .stat_rx_batch     (port_rx_batch[7]),
        .stat_rx_error     (port_rx_error[7]),
        .stat_rx_discard   (port_rx_discard[7]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           ({port_scan_out[30], scan_in[15], port_scan_out[28], scan_in[14]}),
        .scan_out          (port_scan_out[31:28])
    );

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_scan_out
            assign scan_out[2*n]     = port_scan_out[4*n + 1];
            assign scan_out[2*n + 1] = port_scan_out[4*n + 3];
        end
    endgenerate

    // Status to the west end
    // Port and bin status pass three registers on their way to the counters
    // and idle monitors. Bin N and port N share one pipe, so that an ID
    // handed from one to the other is reported without a gap between them.
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_status
            fxu_spine_pipe #(
                .WIDTH  (8),
                .STAGES (3)
            ) u_status_pipe (
                .xclk     (xclk_root),
                .xrst     (xrst_column[n]),
                .in_data  ({bin_spine_empty[n], bin_empty[n], port_rx_discard[n], port_rx_error[n],
                            port_rx_batch[n], port_tx_batch[n], port_idle[n], port_link_up[n]}),
                .out_data ({status_spine_empty[n], status_bin_empty[n], status_rx_discard[n], status_rx_error[n],
                            status_rx_batch[n], status_tx_batch[n], status_idle[n], status_link_up[n]})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Local queue and visited arbiter
    // ------------------------------------------------------------------------
    wire [1:0]   local_valid;
    wire [37:0]  local_id;
    wire [1:0]   local_ready;
    wire         local_empty;
    wire [15:0]  bank_hold;
    wire [15:0]  bank_stall;
    wire [15:0]  xfer_valid;
    wire [127:0] xfer_row;
    wire [111:0] xfer_bit;
    wire         arb_idle;

    fxu_local_queue #(
        .ADDR_BITS (5)
    ) u_local_queue (
        .xclk      (xclk_root),
        .xrst      (xrst_west),
        .in_valid  (alloc_local_valid),
        .in_id     (alloc_local_id),
        .room      (local_room),
        .out_valid (local_valid),
        .out_id    (local_id),
        .out_ready (local_ready),
        .empty     (local_empty)
    );

    // The return stall bypasses the bank and joins its hold at the bank
    // queue. One register less in that loop lets four return FIFO entries
    // cover every ID still in flight when the stall rises.
    // Receive groups of every port but 1 and 5, which sit beside the
    // arbiter, pass one spine register on their way to it. The arbiter's
    // queues for these ports count the register.
    localparam [7:0] RX_SPINE_PORTS = 8'b1101_1101;

    wire [31:0]  arb_rx_valid;
    wire [607:0] arb_rx_id;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rx
            if (RX_SPINE_PORTS[r]) begin : g_spine
                fxu_spine_stage #(
                    .VALID_WIDTH (4),
                    .DATA_WIDTH  (76)
                ) u_rx_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (port_rx_valid[4*r +: 4]),
                    .in_data   (port_rx_id[76*r +: 76]),
                    .out_valid (arb_rx_valid[4*r +: 4]),
                    .out_data  (arb_rx_id[76*r +: 76])
                );
            end else begin : g_direct
                assign arb_rx_valid[4*r +: 4] = port_rx_valid[4*r +: 4];
                assign arb_rx_id[76*r +: 76]  = port_rx_id[76*r +: 76];
            end
        end
    endgenerate

    fxu_visit_arb #(
        .SPINE_PORTS (RX_SPINE_PORTS)
    ) u_visit_arb (
        .xclk        (xclk_root),
        .xrst        (xrst_arbiter),
        .scan_en     (scan_en),
        .rx_valid    (arb_rx_valid),
        .rx_id       (arb_rx_id),
        .rx_ready    (port_rx_ready),
        .local_valid (local_valid),
        .local_id    (local_id),
        .local_ready (local_ready),
        .bank_hold   (bank_hold | bank_stall),
        .xfer_valid  (xfer_valid),
        .xfer_row    (xfer_row),
        .xfer_bit    (xfer_bit),
        .idle        (arb_idle)
    );

    // ------------------------------------------------------------------------
    // Visited banks
    // ------------------------------------------------------------------------
    // Banks 4 to 7 and 12 to 15 serve the far return streams 2, 3, 6 and 7.
    // They take the clear start through one spine register, and their
    // outputs to the west end pass one spine register in each direction.
    wire         clear_start_far;
    wire         unused_clear_data;
    wire [15:0]  bank_clear_start;
    wire [15:0]  bank_clear_busy;
    wire [15:0]  bank_idle;
    wire [15:0]  bank_new_valid;
    wire [15:0]  bank_seen_valid;
    wire [239:0] bank_new_entry;

    fxu_spine_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (1)
    ) u_clear_stage (
        .xclk      (xclk_root),
        .xrst      (xrst_middle),
        .in_valid  (clear_start),
        .in_data   (1'b0),
        .out_valid (clear_start_far),
        .out_data  (unused_clear_data)
    );

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            assign bank_clear_start[b] = (((b / 2) % 4) >= 2) ? clear_start_far : clear_start;

            fxu_visit_bank u_bank (
                .xclk        (xclk_root),
                .xrst        (xrst_column[b/2]),
                .scan_en     (scan_en),
                .in_valid    (xfer_valid[b]),
                .in_row      (xfer_row[8*b +: 8]),
                .in_bit      (xfer_bit[7*b +: 7]),
                .hold        (bank_hold[b]),
                .clear_start (bank_clear_start[b]),
                .clear_busy  (bank_clear_busy[b]),
                .idle        (bank_idle[b]),
                .new_valid   (bank_new_valid[b]),
                .new_entry   (bank_new_entry[15*b +: 15]),
                .seen_valid  (bank_seen_valid[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Return egress
    // ------------------------------------------------------------------------
    wire [15:0] egress_new_valid;
    wire [15:0] egress_seen_valid;
    wire [15:0] egress_clear_busy;
    wire [15:0] egress_bank_idle;
    wire [15:0] egress_stall;
    wire [7:0]  egress_idle;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_egress
            wire [29:0] bank_entry = bank_new_entry[30*k +: 30];
            wire [7:0]  bank_status = {bank_idle[2*k +: 2], bank_clear_busy[2*k +: 2],
                                       bank_seen_valid[2*k +: 2], bank_new_valid[2*k +: 2]};
            wire [7:0]  status;
            wire [29:0] entry;

            if ((k % 4) >= 2) begin : g_far
                wire unused_stall_data;

                fxu_spine_stage #(
                    .VALID_WIDTH (8),
                    .DATA_WIDTH  (30)
                ) u_return_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (bank_status),
                    .in_data   (bank_entry),
                    .out_valid (status),
                    .out_data  (entry)
                );

                fxu_spine_stage #(
                    .VALID_WIDTH (2),
                    .DATA_WIDTH  (1)
                ) u_stall_stage (
                    .xclk      (xclk_root),
                    .xrst      (xrst_middle),
                    .in_valid  (egress_stall[2*k +: 2]),
                    .in_data   (1'b0),
                    .out_valid (bank_stall[2*k +: 2]),
                    .out_data  (unused_stall_data)
                );
            end else begin : g_near
                assign status                = bank_status;
                assign entry                 = bank_entry;
                assign bank_stall[2*k +: 2]  = egress_stall[2*k +: 2];
            end

            assign egress_new_valid[2*k +: 2]  = status[1:0];
            assign egress_seen_valid[2*k +: 2] = status[3:2];
            assign egress_clear_busy[2*k +: 2] = status[5:4];
            assign egress_bank_idle[2*k +: 2]  = status[7:6];

            fxu_ret_egress #(
                .STREAM (k)
            ) u_egress (
                .xclk       (xclk_root),
                .xrst       (xrst),
                .scan_en    (scan_en),
                .in_valid   (status[1:0]),
                .in_entry   (entry),
                .stall      (egress_stall[2*k +: 2]),
                .idle       (egress_idle[k]),
                .fclk       (fclk_root),
                .frst       (frst),
                .slice_base (slice_base_fclk),
                .ret_valid  (ret_valid[k]),
                .ret_ready  (ret_ready[k]),
                .ret_keep   (ret_keep[2*k +: 2]),
                .ret_id     (ret_id[64*k +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Events and idle
    // ------------------------------------------------------------------------
    fxu_visit_events u_visit_events (
        .xclk           (xclk_root),
        .xrst           (xrst_status),
        .new_valid      (egress_new_valid),
        .seen_valid     (egress_seen_valid),
        .clear_busy     (egress_clear_busy),
        .ev_new         (ev_new),
        .ev_seen        (ev_seen),
        .clear_busy_any (clear_busy_any)
    );

    // Send idle ends a flush: no ID from the ingress heads to the ports,
    // including those on their way to a bin. Unit idle adds the receive and
    // return path up to the return FIFOs.
    wire send_idle;

    wire [5:0] send_idle_vector = {
        ~|head_valid,
        ~|alloc_bin_valid,
        ~|alloc_local_valid,
        &status_spine_empty,
        &status_bin_empty,
        &status_idle
    };

    // Bank and return status comes from along the spine and is reduced
    // after the monitor's input registers.
    wire [47:0] unit_idle_vector = {
        send_idle_vector,
        local_empty,
        arb_idle,
        egress_bank_idle,
        egress_idle,
        ~egress_clear_busy
    };

    fxu_idle_monitor #(
        .WIDTH (6)
    ) u_send_idle_monitor (
        .xclk      (xclk_root),
        .xrst      (xrst_status),
        .unit_idle (send_idle_vector),
        .idle      (send_idle)
    );

    fxu_idle_monitor #(
        .WIDTH (48)
    ) u_idle_monitor (
        .xclk      (xclk_root),
        .xrst      (xrst_status),
        .unit_idle (unit_idle_vector),
        .idle      (unit_idle)
    );

endmodule

`default_nettype wire
