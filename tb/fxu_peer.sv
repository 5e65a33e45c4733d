// ----------------------------------------------------------------------------
// fxu_peer.sv  Link partner model of one PHY lane
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module fxu_peer #(
    parameter int LANE = 0
) (
    input  wire         pclk,
    output logic [31:0] rx_data  = 32'd0,
    output logic        rx_valid = 1'b0,
    input  wire  [31:0] tx_data,
    input  wire         tx_valid
);

    import fxu_tb_pkg::*;

    localparam int RING = 256;

    localparam int FRAME_HUNT    = 0;
    localparam int FRAME_IDLE    = 1;
    localparam int FRAME_PAYLOAD = 2;

    // ------------------------------------------------------------------------
    // Lane delay lines
    // ------------------------------------------------------------------------
    logic [32:0] in_ring  [RING];
    logic [32:0] out_ring [RING];
    longint      cycle = 0;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    int          state        = LINK_QUIET;
    int          quiet_count  = QUIET_CYCLES;
    int          init_timer   = 0;
    bit          init_pending = 0;
    bit          ack_pending  = 0;
    int          credits      = 0;
    bit          last_out_valid = 0;
    bit          up_seen      = 0;

    // Receive side of the peer
    int          frame        = FRAME_HUNT;
    bit          last_in_valid = 0;
    logic [31:0] rx_header    = 32'd0;
    word_q_t     rx_payload;
    int          rx_left      = 0;
    int          occupancy    = 0;
    int          write_count  = 0;
    int          read_count   = 0;
    int          limit        = 0;
    int          idle_cycles  = 0;

    // Send side of the peer
    bit          sending      = 0;
    int_q_t      unit_ids;
    bit          unit_taken   = 0;
    bit          word_taken   = 0;

    // Batch words that the port writes to its receive FIFO, and the pin
    // cycle of the last one as it stood in each cycle
    bit          taken_ring [RING];
    longint      taken_at_ring [RING];
    longint      taken_pin_cycle  = -1000000;
    longint      word_pin_cycle   = 0;

    // First pin cycle of the unbroken run of words from the port
    longint      run_start_ring [RING];
    longint      run_start      = 0;
    longint      tokens       = 0;

    // ------------------------------------------------------------------------
    // Word utilities
    // ------------------------------------------------------------------------
    function automatic int due_words();
        return (read_count + FIFO_WORDS - limit) & 127;
    endfunction

    function automatic void reset_state();
        bit was_up;
        was_up       = state == LINK_UP;
        state        = LINK_QUIET;
        quiet_count  = QUIET_CYCLES;
        init_timer   = 0;
        init_pending = 0;
        ack_pending  = 0;
        credits      = 0;
        frame        = FRAME_HUNT;
        rx_payload.delete();
        rx_left      = 0;
        occupancy    = 0;
        write_count  = 0;
        read_count   = 0;
        limit        = 0;
        idle_cycles  = 0;
        tokens       = 0;
        if (sending) begin
            // the rest of the unit is lost with the reset, and the unit may be
            // dropped whole
            while (peer_queue[LANE].size() > 0 && !peer_queue[LANE][0][ENTRY_START])
                void'(peer_queue[LANE].pop_front());
            foreach (unit_ids[i])
                visit_maybe(unit_ids[i]);
            if (was_up)
                expected_rx_errors[LANE]++;
        end
        sending = 0;
    endfunction

    // Words of the unit at the queue head, and its length on the lane
    function automatic int unit_cycles();
        int n;
        n = 1;
        while (n < peer_queue[LANE].size() && !peer_queue[LANE][n][ENTRY_START])
            n++;
        return n;
    endfunction

    // A batch cut by a gap is still charged for all of its words
    function automatic int unit_words();
        int n;
        int words;
        logic [31:0] header;
        n = unit_cycles();
        words = 0;
        for (int i = 0; i < n; i++)
            if (!peer_queue[LANE][i][ENTRY_GAP])
                words++;
        header = peer_queue[LANE][0][31:0];
        if (!peer_queue[LANE][0][ENTRY_GAP] && header[31:28] == TYPE_BATCH
            && header[22:18] != 0 && header[22:18] <= PAYLOAD_MAX && words < 1 + int'(header[22:18]))
            words = 1 + int'(header[22:18]);
        return words;
    endfunction

    // The unit's IDs are offered to the bitmap as the unit starts
    function automatic void offer_unit();
        int      n;
        logic [31:0] header;
        word_q_t payload;
        int_q_t  ids;
        int_q_t  last_word;
        int_q_t  fault_ids;
        int      group_fault;
        bit      cut;
        int      good_groups;
        int      payload_count;
        int      cycles_to_word [$];
        real     start_ps;
        bit      maybe;

        unit_ids.delete();
        unit_taken = 0;
        n = unit_cycles();
        header = peer_queue[LANE][0][31:0];
        if (peer_queue[LANE][0][ENTRY_GAP])
            return;
        payload_count = int'(header[22:18]);
        if ((header[31:28] != TYPE_BATCH && (header[31:28] < TYPE_CREDIT || header[31:28] > TYPE_INIT_ACK))
            || (header[31:28] == TYPE_BATCH
                && (header[27:23] == 5'd0 || header[27:23] > 5'd16 || payload_count == 0 || payload_count > PAYLOAD_MAX))) begin
            // malformed header: the words behind it are discarded up to the next gap
            expected_rx_errors[LANE]++;
            for (int i = 1; i < n && !peer_queue[LANE][i][ENTRY_GAP]; i++)
                expected_rx_discards[LANE]++;
            return;
        end
        if (header[31:28] != TYPE_BATCH)
            return;
        peer_headers_sent[LANE]++;

        // payload words up to the first gap, and when each reaches the pins
        for (int i = 1; i < n; i++) begin
            if (peer_queue[LANE][i][ENTRY_GAP])
                break;
            payload.push_back(peer_queue[LANE][i][31:0]);
            cycles_to_word.push_back(i);
        end
        good_groups = decode_batch(header, payload, ids, last_word, fault_ids, group_fault, cut);
        if (cut || group_fault >= 0 || payload.size() > payload_count)
            expected_rx_errors[LANE]++;
        if (!cut && payload.size() == payload_count && group_fault < 0) begin
            peer_batches_sent[LANE]++;
            unit_taken = !port_lossy[LANE];
        end

        // a word leaves the delay line after peer_delay cycles and is taken at the next edge
        start_ps = $realtime;
        maybe = port_lossy[LANE];
        foreach (ids[i]) begin
            offer_visit(ids[i], maybe,
                start_ps + (cycles_to_word[last_word[i]] + peer_delay[LANE] + 1) * pclk_period_ps[LANE]);
            unit_ids.push_back(ids[i]);
        end
        foreach (fault_ids[i])
            offer_visit_maybe_only(fault_ids[i]);
    endfunction

    // Traffic that the peer makes for itself
    function automatic void generate_batch();
        int_q_t  ids;
        word_q_t words;
        if (peer_gen_mode[LANE] == 1) begin
            for (int i = 0; i < BATCH_MAX; i++)
                ids.push_back(fresh_id());
        end else if (peer_gen_mode[LANE] == 4) begin
            for (int i = 0; i < BATCH_MAX; i++)
                ids.push_back(unused_random_id());
        end else if (peer_gen_mode[LANE] == 5) begin
            // consecutive IDs of the peer's own range, the next batch 16 to 31 IDs on
            for (int i = 0; i < BATCH_MAX; i++)
                ids.push_back((peer_next_id[LANE] + i) % 524288);
            peer_next_id[LANE] += BATCH_MAX + int'(random_number() % BATCH_MAX);
        end else if (peer_gen_mode[LANE] == 2) begin
            int count;
            count = 1 + (random_number() % BATCH_MAX);
            for (int i = 0; i < count; i++)
                ids.push_back(int'(random_number() % 524288));
        end else begin
            // fresh IDs with one- and two-byte deltas
            int count;
            count = 1 + (random_number() % BATCH_MAX);
            for (int i = 0; i < count; i++) begin
                if (random_number() % 32 == 0)
                    fresh_next += 256 + random_number() % 64;
                else
                    fresh_next += random_number() % 8;
                ids.push_back(fresh_id());
            end
        end
        words = encode_batch(ids);
        foreach (words[i])
            peer_queue[LANE].push_back({(i == 0), 1'b0, words[i]});
    endfunction

    // A batch of fresh IDs that takes exactly the given number of words, or
    // an empty queue when no ID count and delta width fit
    function automatic word_q_t sized_batch(int target, output int_q_t ids);
        word_q_t words;
        for (int n = 1; n <= BATCH_MAX; n++)
            for (int wide = 0; wide <= n; wide++) begin
                int id;
                int base;
                ids.delete();
                base = int'(fresh_next % 400000);
                id = base;
                for (int i = 0; i < n; i++) begin
                    id += (i < wide) ? 300 : 1;
                    ids.push_back(id);
                end
                words = encode_batch(ids);
                if (words.size() == target) begin
                    fresh_next += id - base + 1;
                    return words;
                end
            end
        ids.delete();
        words.delete();
        return words;
    endfunction

    // Filler that leaves no credit, or at least two for the next one
    function automatic void queue_filler();
        int_q_t  ids;
        word_q_t words;
        words = sized_batch((credits <= 10) ? credits : ((credits - 10 == 1) ? 9 : 10), ids);
        for (int i = words.size() - 1; i >= 0; i--)
            peer_queue[LANE].push_front({(i == 0), 1'b0, words[i]});
    endfunction

    // ------------------------------------------------------------------------
    // Received word handling
    // ------------------------------------------------------------------------
    task automatic batch_done();
        int_q_t  ids;
        int_q_t  last_word;
        int_q_t  fault_ids;
        int      group_fault;
        bit      cut;
        word_q_t expected;
        int      owner;

        void'(decode_batch(rx_header, rx_payload, ids, last_word, fault_ids, group_fault, cut));
        if (group_fault >= 0) begin
            fail($sformatf("peer %0d: batch from the unit breaks the coding rules at group %0d", LANE, group_fault));
            return;
        end
        if (int'(rx_header[27:23]) > unit_batch)
            fail($sformatf("peer %0d: batch of %0d IDs from the unit, above BATCH %0d", LANE, rx_header[27:23], unit_batch));
        if (peer_expect[LANE].size() > 0) begin
            // a coding vector: the batch must match it word for word
            logic [32:0] entry;
            entry = peer_expect[LANE].pop_front();
            if (entry[31:0] != rx_header)
                fail($sformatf("peer %0d: header %08h, coding vector expects %08h", LANE, rx_header, entry[31:0]));
            foreach (rx_payload[i]) begin
                if (peer_expect[LANE].size() == 0 || peer_expect[LANE][0][32]) begin
                    fail($sformatf("peer %0d: batch longer than its coding vector", LANE));
                    break;
                end
                entry = peer_expect[LANE].pop_front();
                if (entry[31:0] != rx_payload[i])
                    fail($sformatf("peer %0d: payload word %0d is %08h, coding vector expects %08h", LANE, i, rx_payload[i], entry[31:0]));
            end
            while (peer_expect[LANE].size() > 0 && !peer_expect[LANE][0][32]) begin
                fail($sformatf("peer %0d: batch shorter than its coding vector", LANE));
                void'(peer_expect[LANE].pop_front());
            end
        end
        expected = encode_batch(ids);
        if (expected.size() != rx_payload.size() + 1 || expected[0] != rx_header)
            fail($sformatf("peer %0d: batch header %08h is not the canonical %08h", LANE, rx_header, expected[0]));
        else
            foreach (rx_payload[i])
                if (rx_payload[i] != expected[i + 1])
                    fail($sformatf("peer %0d: payload word %0d is %08h, canonical %08h", LANE, i, rx_payload[i], expected[i + 1]));
        owner = lane_owner(LANE);
        peer_batches_received[LANE]++;
        foreach (ids[i])
            receive_remote(LANE, (owner << 19) | ids[i]);
    endtask

    // A CREDIT below 16 words is owed to the port's quiet rule, so the port
    // must have seen 16 cycles with no batch word just before it asked for
    // it. The port sends a CREDIT as soon as it is not inside a batch of its
    // own, so it asked no earlier than the first word of the unbroken run of
    // words that ends with the CREDIT. Both are judged at the pins, where a
    // word is written a few cycles after it arrives, so the search starts
    // CREDIT_LOOK_BACK cycles before that run.
    function automatic void check_partial_credit(logic [6:0] count);
        longint run;
        longint first;
        run = 0;
        first = run_start_ring[word_pin_cycle % RING];
        if (word_pin_cycle - first > RING - 2 - CREDIT_LOOK_BACK)
            run = RING;
        else
            for (longint c = word_pin_cycle; c > first - CREDIT_LOOK_BACK; c--)
                if (c - taken_at_ring[c % RING] > run)
                    run = c - taken_at_ring[c % RING];
        if (count < 7'd16 && !port_lossy[LANE]) begin
            partial_credits[LANE]++;
            if (run < partial_credit_gap[LANE])
                partial_credit_gap[LANE] = run;
            if (run < CREDIT_QUIET_PINS)
                fail($sformatf("peer %0d: CREDIT %0d from the unit after at most %0d quiet cycles, not 16",
                     LANE, count, run));
        end
    endfunction

    task automatic receive_word(logic valid, logic [31:0] word);
        if (!valid) begin
            if (frame == FRAME_PAYLOAD) begin
                peer_cut_batches[LANE]++;
                if (!port_cut_ok[LANE])
                    fail($sformatf("peer %0d: the unit cut a batch with a valid-low cycle (%0d words left)", LANE, rx_left));
            end
            frame = FRAME_IDLE;
            last_in_valid = 0;
            idle_cycles++;
            return;
        end

        if (frame == FRAME_PAYLOAD || word[31:28] == TYPE_BATCH)
            peer_batch_words[LANE]++;
        if (state == LINK_QUIET || frame == FRAME_HUNT) begin
            last_in_valid = 1;
            return;
        end

        if (frame == FRAME_PAYLOAD) begin
            if (occupancy >= FIFO_WORDS)
                fail($sformatf("peer %0d: receive FIFO overflow, the unit sent without credit", LANE));
            occupancy++;
            write_count = (write_count + 1) & 127;
            idle_cycles = 0;
            rx_payload.push_back(word);
            rx_left--;
            if (rx_left == 0) begin
                frame = FRAME_IDLE;
                batch_done();
            end
            last_in_valid = 1;
            return;
        end

        case (word[31:28])
            TYPE_BATCH: begin
                if (state != LINK_UP) begin
                    // batches before the link is UP are discarded
                    frame = FRAME_HUNT;
                end else if (word[27:23] == 0 || word[27:23] > BATCH_MAX || word[22:18] == 0 || word[22:18] > PAYLOAD_MAX) begin
                    fail($sformatf("peer %0d: malformed header %08h from the unit", LANE, word));
                    frame = FRAME_HUNT;
                end else begin
                    if (occupancy >= FIFO_WORDS)
                        fail($sformatf("peer %0d: receive FIFO overflow, the unit sent a header without credit", LANE));
                    occupancy++;
                    write_count = (write_count + 1) & 127;
                    idle_cycles = 0;
                    rx_header = word;
                    rx_payload.delete();
                    rx_left = int'(word[22:18]);
                    frame = FRAME_PAYLOAD;
                end
            end
            TYPE_CREDIT: begin
                if (word[27:7] != 0 || word[6:0] == 0 || word[6:0] > 64)
                    fail($sformatf("peer %0d: CREDIT word %08h out of format", LANE, word));
                if (state == LINK_UP) begin
                    check_partial_credit(word[6:0]);
                    credits += int'(word[6:0]);
                    if (credits > FIFO_WORDS)
                        fail($sformatf("peer %0d: the unit granted %0d credits, above the FIFO depth", LANE, credits));
                end
            end
            TYPE_INIT: begin
                if (word[27:0] != 0)
                    fail($sformatf("peer %0d: INIT word %08h out of format", LANE, word));
                if (last_in_valid)
                    fail($sformatf("peer %0d: INIT from the unit without a valid-low cycle ahead", LANE));
                peer_inits_received[LANE]++;
                        if (peer_drop_init_in[LANE] > 0) begin
                    peer_drop_init_in[LANE]--;
                end else begin
                    // batches that start from now on reach a port that is out of reset
                    if (peer_zero_on_init[LANE]) begin
                        peer_zero_on_init[LANE]     = 0;
                        peer_batches_received[LANE] = 0;
                        peer_batches_sent[LANE]     = 0;
                        peer_headers_sent[LANE]     = 0;
                        expected_rx_errors[LANE]    = 0;
                        expected_rx_discards[LANE]  = 0;
                    end
                    port_lossy[LANE] = 0;
                    port_cut_ok[LANE] = 0;
                    ack_pending = 1;
                    if (state == LINK_UP) begin
                        credits = 0;
                        limit = write_count;
                    end
                    state = LINK_UP;
                end
            end
            TYPE_INIT_ACK: begin
                if (word[27:0] != 0)
                    fail($sformatf("peer %0d: INIT_ACK word %08h out of format", LANE, word));
                if (last_in_valid)
                    fail($sformatf("peer %0d: INIT_ACK from the unit without a valid-low cycle ahead", LANE));
                if (state == LINK_INIT_WAIT)
                    state = LINK_UP;
            end
            default: begin
                fail($sformatf("peer %0d: word %08h of unknown type from the unit", LANE, word));
                frame = FRAME_HUNT;
            end
        endcase
        last_in_valid = 1;
    endtask

    // ------------------------------------------------------------------------
    // Word to send this cycle
    // ------------------------------------------------------------------------
    function automatic logic [32:0] unit_word();
        logic [33:0] entry;
        entry = peer_queue[LANE].pop_front();
        if (peer_queue[LANE].size() == 0 || peer_queue[LANE][0][ENTRY_START])
            sending = 0;
        word_taken = unit_taken && !entry[ENTRY_GAP];
        return entry[ENTRY_GAP] ? 33'd0 : {1'b1, entry[31:0]};
    endfunction

    function automatic logic [32:0] next_word();
        int due;

        word_taken = 0;
        if (sending)
            return unit_word();

        if (state == LINK_QUIET)
            return 33'd0;

        if (ack_pending || init_pending) begin
            if (last_out_valid)
                return 33'd0;
            if (ack_pending) begin
                ack_pending = 0;
                if (peer_drop_init_out[LANE] > 0) begin
                    peer_drop_init_out[LANE]--;
                    return 33'd0;
                end
                return {1'b1, WORD_INIT_ACK};
            end
            init_pending = 0;
            if (peer_drop_init_out[LANE] > 0) begin
                peer_drop_init_out[LANE]--;
                return 33'd0;
            end
            return {1'b1, WORD_INIT};
        end

        if (state != LINK_UP)
            return 33'd0;

        due = due_words();
        if (due > 0 && (due >= peer_credit_min[LANE] || idle_cycles >= peer_credit_idle[LANE])) begin
            limit = (limit + due) & 127;
            return {1'b1, TYPE_CREDIT, 21'd0, 7'(due)};
        end

        // a batch sent with no credit must find the receive FIFO full, so its
        // IDs are never offered and every word counts as a discard
        if (peer_overrun[LANE] > 0 && credits == 0) begin
            int_q_t  ids;
            word_q_t words;
            for (int i = 0; i < peer_overrun[LANE]; i++)
                ids.push_back(fresh_id());
            words = encode_batch(ids);
            for (int i = words.size() - 1; i >= 0; i--)
                peer_queue[LANE].push_front({(i == 0), 1'b0, words[i]});
            peer_overrun_words[LANE] += words.size();
            expected_rx_discards[LANE] += words.size();
            peer_overrun[LANE] = 0;
            unit_ids.delete();
            unit_taken = 0;
            sending = 1;
            return unit_word();
        end
        if (peer_fill[LANE] && credits >= 2)
            queue_filler();

        if (peer_gen_mode[LANE] != 0 && peer_queue[LANE].size() == 0)
            generate_batch();
        if (peer_queue[LANE].size() > 0 && credits >= unit_words()
            && (peer_rate_den[LANE] == 0 || tokens >= 0)) begin
            int words;
            words = unit_words();
            credits -= words;
            if (peer_rate_den[LANE] != 0)
                tokens -= longint'(BATCH_MAX) * peer_rate_den[LANE];
            offer_unit();
            sending = 1;
            return unit_word();
        end
        return 33'd0;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------------
    initial begin
        for (int i = 0; i < RING; i++) begin
            in_ring[i]       = 33'd0;
            out_ring[i]      = 33'd0;
            taken_ring[i]    = 1'b0;
            taken_at_ring[i] = -1000000;
            run_start_ring[i] = 0;
        end
    end

    // Words that the unit sent while this side was not UP were discarded
    always @(posedge pclk)
        if (peer_state[LANE] == LINK_UP && !up_seen) begin
            up_seen = 1;
            send_loss();
        end else if (peer_state[LANE] != LINK_UP) begin
            up_seen = 0;
        end

    always @(posedge pclk) begin
        logic [32:0] delayed_in;
        logic [32:0] word;
        int          delay;

        delay = peer_delay[LANE];
        if (delay > RING - 2)
            delay = RING - 2;
        cycle++;

        // words from the unit after the lane delay
        in_ring[cycle % RING] = {tx_valid, tx_data};
        delayed_in = in_ring[(cycle - delay) % RING];
        if (!tx_valid || !in_ring[(cycle - 1) % RING][32])
            run_start = cycle;
        run_start_ring[cycle % RING] = run_start;

        if (peer_reset[LANE]) begin
            reset_state();
            peer_state[LANE] = LINK_QUIET;
            peer_credits[LANE] = 0;
            peer_sending[LANE] = 0;
            last_out_valid = 0;
            out_ring[cycle % RING] = 33'd0;
            taken_ring[cycle % RING] = 1'b0;
        end else begin
            word_pin_cycle = cycle - delay;
            receive_word(delayed_in[32], delayed_in[31:0]);

            // receive FIFO drain
            if (occupancy > 0 && (peer_drain[LANE] == 0 || (peer_drain[LANE] == 2 && random_number() % 4 != 0))) begin
                occupancy--;
                read_count = (read_count + 1) & 127;
            end

            // link timers
            if (state == LINK_QUIET) begin
                quiet_count--;
                if (quiet_count <= 0) begin
                    state = LINK_INIT_WAIT;
                    init_pending = 1;
                    init_timer = INIT_REPEAT;
                end
            end else if (state == LINK_INIT_WAIT) begin
                init_timer--;
                if (init_timer <= 0) begin
                    init_pending = 1;
                    init_timer = INIT_REPEAT;
                end
            end else begin
                init_pending = 0;
            end

            if (peer_rate_den[LANE] != 0 && tokens < longint'(2 * BATCH_MAX) * peer_rate_den[LANE])
                tokens += peer_rate_num[LANE];

            word = next_word();
            last_out_valid = word[32];
            out_ring[cycle % RING] = word;
            taken_ring[cycle % RING] = word[32] && word_taken;
            if (state == LINK_UP && peer_state[LANE] != LINK_UP)
                peer_up_ps[LANE] = $realtime;
            peer_state[LANE] = state;
            peer_sending[LANE] = sending;
            peer_credits[LANE] = credits;
        end

        {rx_valid, rx_data} <= out_ring[(cycle - delay) % RING];
        if (taken_ring[(cycle - delay) % RING])
            taken_pin_cycle = cycle;
        taken_at_ring[cycle % RING] = taken_pin_cycle;
    end

endmodule
