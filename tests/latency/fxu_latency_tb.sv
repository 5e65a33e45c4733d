// ----------------------------------------------------------------------------
// fxu_latency_tb.sv  Receive FIFO to visited row latency bench
// ----------------------------------------------------------------------------
// The bound of the specification, section 8.1, is counted in xclk edges as
// in its table: from the edge at which the decoder takes the last receive
// FIFO word holding a byte of an ID's group, counted as the first, to the
// edge at which the ID's bank takes the write of its row. An ID is judged
// when it is conflict-free and the bound is 12 edges.
//
// An ID is conflict-free when every ID that left a receive FIFO within
// 32 xclk cycles of it, itself included, shares its visited bank with no
// other ID that left a receive FIFO within 32 xclk cycles of that one. The
// fabric sends no IDs during the run, so no local ID reaches the arbiter.
//
// The rounds of traffic are arranged so that no two IDs meet in a bank. The
// last rounds put two ports on the same banks on purpose, and their IDs are
// left out by the rule above and reported apart.
`timescale 1ps/1fs

module fxu_latency_tb;

    import fxu_tb_pkg::*;

    localparam int  BOUND_EDGES    = 12;
    localparam int  WINDOW_CYCLES  = 32;
    localparam int  ROUND_GAP      = 40;
    localparam int  MIN_IDS        = 40;
    localparam real XRST_MIN_PS    = 321_000.0;
    localparam real INPUT_DELAY_PS = 100.0;

    // Edges of each port in the table of the specification, section 8.1
    localparam int TABLE_EDGES [PORTS] = '{12, 11, 12, 12, 12, 11, 12, 12};

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    real         xclk_period_ps = 640.0;
    real         fclk_period_ps = 833.333;
    real         aclk_period_ps = 10_000.0;

    logic        xclk   = 1'b0;
    logic        fclk   = 1'b0;
    logic        aclk   = 1'b0;
    logic [7:0]  pclk   = 8'd0;
    logic        xrst_n = 1'b0;
    logic        frst_n = 1'b0;
    logic        arst_n = 1'b0;
    logic [7:0]  prst_n = 8'd0;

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

    for (genvar lane = 0; lane < PORTS; lane++) begin : g_pclk
        initial begin
            #(0.013 + 37.0 * lane);
            forever #(pclk_period_ps[lane] / 2.0) pclk[lane] = ~pclk[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    wire  [7:0]       src_ready;
    wire  [7:0]       ret_valid;
    wire  [15:0]      ret_keep;
    wire  [511:0]     ret_id;
    wire  [31:0]      apb_prdata;
    wire              apb_pready;
    wire              apb_pslverr;
    wire              apb_irq;
    wire  [7:0][31:0] phy_tx_data;
    wire  [7:0]       phy_tx_valid;
    wire  [7:0][31:0] phy_rx_data;
    wire  [7:0]       phy_rx_valid;
    wire  [15:0]      scan_out;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    fxu dut (
        .xclk          (xclk),
        .fclk          (fclk),
        .aclk          (aclk),
        .scan_clk      (1'b0),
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
        .src_valid     (8'd0),
        .src_ready     (src_ready),
        .src_keep      (16'd0),
        .src_id        (368'd0),
        .ret_valid     (ret_valid),
        .ret_ready     (8'hFF),
        .ret_keep      (ret_keep),
        .ret_id        (ret_id),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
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
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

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
    // Partition taps
    // ------------------------------------------------------------------------
    // The read side of each partition's receive FIFO, as the decoder takes
    // it, and the partition's rx_ output register
    logic [PORTS-1:0] fifo_take;
    logic [32:0]      fifo_entry [PORTS];
    logic [3:0]       group_valid [PORTS];
    logic [75:0]      group_id    [PORTS];

`define LATENCY_PORT_TAP(port) \
    assign fifo_take[port]   = dut.u_port``port``.u_link_rx.fifo_valid & dut.u_port``port``.u_link_rx.fifo_ready; \
    assign fifo_entry[port]  = dut.u_port``port``.u_link_rx.fifo_data; \
    assign group_valid[port] = dut.u_port``port``.rx_valid; \
    assign group_id[port]    = dut.u_port``port``.rx_id;

    `LATENCY_PORT_TAP(0)
    `LATENCY_PORT_TAP(1)
    `LATENCY_PORT_TAP(2)
    `LATENCY_PORT_TAP(3)
    `LATENCY_PORT_TAP(4)
    `LATENCY_PORT_TAP(5)
    `LATENCY_PORT_TAP(6)
    `LATENCY_PORT_TAP(7)

`undef LATENCY_PORT_TAP

    // ------------------------------------------------------------------------
    // IDs as they leave the receive FIFOs
    // ------------------------------------------------------------------------
    // Each port's words are decoded by the link format, and every ID takes
    // the time of the last word that holds a byte of its group.
    bit          batch_open    [PORTS] = '{default: 1'b0};
    logic [31:0] batch_header  [PORTS];
    word_q_t     batch_payload [PORTS];
    real         batch_word_ps [PORTS][$];
    int          batches_taken [PORTS] = '{default: 0};

    int          id_port     [int];
    real         id_take_ps  [int];
    real         id_group_ps [int];
    bit          id_second   [int];
    real         id_write_ps [int];

    function automatic void finish_batch(int port);
        int_q_t ids;
        int_q_t last_word;
        int_q_t fault_ids;
        int     group_fault;
        bit     cut;

        void'(decode_batch(batch_header[port], batch_payload[port], ids, last_word, fault_ids, group_fault, cut));
        if (group_fault >= 0 || cut)
            fail($sformatf("port %0d: batch %08h breaks the link format in its receive FIFO", port, batch_header[port]));
        foreach (ids[i]) begin
            if (id_port.exists(ids[i])) begin
                fail($sformatf("port %0d: local ID 0x%05h left a receive FIFO twice", port, ids[i]));
                continue;
            end
            id_port[ids[i]]    = port;
            id_take_ps[ids[i]] = batch_word_ps[port][last_word[i]];
            id_second[ids[i]]  = (i >= 4) && (last_word[i - 4] == last_word[i]);
        end
        batches_taken[port]++;
    endfunction

    function automatic void take_entry(int port, logic [32:0] entry, real now);
        if (entry[32] && entry[31:28] == TYPE_BATCH) begin
            if (batch_open[port])
                fail($sformatf("port %0d: batch %08h cut short in the receive FIFO", port, batch_header[port]));
            batch_open[port]   = 1;
            batch_header[port] = entry[31:0];
            batch_payload[port].delete();
            batch_word_ps[port].delete();
        end else if (entry[32]) begin
            fail($sformatf("port %0d: ABORT entry %09h in the receive FIFO", port, entry));
            batch_open[port] = 0;
        end else if (!batch_open[port]) begin
            fail($sformatf("port %0d: payload word %08h outside a batch", port, entry[31:0]));
        end else begin
            batch_payload[port].push_back(entry[31:0]);
            batch_word_ps[port].push_back(now);
            if (batch_payload[port].size() == int'(batch_header[port][22:18])) begin
                finish_batch(port);
                batch_open[port] = 0;
            end
        end
    endfunction

    // Sampled on the decoder's own clock, before the edge takes effect, so
    // that the rx_ register seen here was loaded one edge earlier
    always @(posedge dut.xclk_root)
        for (int port = 0; port < PORTS; port++) begin
            if (fifo_take[port])
                take_entry(port, fifo_entry[port], $realtime);
            for (int slot = 0; slot < 4; slot++)
                if (group_valid[port][slot] && !id_group_ps.exists(int'(group_id[port][19*slot +: 19])))
                    id_group_ps[int'(group_id[port][19*slot +: 19])] = $realtime - xclk_period_ps;
        end

    // ------------------------------------------------------------------------
    // Row writes of the visited banks
    // ------------------------------------------------------------------------
    // A write that carries an ID (not the clear walk) writes the row of the
    // operation in the bank's write stage, which names the ID's bit.
    function automatic void row_written(int bank, logic [7:0] row, logic [6:0] bit_number, real now);
        int id;
        id = int'({row, bit_number, 4'(bank)});
        if (id_write_ps.exists(id))
            fail($sformatf("bank %0d: row of local ID 0x%05h written twice", bank, id));
        else
            id_write_ps[id] = now;
    endfunction

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank_tap
        always @(posedge dut.g_bank[bank].u_bank.u_sram.clk)
            if (dut.g_bank[bank].u_bank.u_sram.ce && dut.g_bank[bank].u_bank.u_sram.we
                && dut.g_bank[bank].u_bank.op2_valid)
                row_written(bank, dut.g_bank[bank].u_bank.u_sram.addr, dut.g_bank[bank].u_bank.op2_bit, $realtime);
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    localparam int SHAPE_ANY    = 0;
    localparam int SHAPE_SECOND = 1;
    localparam int SHAPE_DIP    = 2;

    bit used_id [int];

    function automatic int random_range(int low, int high);
        return low + int'(random_number() % (high - low + 1));
    endfunction

    // A delta that keeps the bank step, in a random length class
    function automatic int step_delta(int step);
        int pick;
        pick = int'(random_number() % 20);
        if (pick < 10)
            return step + 16 * random_range(0, (255 - step) / 16);
        if (pick < 17)
            return step + 16 * random_range((256 - step + 15) / 16, (65535 - step) / 16);
        return step + 16 * random_range((65536 - step + 15) / 16, (98303 - step) / 16);
    endfunction

    // Payload word that holds the last byte of each group
    function automatic int_q_t group_ends(int_q_t ids);
        word_q_t words;
        int_q_t  decoded;
        int_q_t  last_word;
        int_q_t  fault_ids;
        int_q_t  ends;
        int      group_fault;
        bit      cut;
        words = encode_batch(ids);
        void'(decode_batch(words[0], words[1:$], decoded, last_word, fault_ids, group_fault, cut));
        for (int i = 0; i < last_word.size(); i += 4)
            ends.push_back(last_word[i]);
        return ends;
    endfunction

    // SHAPE_SECOND: the last group ends in the word of the group ahead.
    // SHAPE_DIP: a group that ends alone in its word ends distance words
    // after an earlier group, which on words taken back to back puts it in
    // the cycle in which the port's rx_ready falls after that group.
    function automatic bit has_shape(int_q_t ids, int shape, int distance);
        int_q_t ends;
        if (shape == SHAPE_ANY)
            return 1;
        ends = group_ends(ids);
        if (shape == SHAPE_SECOND)
            return (ends.size() > 1) && (ids.size() % 4 == 1) && (ends[ends.size() - 1] == ends[ends.size() - 2]);
        for (int j = 1; j < ends.size(); j++)
            for (int i = 0; i < j; i++)
                if (ends[j] != ends[j - 1] && ends[j] - ends[i] == distance)
                    return 1;
        return 0;
    endfunction

    // Between fewest and most IDs on banks bank, bank + step, bank + 2 step
    // and so on, none of them used before, in the given shape
    function automatic int_q_t bank_batch(int fewest, int most, int bank, int step, int shape, int distance);
        int_q_t ids;
        int     deltas [$];
        int     count;
        int     span;
        int     base;
        int     tries;
        bit     fresh;
        tries = 0;
        forever begin
            tries++;
            if (tries > 100_000) begin
                fail($sformatf("no batch of %0d to %0d IDs in shape %0d found", fewest, most, shape));
                break;
            end
            count = random_range(fewest, most);
            deltas.delete();
            span = 0;
            for (int i = 1; i < count; i++) begin
                deltas.push_back(step_delta(step));
                span += deltas[i - 1];
            end
            if (span > 524287 - 16)
                continue;
            base = bank + 16 * random_range(0, (524287 - span - bank) / 16);
            ids.delete();
            ids.push_back(base);
            foreach (deltas[i])
                ids.push_back(ids[i] + deltas[i]);
            fresh = 1;
            foreach (ids[i])
                if (used_id.exists(ids[i]))
                    fresh = 0;
            if (fresh && has_shape(ids, shape, distance))
                break;
        end
        foreach (ids[i])
            used_id[ids[i]] = 1;
        return ids;
    endfunction

    function automatic void queue_batch(int lane, int_q_t ids);
        word_q_t words;
        words = encode_batch(ids);
        foreach (words[i])
            peer_queue[lane].push_back({(i == 0), 1'b0, words[i]});
    endfunction

    // Every batch of the round leaves its receive FIFO, and the window
    // passes before the next round starts
    task automatic finish_round(int expected [PORTS], string what);
        real start;
        bit  done;
        start = $realtime;
        do begin
            @(posedge xclk);
            done = 1;
            for (int lane = 0; lane < PORTS; lane++)
                if (batches_taken[lane] < expected[lane])
                    done = 0;
            if ($realtime - start > 2000.0 * xclk_period_ps) begin
                fail($sformatf("%s: a batch did not leave its receive FIFO", what));
                done = 1;
            end
        end while (!done);
        repeat (ROUND_GAP) @(posedge xclk);
    endtask

    // One round: sharers ports take the cosets of the bank subgroup of
    // 16 / sharers banks, one each, and send one batch together. With
    // overlap set, the second port takes the first port's banks.
    task automatic round(int sharers, bit overlap);
        int ports [$];
        int expected [PORTS];
        int banks;

        banks = 16 / sharers;
        while (ports.size() < sharers) begin
            int lane;
            bit taken;
            lane  = int'(random_number() % PORTS);
            taken = 0;
            foreach (ports[k])
                if (ports[k] == lane)
                    taken = 1;
            if (!taken)
                ports.push_back(lane);
        end
        for (int lane = 0; lane < PORTS; lane++)
            expected[lane] = batches_taken[lane];

        foreach (ports[k]) begin
            int coset;
            int step;
            coset = (overlap && k == 1) ? 0 : k;
            step  = (sharers * (2 * random_range(0, banks - 1) + 1)) % 16;
            queue_batch(ports[k], bank_batch(1, banks, coset, step, SHAPE_ANY, 0));
            expected[ports[k]]++;
        end
        finish_round(expected, $sformatf("round of %0d ports", sharers));
    endtask

    // One port alone, with a batch of the given shape on 16 banks
    task automatic shaped_round(int lane, int shape);
        int expected [PORTS];
        int distance;
        for (int port = 0; port < PORTS; port++)
            expected[port] = batches_taken[port];
        distance = (TABLE_EDGES[lane] == 11) ? 5 : 6;
        queue_batch(lane, bank_batch((shape == SHAPE_SECOND) ? 5 : 12, (shape == SHAPE_SECOND) ? 13 : 16,
                                     random_range(0, 15), 2 * random_range(0, 7) + 1, shape, distance));
        expected[lane]++;
        finish_round(expected, $sformatf("port %0d alone", lane));
    endtask

    // ------------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------------
    // An ID's edges are split at the rx_ register of its partition, to
    // compare each part with the table. IDs whose group ends in the same
    // receive FIFO word as the group ahead are also counted apart, because
    // the decoder emits one group a cycle.
    typedef struct {
        int count;
        int above;
        int low;
        int worst;
        int decoder_low;
        int decoder_worst;
        int top_low;
        int top_worst;
        int worst_id;
        int worst_decoder;
    } figures_t;

    int failures = 0;

    // Edges up to which a miss of the bound is a listed one
    int listed_edges = BOUND_EDGES;

    function automatic figures_t added(figures_t figures, int id, int edges, int decoder, int top);
        if (figures.count == 0 || edges > figures.worst) begin
            figures.worst_id      = id;
            figures.worst_decoder = decoder;
        end
        if (figures.count == 0) begin
            figures.low           = edges;
            figures.worst         = edges;
            figures.decoder_low   = decoder;
            figures.decoder_worst = decoder;
            figures.top_low       = top;
            figures.top_worst     = top;
        end
        figures.low           = (edges < figures.low) ? edges : figures.low;
        figures.worst         = (edges > figures.worst) ? edges : figures.worst;
        figures.decoder_low   = (decoder < figures.decoder_low) ? decoder : figures.decoder_low;
        figures.decoder_worst = (decoder > figures.decoder_worst) ? decoder : figures.decoder_worst;
        figures.top_low       = (top < figures.top_low) ? top : figures.top_low;
        figures.top_worst     = (top > figures.top_worst) ? top : figures.top_worst;
        figures.count++;
        if (edges > BOUND_EDGES)
            figures.above++;
        return figures;
    endfunction

    function automatic string span_text(int low, int high);
        return $sformatf("%0d-%0d", low, high);
    endfunction

    function automatic int cycles_between(real from_ps, real to_ps);
        return int'($floor((to_ps - from_ps) / xclk_period_ps + 0.5));
    endfunction

    function automatic void judge();
        int       ids [$];
        int       cycle [$];
        int       bank [$];
        bit       clash [$];
        figures_t all    [PORTS];
        figures_t second [PORTS];
        figures_t excluded;
        int       unwritten;
        int       unseen;
        int       unknown;

        foreach (all[port]) begin
            all[port]    = '{default: 0};
            second[port] = '{default: 0};
        end
        excluded  = '{default: 0};
        unwritten = 0;
        unseen    = 0;
        unknown   = 0;

        foreach (id_port[id]) begin
            ids.push_back(id);
            cycle.push_back(int'($floor(id_take_ps[id] / xclk_period_ps + 0.5)));
            bank.push_back(id % 16);
        end

        // IDs that share their bank inside the window
        foreach (ids[i]) begin
            clash.push_back(1'b0);
            foreach (ids[j])
                if (i != j && bank[i] == bank[j] && cycle[i] - cycle[j] <= WINDOW_CYCLES
                    && cycle[j] - cycle[i] <= WINDOW_CYCLES)
                    clash[i] = 1'b1;
        end

        // Edges of each ID, both ends counted
        foreach (ids[i]) begin
            int id;
            int port;
            int edges;
            int decoder;
            int top;
            bit free;
            id   = ids[i];
            port = id_port[id];
            if (!id_write_ps.exists(id)) begin
                unwritten++;
                if (unwritten <= 8)
                    $display("LATENCY FAIL port %0d: the row of local ID 0x%05h was never written", port, id);
                continue;
            end
            if (!id_group_ps.exists(id)) begin
                unseen++;
                continue;
            end
            edges   = cycles_between(id_take_ps[id], id_write_ps[id]) + 1;
            decoder = cycles_between(id_take_ps[id], id_group_ps[id]) + 1;
            top     = cycles_between(id_group_ps[id], id_write_ps[id]);
            free = 1;
            foreach (ids[j])
                if (clash[j] && cycle[i] - cycle[j] <= WINDOW_CYCLES && cycle[j] - cycle[i] <= WINDOW_CYCLES)
                    free = 0;
            if (!free) begin
                excluded = added(excluded, id, edges, decoder, top);
                continue;
            end
            all[port] = added(all[port], id, edges, decoder, top);
            if (id_second[id])
                second[port] = added(second[port], id, edges, decoder, top);
        end

        foreach (id_write_ps[id])
            if (!id_port.exists(id))
                unknown++;

        $display("LATENCY");
        $display("LATENCY port  table     IDs  edges  to rx_  after rx_  second-group IDs  edges");
        for (int port = 0; port < PORTS; port++)
            $display("LATENCY %4d  %2d/4/%0d  %5d  %5s  %6s  %9s  %16d  %5s",
                     port, TABLE_EDGES[port], TABLE_EDGES[port] - 4, all[port].count,
                     span_text(all[port].low, all[port].worst),
                     span_text(all[port].decoder_low, all[port].decoder_worst),
                     span_text(all[port].top_low, all[port].top_worst),
                     second[port].count, span_text(second[port].low, second[port].worst));
        $display("LATENCY left out %0d IDs that met another ID of their bank, %s xclk edges",
                 excluded.count, span_text(excluded.low, excluded.worst));
        $display("LATENCY");

        for (int port = 0; port < PORTS; port++) begin
            if (all[port].above > 0) begin
                string note;
                note = "";
                if (id_second[all[port].worst_id])
                    note = ", its group ending in the word of the group ahead";
                $display("LATENCY port %0d: local ID 0x%05h took %0d xclk edges, %0d of them to the rx_ register%s",
                         port, all[port].worst_id, all[port].worst, all[port].worst_decoder, note);
            end
        end

        // A miss within the listed figure, with the top's part as tabled, is
        // reported as listed. Anything beyond it fails.
        for (int port = 0; port < PORTS; port++) begin
            if (all[port].above > 0 && all[port].worst <= listed_edges
                    && all[port].top_worst <= TABLE_EDGES[port] - 4) begin
                $display("LATENCY MISS port %0d: %0d of %0d conflict-free IDs above %0d xclk edges, worst %0d, with %s edges to the rx_ register (table 4) and %s after it (table %0d), listed up to %0d",
                         port, all[port].above, all[port].count, BOUND_EDGES, all[port].worst,
                         span_text(all[port].decoder_low, all[port].decoder_worst),
                         span_text(all[port].top_low, all[port].top_worst), TABLE_EDGES[port] - 4,
                         listed_edges);
            end else if (all[port].above > 0) begin
                failures++;
                $display("LATENCY FAIL port %0d: %0d of %0d conflict-free IDs above %0d xclk edges, worst %0d, with %s edges to the rx_ register (table 4) and %s after it (table %0d)",
                         port, all[port].above, all[port].count, BOUND_EDGES, all[port].worst,
                         span_text(all[port].decoder_low, all[port].decoder_worst),
                         span_text(all[port].top_low, all[port].top_worst), TABLE_EDGES[port] - 4);
            end
            if (all[port].count - second[port].count < MIN_IDS || second[port].count == 0) begin
                failures++;
                $display("LATENCY FAIL port %0d: %0d conflict-free IDs, %0d of them in second groups, at least %0d and 1 needed",
                         port, all[port].count, second[port].count, MIN_IDS);
            end
        end
        if (unwritten > 0) begin
            failures++;
            $display("LATENCY FAIL %0d IDs left a receive FIFO and were never written", unwritten);
        end
        if (unseen > 0) begin
            failures++;
            $display("LATENCY FAIL %0d IDs were written and never seen at an rx_ register", unseen);
        end
        if (unknown > 0) begin
            failures++;
            $display("LATENCY FAIL %0d row writes of IDs that left no receive FIFO", unknown);
        end
        if (excluded.count == 0) begin
            failures++;
            $display("LATENCY FAIL the rounds on shared banks left no ID out");
        end
    endfunction

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    real watchdog_us = 40.0;

    initial begin
        real limit;
        if ($value$plusargs("watchdog_us=%f", limit))
            watchdog_us = limit;
        #(watchdog_us * 1_000_000.0);
        $display("LATENCY FAIL watchdog: the run is still going after %0.1f us", watchdog_us);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int seed;
        int rounds;
        seed   = 1;
        rounds = 40;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("listed_edges=%d", listed_edges));
        random_seed(seed);
        $display("latency run, seed %0d, %0d rounds of each kind, xclk %0.3f ps", seed, rounds, xclk_period_ps);

        // Reset, bitmap clear and link bring-up
        for (int lane = 0; lane < PORTS; lane++) begin
            peer_delay[lane] = 8;
            peer_reset[lane] = 1;
        end
        #(XRST_MIN_PS);
        #(INPUT_DELAY_PS);
        xrst_n = 1'b1;
        frst_n = 1'b1;
        arst_n = 1'b1;
        prst_n = 8'hFF;
        for (int lane = 0; lane < PORTS; lane++)
            peer_reset[lane] = 0;
        for (int lane = 0; lane < PORTS; lane++)
            while (peer_state[lane] != LINK_UP || peer_credits[lane] == 0)
                @(posedge pclk[lane]);
        repeat (ROUND_GAP) @(posedge xclk);
        $display("links up at %0.3f us", $realtime / 1.0e6);

        // One port alone, then two, four and eight ports together
        for (int r = 0; r < rounds; r++) begin
            round(1, 0);
            round(2, 0);
            round(4, 0);
            round(8, 0);
        end

        // Groups that end in the word of the group ahead, and groups that
        // end as the port's rx_ready falls
        for (int r = 0; r < 2; r++)
            for (int lane = 0; lane < PORTS; lane++) begin
                shaped_round(lane, SHAPE_SECOND);
                shaped_round(lane, SHAPE_DIP);
            end

        // Two ports on the same banks
        for (int r = 0; r < 8; r++)
            round(2, 1);

        repeat (100) @(posedge xclk);
        judge();
        $display("latency run ended at %0.3f us of simulated time", $realtime / 1.0e6);
        if (errors > 0)
            $display("LATENCY FAIL %0d bench errors", errors);
        else if (failures > 0)
            $display("LATENCY FAIL %0d failures", failures);
        else
            $display("LATENCY PASS");
        $finish;
    end

endmodule
