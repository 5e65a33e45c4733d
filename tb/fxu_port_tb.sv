// ----------------------------------------------------------------------------
// fxu_port_tb.sv  Partition testbench, send path and status
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module fxu_port_tb;

    import fxu_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    real   xclk_period_ps = 640.0;
    logic  xclk   = 1'b0;
    logic  pclk   = 1'b0;
    logic  xrst_n = 1'b0;
    logic  prst_n = 1'b0;

    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            xclk_period_ps = period_ns * 1000.0;
        pclk_period_ps[0] = 639.936;
    end

    initial begin
        #0.001;
        forever #(xclk_period_ps / 2.0) xclk = ~xclk;
    end

    initial begin
        #0.013;
        forever #(pclk_period_ps[0] / 2.0) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Partition and link partner
    // ------------------------------------------------------------------------
    logic [1:0]  tx_valid          = 2'b00;
    logic [37:0] tx_id             = 38'd0;
    logic        cfg_enable        = 1'b0;
    logic        cfg_flush         = 1'b0;
    logic [15:0] cfg_batch_timeout = 16'd8;
    wire         tx_ready;
    wire  [3:0]  rx_valid;
    wire  [75:0] rx_id;
    wire  [31:0] phy_tx_data;
    wire         phy_tx_valid;
    wire  [31:0] phy_rx_data;
    wire         phy_rx_valid;
    wire         stat_link_up;
    wire         stat_idle;
    wire         stat_tx_batch;
    wire         stat_rx_batch;
    wire         stat_rx_error;
    wire         stat_rx_discard;
    wire  [3:0]  scan_out;

    fxu_port dut (
        .xclk              (xclk),
        .xrst_n            (xrst_n),
        .pclk              (pclk),
        .prst_n            (prst_n),
        .phy_tx_data       (phy_tx_data),
        .phy_tx_valid      (phy_tx_valid),
        .phy_rx_data       (phy_rx_data),
        .phy_rx_valid      (phy_rx_valid),
        .tx_valid          (tx_valid),
        .tx_ready          (tx_ready),
        .tx_id             (tx_id),
        .rx_valid          (rx_valid),
        .rx_ready          (1'b1),
        .rx_id             (rx_id),
        .cfg_enable        (cfg_enable),
        .cfg_flush         (cfg_flush),
        .cfg_batch_timeout (cfg_batch_timeout),
        .stat_link_up      (stat_link_up),
        .stat_idle         (stat_idle),
        .stat_tx_batch     (stat_tx_batch),
        .stat_rx_batch     (stat_rx_batch),
        .stat_rx_error     (stat_rx_error),
        .stat_rx_discard   (stat_rx_discard),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_out)
    );

    fxu_peer #(.LANE(0)) u_peer (
        .pclk     (pclk),
        .rx_data  (phy_rx_data),
        .rx_valid (phy_rx_valid),
        .tx_data  (phy_tx_data),
        .tx_valid (phy_tx_valid)
    );

    // ------------------------------------------------------------------------
    // Send beats
    // ------------------------------------------------------------------------
    // A beat goes out only while tx_ready was high within the allowance,
    // counted in cycles. Runs use three beats after tx_ready falls, one more
    // than the top uses. The interface allows four, which the collector does
    // not absorb (+allowance=4 fails, an open item). Slots that carry no ID
    // get random values, as the interface leaves them free.
    bit          streaming  = 0;
    int          lone_beats = 0;
    int          pair_pct   = 70;
    int          allowance  = 3;
    int          next_id    = 0;
    logic [2:0]  ready_seen = 3'b000;
    longint      beats_sent = 0;

    function automatic logic [18:0] new_id();
        int step;
        step = (random_number() % 8 == 0) ? 1 + int'(random_number() % 70000) : 1 + int'(random_number() % 300);
        next_id = (next_id + step) % 524288;
        return 19'(next_id);
    endfunction

    always @(posedge xclk) begin
        logic        allowed;
        logic [18:0] first;
        logic [18:0] second;
        allowed    = tx_ready | (|(ready_seen & ~(3'b111 << (allowance - 1))));
        ready_seen <= {ready_seen[1:0], tx_ready};
        if (allowed && (lone_beats > 0 || (streaming && random_number() % 16 != 0))) begin
            first = new_id();
            send_remote(int'(first));
            if (random_number() % 100 < pair_pct) begin
                second = new_id();
                send_remote(int'(second));
                tx_valid <= 2'b11;
            end else begin
                second = 19'(random_number());
                tx_valid <= 2'b01;
            end
            tx_id <= {second, first};
            beats_sent++;
            if (lone_beats > 0)
                lone_beats--;
        end else begin
            tx_valid <= 2'b00;
            tx_id    <= {19'(random_number()), 19'(random_number())};
        end
    end

    // ------------------------------------------------------------------------
    // Status and receive checks
    // ------------------------------------------------------------------------
    // A beat at the pins is in the input register one cycle later, and the
    // registered stat_idle shows that a cycle after that.
    bit          checking = 0;
    logic [1:0]  beat_age = 2'b00;

    always @(posedge xclk) begin
        beat_age <= {beat_age[0], tx_valid != 2'b00};
        if (checking && beat_age[1] && stat_idle)
            fail("stat_idle high two cycles after a beat at the pins");
        if (checking && rx_valid != 4'd0)
            fail($sformatf("rx_valid %b with no batch sent to the port", rx_valid));
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic wait_xclk(int cycles);
        repeat (cycles) @(posedge xclk);
    endtask

    task automatic wait_sent(int limit_cycles);
        int waited;
        waited = 0;
        while ((send_open() != 0 || lone_beats > 0) && waited < limit_cycles) begin
            wait_xclk(1);
            waited++;
        end
        if (send_open() != 0)
            fail($sformatf("%0d IDs not at the peer %0d cycles after the last beat", send_open(), limit_cycles));
    endtask

    task automatic wait_idle(int limit_cycles);
        int waited;
        waited = 0;
        while (!stat_idle && waited < limit_cycles) begin
            wait_xclk(1);
            waited++;
        end
        if (!stat_idle)
            fail($sformatf("stat_idle low %0d cycles after the last ID reached the peer", limit_cycles));
    endtask

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("allowance=%d", allowance));
        random_seed(seed);
        next_id = int'(random_number() % 524288);
        $display("run of the partition, seed %0d, xclk %0.3f ps", seed, xclk_period_ps);

        // both resets, longer than the 32 pclk cycles that the partition needs
        peer_reset[0] = 1'b1;
        #(40_000.0);
        xrst_n = 1'b1;
        prst_n = 1'b1;
        peer_reset[0] = 1'b0;
        wait_xclk(4);
        checking   = 1;
        cfg_enable = 1'b1;
        while (!(stat_link_up && peer_state[0] == LINK_UP && peer_credits[0] > 0) && $realtime < 5_000_000.0)
            wait_xclk(1);
        if (!stat_link_up)
            fail("link did not come UP");

        // lone beats into an idle port
        for (int i = 0; i < 8; i++) begin
            wait_idle(64);
            wait_xclk(1 + random_number() % 4);
            lone_beats = 1;
            wait_sent(2000);
        end

        // full batches while the peer stops and restarts its credit return
        cfg_batch_timeout = 16'hFFFF;
        streaming = 1;
        for (int episode = 0; episode < 16; episode++) begin
            peer_drain[0] = 1;
            wait_xclk(150 + random_number() % 200);
            peer_drain[0] = 2;
            wait_xclk(100 + random_number() % 200);
        end
        streaming = 0;
        peer_drain[0] = 0;
        wait_xclk(8);
        cfg_batch_timeout = 16'd8;
        wait_sent(20000);
        wait_idle(64);

        $display("%0d beats sent, %0d batches received by the peer", beats_sent, peer_batches_received[0]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(200_000_000.0);
        fail("watchdog: run still going after 200 us");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
