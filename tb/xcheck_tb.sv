// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    localparam real XCLK_PERIOD_PS = 640.0;
    localparam real PCLK_PERIOD_PS = 639.936;
    localparam real FCLK_PERIOD_PS = 833.333;
    localparam real ACLK_PERIOD_PS = 10_000.0;

    // Minimum reset lengths (specification, section 11.3)
    localparam real XRST_MIN_PS = 320_000.0;
    localparam real FRST_MIN_PS = 26_667.0;
    localparam real ARST_MIN_PS = 320_000.0;
    localparam real PRST_MIN_PS = 20_478.0;

    localparam int IDLE_CYCLES = 400;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic       xclk     = 1'b0;
    logic       fclk     = 1'b0;
    logic       aclk     = 1'b0;
    logic       scan_clk = 1'b0;
    logic [7:0] pclk     = 8'd0;
    logic       port_pclk = 1'b0;

    logic       xrst_n = 1'b0;
    logic       frst_n = 1'b0;
    logic       arst_n = 1'b0;
    logic [7:0] prst_n = 8'd0;
    logic       port_xrst_n = 1'b0;
    logic       port_prst_n = 1'b0;

    always #(XCLK_PERIOD_PS / 2.0) xclk = ~xclk;
    always #(FCLK_PERIOD_PS / 2.0) fclk = ~fclk;
    always #(ACLK_PERIOD_PS / 2.0) aclk = ~aclk;

    // Every PHY clock runs at the slow end of its tolerance
    always #(PCLK_PERIOD_PS / 2.0) begin
        pclk      = ~pclk;
        port_pclk = ~port_pclk;
    end

    initial begin
        #(PRST_MIN_PS);
        prst_n      = 8'hFF;
        port_prst_n = 1'b1;
    end

    initial begin
        #(FRST_MIN_PS);
        frst_n = 1'b1;
    end

    initial begin
        #(ARST_MIN_PS);
        arst_n = 1'b1;
    end

    initial begin
        #(XRST_MIN_PS);
        xrst_n      = 1'b1;
        port_xrst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Top level
    // ------------------------------------------------------------------------
    // Data inputs stay unknown, so that any path from them into a control
    // output shows.
    wire [7:0]   src_ready;
    wire [7:0]   ret_valid;
    wire [15:0]  ret_keep;
    wire [511:0] ret_id;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire [31:0]  phy_tx_data [0:7];
    wire [7:0]   phy_tx_valid;
    wire [15:0]  top_scan_out;

    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;

    fxu dut (
        .src_valid    (8'd0),
        .src_ready    (src_ready),
        .src_keep     (16'd0),
        .src_id       ({368{1'bx}}),
        .ret_valid    (ret_valid),
        .ret_ready    (8'hFF),
        .ret_keep     (ret_keep),
        .ret_id       (ret_id),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (12'bx),
        .apb_pwdata   (32'bx),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .apb_irq      (apb_irq),
        .phy0_tx_data (phy_tx_data[0]),
        .phy0_tx_valid(phy_tx_valid[0]),
        .phy0_rx_data (32'bx),
        .phy0_rx_valid(1'b0),
        .phy1_tx_data (phy_tx_data[1]),
        .phy1_tx_valid(phy_tx_valid[1]),
        .phy1_rx_data (32'bx),
        .phy1_rx_valid(1'b0),
        .phy2_tx_data (phy_tx_data[2]),
        .phy2_tx_valid(phy_tx_valid[2]),
        .phy2_rx_data (32'bx),
        .phy2_rx_valid(1'b0),
        .phy3_tx_data (phy_tx_data[3]),
        .phy3_tx_valid(phy_tx_valid[3]),
        .phy3_rx_data (32'bx),
        .phy3_rx_valid(1'b0),
        .phy4_tx_data (phy_tx_data[4]),
        .phy4_tx_valid(phy_tx_valid[4]),
        .phy4_rx_data (32'bx),
        .phy4_rx_valid(1'b0),
        .phy5_tx_data (phy_tx_data[5]),
        .phy5_tx_valid(phy_tx_valid[5]),
        .phy5_rx_data (32'bx),
        .phy5_rx_valid(1'b0),
        .phy6_tx_data (phy_tx_data[6]),
        .phy6_tx_valid(phy_tx_valid[6]),
        .phy6_rx_data (32'bx),
        .phy6_rx_valid(1'b0),
        .phy7_tx_data (phy_tx_data[7]),
        .phy7_tx_valid(phy_tx_valid[7]),
        .phy7_rx_data (32'bx),
        .phy7_rx_valid(1'b0),
        .xclk         (xclk),
        .fclk         (fclk),
        .aclk         (aclk),
        .scan_clk     (scan_clk),
        .pclk0        (pclk[0]),
        .pclk1        (pclk[1]),
        .pclk2        (pclk[2]),
        .pclk3        (pclk[3]),
        .pclk4        (pclk[4]),
        .pclk5        (pclk[5]),
        .pclk6        (pclk[6]),
        .pclk7        (pclk[7]),
        .xrst_n       (xrst_n),
        .frst_n       (frst_n),
        .arst_n       (arst_n),
        .prst0_n      (prst_n[0]),
        .prst1_n      (prst_n[1]),
        .prst2_n      (prst_n[2]),
        .prst3_n      (prst_n[3]),
        .prst4_n      (prst_n[4]),
        .prst5_n      (prst_n[5]),
        .prst6_n      (prst_n[6]),
        .prst7_n      (prst_n[7]),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (top_scan_out)
    );

    // ------------------------------------------------------------------------
    // Partition alone
    // ------------------------------------------------------------------------
    // Configuration inputs hold the register reset values (CTRL.ENABLE low,
    // BATCH_TIMEOUT 0x100).
    wire [31:0] port_phy_tx_data;
    wire        port_phy_tx_valid;
    wire        port_tx_ready;
    wire [3:0]  port_rx_valid;
    wire [75:0] port_rx_id;
    wire        port_stat_link_up;
    wire        port_stat_idle;
    wire        port_stat_tx_batch;
    wire        port_stat_rx_batch;
    wire        port_stat_rx_error;
    wire        port_stat_rx_discard;
    wire [3:0]  port_scan_out;

    fxu_port dut_port (
        .xclk             (xclk),
        .xrst_n           (port_xrst_n),
        .pclk             (port_pclk),
        .prst_n           (port_prst_n),
        .phy_tx_data      (port_phy_tx_data),
        .phy_tx_valid     (port_phy_tx_valid),
        .phy_rx_data      (32'bx),
        .phy_rx_valid     (1'b0),
        .tx_valid         (2'b00),
        .tx_ready         (port_tx_ready),
        .tx_id            (38'bx),
        .rx_valid         (port_rx_valid),
        .rx_ready         (1'b1),
        .rx_id            (port_rx_id),
        .cfg_enable       (1'b0),
        .cfg_flush        (1'b0),
        .cfg_batch_timeout(16'h0100),
        .stat_link_up     (port_stat_link_up),
        .stat_idle        (port_stat_idle),
        .stat_tx_batch    (port_stat_tx_batch),
        .stat_rx_batch    (port_stat_rx_batch),
        .stat_rx_error    (port_stat_rx_error),
        .stat_rx_discard  (port_stat_rx_discard),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (4'd0),
        .scan_out         (port_scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int    samples [string];
    int    control_misses [string];
    int    data_misses [string];
    string first_miss [string];
    bit    checking = 1'b0;

    task automatic note_miss(input string level, input string name, input bit is_data);
        string key = {level, ".", name};
        if (is_data)
            data_misses[level]++;
        else
            control_misses[level]++;
        if (!first_miss.exists(key)) begin
            first_miss[key] = name;
            $display("XCHECK %s %s %s unknown at %0.1f ps", level, is_data ? "data" : "control", name, $realtime);
        end
    endtask

    task automatic check_control(input string level, input string name, input logic [63:0] value);
        if ($isunknown(value))
            note_miss(level, name, 1'b0);
    endtask

    task automatic check_data(input string level, input string name, input logic [63:0] value, input logic valid);
        if (valid === 1'b1 && $isunknown(value))
            note_miss(level, name, 1'b1);
    endtask

    task automatic check_top();
        samples["fxu"]++;
        check_control("fxu", "src_ready", src_ready);
        check_control("fxu", "ret_valid", ret_valid);
        check_control("fxu", "ret_keep", ret_keep);
        check_control("fxu", "apb_pready", apb_pready);
        check_control("fxu", "apb_pslverr", apb_pslverr);
        check_control("fxu", "apb_irq", apb_irq);
        check_control("fxu", "scan_out", top_scan_out);
        for (int port = 0; port < 8; port++)
            check_control("fxu", $sformatf("phy%0d_tx_valid", port), phy_tx_valid[port]);
        for (int stream = 0; stream < 8; stream++)
            for (int slot = 0; slot < 2; slot++)
                check_data("fxu", $sformatf("ret_id[%0d]", 64 * stream + 32 * slot),
                           ret_id[64 * stream + 32 * slot +: 32],
                           ret_valid[stream] & ret_keep[2 * stream + slot]);
        for (int port = 0; port < 8; port++)
            check_data("fxu", $sformatf("phy%0d_tx_data", port), phy_tx_data[port], phy_tx_valid[port]);
        check_data("fxu", "apb_prdata", apb_prdata, apb_psel & apb_penable & ~apb_pwrite & apb_pready);
    endtask

    task automatic check_port();
        samples["fxu_port"]++;
        check_control("fxu_port", "phy_tx_valid", port_phy_tx_valid);
        check_control("fxu_port", "tx_ready", port_tx_ready);
        check_control("fxu_port", "rx_valid", port_rx_valid);
        check_control("fxu_port", "stat_link_up", port_stat_link_up);
        check_control("fxu_port", "stat_idle", port_stat_idle);
        check_control("fxu_port", "stat_tx_batch", port_stat_tx_batch);
        check_control("fxu_port", "stat_rx_batch", port_stat_rx_batch);
        check_control("fxu_port", "stat_rx_error", port_stat_rx_error);
        check_control("fxu_port", "stat_rx_discard", port_stat_rx_discard);
        check_control("fxu_port", "scan_out", port_scan_out);
        for (int slot = 0; slot < 4; slot++)
            check_data("fxu_port", $sformatf("rx_id[%0d]", 19 * slot), port_rx_id[19 * slot +: 19], port_rx_valid[slot]);
        check_data("fxu_port", "phy_tx_data", port_phy_tx_data, port_phy_tx_valid);
    endtask

    // Outputs are sampled mid-cycle in every domain that drives them.
    always @(negedge xclk)
        if (checking) begin
            check_top();
            check_port();
        end

    always @(negedge port_pclk)
        if (checking) begin
            check_top();
            check_port();
        end

    always @(negedge fclk)
        if (checking)
            check_top();

    always @(negedge aclk)
        if (checking)
            check_top();

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    string levels [2] = '{"fxu", "fxu_port"};
    int    failures;

    initial begin
        failures = 0;
        foreach (levels[i]) begin
            samples[levels[i]]        = 0;
            control_misses[levels[i]] = 0;
            data_misses[levels[i]]    = 0;
        end

        wait (xrst_n === 1'b1 && arst_n === 1'b1 && frst_n === 1'b1 && prst_n === 8'hFF);
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(posedge xclk);
        @(negedge xclk);
        #1;
        checking = 1'b0;

        foreach (levels[i]) begin
            $display("FIGURE xcheck_%s_control_unknown %0d", levels[i], control_misses[levels[i]]);
            $display("FIGURE xcheck_%s_data_unknown %0d", levels[i], data_misses[levels[i]]);
            $display("FIGURE xcheck_%s_samples %0d", levels[i], samples[levels[i]]);
            if (control_misses[levels[i]] != 0 || data_misses[levels[i]] != 0 || samples[levels[i]] == 0)
                failures++;
        end

        if (failures != 0) begin
            $error("XCHECK FAIL: unknown outputs after reset at %0d level(s)", failures);
            $display("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(XRST_MIN_PS + 2.0 * IDLE_CYCLES * XCLK_PERIOD_PS);
        $error("XCHECK FAIL: watchdog expired");
        $display("XCHECK FAIL");
        $finish;
    end

endmodule
