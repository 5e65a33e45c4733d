// ----------------------------------------------------------------------------
// fxu_tb.sv  Self-checking top-level testbench of the exchange unit
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module fxu_tb;

    import fxu_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CTRL          = 12'h004;
    localparam logic [11:0] REG_STATUS        = 12'h008;
    localparam logic [11:0] REG_CHIP_ID       = 12'h00C;
    localparam logic [11:0] REG_SLICE_BASE    = 12'h010;
    localparam logic [11:0] REG_BATCH_TIMEOUT = 12'h014;
    localparam logic [11:0] REG_IRQ_STATUS    = 12'h018;
    localparam logic [11:0] REG_IRQ_ENABLE    = 12'h01C;
    localparam logic [11:0] REG_IDS_BINNED    = 12'h100;
    localparam logic [11:0] REG_IDS_LOCAL     = 12'h104;
    localparam logic [11:0] REG_IDS_INVALID   = 12'h108;
    localparam logic [11:0] REG_IDS_NEW       = 12'h10C;
    localparam logic [11:0] REG_IDS_SEEN      = 12'h110;
    localparam logic [11:0] REG_PORT_BASE     = 12'h200;
    localparam logic [31:0] ID_VALUE          = 32'h4658_5501;

    localparam int CTRL_ENABLE = 1;
    localparam int CTRL_FLUSH  = 2;
    localparam int CTRL_CLEAR  = 4;

    // Minimum reset lengths (specification, section 11.3), with a small margin
    localparam real XRST_MIN_PS = 321_000.0;
    localparam real FRST_MIN_PS = 26_800.0;
    localparam real ARST_MIN_PS = 321_000.0;
    localparam real PRST_MIN_PS = 20_600.0;

    // Inputs that a task drives change this long after the clock edge, so
    // that no simulator orders them against the edge itself
    localparam real INPUT_DELAY_PS = 100.0;

    // Pin-to-pin bound (specification, section 8.2)
    localparam real LATENCY_BOUND_PS = 17_700.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    real         xclk_period_ps = 640.0;
    real         fclk_period_ps = 833.333;
    real         aclk_period_ps = 10_000.0;

    logic        xclk     = 1'b0;
    logic        fclk     = 1'b0;
    logic        aclk     = 1'b0;
    logic        scan_clk = 1'b0;
    logic [7:0]  pclk     = 8'd0;

    logic        xrst_n   = 1'b0;
    logic        frst_n   = 1'b0;
    logic        arst_n   = 1'b0;
    logic [7:0]  prst_n   = 8'd0;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic [7:0]   src_valid = 8'd0;
    wire  [7:0]   src_ready;
    logic [15:0]  src_keep  = 16'd0;
    logic [367:0] src_id    = 368'd0;

    wire  [7:0]   ret_valid;
    logic [7:0]   ret_ready = 8'd0;
    wire  [15:0]  ret_keep;
    wire  [511:0] ret_id;

    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = 12'd0;
    logic [31:0]  apb_pwdata  = 32'd0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          apb_irq;

    wire  [7:0][31:0] phy_tx_data;
    wire  [7:0]       phy_tx_valid;
    wire  [7:0][31:0] phy_rx_data;
    wire  [7:0]       phy_rx_valid;

    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic [15:0]  scan_in   = 16'd0;
    wire  [15:0]  scan_out;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    fxu dut (
        .xclk          (xclk),
        .fclk          (fclk),
        .aclk          (aclk),
        .scan_clk      (scan_clk),
        .pclk0         (pclk[0]),
        .pclk1         (pclk[1]),
        .pclk2         (pclk[2]),
        .pclk3         (pclk[3]),
        .pclk4         (pclk[4]),
        .pclk5         (pclk[5]),
        .pclk6         (pclk[6]),
        .pclk7         (pclk[7]),
        .xrst_n        (xrst_n),
        .frst_n        (frst_n),
        .arst_n        (arst_n),
        .prst0_n       (prst_n[0]),
        .prst1_n       (prst_n[1]),
        .prst2_n       (prst_n[2]),
        .prst3_n       (prst_n[3]),
        .prst4_n       (prst_n[4]),
        .prst5_n       (prst_n[5]),
        .prst6_n       (prst_n[6]),
        .prst7_n       (prst_n[7]),
        .src_valid     (src_valid),
        .src_ready     (src_ready),
        .src_keep      (src_keep),
        .src_id        (src_id),
        .ret_valid     (ret_valid),
        .ret_ready     (ret_ready),
        .ret_keep      (ret_keep),
        .ret_id        (ret_id),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .phy0_tx_data  (phy_tx_data[0]),
        .phy0_tx_valid (phy_tx_valid[0]),
        .phy0_rx_data  (phy_rx_data[0]),
        .phy0_rx_valid (phy_rx_valid[0]),
        .phy1_tx_data  (phy_tx_data[1]),
        .phy1_tx_valid (phy_tx_valid[1]),
        .phy1_rx_data  (phy_rx_data[1]),
        .phy1_rx_valid (phy_rx_valid[1]),
        .phy2_tx_data  (phy_tx_data[2]),
        .phy2_tx_valid (phy_tx_valid[2]),
        .phy2_rx_data  (phy_rx_data[2]),
        .phy2_rx_valid (phy_rx_valid[2]),
        .phy3_tx_data  (phy_tx_data[3]),
        .phy3_tx_valid (phy_tx_valid[3]),
        .phy3_rx_data  (phy_rx_data[3]),
        .phy3_rx_valid (phy_rx_valid[3]),
        .phy4_tx_data  (phy_tx_data[4]),
        .phy4_tx_valid (phy_tx_valid[4]),
        .phy4_rx_data  (phy_rx_data[4]),
        .phy4_rx_valid (phy_rx_valid[4]),
        .phy5_tx_data  (phy_tx_data[5]),
        .phy5_tx_valid (phy_tx_valid[5]),
        .phy5_rx_data  (phy_rx_data[5]),
        .phy5_rx_valid (phy_rx_valid[5]),
        .phy6_tx_data  (phy_tx_data[6]),
        .phy6_tx_valid (phy_tx_valid[6]),
        .phy6_rx_data  (phy_rx_data[6]),
        .phy6_rx_valid (phy_rx_valid[6]),
        .phy7_tx_data  (phy_tx_data[7]),
        .phy7_tx_valid (phy_tx_valid[7]),
        .phy7_rx_data  (phy_rx_data[7]),
        .phy7_rx_valid (phy_rx_valid[7]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Peers
    // ------------------------------------------------------------------------
    for (genvar lane = 0; lane < PORTS; lane++) begin : g_peer
        fxu_peer #(.LANE(lane)) u_peer (
            .pclk     (pclk[lane]),
            .rx_data  (phy_rx_data[lane]),
            .rx_valid (phy_rx_valid[lane]),
            .tx_data  (phy_tx_data[lane]),
            .tx_valid (phy_tx_valid[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Clock generation
    // ------------------------------------------------------------------------
    // Each clock starts at its own small offset, so that unrelated clocks do
    // not start on one time step.
    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            xclk_period_ps = period_ns * 1000.0;
        for (int lane = 0; lane < PORTS; lane++)
            pclk_period_ps[lane] = (lane % 2 == 0) ? 639.936 : 640.064;
    end

    initial begin
        #0.001;
        forever #(xclk_period_ps / 2.0) xclk = ~xclk;
    end

    initial begin
        #0.127;
        forever #(fclk_period_ps / 2.0) fclk = ~fclk;
    end

    initial begin
        #0.331;
        forever #(aclk_period_ps / 2.0) aclk = ~aclk;
    end

    initial begin
        #0.443;
        forever #2000.0 scan_clk = ~scan_clk;
    end

    for (genvar lane = 0; lane < PORTS; lane++) begin : g_pclk
        initial begin
            #(0.013 + 37.0 * lane);
            forever #(pclk_period_ps[lane] / 2.0) pclk[lane] = ~pclk[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Test settings
    // ------------------------------------------------------------------------
    string       test_name = "workload";
    int          seed      = 1;

    // Source traffic: 0 queue only, 1 spread, 2 random, 3 hot port, 4 random
    // banks, 5 random owners, 6 spread with random remote IDs
    int          src_mode        = 0;
    int          src_valid_pct   = 100;
    int          src_invalid_pct = 0;
    int          src_dup_pct     = 0;
    int          hot_owner       = 0;
    int          ret_mode        = 0;        // 0 ready, 1 random, 2 held low, 3 ready but ret_stalled, 4 one in four
    logic [7:0]  ret_stalled     = 8'd0;
    logic [47:0] src_queue [8][$];
    longint      beat_count [8]  = '{default: 0};
    longint      beat_count_q [8] = '{default: 0};
    int          remote_next [16];
    int          recent_ids [$];
    int          local_base      = 0;        // first local ID of mode 6

    // Bench counts
    longint      count_binned   = 0;
    longint      count_local    = 0;
    longint      count_invalid  = 0;
    longint      count_src_beats = 0;
    bit          counts_exact   = 1;
    bit          window_open    = 0;
    real         window_start_ps = 0.0;
    longint      window_binned  = 0;
    longint      window_visited = 0;
    bit          src_lossy      = 0;
    logic [12:0] slice_base_old = 13'd0;

    longint      other_beats    = 0;
    longint      xclk_count     = 0;

    always @(posedge xclk)
        xclk_count++;

    // Latency figures
    real         latency_max_ps = 0.0;
    real         latency_min_ps = 1.0e9;
    real         latency_sum_ps = 0.0;
    int          latency_count  = 0;

    // ------------------------------------------------------------------------
    // Source streams
    // ------------------------------------------------------------------------
    function automatic logic [22:0] make_id(int owner, bit random_bank);
        int local_id;
        if (owner == chip_id && src_mode == 4)
            local_id = unused_random_id();
        else if (owner == chip_id)
            local_id = random_bank ? int'(random_number() % 524288) : fresh_id();
        else if (owner > 8 || random_bank)
            local_id = int'(random_number() % 524288);
        else begin
            remote_next[owner] = (remote_next[owner] + 1 + random_number() % 3) % 524288;
            local_id = remote_next[owner];
        end
        return {4'(owner), 19'(local_id)};
    endfunction

    // Local slots of a source in its first beats, with spread owners
    function automatic longint local_slots(int source, longint beats);
        longint slots;
        slots = 0;
        for (int j = 0; j < 2; j++)
            slots += (beats + 8 - (chip_id + 18 - 2 * (source / 2) - j) % 9) / 9;
        return slots;
    endfunction

    // Mode 6 numbers the local slots in the order in which the beats reach
    // the pins, sources 0 to 7 within one fclk edge. The other sources' beat
    // counts are read as they stood before the edge, so that the order does
    // not depend on the order in which the simulator runs the sources.
    function automatic int presented_local_id(int source, int slot);
        longint index;
        index = 0;
        for (int s = 0; s < 8; s++) begin
            index += local_slots(s, beat_count_q[s]);
            if (s < source && (!src_valid[s] || src_ready[s]))
                index += local_slots(s, beat_count_q[s] + 1) - local_slots(s, beat_count_q[s]);
        end
        for (int j = 0; j < slot; j++)
            if ((2 * (source / 2) + j + int'(beat_count[source] % 9)) % 9 == chip_id)
                index++;
        return int'((local_base + index) % 524288);
    endfunction

    function automatic logic [47:0] make_beat(int source);
        logic [22:0] ids [2];
        logic [1:0]  keep;
        keep = 2'b11;
        for (int j = 0; j < 2; j++) begin
            int owner;
            case (src_mode)
                1, 6: owner = (2 * (source / 2) + j + int'(beat_count[source] % 9)) % 9;
                3: owner = (source == 7) ? ((hot_owner + 1 + random_number() % 8) % 9) : hot_owner;
                4: owner = (2 * (source / 2) + j + int'(beat_count[source] % 9)) % 9;
                5: owner = random_number() % 9;
                default: begin
                    owner = (random_number() % 100 < src_invalid_pct) ? 9 + random_number() % 7 : random_number() % 9;
                end
            endcase
            if (src_mode == 2 && recent_ids.size() > 0 && random_number() % 100 < src_dup_pct)
                ids[j] = 23'(recent_ids[random_number() % recent_ids.size()]);
            else if (src_mode == 6 && owner == chip_id)
                ids[j] = {4'(owner), 19'(presented_local_id(source, j))};
            else if (src_mode == 6)
                ids[j] = make_id(owner, 1);
            else
                ids[j] = make_id(owner, src_mode == 4 || (src_mode == 2 && random_number() % 2 == 0));
            if (src_mode == 2) begin
                recent_ids.push_back(int'(ids[j]));
                if (recent_ids.size() > 64)
                    void'(recent_ids.pop_front());
            end
        end
        if (src_mode == 2)
            keep = 2'(random_number() % 4);
        beat_count[source]++;
        return {keep, ids[1], ids[0]};
    endfunction

    // One accepted beat
    function automatic void take_beat(logic [47:0] beat);
        count_src_beats++;
        for (int j = 0; j < 2; j++) begin
            logic [22:0] id;
            int          owner;
            if (!beat[46 + j])
                continue;
            id    = beat[23*j +: 23];
            owner = int'(id[22:19]);
            if (owner > 8) begin
                count_invalid++;
            end else begin
                count_binned++;
                if (window_open)
                    window_binned++;
                if (owner == chip_id) begin
                    count_local++;
                    offer_visit(int'(id[18:0]), src_lossy, 0.0);
                end else begin
                    send_remote(int'(id));
                end
            end
        end
    endfunction

    bit enable_sources = 0;
    bit judging        = 0;

    always @(posedge fclk)
        if (src_valid[7] && src_ready[7])
            other_beats++;

    for (genvar source = 0; source < 8; source++) begin : g_source
        logic [47:0] beat = 48'd0;
        always @(posedge fclk) begin
            if (src_valid[source] && src_ready[source]) begin
                take_beat(beat);
                void'(src_queue[source].pop_front());
            end
            if (src_queue[source].size() == 0 && src_mode != 0 && enable_sources)
                src_queue[source].push_back(make_beat(source));
            if (src_queue[source].size() > 0
                && (src_valid[source] || random_number() % 100 < src_valid_pct)) begin
                beat = src_queue[source][0];
                src_valid[source] <= 1'b1;
                src_keep[2*source +: 2] <= beat[47:46];
                src_id[46*source +: 46] <= beat[45:0];
            end else begin
                src_valid[source] <= 1'b0;
            end
            beat_count_q[source] <= beat_count[source];
        end
    end

    // ------------------------------------------------------------------------
    // Return streams
    // ------------------------------------------------------------------------
    logic [7:0]   ret_hold = 8'd0;
    logic [15:0]  ret_keep_held;
    logic [511:0] ret_id_held;
    int           fclk_reset_age = 0;

    // Beats shown while xrst_n is low are valid returns (specification,
    // section 11.2). Runs that set this judge them too.
    bit           xrst_returns_judged = 0;

    always @(posedge fclk) begin
        bit watched;
        if (!frst_n || !xrst_n)
            fclk_reset_age = 0;
        else if (fclk_reset_age < 1000)
            fclk_reset_age++;
        watched = fclk_reset_age > 0 || (xrst_returns_judged && frst_n);

        for (int k = 0; k < 8; k++) begin
            if (xrst_returns_judged && judging && watched && ret_hold[k] && !ret_valid[k])
                fail($sformatf("stream %0d: a beat held with ret_ready low was withdrawn", k));
            if (ret_valid[k] && watched && judging) begin
                logic [1:0] keep;
                keep = ret_keep[2*k +: 2];
                if (keep != 2'b01 && keep != 2'b11)
                    fail($sformatf("stream %0d: ret_keep %b on a valid beat", k, keep));
                if (ret_hold[k] && (keep != ret_keep_held[2*k +: 2]
                    || (keep[0] && ret_id[64*k +: 32] != ret_id_held[64*k +: 32])
                    || (keep[1] && ret_id[64*k + 32 +: 32] != ret_id_held[64*k + 32 +: 32])))
                    fail($sformatf("stream %0d: beat changed while ret_ready was low, keep %b id %016h, held keep %b id %016h",
                         k, keep, ret_id[64*k +: 64], ret_keep_held[2*k +: 2], ret_id_held[64*k +: 64]));
                for (int j = 0; j < 2; j++) begin
                    logic [31:0] vertex;
                    int          local_id;
                    if (!keep[j])
                        continue;
                    vertex = ret_id[64*k + 32*j +: 32];
                    local_id = int'(vertex[18:0]);
                    if (vertex[31:19] != slice_base && vertex[31:19] != slice_base_old)
                        fail($sformatf("stream %0d: vertex %08h does not carry SLICE_BASE %04h", k, vertex, slice_base));
                    if (vertex[3:1] != 3'(k))
                        fail($sformatf("stream %0d: vertex %08h of bank %0d on the wrong stream", k, vertex, vertex[3:0]));
                    if (keep == 2'b11 && vertex[0] != 1'(j))
                        fail($sformatf("stream %0d: vertex %08h in slot %0d of a full beat", k, vertex, j));
                    if (!visit_ret_ps.exists(local_id))
                        visit_ret_ps[local_id] = $realtime;
                    if (ret_ready[k]) begin
                        return_visit(local_id, k);
                        if (window_open)
                            window_visited++;
                        if (visit_probe.exists(local_id))
                            check_latency(local_id);
                        visit_ret_ps.delete(local_id);
                    end
                end
            end
            ret_hold[k] = ret_valid[k] && !ret_ready[k] && watched;
        end
        ret_keep_held = ret_keep;
        ret_id_held   = ret_id;

        case (ret_mode)
            0: ret_ready <= 8'hFF;
            1: ret_ready <= 8'(random_number());
            3: ret_ready <= ~ret_stalled;
            4: ret_ready <= 8'(random_number() & random_number());
            default: ret_ready <= 8'h00;
        endcase
    end

    function automatic void check_latency(int local_id);
        real latency;
        latency = visit_ret_ps[local_id] - visit_pin_ps[local_id];
        visit_probe.delete(local_id);
        latency_count++;
        latency_sum_ps += latency;
        if (latency > latency_max_ps)
            latency_max_ps = latency;
        if (latency < latency_min_ps)
            latency_min_ps = latency;
        if (latency > LATENCY_BOUND_PS)
            fail($sformatf("local ID 0x%05h took %0.3f ns from the PHY pin to ret_valid, bound %0.1f ns",
                 local_id, latency / 1000.0, LATENCY_BOUND_PS / 1000.0));
    endfunction

    // ------------------------------------------------------------------------
    // Ports closed in reset
    // ------------------------------------------------------------------------
    // The fclk ports close within five fclk edges of frst_n, and within five
    // xclk edges plus five fclk edges of xrst_n (specification, section 11.2).
    int  src_closed_age = 0;
    real frst_fall_ps   = 0.0;
    real xrst_fall_ps   = 0.0;

    always @(negedge frst_n)
        frst_fall_ps = $realtime;

    always @(negedge xrst_n)
        xrst_fall_ps = $realtime;

    // A beat already held with ret_ready low stays through xrst_n, unchanged,
    // so only frst_n may close it.
    logic [7:0]   ret_kept       = 8'd0;
    logic [15:0]  ret_keep_last  = 16'd0;
    logic [511:0] ret_id_last    = 512'd0;

    always @(posedge fclk) begin
        bit         frst_closed;
        bit         xrst_closed;
        logic [7:0] ret_open;
        frst_closed = !frst_n && $realtime - frst_fall_ps > 5.0 * fclk_period_ps + 1.0;
        xrst_closed = !xrst_n && $realtime - xrst_fall_ps > 5.0 * xclk_period_ps + 5.0 * fclk_period_ps + 1.0;
        if (!frst_n || !xrst_n)
            src_closed_age++;
        else
            src_closed_age = 0;
        for (int k = 0; k < 8; k++)
            if (ret_kept[k] && (ret_keep[2*k +: 2] != ret_keep_last[2*k +: 2]
                || (ret_keep[2*k] && ret_id[64*k +: 32] != ret_id_last[64*k +: 32])
                || (ret_keep[2*k + 1] && ret_id[64*k + 32 +: 32] != ret_id_last[64*k + 32 +: 32])))
                ret_kept[k] = 1'b0;
        ret_open = frst_closed ? ret_valid : xrst_closed ? (ret_valid & ~ret_kept) : 8'd0;
        if ((frst_closed || xrst_closed) && src_ready != 8'd0 && judging)
            fail($sformatf("src_ready %02h while a reset of the source path is asserted", src_ready));
        if (ret_open != 8'd0 && judging)
            fail($sformatf("ret_valid %02h while a reset of the return path is asserted", ret_open));
        ret_kept      = ret_valid & ~ret_ready;
        ret_keep_last = ret_keep;
        ret_id_last   = ret_id;
    end

    for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane_check
        int     reset_age   = 0;
        longint since_reset = 100000;
        bit     seen_word   = 1;
        always @(posedge pclk[lane]) begin
            if (!prst_n[lane] || !xrst_n) begin
                reset_age++;
                since_reset = 0;
                seen_word = 0;
                if (reset_age > 5 && phy_tx_valid[lane] && judging)
                    fail($sformatf("port %0d sends while its reset is asserted", lane));
            end else begin
                reset_age = 0;
                since_reset++;
                if (phy_tx_valid[lane] && !seen_word && judging) begin
                    seen_word = 1;
                    if (since_reset < QUIET_CYCLES)
                        fail($sformatf("port %0d sent %08h %0d cycles after its reset, inside QUIET",
                             lane, phy_tx_data[lane], since_reset));
                    else if (phy_tx_data[lane] != WORD_INIT)
                        fail($sformatf("port %0d sent %08h as its first word after reset, not INIT",
                             lane, phy_tx_data[lane]));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unknown values on control outputs (four-state simulators)
    // ------------------------------------------------------------------------
    always @(posedge fclk)
        if (judging && src_closed_age == 0 && fclk_reset_age > 0) begin
            if ($isunknown(src_ready) || $isunknown(ret_valid))
                fail($sformatf("unknown value on src_ready %b or ret_valid %b", src_ready, ret_valid));
            for (int k = 0; k < 8; k++)
                if (ret_valid[k] === 1'b1 && ($isunknown(ret_keep[2*k +: 2])
                    || (ret_keep[2*k] && $isunknown(ret_id[64*k +: 32]))
                    || (ret_keep[2*k + 1] && $isunknown(ret_id[64*k + 32 +: 32]))))
                    fail($sformatf("unknown value in the beat of stream %0d: keep %b id %h", k, ret_keep[2*k +: 2], ret_id[64*k +: 64]));
        end

    always @(posedge aclk)
        if (judging && arst_n && ($isunknown(apb_pready) || $isunknown(apb_irq)
            || (apb_pready === 1'b1 && ($isunknown(apb_pslverr) || $isunknown(apb_prdata)))))
            fail("unknown value on an APB output");

    for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane_unknown
        always @(posedge pclk[lane])
            if (judging && prst_n[lane] && xrst_n
                && ($isunknown(phy_tx_valid[lane]) || (phy_tx_valid[lane] === 1'b1 && $isunknown(phy_tx_data[lane]))))
                fail($sformatf("unknown value on phy%0d_tx: valid %b data %h", lane, phy_tx_valid[lane], phy_tx_data[lane]));
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    bit apb_busy = 0;
    bit apb_completed = 0;
    int xrst_seen_at_apb = 0;

    // An access that meets xrst_n waits for the xclk side, outside the bound
    always @(posedge aclk)
        if (!xrst_n)
            xrst_seen_at_apb++;
    int apb_wait_limit = 64;

    always @(posedge aclk) begin
        if (arst_n && judging && apb_pready && !(apb_psel && apb_penable))
            fail("apb_pready high outside an access phase");
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        int waits;
        while (apb_busy)
            @(posedge aclk);
        apb_busy = 1;
        @(posedge aclk);
        #(INPUT_DELAY_PS);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(posedge aclk);
        #(INPUT_DELAY_PS);
        apb_penable = 1'b1;
        waits = 0;
        xrst_seen_at_apb = 0;
        do begin
            @(posedge aclk);
            waits++;
        end while (!apb_pready && waits < apb_wait_limit && arst_n);
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_completed = apb_pready;
        if (!apb_pready && arst_n)
            fail($sformatf("APB access to %03h never completed", address));
        else if (apb_pready && waits > 13 && xrst_n && xrst_seen_at_apb == 0)
            fail($sformatf("APB access to %03h took %0d aclk cycles", address, waits));
        if (apb_pready && error && !write && rdata != 32'd0)
            fail($sformatf("refused read of %03h returned %08h, not 0", address, rdata));
        #(INPUT_DELAY_PS);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
        logic [31:0] rdata;
        bit          error;
        apb_access(1, address, data, rdata, error);
        if (error != expect_error)
            fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
        if (!error) begin
            if (address == REG_CHIP_ID)
                chip_id = int'(data[3:0]);
            if (address == REG_SLICE_BASE) begin
                slice_base_old = slice_base;
                slice_base = data[12:0];
            end
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
        bit error;
        apb_access(0, address, 32'd0, data, error);
        if (error != expect_error)
            fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data != expected)
            fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, expected));
    endtask

    // ------------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------------
    task automatic wait_ns(real ns);
        #(ns * 1000.0);
    endtask

    task automatic wait_xclk(int cycles);
        repeat (cycles) @(posedge xclk);
    endtask

    function automatic void set_peers_default();
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_delay[lane]      = 8 + 5 * lane;
            peer_drain[lane]      = 0;
            peer_credit_min[lane] = 16;
            peer_credit_idle[lane] = CREDIT_IDLE;
            peer_gen_mode[lane]   = 0;
            peer_rate_num[lane]   = 0;
            peer_rate_den[lane]   = 0;
            peer_drop_init_out[lane] = 0;
            peer_drop_init_in[lane]  = 0;
            port_lossy[lane]      = 0;
            port_cut_ok[lane]     = 0;
            expected_rx_errors[lane] = 0;
        end
    endfunction

    // All resets together, then configuration and link bring-up
    function automatic void restart_counts();
        count_binned   = 0;
        count_local    = 0;
        count_invalid  = 0;
        visit_offers   = 0;
        visit_returned = 0;
        visit_demoted  = 0;
        counts_exact   = 1;
        chip_id        = 0;
        slice_base     = 13'd0;
        slice_base_old = 13'd0;
        for (int lane = 0; lane < PORTS; lane++)
            peer_zero_on_init[lane] = 1;
    endfunction

    task automatic start_unit(int chip, int timeout_cycles);
        logic [31:0] data;
        xrst_n = 1'b0;
        frst_n = 1'b0;
        arst_n = 1'b0;
        prst_n = 8'h00;
        for (int lane = 0; lane < PORTS; lane++)
            peer_reset[lane] = 1;
        wait_ns(XRST_MIN_PS / 1000.0);
        xrst_n = 1'b1;
        frst_n = 1'b1;
        arst_n = 1'b1;
        prst_n = 8'hFF;
        judging = 1;
        for (int lane = 0; lane < PORTS; lane++)
            peer_reset[lane] = 0;
        chip_id = 0;
        slice_base = 13'd0;
        slice_base_old = 13'd0;
        visit_new_epoch();
        wait_clear_done();
        configure(chip, 13'h0A5 + 13'(chip), timeout_cycles);
        wait_links_up(8'hFF);
    endtask

    task automatic wait_clear_done();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            apb_read(REG_STATUS, status);
            polls++;
        end while ((status[1] || !status[0]) && polls < 40);
        if (status[1] || !status[0])
            fail($sformatf("STATUS %08h: the bitmap clear after reset did not end", status));
    endtask

    task automatic configure(int chip, logic [12:0] base, int timeout_cycles);
        apb_write(REG_CHIP_ID, 32'(chip));
        apb_write(REG_SLICE_BASE, 32'(base));
        slice_base_old = base;
        apb_write(REG_BATCH_TIMEOUT, 32'(timeout_cycles));
        apb_write(REG_IRQ_ENABLE, 32'hF);
        apb_expect(REG_CHIP_ID, 32'(chip), "CHIP_ID after configuration");
        apb_expect(REG_SLICE_BASE, 32'(base), "SLICE_BASE after configuration");
    endtask

    task automatic wait_links_up(logic [7:0] lanes);
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            apb_read(REG_STATUS, status);
            polls++;
        end while ((status[15:8] & lanes) != lanes && polls < 400);
        if ((status[15:8] & lanes) != lanes)
            fail($sformatf("STATUS %08h: links %02h did not come UP", status, lanes));
        for (int lane = 0; lane < PORTS; lane++)
            if (lanes[lane])
                while (peer_state[lane] != LINK_UP || peer_credits[lane] == 0)
                    @(posedge pclk[lane]);
    endtask

    task automatic set_enable(bit enable);
        apb_write(REG_CTRL, enable ? CTRL_ENABLE : 0);
    endtask

    // Wait until every ID that must arrive has arrived
    task automatic drain(real limit_ns);
        real start;
        start = $realtime;
        enable_sources = 0;
        while ($realtime - start < limit_ns * 1000.0) begin
            bit queues_empty;
            queues_empty = 1;
            for (int s = 0; s < 8; s++)
                if (src_queue[s].size() > 0)
                    queues_empty = 0;
            for (int lane = 0; lane < PORTS; lane++)
                if (peer_queue[lane].size() > 0 && peer_gen_mode[lane] == 0)
                    queues_empty = 0;
            if (queues_empty && visit_must_open == 0 && send_open() == 0)
                break;
            wait_xclk(32);
        end
        report_open();
    endtask

    function automatic void report_open();
        int shown;
        shown = 0;
        if (visit_must_open != 0) begin
            fail($sformatf("%0d local IDs offered to the bitmap never returned", visit_must_open));
            foreach (visit_state[id])
                if (visit_state[id] == STATE_MUST && shown < 8) begin
                    $display("    not returned: local ID 0x%05h (bank %0d)", id, id % 16);
                    shown++;
                end
        end
        shown = 0;
        if (send_open() != 0) begin
            fail($sformatf("%0d IDs sent to remote owners never reached their peer", send_open()));
            foreach (sent_required[id])
                if (shown < 8) begin
                    $display("    not received: ID 0x%06h (owner %0d, port %0d)", id, id >> 19, owner_port(id >> 19));
                    shown++;
                end
        end
    endfunction

    // Counters against the bench's own counts
    task automatic check_counters(bit exact_visit, bit exact_ports);
        logic [31:0] binned;
        logic [31:0] local_count;
        logic [31:0] invalid;
        logic [31:0] new_count;
        logic [31:0] seen;
        apb_read(REG_IDS_BINNED, binned);
        apb_read(REG_IDS_LOCAL, local_count);
        apb_read(REG_IDS_INVALID, invalid);
        apb_read(REG_IDS_NEW, new_count);
        apb_read(REG_IDS_SEEN, seen);
        $display("counters: binned %0d local %0d invalid %0d new %0d seen %0d; bench: binned %0d local %0d invalid %0d returned %0d offered %0d",
                 binned, local_count, invalid, new_count, seen,
                 count_binned, count_local, count_invalid, visit_returned, visit_offers);
        if (counts_exact) begin
            if (binned != 32'(count_binned))
                fail($sformatf("IDS_BINNED %0d, bench counted %0d", binned, count_binned));
            if (local_count != 32'(count_local))
                fail($sformatf("IDS_LOCAL %0d, bench counted %0d", local_count, count_local));
            if (invalid != 32'(count_invalid))
                fail($sformatf("IDS_INVALID %0d, bench counted %0d", invalid, count_invalid));
        end
        if (exact_visit) begin
            if (new_count != 32'(visit_returned))
                fail($sformatf("IDS_NEW %0d, bench saw %0d returned", new_count, visit_returned));
            if (visit_demoted == 0 && new_count + seen != 32'(visit_offers))
                fail($sformatf("IDS_NEW + IDS_SEEN %0d, bench offered %0d to the bitmap", new_count + seen, visit_offers));
            if (visit_demoted != 0 && new_count + seen > 32'(visit_offers))
                fail($sformatf("IDS_NEW + IDS_SEEN %0d, above the %0d IDs offered to the bitmap", new_count + seen, visit_offers));
        end
        for (int lane = 0; lane < PORTS; lane++) begin
            logic [31:0] sent;
            logic [31:0] received;
            logic [31:0] rx_errors;
            logic [31:0] discards;
            logic [11:0] base;
            base = REG_PORT_BASE + 12'(16 * lane);
            apb_read(base, sent);
            apb_read(base + 4, received);
            apb_read(base + 8, rx_errors);
            apb_read(base + 12, discards);
            if (exact_ports) begin
                if (sent != 32'(peer_batches_received[lane]))
                    fail($sformatf("port %0d: BATCHES_SENT %0d, peer received %0d", lane, sent, peer_batches_received[lane]));
                if (received != 32'(peer_headers_sent[lane]))
                    fail($sformatf("port %0d: BATCHES_RECEIVED %0d, peer sent %0d headers", lane, received, peer_headers_sent[lane]));
                if (rx_errors != 32'(expected_rx_errors[lane]))
                    fail($sformatf("port %0d: RX_ERRORS %0d, expected %0d", lane, rx_errors, expected_rx_errors[lane]));
                if (discards != 32'(expected_rx_discards[lane]))
                    fail($sformatf("port %0d: RX_DISCARDS %0d, expected %0d", lane, discards, expected_rx_discards[lane]));
            end else if (sent < 32'(peer_batches_received[lane])) begin
                fail($sformatf("port %0d: BATCHES_SENT %0d below the %0d batches its peer received", lane, sent, peer_batches_received[lane]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Latency probe
    // ------------------------------------------------------------------------
    // One batch at a time on an otherwise quiet unit: eight IDs on the even or
    // the odd banks, so that no two share a bank or a return stream.
    task automatic latency_probe(int batches);
        for (int b = 0; b < batches; b++) begin
            int      lane;
            int      base;
            int_q_t  ids;
            word_q_t words;
            real     start;
            lane = b % PORTS;
            fresh_next = (fresh_next + 31) & ~longint'(15);
            base = fresh_id();
            ids.push_back(base + (b / PORTS) % 2);
            for (int i = 1; i < 8; i++)
                ids.push_back(base + (b / PORTS) % 2 + 2 * i);
            fresh_next = base + 16;
            words = encode_batch(ids);
            probe_phase = 1;
            foreach (words[i])
                peer_queue[lane].push_back({(i == 0), 1'b0, words[i]});
            start = $realtime;
            while (visit_must_open != 0 || peer_queue[lane].size() != 0) begin
                wait_xclk(4);
                if ($realtime - start > 2_000_000.0) begin
                    fail("latency probe batch did not return");
                    break;
                end
            end
            probe_phase = 0;
            wait_xclk(20);
        end
    endtask

    function automatic void print_credit_gaps();
        int     count;
        longint gap;
        count = 0;
        gap = 1000000;
        for (int lane = 0; lane < PORTS; lane++) begin
            count += partial_credits[lane];
            if (partial_credit_gap[lane] < gap)
                gap = partial_credit_gap[lane];
        end
        if (count > 0)
            $display("%0d CREDIT words below 16 from the unit, the shortest quiet run before one %0d pclk cycles",
                     count, gap);
    endfunction

    function automatic void print_latency();
        if (latency_count > 0)
            $display("latency pin to pin over %0d conflict-free IDs: min %0.3f ns, mean %0.3f ns, max %0.3f ns (bound %0.1f ns)",
                     latency_count, latency_min_ps / 1000.0, latency_sum_ps / latency_count / 1000.0,
                     latency_max_ps / 1000.0, LATENCY_BOUND_PS / 1000.0);
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // ------------------------------------------------------------------------
    // Traffic tasks
    // ------------------------------------------------------------------------
    function automatic int plusarg_int(string name, int default_value);
        int value;
        if ($value$plusargs({name, "=%d"}, value))
            return value;
        return default_value;
    endfunction

    function automatic void peers_traffic(int mode, int rate_num, int rate_den);
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_gen_mode[lane] = mode;
            peer_rate_num[lane] = rate_num;
            peer_rate_den[lane] = rate_den;
        end
    endfunction

    function automatic void push_beat(int source, logic [22:0] id0, logic [22:0] id1, logic [1:0] keep);
        src_queue[source].push_back({keep, id1, id0});
    endfunction

    function automatic logic [22:0] local_id23(int local_id);
        return {4'(chip_id), 19'(local_id)};
    endfunction

    function automatic logic [22:0] remote_id23(int lane);
        int owner;
        owner = lane_owner(lane);
        remote_next[owner] = (remote_next[owner] + 1 + random_number() % 3) % 524288;
        return {4'(owner), 19'(remote_next[owner])};
    endfunction

    task automatic wait_sources_empty(real limit_ns);
        real start;
        start = $realtime;
        for (int s = 0; s < 8; s++)
            while (src_queue[s].size() > 0 && $realtime - start < limit_ns * 1000.0)
                @(posedge fclk);
    endtask

    task automatic stop_traffic();
        enable_sources = 0;
        peers_traffic(0, 0, 0);
        wait_sources_empty(5000.0);
    endtask

    task automatic measure_window(int warm, int window, output real cycles);
        real start;
        wait_xclk(warm);
        window_binned  = 0;
        window_visited = 0;
        window_open = 1;
        start = $realtime;
        wait_xclk(window);
        window_open = 0;
        cycles = ($realtime - start) / xclk_period_ps;
        window_start_ps = start;
    endtask

    // Reset of one port, with the scoreboard told what may be lost
    task automatic pulse_port_reset(int lane, real length_ps);
        port_cut_ok[lane] = 1;
        port_lossy[lane]  = 1;
        prst_n[lane] = 1'b0;
        #(length_ps);
        visit_loss();
        send_loss();
        prst_n[lane] = 1'b1;
    endtask

    task automatic pulse_peer_reset(int lane, int cycles);
        send_loss();
        peer_reset[lane] = 1;
        repeat (cycles) @(posedge pclk[lane]);
        peer_reset[lane] = 0;
    endtask

    // ------------------------------------------------------------------------
    // workload: spread owners and banks, every stream and lane busy
    // ------------------------------------------------------------------------
    task automatic run_workload();
        real cycles;
        start_unit(4, 32);
        set_enable(1);
        latency_probe(plusarg_int("probes", 16));

        src_mode      = 1;
        src_valid_pct = 100;
        ret_mode      = 0;
        peers_traffic(1, 8, 9);
        enable_sources = 1;
        measure_window(plusarg_int("warm", 600), plusarg_int("window", 2000), cycles);
        begin
            logic [31:0] status;
            apb_read(REG_STATUS, status);
            if (status[0] || status[2:1] != 0 || status[15:8] != 8'hFF)
                fail($sformatf("STATUS %08h during traffic", status));
        end
        $display("FIGURE binned_per_cycle %0.3f", window_binned / cycles);
        $display("FIGURE visited_per_cycle %0.3f", window_visited / cycles);
        $display("window of %0.0f xclk cycles: %0d IDs binned, %0d returned", cycles, window_binned, window_visited);
        $display("FIGURE window_start_ns %0.1f", window_start_ps / 1000.0);
        $display("FIGURE window_end_ns %0.1f", $realtime / 1000.0);

        stop_traffic();
        drain(20000.0);
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // random: duplicates, invalid owners, random ready and coding
    // ------------------------------------------------------------------------
    task automatic run_random();
        int chip;
        int timeouts [4] = '{0, 3, 40, 200};
        chip = random_number() % 9;
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_delay[lane]      = 4 + random_number() % 44;
            peer_credit_min[lane] = 1 + random_number() % 48;
            peer_drain[lane]      = 2;
        end
        start_unit(chip, timeouts[random_number() % 4]);
        set_enable(1);
        latency_probe(8);

        src_mode        = 2;
        src_valid_pct   = 60;
        src_invalid_pct = 12;
        src_dup_pct     = 15;
        ret_mode        = 1;
        for (int lane = 0; lane < PORTS; lane++)
            peer_gen_mode[lane] = (lane % 2 == 0) ? 2 : 3;
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_rate_num[lane] = 1 + random_number() % 8;
            peer_rate_den[lane] = 9;
        end
        enable_sources = 1;
        wait_xclk(plusarg_int("cycles", 3000));

        stop_traffic();
        ret_mode = 0;
        drain(20000.0);
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // hotport: every source to one owner, one source to the others
    // ------------------------------------------------------------------------
    task automatic run_hotport();
        longint beats_before;
        longint other_before;
        real    cycles;
        start_unit(2, 32);
        set_enable(1);
        hot_owner = 6;
        src_mode  = 3;
        ret_mode  = 0;
        enable_sources = 1;

        // once the hot bin is full, the source with other owners still goes on
        wait_xclk(plusarg_int("cycles", 2500));
        other_before = other_beats;
        measure_window(0, 300, cycles);
        $display("hot port: %0d IDs binned in %0.0f cycles with the bin full, %0d beats of source 7",
                 window_binned, cycles, other_beats - other_before);
        if (other_beats - other_before < 60)
            fail($sformatf("source 7 took only %0d beats while the hot bin was full", other_beats - other_before));

        stop_traffic();
        drain(40000.0);
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // randombank: workload with random bank numbers
    // ------------------------------------------------------------------------
    task automatic run_randombank();
        real cycles;
        start_unit(4, 32);
        set_enable(1);
        src_mode      = 4;
        src_valid_pct = 100;
        ret_mode      = 0;
        peers_traffic(4, 8, 9);
        enable_sources = 1;
        measure_window(plusarg_int("warm", 600), plusarg_int("window", 2000), cycles);
        $display("FIGURE visited_randombank_per_cycle %0.3f", window_visited / cycles);

        // owners drawn at random instead of spread
        src_mode = 5;
        peers_traffic(1, 8, 9);
        measure_window(300, plusarg_int("window", 2000) / 2, cycles);
        $display("FIGURE binned_randomowner_per_cycle %0.3f", window_binned / cycles);
        stop_traffic();
        drain(20000.0);
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // phases: the first two throughput rows with peers of unrelated phases
    // ------------------------------------------------------------------------
    // Counter windows start at aclk edges 64 aclk cycles apart, which is
    // 1,000 xclk cycles at the nominal periods, so that each read meets xclk
    // at the same phase and the counts of a window cover whole cycles.
    localparam real PHASES_RATE_MIN   = 7.99;
    localparam int  PHASES_ALONE      = 4800;
    localparam int  PHASES_WARM       = 600;
    localparam int  PHASES_WINDOWS    = 8;
    localparam int  PHASES_ACLK_STEP  = 64;
    localparam int  PHASES_PERIOD     = 18;
    localparam int  PHASES_PEER_SPAN  = 24576;
    localparam int  HALF_SLICE        = 262144;

    // Counts at the window edges
    longint phases_binned [];
    longint phases_tested [];
    longint phases_seen   [];
    longint phases_src    [];
    longint phases_ret    [];
    longint phases_cycle  [];
    bit     phases_read_ok;
    bit     phases_edges_ok;

    task automatic read_counter(logic [11:0] address, output longint value);
        logic [31:0] data;
        bit          error;
        apb_access(0, address, 32'd0, data, error);
        value = longint'(data);
        if (!apb_completed || error || $isunknown(data)) begin
            fail($sformatf("counter %03h not read: pslverr %0d, data %h", address, error, data));
            phases_read_ok = 0;
        end
    endtask

    task automatic phases_sample(int windows);
        real first_edge;
        real step_ps;
        phases_binned = new[windows + 1];
        phases_tested = new[windows + 1];
        phases_seen   = new[windows + 1];
        phases_src    = new[windows + 1];
        phases_ret    = new[windows + 1];
        phases_cycle  = new[windows + 1];
        phases_read_ok  = 1;
        phases_edges_ok = 1;
        step_ps = PHASES_ACLK_STEP * aclk_period_ps;
        @(posedge aclk);
        first_edge = $realtime + aclk_period_ps;
        for (int w = 0; w <= windows; w++) begin
            real    target;
            longint binned;
            longint new_count;
            longint seen;

            // pins and cycles 1 ns ahead of the edge at which the reads start
            target = first_edge + w * step_ps - 1000.0;
            if ($realtime > target) begin
                fail($sformatf("counter reads of window %0d ran past its edge", w));
                phases_read_ok  = 0;
                phases_edges_ok = 0;
                break;
            end
            #(target - $realtime);
            phases_cycle[w] = xclk_count;
            phases_src[w]   = count_binned + count_invalid;
            phases_ret[w]   = visit_returned;

            read_counter(REG_IDS_BINNED, binned);
            read_counter(REG_IDS_NEW, new_count);
            read_counter(REG_IDS_SEEN, seen);
            phases_binned[w] = binned;
            phases_tested[w] = new_count + seen;
            phases_seen[w]   = seen;
        end
    endtask

    // Counter difference, with the 32-bit counters wrapping
    function automatic longint counter_delta(longint later, longint earlier);
        return longint'(32'(later - earlier));
    endfunction

    function automatic real per_cycle(longint count, longint cycles);
        return (cycles > 0) ? real'(count) / real'(cycles) : 0.0;
    endfunction

    function automatic void print_phases_windows(string label, int windows);
        for (int w = 0; w < windows; w++) begin
            longint cycles;
            cycles = phases_cycle[w + 1] - phases_cycle[w];
            $display("%s window %0d, %0d xclk cycles: per cycle src_ %0.3f ret_ %0.3f IDS_BINNED %0.3f IDS_NEW+IDS_SEEN %0.3f",
                     label, w, cycles,
                     per_cycle(phases_src[w + 1] - phases_src[w], cycles),
                     per_cycle(phases_ret[w + 1] - phases_ret[w], cycles),
                     per_cycle(counter_delta(phases_binned[w + 1], phases_binned[w]), cycles),
                     per_cycle(counter_delta(phases_tested[w + 1], phases_tested[w]), cycles));
        end
    endfunction

    // A figure without counts or cycles fails, and so does one below the goal
    function automatic void judge_rate(string name, longint count, longint cycles, bit present);
        real rate;
        if (!present) begin
            fail($sformatf("figure %s missing: its counts were not read", name));
            return;
        end
        if (cycles <= 0) begin
            fail($sformatf("figure %s missing: its window has %0d xclk cycles", name, cycles));
            return;
        end
        rate = real'(count) / real'(cycles);
        $display("FIGURE %s %0.3f", name, rate);
        if (!(rate >= PHASES_RATE_MIN))
            fail($sformatf("%s %0.4f a cycle over %0d xclk cycles, goal 8 (checked as %0.2f)",
                 name, rate, cycles, PHASES_RATE_MIN));
    endfunction

    task automatic run_phases();
        int          phase [PORTS];
        int          range_end [PORTS];
        longint      alone_start;
        longint      cycles;
        logic [31:0] status;
        logic [31:0] seen;
        string       phase_list;
        int          windows;

        // Every pclk runs at its nominal period, so that the peers keep the
        // phases that they start with.
        start_unit(8, 16);
        set_enable(1);
        for (int lane = 0; lane < PORTS; lane++) begin
            pclk_period_ps[lane]   = 640.0;
            peer_delay[lane]       = 0;
            peer_credit_min[lane]  = 8;
            peer_credit_idle[lane] = 4;
        end

        // sources alone
        local_base    = int'(random_number() % 65536);
        src_mode      = 6;
        src_valid_pct = 100;
        ret_mode      = 0;
        enable_sources = 1;
        alone_start   = xclk_count;
        wait_xclk(PHASES_WARM);
        phases_sample(4);
        print_phases_windows("sources alone", 4);
        while (xclk_count - alone_start < PHASES_ALONE)
            @(posedge xclk);

        // Peer N sends from its own range, half a slice above the local IDs
        // of the sources, and starts phase[N] cycles after the first.
        phase_list = "";
        for (int lane = 0; lane < PORTS; lane++) begin
            phase[lane] = int'(random_number() % PHASES_PERIOD);
            peer_next_id[lane] = local_base + HALF_SLICE + lane * PHASES_PEER_SPAN + int'(random_number() % 16);
            range_end[lane] = local_base + HALF_SLICE + (lane + 1) * PHASES_PEER_SPAN;
            phase_list = {phase_list, $sformatf(" %0d", phase[lane])};
        end
        $display("peer phases in pclk cycles:%s", phase_list);
        for (int step = 0; step < PHASES_PERIOD; step++) begin
            for (int lane = 0; lane < PORTS; lane++)
                if (phase[lane] == step) begin
                    peer_gen_mode[lane] = 5;
                    peer_rate_num[lane] = 8;
                    peer_rate_den[lane] = 9;
                end
            wait_xclk(1);
        end

        wait_xclk(PHASES_WARM);
        windows = plusarg_int("windows", PHASES_WINDOWS);
        if (windows < 0)
            windows = 0;
        phases_sample(windows);
        print_phases_windows("peers and sources", windows);
        apb_read(REG_STATUS, status);
        if (status[0] || status[2:1] != 0 || status[15:8] != 8'hFF)
            fail($sformatf("STATUS %08h during traffic", status));

        cycles = phases_cycle[windows] - phases_cycle[0];
        judge_rate("phases_binned_per_cycle",
                   counter_delta(phases_binned[windows], phases_binned[0]), cycles, phases_read_ok);
        judge_rate("phases_tested_per_cycle",
                   counter_delta(phases_tested[windows], phases_tested[0]), cycles, phases_read_ok);
        judge_rate("phases_src_per_cycle", phases_src[windows] - phases_src[0], cycles, phases_edges_ok);
        judge_rate("phases_ret_per_cycle", phases_ret[windows] - phases_ret[0], cycles, phases_edges_ok);
        if (phases_seen[windows] != 0)
            fail($sformatf("IDS_SEEN %0d at the end of the window, every ID was new", phases_seen[windows]));

        stop_traffic();
        drain(20000.0);
        check_counters(1, 1);
        apb_read(REG_IDS_SEEN, seen);
        if (seen != 0)
            fail($sformatf("IDS_SEEN %0d after the drain, every ID was new", seen));
        for (int lane = 0; lane < PORTS; lane++)
            if (peer_next_id[lane] > range_end[lane])
                fail($sformatf("peer %0d ran past its ID range to %0d", lane, peer_next_id[lane]));
    endtask

    // ------------------------------------------------------------------------
    // reset_each: every reset alone in mid-traffic
    // ------------------------------------------------------------------------
    task automatic background_traffic(bit on);
        src_mode      = 1;
        src_valid_pct = 40;
        ret_mode      = 1;
        if (on)
            peers_traffic(1, 3, 9);
        else
            peers_traffic(0, 0, 0);
        enable_sources = on;
    endtask

    task automatic check_config(int chip, logic [12:0] base, int timeout_cycles, string when);
        apb_expect(REG_CHIP_ID, 32'(chip), {"CHIP_ID ", when});
        apb_expect(REG_SLICE_BASE, 32'(base), {"SLICE_BASE ", when});
        apb_expect(REG_BATCH_TIMEOUT, 32'(timeout_cycles), {"BATCH_TIMEOUT ", when});
        apb_expect(REG_CTRL, 32'(CTRL_ENABLE), {"CTRL ", when});
    endtask

    task automatic run_reset_each();
        logic [31:0] count_before;
        logic [31:0] count_after;
        logic [31:0] data;
        logic [12:0] base;
        bit          error;

        start_unit(3, 16);
        base = slice_base;
        set_enable(1);
        background_traffic(1);
        wait_xclk(400);

        // arst_n alone: configuration, counters and traffic are kept
        note("reset_each: arst_n alone");
        apb_read(REG_IDS_BINNED, count_before);
        @(posedge aclk);
        #100;
        arst_n = 1'b0;
        #(ARST_MIN_PS);
        if (apb_irq)
            fail("apb_irq high while arst_n is asserted");
        @(posedge aclk);
        #100;
        arst_n = 1'b1;
        check_config(3, base, 16, "after arst_n");
        apb_read(REG_IDS_BINNED, count_after);
        if (count_after < count_before)
            fail($sformatf("IDS_BINNED fell from %0d to %0d across arst_n", count_before, count_after));
        wait_xclk(200);

        // frst_n alone: source and return FIFOs lost, the rest kept
        note("reset_each: frst_n alone");
        apb_read(REG_IDS_NEW, count_before);
        @(posedge fclk);
        #100;
        src_lossy = 1;
        frst_n = 1'b0;
        #(FRST_MIN_PS);
        visit_loss();
        send_loss();
        counts_exact = 0;
        frst_n = 1'b1;
        repeat (12) @(posedge fclk);
        src_lossy = 0;
        check_config(3, base, 16, "after frst_n");
        apb_read(REG_IDS_NEW, count_after);
        if (count_after < count_before)
            fail($sformatf("IDS_NEW fell from %0d to %0d across frst_n", count_before, count_after));
        wait_xclk(300);

        // each prstN_n alone; the pulses do not overlap
        note("reset_each: each prstN_n alone");
        for (int lane = 0; lane < PORTS; lane++) begin
            pulse_port_reset(lane, PRST_MIN_PS);
            wait_xclk(40);
        end
        apb_read(REG_STATUS, data);
        wait_links_up(8'hFF);
        apb_read(REG_IRQ_STATUS, data);
        if (!data[3])
            fail($sformatf("IRQ_STATUS %08h: LINK_DOWN not set after port resets", data));
        apb_write(REG_IRQ_STATUS, 32'h8);
        check_config(3, base, 16, "after prstN_n");
        wait_xclk(300);

        // xrst_n alone: everything inside the unit is lost. The peers pause
        // so that no return is pending when SLICE_BASE is written again.
        note("reset_each: xrst_n alone");
        peers_traffic(0, 0, 0);
        for (int lane = 0; lane < PORTS; lane++) begin
            port_cut_ok[lane] = 1;
            port_lossy[lane]  = 1;
        end
        @(posedge xclk);
        #100;
        xrst_n = 1'b0;
        wait_ns(60.0);
        fork
            begin
                // held in wait states, then read on the reset values
                apb_access(0, REG_BATCH_TIMEOUT, 32'd0, data, error);
                if (error || data != 32'h100)
                    fail($sformatf("APB read during xrst_n: pslverr %0d, BATCH_TIMEOUT %08h", error, data));
            end
            wait_ns(XRST_MIN_PS / 1000.0 - 60.0);
        join_any
        visit_new_epoch();
        send_loss();
        restart_counts();
        enable_sources = 0;
        for (int s = 0; s < 8; s++)
            src_queue[s].delete();
        xrst_n = 1'b1;

        while (apb_busy)
            @(posedge aclk);
        chip_id = 0;
        slice_base = 13'd0;
        wait_clear_done();
        apb_expect(REG_CHIP_ID, 0, "CHIP_ID after xrst_n");
        apb_expect(REG_SLICE_BASE, 0, "SLICE_BASE after xrst_n");
        apb_expect(REG_BATCH_TIMEOUT, 32'h100, "BATCH_TIMEOUT after xrst_n");
        apb_expect(REG_CTRL, 0, "CTRL after xrst_n");
        apb_expect(REG_IDS_BINNED, 0, "IDS_BINNED after xrst_n");
        configure(3, base, 16);
        wait_links_up(8'hFF);
        set_enable(1);
        background_traffic(1);
        wait_xclk(600);

        stop_traffic();
        ret_mode = 0;
        drain(20000.0);
        check_counters(0, 0);
    endtask

    // ------------------------------------------------------------------------
    // reset_all: every reset at its minimum length from a random state
    // ------------------------------------------------------------------------
    bit reset_equal = 0;

    task automatic all_resets_minimum();
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_reset[lane] = 1;
            port_cut_ok[lane] = 1;
        end
        @(posedge pclk[0]);
        for (int lane = 0; lane < PORTS; lane++)
            peer_queue[lane].delete();
        xrst_n = 1'b0;
        frst_n = 1'b0;
        arst_n = 1'b0;
        prst_n = 8'h00;
        fork
            begin #(reset_equal ? XRST_MIN_PS : PRST_MIN_PS); prst_n = 8'hFF; end
            begin #(reset_equal ? XRST_MIN_PS : FRST_MIN_PS); frst_n = 1'b1; end
            begin #(ARST_MIN_PS); arst_n = 1'b1; end
            begin #(XRST_MIN_PS); xrst_n = 1'b1; end
        join
        for (int lane = 0; lane < PORTS; lane++)
            peer_reset[lane] = 0;
    endtask

    task automatic idle_check(int cycles);
        int received_before;
        received_before = 0;
        for (int lane = 0; lane < PORTS; lane++)
            received_before += peer_batch_words[lane];
        wait_xclk(cycles);
        for (int lane = 0; lane < PORTS; lane++)
            received_before -= peer_batch_words[lane];
        if (received_before != 0)
            fail("a port sent batch words after reset with no traffic");
        if (visit_returned != 0)
            fail("IDs returned after reset with no traffic");
    endtask

    task automatic run_reset_all();
        // the unit runs from its random state before any reset
        xrst_n = 1'b1;
        frst_n = 1'b1;
        arst_n = 1'b1;
        prst_n = 8'hFF;
        wait_ns(50.0);
        all_resets_minimum();
        judging = 1;
        visit_new_epoch();
        wait_clear_done();
        apb_expect(REG_CTRL, 0, "CTRL after reset");
        apb_expect(REG_IDS_NEW, 0, "IDS_NEW after reset");
        apb_expect(REG_IDS_BINNED, 0, "IDS_BINNED after reset");
        for (int lane = 0; lane < PORTS; lane++)
            apb_expect(REG_PORT_BASE + 12'(16 * lane), 0, "BATCHES_SENT after reset");
        idle_check(400);
        configure(7, 13'h1234, 20);
        wait_links_up(8'hFF);
        idle_check(100);
        set_enable(1);
        background_traffic(1);
        wait_xclk(500 + random_number() % 300);

        // again in mid-traffic
        visit_new_epoch();
        send_loss();
        enable_sources = 0;
        for (int s = 0; s < 8; s++)
            src_queue[s].delete();
        peers_traffic(0, 0, 0);
        all_resets_minimum();
        restart_counts();
        visit_new_epoch();
        wait_clear_done();
        apb_expect(REG_IDS_NEW, 0, "IDS_NEW after the second reset");
        idle_check(300);
        configure(7, 13'h0777, 20);
        wait_links_up(8'hFF);
        set_enable(1);
        background_traffic(1);
        wait_xclk(500);
        stop_traffic();
        ret_mode = 0;
        drain(20000.0);
        check_counters(1, 0);
    endtask

    // ------------------------------------------------------------------------
    // reset_crossing: a reset in each cycle of a transfer between clocks
    // ------------------------------------------------------------------------
    task automatic wait_beat_taken(longint beats_before);
        int guard;
        guard = 0;
        while (count_src_beats == beats_before && guard < 2000) begin
            @(posedge fclk);
            guard++;
        end
    endtask

    int forks_done = 0;
    int crossing_offset [PORTS] = '{default: 0};
    bit crossing_arm    [PORTS] = '{default: 1'b0};

    // Lane N resets its port a set number of cycles after its peer's batch
    // reaches the pins
    for (genvar lane = 0; lane < PORTS; lane++) begin : g_crossing
        initial forever begin
            int guard;
            while (!crossing_arm[lane])
                @(posedge pclk[lane]);
            guard = 0;
            while (!peer_sending[lane] && guard < 4000) begin
                @(posedge pclk[lane]);
                guard++;
            end
            repeat (peer_delay[lane] + crossing_offset[lane]) @(posedge pclk[lane]);
            #50;
            pulse_port_reset(lane, PRST_MIN_PS);
            crossing_arm[lane] = 0;
            forks_done++;
        end
    end

    task automatic run_reset_crossing();
        logic [31:0] data;
        logic [12:0] old_base;
        bit          error;
        start_unit(1, 4);
        set_enable(1);
        src_mode = 0;
        ret_mode = 0;

        // source FIFO, fclk to xclk, and the return FIFO, xclk to fclk
        for (int offset = 0; offset < 32; offset++) begin
            longint beats;
            beats = count_src_beats;
            push_beat(offset % 8, local_id23(fresh_id()), remote_id23(offset % 8), 2'b11);
            wait_beat_taken(beats);
            repeat (offset) @(posedge fclk);
            #50;
            frst_n = 1'b0;
            counts_exact = 0;
            #(FRST_MIN_PS);
            visit_loss();
            send_loss();
            frst_n = 1'b1;

            // a beat waits at the pins from the first cycle after the reset
            push_beat(offset % 8, local_id23(fresh_id()), remote_id23((offset + 3) % 8), 2'b11);
            wait_sources_empty(2000.0);
            wait_xclk(40);
        end
        drain(5000.0);

        // source FIFO against xrst_n, in the first xclk cycles of a transfer
        for (int offset = 0; offset < 4; offset++) begin
            longint beats;
            beats = count_src_beats;
            push_beat(offset, local_id23(fresh_id()), local_id23(fresh_id()), 2'b11);
            wait_beat_taken(beats);
            repeat (offset) @(posedge xclk);
            #50;
            for (int lane = 0; lane < PORTS; lane++) begin
                port_cut_ok[lane] = 1;
                port_lossy[lane]  = 1;
            end
            xrst_n = 1'b0;
            #(XRST_MIN_PS);
            visit_new_epoch();
            send_loss();
            restart_counts();
            xrst_n = 1'b1;
            wait_clear_done();
            configure(1, 13'h0042 + 13'(offset), 4);
            set_enable(1);
            push_beat(offset, local_id23(fresh_id()), local_id23(fresh_id()), 2'b11);
            drain(5000.0);
        end
        wait_links_up(8'hFF);

        // send and receive FIFOs of the ports: lane N resets at offset 2N + round
        for (int round = 0; round < 2; round++) begin
            int_q_t  ids;
            word_q_t words;
            for (int lane = 0; lane < PORTS; lane++) begin
                ids.delete();
                for (int i = 0; i < 16; i++)
                    ids.push_back(fresh_id());
                words = encode_batch(ids);
                foreach (words[i])
                    peer_queue[lane].push_back({(i == 0), 1'b0, words[i]});
                for (int i = 0; i < 6; i++)
                    push_beat(lane, remote_id23(lane), remote_id23(lane), 2'b11);
            end
            for (int lane = 0; lane < PORTS; lane++) begin
                crossing_offset[lane] = 2 * lane + round;
                crossing_arm[lane] = 1;
            end
            while (forks_done < PORTS * (round + 1))
                @(posedge xclk);
            wait_links_up(8'hFF);
            wait_xclk(200);
        end

        // a fresh batch on every lane after the resets must arrive whole
        latency_probe(8);
        drain(5000.0);

        // APB handshake, aclk and xclk: arst_n in each cycle of a write
        set_enable(0);
        for (int offset = 0; offset < 6; offset++) begin
            old_base = slice_base;
            fork
                begin
                    logic [31:0] rdata;
                    bit          err;
                    apb_access(1, REG_SLICE_BASE, 32'(13'h0100 + offset), rdata, err);
                end
                begin
                    repeat (offset + 1) @(posedge aclk);
                    #100;
                    arst_n = 1'b0;
                end
            join
            #(ARST_MIN_PS);
            arst_n = 1'b1;
            apb_read(REG_SLICE_BASE, data);
            if (data != 32'(old_base) && data != 32'(13'h0100 + offset))
                fail($sformatf("SLICE_BASE reads %08h after arst_n cut a write of %03h (old %03h)",
                     data, 13'h0100 + offset, old_base));
            slice_base_old = old_base;
            slice_base = data[12:0];
        end

        // an access pending as xrst_n falls waits and reads the reset value
        fork
            begin
                apb_access(0, REG_CHIP_ID, 32'd0, data, error);
                if (error || data != 32'd0)
                    fail($sformatf("CHIP_ID read that met xrst_n: pslverr %0d, data %08h, reset value 0", error, data));
            end
            begin
                repeat (2) @(posedge aclk);
                #100;
                for (int lane = 0; lane < PORTS; lane++) begin
                    port_cut_ok[lane] = 1;
                    port_lossy[lane]  = 1;
                end
                xrst_n = 1'b0;
                #(XRST_MIN_PS);
                visit_new_epoch();
                send_loss();
                xrst_n = 1'b1;
            end
        join
        restart_counts();
        wait_clear_done();
        configure(1, 13'h0042, 4);
        wait_links_up(8'hFF);
        set_enable(1);
        for (int s = 0; s < 8; s++)
            push_beat(s, local_id23(fresh_id()), remote_id23(s), 2'b11);
        drain(5000.0);
        check_counters(1, 0);
    endtask

    // ------------------------------------------------------------------------
    // link_init: one end, both ends, lost INIT, resets within a round trip
    // ------------------------------------------------------------------------
    task automatic run_link_init();
        real start;
        forks_done = 0;
        peer_delay[5] = 35;
        peer_drop_init_in[6]  = 1;
        peer_drop_init_out[6] = 1;

        // lane 5: prst5_n right after the first INIT that follows xrst_n
        // lane 7: the peer resets again right after its own first INIT
        fork
            begin
                while (!(judging && peer_inits_received[5] > 0))
                    @(posedge pclk[5]);
                repeat (10) @(posedge pclk[5]);
                #(INPUT_DELAY_PS);
                prst_n[5] = 1'b0;
                #(PRST_MIN_PS);
                prst_n[5] = 1'b1;
                forks_done++;
            end
            begin
                while (!(judging && peer_state[7] == LINK_INIT_WAIT))
                    @(posedge pclk[7]);
                repeat (20) @(posedge pclk[7]);
                peer_reset[7] = 1;
                repeat (32) @(posedge pclk[7]);
                peer_reset[7] = 0;
                forks_done++;
            end
        join_none
        start = $realtime;
        start_unit(8, 16);
        while (forks_done < 2)
            @(posedge xclk);
        wait_links_up(8'hFF);
        if ((peer_up_ps[6] - start) / pclk_period_ps[6] < QUIET_CYCLES + INIT_REPEAT)
            fail("lane 6 came UP before the INIT repeat although both first INITs were lost");
        $display("lanes UP after: %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ns",
                 (peer_up_ps[0] - start) / 1000.0, (peer_up_ps[1] - start) / 1000.0,
                 (peer_up_ps[2] - start) / 1000.0, (peer_up_ps[3] - start) / 1000.0,
                 (peer_up_ps[4] - start) / 1000.0, (peer_up_ps[5] - start) / 1000.0,
                 (peer_up_ps[6] - start) / 1000.0, (peer_up_ps[7] - start) / 1000.0);

        // traffic with the peers' FIFOs stalling: no overflow in either direction
        set_enable(1);
        background_traffic(1);
        for (int lane = 0; lane < PORTS; lane++)
            peer_drain[lane] = 2;
        wait_xclk(400);

        // one end: the port; one end: the peer in mid-batch; both ends together
        fork
            pulse_port_reset(1, PRST_MIN_PS);
            begin
                while (!peer_sending[2])
                    @(posedge pclk[2]);
                pulse_peer_reset(2, 40);
            end
            begin
                port_cut_ok[3] = 1;
                port_lossy[3] = 1;
                peer_reset[3] = 1;
                prst_n[3] = 1'b0;
                #(PRST_MIN_PS);
                send_loss();
                visit_loss();
                prst_n[3] = 1'b1;
                repeat (3) @(posedge pclk[3]);
                peer_reset[3] = 0;
            end
        join
        wait_links_up(8'hFF);

        // the peer resets while the port has batches queued, then stalls its
        // FIFO: the port must spend only the new grant
        src_mode = 3;
        hot_owner = lane_owner(4);
        wait_xclk(200);
        pulse_peer_reset(4, 40);
        while (peer_state[4] != LINK_UP)
            @(posedge pclk[4]);
        peer_drain[4] = 1;
        wait_xclk(600);
        peer_drain[4] = 0;
        src_mode = 1;
        wait_xclk(300);

        stop_traffic();
        ret_mode = 0;
        for (int lane = 0; lane < PORTS; lane++)
            peer_drain[lane] = 0;
        drain(20000.0);
        check_counters(1, 0);
    endtask

    // ------------------------------------------------------------------------
    // rxfull: return streams held, receive FIFOs full, a peer resets
    // ------------------------------------------------------------------------
    task automatic run_rxfull();
        int  words_before;
        real start;
        start_unit(1, 16);
        set_enable(1);
        ret_mode = 2;
        src_mode = 1;
        src_valid_pct = 50;
        peers_traffic(1, 0, 0);
        enable_sources = 1;

        // the peer of lane 2 resets inside its fourth batch
        while (peer_batches_sent[2] < 3 || !peer_sending[2])
            @(posedge pclk[2]);
        repeat (3) @(posedge pclk[2]);
        pulse_peer_reset(2, 40);
        start = $realtime;
        while (peer_state[2] != LINK_UP && $realtime - start < 2_000_000.0)
            @(posedge pclk[2]);
        if (peer_state[2] != LINK_UP)
            fail("lane 2 did not come UP again while its receive side was stalled");
        wait_xclk(1500);

        // with ret_ready low the links must stall on credits
        words_before = 0;
        for (int lane = 0; lane < PORTS; lane++)
            words_before += peer_batches_sent[lane];
        wait_xclk(400);
        for (int lane = 0; lane < PORTS; lane++)
            words_before -= peer_batches_sent[lane];
        if (words_before != 0)
            fail($sformatf("peers sent %0d batches while every return stream was held", -words_before));

        // the peer of lane 3 spends its last credits, then sends a batch with
        // none, which the full receive FIFO must discard and count word by word
        begin
            logic [31:0] discards_before;
            logic [31:0] discards_after;
            int          tries;
            int          words;
            peer_gen_mode[3] = 0;
            peer_fill[3] = 1;
            wait_xclk(300);
            tries = 0;
            while (peer_credits[3] != 0 && tries < 6) begin
                // a single credit fits no batch, so the decoder takes a few words
                ret_mode = 0;
                wait_xclk(12);
                ret_mode = 2;
                wait_xclk(700);
                tries++;
            end
            if (peer_credits[3] != 0)
                fail($sformatf("lane 3 still holds %0d credits with every return stream held", peer_credits[3]));
            apb_read(REG_PORT_BASE + 12'(16 * 3 + 12), discards_before);
            words = peer_overrun_words[3];
            peer_overrun[3] = 5;
            while (peer_overrun[3] != 0 || peer_sending[3])
                @(posedge pclk[3]);
            words = peer_overrun_words[3] - words;
            wait_xclk(100);
            apb_read(REG_PORT_BASE + 12'(16 * 3 + 12), discards_after);
            $display("lane 3: %0d words sent with no credit after %0d tries, RX_DISCARDS rose by %0d",
                     words, tries, discards_after - discards_before);
            if (discards_after - discards_before != 32'(words))
                fail($sformatf("port 3: RX_DISCARDS rose by %0d for %0d words sent into a full receive FIFO",
                     discards_after - discards_before, words));
            peer_fill[3] = 0;
            peer_gen_mode[3] = 1;
        end

        // another peer reset while everything is full
        pulse_peer_reset(5, 40);
        while (peer_state[5] != LINK_UP && $realtime - start < 6_000_000.0)
            @(posedge pclk[5]);
        if (peer_state[5] != LINK_UP)
            fail("lane 5 did not come UP again while the receive FIFO was full");

        ret_mode = 0;
        wait_xclk(800);
        stop_traffic();
        drain(20000.0);
        check_counters(1, 0);
    endtask

    // ------------------------------------------------------------------------
    // malformed: bad headers, bad payloads, gaps, unknown types
    // ------------------------------------------------------------------------
    function automatic void push_unit(int lane, word_q_t words, int gap_after);
        foreach (words[i]) begin
            peer_queue[lane].push_back({(i == 0), 1'b0, words[i]});
            if (i == gap_after)
                break;
        end
        peer_queue[lane].push_back({1'b0, 1'b1, 32'd0});
    endfunction

    function automatic void push_good(int lane, int count);
        int_q_t  ids;
        word_q_t words;
        for (int i = 0; i < count; i++)
            ids.push_back(fresh_id());
        words = encode_batch(ids);
        push_unit(lane, words, -1);
    endfunction

    function automatic word_q_t raw_batch(int count, int payload_count, logic [7:0] bytes [$]);
        word_q_t words;
        words.push_back({TYPE_BATCH, 5'(count), 5'(payload_count), 18'd0});
        for (int w = 0; w * 4 < bytes.size(); w++) begin
            logic [31:0] word;
            word = 32'd0;
            for (int b = 0; b < 4; b++)
                if (4 * w + b < bytes.size())
                    word[8*b +: 8] = bytes[4 * w + b];
            words.push_back(word);
        end
        return words;
    endfunction

    task automatic run_malformed();
        word_q_t words;
        int      base;
        fresh_next = 19'h40000;
        start_unit(0, 24);
        set_enable(1);
        src_mode = 0;
        ret_mode = 0;
        coding_vectors(plusarg_int("vectors", 96));
        model_malformed();

        // bad headers: unknown types, counts out of range
        push_unit(0, '{32'h0000_0000, 32'h1234_5678, 32'h3000_0000}, -1);
        push_good(0, 5);
        push_unit(0, '{32'h7000_0000, 32'h4000_0000}, -1);
        push_good(0, 16);
        push_unit(0, '{32'hF000_0000, 32'h1111_1111, 32'h2222_2222}, -1);
        push_good(0, 3);
        push_unit(1, '{{TYPE_BATCH, 5'd0, 5'd2, 18'd0}, 32'h0000_0001, 32'h0000_0002}, -1);
        push_good(1, 7);
        push_unit(1, '{{TYPE_BATCH, 5'd17, 5'd2, 18'd0}, 32'h0000_0001, 32'h0000_0002}, -1);
        push_good(1, 16);
        push_unit(1, '{{TYPE_BATCH, 5'd2, 5'd0, 18'd0}, 32'h0000_0501}, -1);
        push_good(1, 1);
        push_unit(1, '{{TYPE_BATCH, 5'd2, 5'd14, 18'd0}, 32'h0000_0501}, -1);
        push_good(1, 2);

        // bad payloads (specification, section 5.5)
        base = fresh_id();
        fresh_next += 64;
        // class 3 ahead of a valid class
        push_unit(2, raw_batch(2, 1, '{8'b00_11_00_00, 8'(base), 8'd3, 8'd0}), -1);
        push_good(2, 4);
        // class 3 in a group that is not the last
        push_unit(2, raw_batch(6, 3, '{8'b11_00_00_00, 8'(base), 8'd1, 8'd1, 8'b00_00_00_00, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0}), -1);
        push_good(2, 9);
        // a fault in the first word of the longest payload
        begin
            logic [7:0] bytes [$];
            bytes.push_back(8'b00_11_00_00);
            for (int i = 1; i < 52; i++)
                bytes.push_back(8'(i));
            push_unit(2, raw_batch(16, 13, bytes), -1);
        end
        push_good(2, 6);
        // a group past the payload count
        push_unit(3, raw_batch(4, 1, '{8'b01_01_01_01, 8'(base), 8'd0, 8'd1}), -1);
        push_good(3, 6);
        // an ID above 2^19 - 1
        push_unit(3, raw_batch(2, 2, '{8'b11_11_00_10, 8'hFF, 8'hFF, 8'h07, 8'd5}), -1);
        push_good(3, 11);
        // a zero delta after the first
        push_unit(4, raw_batch(3, 2, '{8'b11_00_00_00, 8'(base + 40), 8'd1, 8'd0}), -1);
        push_good(4, 8);
        // more IDs coded than the header counts
        push_unit(4, raw_batch(3, 2, '{8'b00_00_00_00, 8'(base + 50), 8'd1, 8'd1, 8'd1}), -1);
        push_good(4, 13);
        // fewer IDs coded than the header counts
        push_unit(5, raw_batch(6, 2, '{8'b00_00_00_00, 8'(base + 20), 8'd1, 8'd1, 8'd1}), -1);
        push_good(5, 2);

        // a gap inside a batch: a good batch cut after its second payload word
        begin
            int_q_t ids;
            for (int i = 0; i < 16; i++)
                ids.push_back(fresh_id() + 300 * i);
            fresh_next += 16 * 300;
            words = encode_batch(ids);
            push_unit(6, words, 2);
            push_good(6, 10);
            push_unit(6, words, 7);
            push_good(6, 4);
        end

        // non-zero padding is ignored
        begin
            int_q_t ids;
            ids.push_back(fresh_id());
            ids.push_back(fresh_id());
            words = encode_batch(ids);
            words[words.size() - 1][31:24] = 8'hA5;
            push_unit(7, words, -1);
            push_good(7, 3);
        end

        // control words: a zero CREDIT is ignored, a CREDIT above 64 saturates
        push_unit(7, '{32'h2000_0000}, -1);
        push_unit(7, '{32'h4000_0000}, -1);
        push_unit(7, '{32'h2000_0005}, -1);
        expected_rx_errors[7]++;
        push_good(7, 12);

        drain(20000.0);
        wait_xclk(200);
        check_counters(1, 1);
        begin
            logic [31:0] data;
            apb_read(REG_IRQ_STATUS, data);
            if (!data[2])
                fail($sformatf("IRQ_STATUS %08h: RX_ERROR not set after receive errors", data));
            if (!apb_irq)
                fail("apb_irq low with RX_ERROR set and enabled");
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference model cases
    // ------------------------------------------------------------------------
    logic [31:0] case_memory [0:8191];

    task automatic load_case_file(string name);
        for (int i = 0; i < 8192; i++)
            case_memory[i] = 32'd0;
        $readmemh(name, case_memory);
    endtask

    // Coding vectors: the bench's encoder must agree with every record, and
    // records of up to six IDs (one bin row, one batch) go through the unit.
    task automatic coding_vectors(int limit);
        int records;
        int sent;
        load_case_file("tests/cases/batches.hex");
        records = 0;
        sent = 0;
        for (int r = 0; r < 8192 / 32 && case_memory[32 * r][31:24] == 8'hBA; r++) begin
            int_q_t  ids;
            word_q_t words;
            int      inputs;
            int      wire_words;
            inputs     = int'(case_memory[32 * r][23:16]);
            wire_words = int'(case_memory[32 * r][7:0]);
            for (int i = 0; i < inputs; i++)
                ids.push_back(int'(case_memory[32 * r + 1 + i][18:0]));
            words = encode_batch(ids);
            records++;
            if (words.size() != wire_words)
                fail($sformatf("coding vector %0d: bench codes %0d words, model %0d", r, words.size(), wire_words));
            else
                foreach (words[i])
                    if (words[i] != case_memory[32 * r + 17 + i])
                        fail($sformatf("coding vector %0d: word %0d %08h, model %08h", r, i, words[i], case_memory[32 * r + 17 + i]));

            if (inputs <= 6 && sent < limit) begin
                int lane;
                lane = sent % PORTS;
                foreach (words[i])
                    peer_expect[lane].push_back({(i == 0), words[i]});
                for (int i = 0; i < inputs; i += 2)
                    push_beat(lane, {4'(lane_owner(lane)), 19'(ids[i])},
                              {4'(lane_owner(lane)), 19'(i + 1 < inputs ? ids[i + 1] : 0)},
                              (i + 1 < inputs) ? 2'b11 : 2'b01);
                sent++;
                if (sent % PORTS == 0) begin
                    int guard;
                    guard = 0;
                    do begin
                        wait_xclk(16);
                        guard++;
                    end while (guard < 200 && (peer_expect[0].size() + peer_expect[1].size() + peer_expect[2].size()
                               + peer_expect[3].size() + peer_expect[4].size() + peer_expect[5].size()
                               + peer_expect[6].size() + peer_expect[7].size()) != 0);
                end
            end
        end
        if (records < 100)
            fail($sformatf("only %0d coding vectors read from tests/cases/batches.hex", records));
        $display("%0d coding vectors checked, %0d sent through the unit", records, sent);
    endtask

    // Malformed batches: the bench's decoder must agree with the model on the
    // IDs emitted, errors and discards, and the unit must too.
    task automatic model_malformed();
        int records;
        load_case_file("tests/cases/malformed.hex");
        records = 0;
        for (int r = 0; r < 8192 / 32 && case_memory[32 * r][31:24] == 8'hBD; r++) begin
            word_q_t     words;
            word_q_t     payload;
            int_q_t      ids;
            int_q_t      last_word;
            int_q_t      fault_ids;
            int          group_fault;
            bit          cut;
            int          wire_words;
            int          emitted;
            int          lane;
            logic [31:0] header;
            wire_words = int'(case_memory[32 * r][23:16]);
            emitted    = int'(case_memory[32 * r][15:8]);
            lane       = r % PORTS;
            for (int i = 0; i < wire_words; i++)
                words.push_back(case_memory[32 * r + 1 + i]);
            header = words[0];
            if (header[31:28] == TYPE_BATCH && header[27:23] != 0 && header[27:23] <= 16
                && header[22:18] != 0 && header[22:18] <= PAYLOAD_MAX) begin
                payload = words[1:$];
                void'(decode_batch(header, payload, ids, last_word, fault_ids, group_fault, cut));
                if (ids.size() != emitted)
                    fail($sformatf("malformed case %0d: bench decodes %0d IDs before the fault, model %0d",
                         r, ids.size(), emitted));
                else
                    foreach (ids[i])
                        if (ids[i] != int'(case_memory[32 * r + 15 + i]))
                            fail($sformatf("malformed case %0d: ID %0d is %05h, model %05h", r, i, ids[i], case_memory[32 * r + 15 + i]));
                if ((group_fault >= 0 || cut) != case_memory[32 * r][4])
                    fail($sformatf("malformed case %0d: bench and model disagree on the receive error", r));
            end
            push_unit(lane, words, -1);
            push_good(lane, 1 + r % 16);
            records++;
        end
        if (records < 10)
            fail($sformatf("only %0d malformed cases read from tests/cases/malformed.hex", records));
        $display("%0d malformed cases queued", records);
    endtask

    // Bitmap sequences of the model, each after a CLEAR, sent in order from
    // one source so that repeated IDs meet the bank in that order
    task automatic clear_bitmap();
        logic [31:0] data;
        int          polls;
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[2] && polls < 200);
        if (data[2])
            fail("CTRL.CLEAR still reads 1");
        visit_new_epoch();
    endtask

    task automatic visited_sequences();
        bit sequence_seen [int];
        int events;
        int pending;
        logic [22:0] held;
        load_case_file("tests/cases/visited.hex");
        events = 0;
        pending = 0;
        for (int i = 0; i < 8192 && case_memory[i] != 32'd0; i++) begin
            logic [31:0] entry;
            entry = case_memory[i];
            if (entry == 32'hC000_0000) begin
                if (pending)
                    push_beat(0, held, 23'd0, 2'b01);
                pending = 0;
                drain(20000.0);
                clear_bitmap();
                sequence_seen.delete();
            end else if (entry[31:28] == 4'hA) begin
                int  id;
                bit  expect_new;
                id = int'(entry[18:0]);
                expect_new = !sequence_seen.exists(id);
                sequence_seen[id] = 1;
                // the model's bitmap and the bench's must agree before the unit is judged
                if (expect_new != entry[20])
                    fail($sformatf("visited case %0d: model expects returned %0d for %05h, bench %0d", i, entry[20], id, expect_new));
                if (pending) begin
                    push_beat(0, held, local_id23(id), 2'b11);
                    pending = 0;
                end else begin
                    held = local_id23(id);
                    pending = 1;
                end
                events++;
            end
        end
        if (pending)
            push_beat(0, held, 23'd0, 2'b01);
        drain(20000.0);
        if (events < 100)
            fail($sformatf("only %0d bitmap events read from tests/cases/visited.hex", events));
        $display("%0d bitmap events of the model sent", events);
    endtask

    // ------------------------------------------------------------------------
    // flush_clear: FLUSH during a batch, CLEAR during traffic
    // ------------------------------------------------------------------------
    task automatic run_flush_clear();
        logic [31:0] data;
        int          polls;
        int          before_clear [$];
        start_unit(5, 16'hFFFF);
        set_enable(1);
        src_mode = 0;
        ret_mode = 0;

        // partial batches wait for the timeout
        for (int s = 0; s < 8; s++)
            push_beat(s, remote_id23(s), remote_id23((s + 3) % 8), 2'b11);
        wait_xclk(600);
        for (int lane = 0; lane < PORTS; lane++)
            if (peer_batches_received[lane] != 0)
                fail($sformatf("port %0d sent a partial batch before its timeout", lane));

        // FLUSH while batches are on the lanes
        src_mode = 1;
        src_valid_pct = 100;
        enable_sources = 1;
        wait_xclk(300);
        enable_sources = 0;
        wait_sources_empty(2000.0);
        set_enable(0);
        wait_xclk(50);
        apb_write(REG_CTRL, CTRL_FLUSH);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[1] && polls < 200);
        if (data[1])
            fail("CTRL.FLUSH still reads 1");
        apb_read(REG_IRQ_STATUS, data);
        if (!data[0])
            fail($sformatf("IRQ_STATUS %08h: FLUSH_DONE not set", data));
        repeat (10) @(posedge aclk);
        if (!apb_irq)
            fail("apb_irq low with FLUSH_DONE set and enabled");
        apb_write(REG_IRQ_STATUS, 32'h1);
        repeat (9) @(posedge aclk);
        if (apb_irq)
            fail("apb_irq still high after FLUSH_DONE was cleared");
        wait_xclk(300);
        if (send_open() != 0)
            fail($sformatf("%0d IDs not at their peers after the flush ended", send_open()));

        // a lone ID leaves after the batch timeout, in the bin and in the port
        begin
            real sent_at;
            real waited;
            int  received_before;
            apb_write(REG_BATCH_TIMEOUT, 100);
            set_enable(1);
            received_before = peer_batches_received[2];
            push_beat(0, remote_id23(2), 23'd0, 2'b01);
            wait_sources_empty(1000.0);
            sent_at = $realtime;
            while (peer_batches_received[2] == received_before && $realtime - sent_at < 2_000_000.0)
                @(posedge pclk[2]);
            waited = ($realtime - sent_at) / xclk_period_ps;
            $display("a lone ID reached its peer %0.0f xclk cycles after it was taken, BATCH_TIMEOUT 100", waited);
            if (waited < 100.0 || waited > 2 * 100.0 + 120.0)
                fail($sformatf("a lone ID took %0.0f xclk cycles with BATCH_TIMEOUT 100", waited));
            apb_read(REG_STATUS, data);
            if (!data[0])
                fail($sformatf("STATUS %08h: IDLE low with no ID in the unit", data));
        end

        // A flush of an empty unit waits only its 31 cycles, since the send
        // side has long been idle.
        apb_write(REG_IRQ_STATUS, 32'hF);
        apb_write(REG_CTRL, CTRL_FLUSH);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[1] && polls < 4);
        if (data[1])
            fail("CTRL.FLUSH still reads 1 after four reads, in a flush of an empty unit");
        apb_read(REG_IRQ_STATUS, data);
        if (data[0] !== 1'b1)
            fail($sformatf("IRQ_STATUS %08h: FLUSH_DONE not set by a flush of an empty unit", data));
        apb_write(REG_IRQ_STATUS, 32'h1);

        // CLEAR during traffic: nothing is lost
        apb_write(REG_BATCH_TIMEOUT, 16);
        set_enable(1);
        src_mode = 1;
        src_valid_pct = 60;
        ret_mode = 1;
        peers_traffic(1, 4, 9);
        enable_sources = 1;
        wait_xclk(500);
        foreach (visit_state[id])
            if (visit_state[id] == STATE_DONE && before_clear.size() < 48)
                before_clear.push_back(id);
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
        polls = 0;
        do begin
            apb_read(REG_CTRL, data);
            polls++;
        end while (data[2] && polls < 200);
        if (data[2])
            fail("CTRL.CLEAR still reads 1");
        apb_read(REG_IRQ_STATUS, data);
        if (!data[1])
            fail($sformatf("IRQ_STATUS %08h: CLEAR_DONE not set", data));
        wait_xclk(300);
        stop_traffic();
        ret_mode = 0;
        drain(20000.0);

        // IDs returned before the clear come back once more
        visit_new_epoch();
        src_mode = 0;
        for (int i = 0; i + 1 < before_clear.size(); i += 2)
            push_beat(i % 8, local_id23(before_clear[i]), local_id23(before_clear[i + 1]), 2'b11);
        drain(20000.0);
        if (before_clear.size() < 16)
            fail("too few IDs returned before the clear");
        check_counters(0, 1);
        src_mode = 0;
        visited_sequences();
        check_counters(0, 1);
    endtask

    // Owner decoding: the bench's mapping against the model's table, then
    // one ID for every owner through the unit at the given chip numbers
    task automatic owner_cases(int chips [$]);
        int cases;
        load_case_file("tests/cases/owners.hex");
        cases = 0;
        for (int i = 0; i < 144; i++) begin
            int chip;
            int owner;
            int kind;
            int port;
            chip  = int'(case_memory[i][15:12]);
            owner = int'(case_memory[i][11:8]);
            kind  = (owner == chip) ? 0 : (owner > 8) ? 2 : 1;
            port  = (kind != 1) ? 0 : (owner < chip) ? owner : owner - 1;
            if (case_memory[i][7:4] != 4'(kind) || case_memory[i][3:0] != 4'(port))
                fail($sformatf("owner case %0d: model %03h, bench kind %0d port %0d", i, case_memory[i][11:0], kind, port));
            cases++;
        end
        foreach (chips[c]) begin
            set_enable(0);
            apb_write(REG_CHIP_ID, 32'(chips[c]));
            set_enable(1);
            for (int owner = 0; owner < 16; owner += 2)
                push_beat(owner / 2, {4'(owner), 19'(fresh_id())}, {4'(owner + 1), 19'(fresh_id())}, 2'b11);
            drain(5000.0);
        end
        $display("%0d owner cases checked", cases);
    endtask

    // ------------------------------------------------------------------------
    // apb: register map, refused writes, interrupts
    // ------------------------------------------------------------------------
    task automatic run_apb();
        logic [31:0] data;
        logic [31:0] port_counts [4];
        logic [11:0] unmapped [8] = '{12'h020, 12'h0FC, 12'h114, 12'h1FC, 12'h280, 12'h300, 12'h800, 12'hFFC};
        start_unit(0, 256);

        // reset values
        apb_expect(REG_ID, ID_VALUE, "ID");
        apb_expect(REG_CTRL, 0, "CTRL");
        apb_read(REG_STATUS, data);
        if (data[2:0] != 3'b001 || data[15:8] != 8'hFF || data[31:16] != 0 || data[7:3] != 0)
            fail($sformatf("STATUS reads %08h when idle with every link UP", data));
        apb_expect(REG_BATCH_TIMEOUT, 256, "BATCH_TIMEOUT");
        apb_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
        for (int r = 0; r < 5; r++)
            apb_expect(REG_IDS_BINNED + 12'(4 * r), 0, "counter");
        for (int r = 0; r < 4; r++) begin
            apb_expect(REG_PORT_BASE + 12'(4 * r), 0, "port 0 counter");
            apb_expect(REG_PORT_BASE + 12'(16 * 7 + 4 * r), 0, "port 7 counter");
        end

        // read-write registers keep only their fields
        apb_write(REG_SLICE_BASE, 32'hFFFF_FFFF);
        apb_expect(REG_SLICE_BASE, 32'h1FFF, "SLICE_BASE");
        slice_base = 13'h1FFF;
        apb_write(REG_BATCH_TIMEOUT, 32'hABCD_1234);
        apb_expect(REG_BATCH_TIMEOUT, 32'h1234, "BATCH_TIMEOUT");
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
        apb_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
        apb_write(REG_CHIP_ID, 32'h0000_0008);
        apb_expect(REG_CHIP_ID, 32'h8, "CHIP_ID");
        apb_write(REG_CHIP_ID, 32'h3);
        apb_expect(REG_CHIP_ID, 32'h3, "CHIP_ID");

        // refused: CHIP_ID above 8, read-only registers, unmapped and unaligned
        for (int value = 9; value < 16; value++) begin
            apb_write(REG_CHIP_ID, 32'(value), 1);
            apb_expect(REG_CHIP_ID, 32'h3, "CHIP_ID after a refused write");
        end
        apb_write(REG_ID, 32'h0, 1);
        apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
        apb_write(REG_IDS_NEW, 32'h5, 1);
        apb_write(REG_PORT_BASE + 12'h7C, 32'h5, 1);
        apb_expect(REG_ID, ID_VALUE, "ID after a refused write");
        foreach (unmapped[i]) begin
            apb_read(unmapped[i], data, 1);
            apb_write(unmapped[i], 32'h1, 1);
        end
        apb_read(REG_CTRL + 1, data, 1);
        apb_read(REG_CHIP_ID + 2, data, 1);
        apb_write(REG_CHIP_ID + 3, 32'h5, 1);
        apb_expect(REG_CHIP_ID, 32'h3, "CHIP_ID after an unaligned write");

        // writes while enabled
        set_enable(1);
        apb_write(REG_CHIP_ID, 32'h2, 1);
        apb_expect(REG_CHIP_ID, 32'h3, "CHIP_ID after a write while enabled");
        apb_write(REG_SLICE_BASE, 32'h0123, 1);
        apb_expect(REG_SLICE_BASE, 32'h1FFF, "SLICE_BASE after a write while enabled");
        apb_write(REG_BATCH_TIMEOUT, 32'd8);
        apb_expect(REG_BATCH_TIMEOUT, 32'd8, "BATCH_TIMEOUT written while enabled");
        apb_write(REG_IRQ_ENABLE, 32'hF);

        // a little traffic, then the counters and the interrupt on a port reset
        for (int s = 0; s < 8; s++)
            push_beat(s, local_id23(fresh_id()), remote_id23(s), 2'b11);
        push_beat(0, {4'd12, 19'd5}, {4'd15, 19'd7}, 2'b11);
        push_beat(1, {4'd9, 19'd5}, local_id23(fresh_id()), 2'b01);
        drain(5000.0);
        owner_cases('{0, 8});
        wait_xclk(100);
        check_counters(1, 1);

        apb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS before a port reset");
        if (apb_irq)
            fail("apb_irq high with IRQ_STATUS clear");
        for (int r = 0; r < 4; r++)
            apb_read(REG_PORT_BASE + 12'(16 * 6 + 4 * r), port_counts[r]);
        pulse_port_reset(6, PRST_MIN_PS);
        repeat (20) @(posedge aclk);
        apb_read(REG_STATUS, data);
        if (data[14])
            fail($sformatf("STATUS %08h: LINK_UP[6] still high after prst6_n", data));
        apb_read(REG_IRQ_STATUS, data);
        if (data != 32'h8)
            fail($sformatf("IRQ_STATUS %08h after prst6_n, expected LINK_DOWN alone", data));
        if (!apb_irq)
            fail("apb_irq low with LINK_DOWN set and enabled");
        apb_write(REG_IRQ_ENABLE, 32'h7);
        repeat (9) @(posedge aclk);
        if (apb_irq)
            fail("apb_irq high with LINK_DOWN masked");
        apb_write(REG_IRQ_STATUS, 32'h7);
        apb_expect(REG_IRQ_STATUS, 32'h8, "IRQ_STATUS after writing 1 to other bits");
        apb_write(REG_IRQ_STATUS, 32'h8);
        apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing LINK_DOWN");

        // a port reset alone counts nothing, and only xrst_n clears the counters
        for (int r = 0; r < 4; r++)
            apb_expect(REG_PORT_BASE + 12'(16 * 6 + 4 * r), port_counts[r], "port 6 counter across prst6_n");
        wait_links_up(8'hFF);

        // CLEAR sets CLEAR_DONE
        set_enable(0);
        apb_write(REG_CTRL, CTRL_CLEAR);
        repeat (60) @(posedge aclk);
        apb_expect(REG_CTRL, 0, "CTRL after the clear");
        apb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a clear");
        apb_read(REG_STATUS, data);
        if (data[2:0] != 3'b001)
            fail($sformatf("STATUS %08h after the clear", data));
    endtask

    // ------------------------------------------------------------------------
    // Shared by the reset and idle runs below
    // ------------------------------------------------------------------------
    // A fresh local ID of the given bank
    function automatic int fresh_bank_id(int bank);
        int id;
        fresh_next = (fresh_next + 15) & ~longint'(15);
        id = int'(fresh_next % 524288) + bank;
        fresh_next += 16;
        return id;
    endfunction

    // Local IDs queued on one source, two to a beat
    function automatic void push_local(int source, int_q_t ids);
        for (int i = 0; i < ids.size(); i += 2)
            push_beat(source, local_id23(ids[i]), local_id23((i + 1 < ids.size()) ? ids[i + 1] : 0),
                      (i + 1 < ids.size()) ? 2'b11 : 2'b01);
    endfunction

    function automatic void ports_may_lose();
        for (int lane = 0; lane < PORTS; lane++) begin
            port_cut_ok[lane] = 1;
            port_lossy[lane]  = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // frst_pulses: frst_n alone, many times, under full source traffic
    // ------------------------------------------------------------------------
    // Every ID that a peer receives or a stream returns must have been taken
    // from a source. Each pulse starts 0 to 40 ns after the last one ended,
    // so that some meet the source FIFOs full and some while they refill.
    // Once the sources are closed, every presented beat is withdrawn and
    // replaced, since a beat that was never taken may be.
    task automatic withdraw_source_heads();
        repeat (6) @(posedge fclk);
        #(INPUT_DELAY_PS);
        for (int s = 0; s < 8; s++)
            if (src_queue[s].size() > 0)
                src_queue[s][0] = make_beat(s);
    endtask

    task automatic run_frst_pulses();
        int pulses;
        pulses = plusarg_int("pulses", 300);
        start_unit(int'(random_number() % 9), 2);
        set_enable(1);
        src_mode       = 1;
        src_valid_pct  = 100;
        ret_mode       = 0;
        enable_sources = 1;
        wait_xclk(200);

        for (int pulse = 0; pulse < pulses; pulse++) begin
            #(real'(random_number() % 40_000_000) / 1000.0);
            src_lossy    = 1;
            counts_exact = 0;
            frst_n = 1'b0;
            fork
                withdraw_source_heads();
                #(FRST_MIN_PS);
            join
            visit_loss();
            send_loss();
            frst_n = 1'b1;
            src_lossy = 0;
        end
        $display("%0d frst_n pulses of %0.1f ns under full source traffic", pulses, FRST_MIN_PS / 1000.0);

        wait_xclk(200);
        stop_traffic();
        drain(20000.0);
        check_counters(0, 0);
    endtask

    // ------------------------------------------------------------------------
    // xrst_duplicate: xrst_n alone just after a repeated ID was returned
    // ------------------------------------------------------------------------
    // Each round gives every stream one repeated ID, whose two copies are a
    // few cycles apart behind 0 to 23 other IDs of the same bank. xrst_n
    // falls 0 to 30 ns after the first copy of one stream is returned, which
    // meets the other streams at every stage of their IDs. The fabric takes
    // one beat in four until then and every beat after, so that the return
    // FIFOs hold IDs and are read as the reset arrives. A vertex is returned
    // at most once, so no second copy may come back, and beats shown while
    // xrst_n is low count too.
    int duplicate_copy [8];

    task automatic duplicate_round(int trigger);
        bit pushed [8];
        int gap    [8];
        bit done;
        int guard;
        for (int k = 0; k < 8; k++) begin
            int     bank;
            int_q_t ids;
            bank = 2 * k + int'(random_number() % 2);
            repeat (random_number() % 24)
                ids.push_back(fresh_bank_id(bank));
            duplicate_copy[k] = fresh_bank_id(bank);
            ids.push_back(duplicate_copy[k]);
            push_local(k, ids);
            pushed[k] = 0;
            gap[k] = 1 + int'(random_number() % 6);
        end

        // second copies once the first has been taken, until the first
        // copies of the trigger stream, or of every stream, are back
        guard = 0;
        do begin
            @(posedge fclk);
            done = 1;
            for (int k = 0; k < 8; k++) begin
                if (!pushed[k] && src_queue[k].size() == 0) begin
                    gap[k]--;
                    if (gap[k] == 0) begin
                        push_beat(k, local_id23(duplicate_copy[k]), 23'd0, 2'b01);
                        pushed[k] = 1;
                    end
                end
                if ((trigger < 0 || trigger == k) && (!pushed[k] || !visit_state.exists(duplicate_copy[k])
                    || visit_state[duplicate_copy[k]] != STATE_DONE))
                    done = 0;
            end
            guard++;
        end while (!done && guard < 5000);
        if (!done)
            fail("xrst_duplicate: a first copy was not returned");
    endtask

    task automatic run_xrst_duplicate();
        int rounds;
        rounds = plusarg_int("rounds", 20);
        start_unit(0, 16);
        apb_write(REG_SLICE_BASE, 0);
        slice_base_old = 13'd0;
        xrst_returns_judged = 1;
        src_mode = 0;
        set_enable(1);

        for (int round = 0; round < rounds; round++) begin
            ret_mode = 4;
            duplicate_round(int'(random_number() % 8));
            #(real'(random_number() % 30_000_000) / 1000.0);
            ports_may_lose();
            ret_mode = 0;
            xrst_n = 1'b0;
            #(XRST_MIN_PS);
            for (int s = 0; s < 8; s++)
                src_queue[s].delete();
            visit_new_epoch();
            send_loss();
            restart_counts();
            xrst_n = 1'b1;
            set_enable(1);
        end
        $display("%0d repeated IDs, %0d resets of xrst_n", 8 * rounds, rounds);

        // a last round with no reset, which the counters must match
        duplicate_round(-1);
        drain(20000.0);
        wait_xclk(100);
        check_counters(1, 0);
    endtask

    // ------------------------------------------------------------------------
    // xrst_held_beat: a beat held with ret_ready low through xrst_n
    // ------------------------------------------------------------------------
    // Every stream shows a beat that the fabric holds. xrst_n loses every
    // other ID in the unit and resets SLICE_BASE, but the held beats keep
    // their whole value and are taken some cycles after the release.
    task automatic run_xrst_held_beat();
        int rounds;
        rounds = plusarg_int("rounds", 4);
        start_unit(2, 16);
        xrst_returns_judged = 1;
        src_mode = 0;
        ret_mode = 3;

        for (int round = 0; round < rounds; round++) begin
            logic [12:0] base;
            logic [15:0] held_keep;
            int          returned_before;
            int          guard;
            int          wait_cycles;

            // non-zero base, every stream stalled
            base = 13'(1 + random_number() % 8191);
            apb_write(REG_SLICE_BASE, 32'(base));
            slice_base_old = base;
            ret_stalled = 8'hFF;
            set_enable(1);
            for (int k = 0; k < 8; k++) begin
                int_q_t ids;
                repeat (1 + random_number() % 4)
                    ids.push_back(fresh_bank_id(2 * k + int'(random_number() % 2)));
                push_local(k, ids);
            end
            guard = 0;
            while (ret_valid != 8'hFF && guard < 4000) begin
                @(posedge fclk);
                guard++;
            end
            if (ret_valid != 8'hFF)
                fail($sformatf("xrst_held_beat: ret_valid %02h, not a beat on every stream", ret_valid));
            repeat (random_number() % 20) @(posedge fclk);
            #(INPUT_DELAY_PS);
            held_keep = ret_keep;
            returned_before = visit_returned;

            // xrst_n at its minimum length, ret_ready raised some cycles after it
            ports_may_lose();
            xrst_n = 1'b0;
            #(XRST_MIN_PS);
            visit_loss();
            send_loss();
            xrst_n = 1'b1;
            wait_cycles = 1 + int'(random_number() % 40);
            repeat (wait_cycles) @(posedge fclk);
            ret_stalled = 8'h00;
            repeat (4) @(posedge fclk);
            if (visit_returned - returned_before != $countones(held_keep))
                fail($sformatf("xrst_held_beat: %0d IDs taken from beats of keep %04h held through xrst_n",
                     visit_returned - returned_before, held_keep));
            note($sformatf("xrst_held_beat: SLICE_BASE %04h, keep %04h, ret_ready raised %0d fclk cycles after the release",
                 base, held_keep, wait_cycles));

            // the IDs behind the beats were lost, so nothing more may come
            visit_new_epoch();
            restart_counts();
            wait_clear_done();
            apb_write(REG_CHIP_ID, 2);
            wait_xclk(100);
        end
    endtask

    // ------------------------------------------------------------------------
    // idle_held_beat: STATUS.IDLE while IDs wait behind a held beat
    // ------------------------------------------------------------------------
    // The beat on the pins counts as returned, and the IDs behind it as held,
    // so IDLE stays low while more IDs were given than the beat shows.
    task automatic run_idle_held_beat();
        logic [31:0] status;
        start_unit(6, 16);
        set_enable(1);
        src_mode = 0;
        ret_mode = 3;
        apb_read(REG_STATUS, status);
        if (!status[0])
            fail($sformatf("STATUS %08h: IDLE low before any ID was given", status));

        for (int round = 0; round < 8; round++) begin
            int     stream;
            int     count;
            int     even;
            int     odd;
            int     shown;
            int     guard;
            int_q_t ids;

            // three to six IDs, each bank of the stream at least one
            stream = round;
            count  = 3 + round % 4;
            even   = 1 + int'(random_number() % (count - 1));
            odd    = count - even;
            for (int i = 0; i < count; i++)
                if (even > 0 && (i % 2 == 0 || odd == 0)) begin
                    ids.push_back(fresh_bank_id(2 * stream));
                    even--;
                end else begin
                    ids.push_back(fresh_bank_id(2 * stream + 1));
                    odd--;
                end
            ret_stalled = 8'(1 << stream);
            repeat (2) @(posedge fclk);
            push_local(stream, ids);

            guard = 0;
            while (!ret_valid[stream] && guard < 4000) begin
                @(posedge fclk);
                guard++;
            end
            wait_xclk(300);
            apb_read(REG_STATUS, status);
            shown = ret_valid[stream] ? $countones(ret_keep[2*stream +: 2]) : 0;
            if (!ret_valid[stream])
                fail($sformatf("idle_held_beat: no beat held on stream %0d", stream));
            else if (status[0] && count > shown)
                fail($sformatf("STATUS %08h: IDLE high with %0d IDs of stream %0d inside, %0d of them shown on the held beat",
                     status, count, stream, shown));

            // everything taken: IDLE again
            ret_stalled = 8'h00;
            guard = 0;
            while (visit_must_open != 0 && guard < 4000) begin
                @(posedge fclk);
                guard++;
            end
            wait_xclk(100);
            apb_read(REG_STATUS, status);
            if (visit_must_open != 0 || !status[0])
                fail($sformatf("STATUS %08h: IDLE low after the IDs of stream %0d were taken (%0d not returned)",
                     status, stream, visit_must_open));
        end

        drain(5000.0);
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // enable_timeout: partial batches leave on the timeout with ENABLE low
    // ------------------------------------------------------------------------
    // ENABLE stops only the sources, so the bins and ports still send their
    // partial rows and batches when BATCH_TIMEOUT runs out. An ID waits for
    // two timeouts, one in its bin and one in its port, plus the path from
    // the source pins to the peer: source FIFO and allocator (about 10
    // cycles), bin write, read and spine (about 10), sort, pack and send
    // FIFO (about 25), the batch on the lane (up to 5 words) and a lane delay
    // of up to 43 pclk cycles, about 95 cycles in all, which the allowance
    // doubles.
    localparam int SEND_ALLOWANCE = 200;

    task automatic run_enable_timeout();
        logic [31:0] status;
        start_unit(3, 300);
        src_mode = 0;
        ret_mode = 0;

        for (int round = 0; round < 3; round++) begin
            int  timeout_cycles;
            real given;
            real bound;
            real taken;
            timeout_cycles = 300 + int'(random_number() % 200);
            apb_write(REG_BATCH_TIMEOUT, 32'(timeout_cycles));
            set_enable(1);

            // 32 remote IDs, four for every port
            for (int source = 0; source < 8; source++)
                for (int beat = 0; beat < 2; beat++)
                    push_beat(source, remote_id23((2 * beat + source) % 8), remote_id23((2 * beat + 1 + source) % 8), 2'b11);
            given = $realtime;
            set_enable(0);
            if ($realtime - given >= timeout_cycles * xclk_period_ps)
                fail($sformatf("enable_timeout: CTRL written %0.0f xclk cycles after the IDs, past BATCH_TIMEOUT %0d",
                     ($realtime - given) / xclk_period_ps, timeout_cycles));

            bound = (2 * timeout_cycles + SEND_ALLOWANCE) * xclk_period_ps;
            while (send_open() != 0 && $realtime - given < bound)
                wait_xclk(2);
            taken = ($realtime - given) / xclk_period_ps;
            if (send_open() != 0) begin
                fail($sformatf("enable_timeout: %0d of 32 IDs not at their peers %0.0f xclk cycles after ENABLE fell, BATCH_TIMEOUT %0d",
                     send_open(), taken, timeout_cycles));
                apb_read(REG_STATUS, status);
                $display("    STATUS %08h", status);
                apb_write(REG_CTRL, CTRL_FLUSH);
                drain(5000.0);
            end else begin
                $display("BATCH_TIMEOUT %0d: the last of 32 IDs reached its peer after %0.0f xclk cycles, bound %0d",
                         timeout_cycles, taken, 2 * timeout_cycles + SEND_ALLOWANCE);
            end
            wait_xclk(64);
            apb_read(REG_STATUS, status);
            if (!status[0])
                fail($sformatf("STATUS %08h: IDLE low after every ID reached its peer", status));
        end
        check_counters(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // Watchdog and main
    // ------------------------------------------------------------------------
    real watchdog_us = 60.0;
    int  delay_all   = 0;

    initial begin
        real limit;
        if ($value$plusargs("watchdog_us=%f", limit))
            watchdog_us = limit;
        #1;
        #(watchdog_us * 1_000_000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("batch=%d", unit_batch));
        reset_equal = $test$plusargs("reset_equal");
        void'($value$plusargs("apb_wait=%d", apb_wait_limit));
        random_seed(seed);
        set_peers_default();
        if ($value$plusargs("delay=%d", delay_all))
            for (int lane = 0; lane < PORTS; lane++)
                peer_delay[lane] = delay_all;
        $display("run %s, seed %0d, xclk %0.3f ps", test_name, seed, xclk_period_ps);
        case (test_name)
            "workload":       run_workload();
            "random":         run_random();
            "hotport":        run_hotport();
            "randombank":     run_randombank();
            "phases":         run_phases();
            "reset_each":     run_reset_each();
            "reset_all":      run_reset_all();
            "reset_crossing": run_reset_crossing();
            "link_init":      run_link_init();
            "rxfull":         run_rxfull();
            "malformed":      run_malformed();
            "flush_clear":    run_flush_clear();
            "apb":            run_apb();
            "frst_pulses":    run_frst_pulses();
            "xrst_duplicate": run_xrst_duplicate();
            "xrst_held_beat": run_xrst_held_beat();
            "idle_held_beat": run_idle_held_beat();
            "enable_timeout": run_enable_timeout();
            default:          fail($sformatf("unknown run %s", test_name));
        endcase
        print_latency();
        print_credit_gaps();
        $display("run %s ended at %0.3f us of simulated time", test_name, $realtime / 1.0e6);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
