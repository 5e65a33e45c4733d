// ----------------------------------------------------------------------------
// fxu_port_tb.sv  Partition testbench, send path, link start and status
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module fxu_port_tb;

    import fxu_tb_pkg::*;

    // The project's runs build the bench with other batch sizes of the
    // partition. The sign-off checks read the partition as synthesized, with
    // its own batch size and no parameter to set.
`ifdef FXU_PORT_BATCH
    localparam int BATCH = `FXU_PORT_BATCH;
`else
    localparam int BATCH = 8;
`endif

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

    longint pclk_cycles = 0;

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

`ifdef FXU_PORT_BATCH
    fxu_port #(
        .BATCH (BATCH)
    ) dut (
`else
    fxu_port dut (
`endif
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
    // counted in cycles. Runs use the four beats after tx_ready falls that
    // the interface allows (cycles t to t+3). Slots that carry no ID get
    // random values, as the interface leaves them free.
    bit          streaming  = 0;
    int          lone_beats = 0;
    int          pair_pct   = 70;
    int          allowance  = 4;
    int          next_id    = 0;
    logic [2:0]  ready_seen = 3'b000;
    longint      beats_sent = 0;
    real         beat_ps    = 0.0;

    // Position of each ID's beat after tx_ready fell, 0 while it was high
    int          ready_low  = 0;
    int          beat_offset [int];
    longint      last_beats = 0;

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
        ready_low  = tx_ready ? 0 : ready_low + 1;
        if (allowed && (lone_beats > 0 || (streaming && random_number() % 16 != 0))) begin
            first = new_id();
            send_remote(int'(first));
            beat_offset[int'(first)] = ready_low;
            if (random_number() % 100 < pair_pct) begin
                second = new_id();
                send_remote(int'(second));
                beat_offset[int'(second)] = ready_low;
                tx_valid <= 2'b11;
            end else begin
                second = 19'(random_number());
                tx_valid <= 2'b01;
            end
            tx_id <= {second, first};
            beats_sent++;
            if (ready_low > 0 && ready_low == allowance - 1)
                last_beats++;
            beat_ps = $realtime;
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
    // registered stat_idle shows that a cycle after that. Once the port is
    // idle, its last words reach the peer within the lane delay and a few
    // pclk cycles, well inside IDLE_GRACE.
    localparam int IDLE_GRACE = 32;

    bit          checking  = 0;
    logic [1:0]  beat_age  = 2'b00;
    int          idle_open = 0;

    always @(posedge xclk) begin
        beat_age <= {beat_age[0], tx_valid != 2'b00};
        if (checking && beat_age[1] && stat_idle)
            fail("stat_idle high two cycles after a beat at the pins");
        if (checking && rx_valid != 4'd0)
            fail($sformatf("rx_valid %b with no batch for the port to pass on", rx_valid));
        if (checking && stat_idle && beat_age == 2'b00 && tx_valid == 2'b00 && send_open() != 0)
            idle_open++;
        else
            idle_open = 0;
        if (idle_open == IDLE_GRACE)
            fail($sformatf("stat_idle high for %0d cycles while %0d IDs are not at the peer", IDLE_GRACE, send_open()));
    end

    // ------------------------------------------------------------------------
    // Lane monitor for the link start
    // ------------------------------------------------------------------------
    // Words at the port's pins, framed as each side sent them. A batch word
    // from the peer ahead of its INIT or INIT_ACK must be discarded and
    // counted, and the port may answer only what the peer sent.
    bit          lane_watch      = 0;
    bit          link_fell       = 0;
    bit          rx_gap_before   = 1;
    int          rx_payload_left = 0;
    int          tx_payload_left = 0;
    bit          peer_init_in    = 0;
    bit          peer_answer_in  = 0;
    int          early_words     = 0;
    int          late_words      = 0;
    longint      first_word_cycle = -1;
    longint      port_init_cycle  = -1;

    always @(posedge pclk) begin
        pclk_cycles++;
        if (lane_watch) begin
            if (phy_rx_valid) begin
                if (rx_payload_left > 0) begin
                    rx_payload_left--;
                end else if (phy_rx_data[31:28] == TYPE_BATCH) begin
                    rx_payload_left = int'(phy_rx_data[22:18]);
                end else if (rx_gap_before && port_init_cycle >= 0
                             && (phy_rx_data == WORD_INIT || phy_rx_data == WORD_INIT_ACK)) begin
                    peer_answer_in = 1;
                    if (phy_rx_data == WORD_INIT)
                        peer_init_in = 1;
                end
                if (!peer_answer_in) begin
                    early_words++;
                    if (first_word_cycle < 0)
                        first_word_cycle = pclk_cycles;
                    if (port_init_cycle >= 0)
                        late_words++;
                end
            end

            if (phy_tx_valid) begin
                if (tx_payload_left > 0) begin
                    tx_payload_left--;
                end else begin
                    case (phy_tx_data[31:28])
                        TYPE_BATCH:
                            tx_payload_left = int'(phy_tx_data[22:18]);
                        TYPE_CREDIT:
                            if (!peer_answer_in)
                                fail($sformatf("CREDIT %0d from the port before an INIT or INIT_ACK reached it",
                                           phy_tx_data[6:0]));
                        TYPE_INIT:
                            if (port_init_cycle < 0)
                                port_init_cycle = pclk_cycles;
                        TYPE_INIT_ACK:
                            if (!peer_init_in)
                                fail("INIT_ACK from the port with no INIT from the peer");
                        default:
                            fail($sformatf("word %08h of unknown type from the port", phy_tx_data));
                    endcase
                end
            end
        end
        rx_gap_before = !phy_rx_valid;
    end

    // Status seen while the port starts its link
    int          discard_strobes = 0;

    always @(posedge xclk) begin
        if (lane_watch) begin
            if (stat_rx_discard)
                discard_strobes++;
            if (stat_rx_error)
                fail("stat_rx_error while the peer sends only well-formed batches");
            if (!stat_link_up)
                link_fell = 1;
            if (link_fell && stat_link_up && !peer_answer_in) begin
                fail("stat_link_up high before an INIT or INIT_ACK reached the port");
                link_fell = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peer traffic across the end of QUIET
    // ------------------------------------------------------------------------
    // The peer, UP and unaware of the port's reset, sends batches back to
    // back until the port's INIT reaches it. Their first payload words read
    // as INIT_ACK (IDs 64, 128, 192, 256) or INIT (48, 96, 144, 192) when
    // taken as control words.
    bit          feeding    = 0;
    int          feed_inits = 0;
    int          fed_batches = 0;

    task automatic queue_look_alike();
        int_q_t  ids;
        word_q_t words;
        int      step;
        step = (random_number() % 2 == 0) ? 64 : 48;
        for (int i = 1; i <= 4; i++)
            ids.push_back(step * i);
        words = encode_batch(ids);
        foreach (words[i])
            peer_queue[0].push_back({(i == 0), 1'b0, words[i]});
        fed_batches++;
    endtask

    always @(negedge pclk) begin
        if (feeding) begin
            if (peer_inits_received[0] != feed_inits) begin
                feeding = 0;
                if (!peer_sending[0])
                    peer_queue[0].delete();
            end else if (peer_queue[0].size() == 0) begin
                queue_look_alike();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic wait_xclk(int cycles);
        repeat (cycles) @(posedge xclk);
    endtask

    task automatic wait_pclk(int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    // IDs still missing, by the position of their beat after tx_ready fell
    function automatic void report_missing();
        int by_offset [8];
        foreach (by_offset[i])
            by_offset[i] = 0;
        foreach (sent_required[id])
            if (beat_offset.exists(id))
                by_offset[(beat_offset[id] > 7) ? 7 : beat_offset[id]]++;
        $display("missing IDs by beat position: %0d with tx_ready high, %0d at t+1, %0d at t+2, %0d at t+3, %0d later",
                 by_offset[0], by_offset[1], by_offset[2], by_offset[3],
                 by_offset[4] + by_offset[5] + by_offset[6] + by_offset[7]);
    endfunction

    task automatic wait_sent(int limit_cycles);
        int waited;
        waited = 0;
        while ((send_open() != 0 || lone_beats > 0) && waited < limit_cycles) begin
            wait_xclk(1);
            waited++;
        end
        if (send_open() != 0) begin
            fail($sformatf("%0d IDs not at the peer %0d cycles after the last beat", send_open(), limit_cycles));
            report_missing();
        end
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

    task automatic bring_up(bit enable);
        // both resets, longer than the 32 pclk cycles that the partition needs
        peer_reset[0] = 1'b1;
        #(40_000.0);
        xrst_n = 1'b1;
        prst_n = 1'b1;
        peer_reset[0] = 1'b0;
        wait_xclk(4);
        checking   = 1;
        cfg_enable = enable;
        while (!(stat_link_up && peer_state[0] == LINK_UP && peer_credits[0] > 0) && $realtime < 5_000_000.0)
            wait_xclk(1);
        if (!stat_link_up)
            fail("link did not come UP");
    endtask

    // ------------------------------------------------------------------------
    // Default run: lone beats, then streaming against a stalling peer
    // ------------------------------------------------------------------------
    task automatic run_stream(int stream_timeout);
        // lone beats into an idle port
        for (int i = 0; i < 8; i++) begin
            wait_idle(64);
            wait_xclk(1 + random_number() % 4);
            lone_beats = 1;
            wait_sent(2000);
        end

        // full batches while the peer stops and restarts its credit return
        cfg_batch_timeout = 16'(stream_timeout);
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
        $display("%0d beats sent, %0d of them in cycle t+%0d, %0d batches received by the peer",
                 beats_sent, last_beats, allowance - 1, peer_batches_received[0]);
        if (allowance > 1 && last_beats == 0)
            fail($sformatf("no beat in cycle t+%0d after tx_ready fell, the allowance went untested", allowance - 1));
    endtask

    // ------------------------------------------------------------------------
    // timeout_enable_low: a partial batch leaves on its timeout with
    // cfg_enable low
    // ------------------------------------------------------------------------
    // A batch of one beat closes BATCH_TIMEOUT cycles after the beat is at
    // the pins, or at once with a timeout of 0, and the way after the close
    // is the same. A reference trial at timeout 0 therefore gives the delay
    // from the beat to the peer's decode of the last word, and each trial
    // at TIMEOUT_TEST must take that delay plus TIMEOUT_TEST, give or take
    // TIMEOUT_SLACK, since the delay of the send path varies by a few cycles
    // with its phase.
    //
    // SEND_PIPELINE bounds the reference itself: the input register, the
    // sorting network (up to ten layers at BATCH 16), packing, the send FIFO
    // pointer crossing and head register, the PHY output register and the
    // peer's lane delay of 8 pclk cycles take under 40 cycles.
    localparam int SEND_PIPELINE = 60;
    localparam int TIMEOUT_TEST  = 20;
    localparam int TIMEOUT_SLACK = 4;
    localparam int SEND_GIVE_UP  = 300;

    // One beat of two IDs, and the cycles until both are at the peer
    task automatic timed_beat(bit drop_enable, output int waited);
        wait_idle(64);
        wait_xclk(1 + random_number() % 4);
        lone_beats = 1;
        wait_xclk(1);
        while (lone_beats > 0)
            wait_xclk(1);
        if (drop_enable) begin
            wait_xclk(2 + random_number() % 8);
            cfg_enable = 1'b0;
        end
        while (send_open() != 0 && $realtime - beat_ps < SEND_GIVE_UP * xclk_period_ps)
            wait_xclk(1);
        waited = (send_open() != 0) ? -1 : int'(($realtime - beat_ps) / xclk_period_ps);
    endtask

    task automatic run_timeout_enable_low();
        int reference;
        int expected;
        cfg_enable = 1'b0;
        pair_pct   = 100;

        // reference at timeout 0
        cfg_batch_timeout = 16'd0;
        timed_beat(0, reference);
        $display("reference: both IDs at the peer %0d cycles after the beat, BATCH_TIMEOUT 0", reference);
        if (reference < 0 || reference > SEND_PIPELINE) begin
            fail($sformatf("reference batch not at the peer within %0d cycles, BATCH_TIMEOUT 0", SEND_PIPELINE));
            reference = SEND_PIPELINE;
        end
        expected = reference + TIMEOUT_TEST;

        cfg_batch_timeout = 16'(TIMEOUT_TEST);
        for (int trial = 0; trial < 6; trial++) begin
            int waited;
            bit drop_enable;
            // odd trials lower cfg_enable while the batch waits
            drop_enable = trial % 2;
            cfg_enable  = drop_enable;
            timed_beat(drop_enable, waited);
            if (waited < 0) begin
                fail($sformatf("no batch at the peer %0d cycles after a beat of two IDs, cfg_enable low, BATCH_TIMEOUT %0d",
                     SEND_GIVE_UP, TIMEOUT_TEST));
                // a flush sends the batch, so that the next trial starts empty
                cfg_flush = 1'b1;
                wait_sent(2000);
                cfg_flush = 1'b0;
            end else begin
                $display("trial %0d: both IDs at the peer %0d cycles after the beat, cfg_enable %0s",
                         trial, waited, drop_enable ? "falls after the beat" : "low throughout");
                if (waited < expected - TIMEOUT_SLACK || waited > expected + TIMEOUT_SLACK)
                    fail($sformatf("batch at the peer %0d cycles after its beat, expected %0d to %0d (BATCH_TIMEOUT %0d)",
                         waited, expected - TIMEOUT_SLACK, expected + TIMEOUT_SLACK, TIMEOUT_TEST));
            end
        end
        wait_idle(64);
    endtask

    // ------------------------------------------------------------------------
    // quiet_framing: peer batches across the end of QUIET
    // ------------------------------------------------------------------------
    // prst_n is held for the minimum of 32 pclk cycles. The peer's batch
    // words start to arrive 30 to 41 pclk cycles before the port sends INIT,
    // which sets every phase of the three-word batches at the end of QUIET.
    localparam int EPISODES   = 8;
    localparam int LEAD_FIRST = 30;
    localparam int LEAD_SPAN  = 12;

    task automatic run_quiet_framing();
        wait_xclk(200);
        for (int episode = 0; episode < EPISODES; episode++) begin
            int     lead;
            longint release_cycle;
            longint feed_cycle;
            int     waited;

            waited = 0;
            while (!(peer_state[0] == LINK_UP && peer_credits[0] == FIFO_WORDS && !peer_sending[0]
                     && peer_queue[0].size() == 0) && waited < 5000) begin
                wait_pclk(1);
                waited++;
            end
            lead = LEAD_FIRST + int'(random_number() % LEAD_SPAN);

            // reset of the port alone, at a random phase of pclk
            @(posedge pclk);
            #(real'(random_number() % 640));
            lane_watch      = 1;
            link_fell       = 0;
            rx_payload_left = 0;
            tx_payload_left = 0;
            peer_init_in    = 0;
            peer_answer_in  = 0;
            early_words     = 0;
            late_words      = 0;
            first_word_cycle = -1;
            port_init_cycle  = -1;
            prst_n = 1'b0;
            #(32.0 * pclk_period_ps[0]);
            prst_n = 1'b1;
            release_cycle = pclk_cycles;
            discard_strobes = 0;

            // The port sends INIT at about release + 515. A word queued at a
            // falling edge leaves the peer at the next rising edge and is
            // sampled at the port lane delay + 1 edges later.
            feed_cycle = release_cycle + 515 - lead - peer_delay[0] - 1;
            while (pclk_cycles < feed_cycle)
                wait_pclk(1);
            @(negedge pclk);
            feed_inits = peer_inits_received[0];
            feeding    = 1;

            waited = 0;
            while (!(peer_answer_in && stat_link_up && peer_credits[0] == FIFO_WORDS) && waited < 3000) begin
                wait_pclk(1);
                waited++;
            end
            feeding = 0;
            wait_xclk(64);
            lane_watch = 0;

            $display("episode %0d: %0d batches, words from %0d pclk cycles before the port's INIT, %0d after it, %0d discarded",
                     episode, fed_batches, port_init_cycle - first_word_cycle, late_words, discard_strobes);
            fed_batches = 0;
            if (port_init_cycle < 0 || late_words == 0)
                fail($sformatf("episode %0d: no peer word reached the port after its INIT", episode));
            if (!(peer_answer_in && stat_link_up))
                fail($sformatf("episode %0d: link not UP 3000 pclk cycles after the peer's batches began", episode));
            if (discard_strobes != early_words)
                fail($sformatf("episode %0d: %0d stat_rx_discard strobes for %0d words before the INIT or INIT_ACK",
                     episode, discard_strobes, early_words));
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int    seed;
        int    stream_timeout;
        string test;
        seed           = 1;
        stream_timeout = 16'hFFFF;
        test           = "";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("allowance=%d", allowance));
        void'($value$plusargs("timeout=%d", stream_timeout));
        void'($value$plusargs("test=%s", test));
        random_seed(seed);
        unit_batch = BATCH;
        next_id = int'(random_number() % 524288);
        $display("run of the partition, test %s, seed %0d, BATCH %0d, allowance %0d, xclk %0.3f ps",
                 (test == "") ? "stream" : test, seed, BATCH, allowance, xclk_period_ps);

        bring_up(test != "timeout_enable_low");
        case (test)
            "":                   run_stream(stream_timeout);
            "timeout_enable_low": run_timeout_enable_low();
            "quiet_framing":      run_quiet_framing();
            default:              fail($sformatf("unknown test %s", test));
        endcase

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
