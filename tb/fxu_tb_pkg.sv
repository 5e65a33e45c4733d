// ----------------------------------------------------------------------------
// fxu_tb_pkg.sv  Testbench link coding, scoreboards and shared settings
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

package fxu_tb_pkg;

    // ------------------------------------------------------------------------
    // Link constants
    // ------------------------------------------------------------------------
    localparam int          PORTS          = 8;
    localparam int          BATCH_MAX      = 16;
    localparam int          PAYLOAD_MAX    = 13;
    localparam int          FIFO_WORDS     = 64;
    localparam int          QUIET_CYCLES   = 512;
    localparam int          INIT_REPEAT    = 1024;
    localparam int          CREDIT_IDLE    = 16;
    localparam int          CREDIT_QUIET_PINS = 16;
    localparam int          CREDIT_LOOK_BACK  = 8;
    localparam logic [3:0]  TYPE_BATCH     = 4'h1;
    localparam logic [3:0]  TYPE_CREDIT    = 4'h2;
    localparam logic [3:0]  TYPE_INIT      = 4'h3;
    localparam logic [3:0]  TYPE_INIT_ACK  = 4'h4;
    localparam logic [31:0] WORD_INIT      = 32'h3000_0000;
    localparam logic [31:0] WORD_INIT_ACK  = 32'h4000_0000;

    // Link states
    localparam int LINK_QUIET     = 0;
    localparam int LINK_INIT_WAIT = 1;
    localparam int LINK_UP        = 2;

    // Entries of a peer's send queue: bit 33 starts a unit, bit 32 is a
    // valid-low cycle that the peer keeps inside the unit.
    localparam int ENTRY_START = 33;
    localparam int ENTRY_GAP   = 32;

    typedef logic [31:0] word_q_t[$];
    typedef logic [7:0]  byte_q_t[$];
    typedef int          int_q_t[$];

    // ------------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------------
    int errors = 0;
    int notes  = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("[%0.3f ns] BENCH ERROR %s", $realtime / 1000.0, message);
        else if (errors == 41)
            $display("[%0.3f ns] BENCH ERROR (further errors not printed)", $realtime / 1000.0);
    endfunction

    function automatic void note(string message);
        notes++;
        if (notes <= 200)
            $display("[%0.3f ns] %s", $realtime / 1000.0, message);
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // One generator for the whole bench, so that every peer and source draws
    // its own part of one sequence whatever seeding the simulator gives each
    // process.
    int unsigned random_state = 32'h2545_F491;

    function automatic void random_seed(int seed);
        random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
    endfunction

    function automatic int unsigned random_number();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Batch coding
    // ------------------------------------------------------------------------
    function automatic int delta_class(int delta);
        if (delta < 256)
            return 0;
        if (delta < 65536)
            return 1;
        return 2;
    endfunction

    function automatic int_q_t sort_unique(int_q_t ids_in);
        int_q_t sorted;
        int_q_t result;
        sorted = ids_in;
        sorted.sort();
        foreach (sorted[i])
            if (result.size() == 0 || result[result.size() - 1] != sorted[i])
                result.push_back(sorted[i]);
        return result;
    endfunction

    // Header and payload of one batch, IDs sorted and duplicates dropped
    function automatic word_q_t encode_batch(int_q_t ids_in);
        int_q_t  ids;
        byte_q_t bytes;
        word_q_t words;
        int      count;
        int      class_index;
        int      payload_words;
        logic [7:0] class_byte;

        ids   = sort_unique(ids_in);
        count = ids.size();

        for (int group = 0; group < (count + 3) / 4; group++) begin
            class_byte  = 8'hFF;
            class_index = bytes.size();
            bytes.push_back(8'h00);
            for (int k = 0; k < 4; k++) begin
                int index;
                int delta;
                int width;
                index = 4 * group + k;
                if (index < count) begin
                    delta = (index == 0) ? ids[0] : ids[index] - ids[index - 1];
                    width = delta_class(delta);
                    class_byte[2*k +: 2] = width[1:0];
                    for (int b = 0; b <= width; b++)
                        bytes.push_back(8'((delta >> (8 * b)) & 255));
                end
            end
            bytes[class_index] = class_byte;
        end

        payload_words = (bytes.size() + 3) / 4;
        words.push_back({TYPE_BATCH, 5'(count), 5'(payload_words), 18'd0});
        for (int w = 0; w < payload_words; w++) begin
            logic [31:0] word;
            word = 32'd0;
            for (int b = 0; b < 4; b++)
                if (4 * w + b < bytes.size())
                    word[8*b +: 8] = bytes[4 * w + b];
            words.push_back(word);
        end
        return words;
    endfunction

    // Decoding follows the receiver's rules. The payload may be cut short
    // (a batch ended by a gap). Returns the number of groups that decoded
    // whole before the first fault, and in group_fault the group that broke
    // the rules (-1 when none). ids and last_word hold every ID of the good
    // groups, with the payload word that holds the last byte of its group.
    // fault_ids holds the IDs of the faulty group that were readable.
    function automatic int decode_batch(
        input  logic [31:0] header,
        input  word_q_t     payload,
        output int_q_t      ids,
        output int_q_t      last_word,
        output int_q_t      fault_ids,
        output int          group_fault,
        output bit          cut);
        byte_q_t bytes;
        int      count;
        int      payload_words;
        int      position;
        int      decoded;
        int      previous;
        int      groups;
        int_q_t  group_ids;

        ids.delete();
        last_word.delete();
        fault_ids.delete();
        group_fault = -1;
        count         = int'(header[27:23]);
        payload_words = int'(header[22:18]);
        cut           = payload.size() < payload_words;
        foreach (payload[w])
            if (w < payload_words)
                for (int b = 0; b < 4; b++)
                    bytes.push_back(payload[w][8*b +: 8]);

        position = 0;
        decoded  = 0;
        previous = 0;
        groups   = 0;
        while (decoded < count) begin
            logic [7:0] class_byte;
            bit         bad;
            bit         tail;
            group_ids.delete();
            bad  = 0;
            tail = 0;
            if (position >= bytes.size()) begin
                if (!cut)
                    group_fault = groups;
                return groups;
            end
            class_byte = bytes[position];
            position++;
            for (int k = 0; k < 4 && !bad; k++) begin
                int width;
                int delta;
                int id;
                width = int'(class_byte[2*k +: 2]);
                if (width == 3) begin
                    // class 3 fills the tail of the last group only
                    tail = 1;
                    if (decoded + group_ids.size() != count)
                        bad = 1;
                end else if (tail) begin
                    bad = 1;
                end else if (decoded + group_ids.size() >= count) begin
                    bad = 1;
                end else if (position + width + 1 > bytes.size()) begin
                    if (cut) begin
                        fault_ids = group_ids;
                        return groups;
                    end
                    bad = 1;
                end else begin
                    delta = 0;
                    for (int b = 0; b <= width; b++)
                        delta |= int'(bytes[position + b]) << (8 * b);
                    position += width + 1;
                    id = (decoded + group_ids.size() == 0) ? delta : previous + delta;
                    if (decoded + group_ids.size() > 0 && delta == 0)
                        bad = 1;
                    else if (id > 19'h7FFFF)
                        bad = 1;
                    else begin
                        group_ids.push_back(id);
                        previous = id;
                    end
                end
            end
            if (bad) begin
                group_fault = groups;
                fault_ids   = group_ids;
                return groups;
            end
            foreach (group_ids[i]) begin
                ids.push_back(group_ids[i]);
                last_word.push_back((position - 1) / 4);
            end
            decoded += group_ids.size();
            groups++;
        end
        return groups;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration mirrored from the registers
    // ------------------------------------------------------------------------
    int          chip_id    = 4;
    logic [12:0] slice_base = 13'd0;

    function automatic int lane_owner(int lane);
        return (lane < chip_id) ? lane : lane + 1;
    endfunction

    function automatic int owner_port(int owner);
        return (owner < chip_id) ? owner : owner - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Peer settings, set by the test sequence
    // ------------------------------------------------------------------------
    real         pclk_period_ps  [PORTS] = '{default: 640.0};
    int          peer_delay      [PORTS] = '{default: 8};    // one-way, pclk cycles
    bit          peer_reset      [PORTS] = '{default: 1'b1}; // level, held by the test
    int          peer_drain      [PORTS] = '{default: 0};    // 0 every cycle, 1 stopped, 2 random
    int          peer_credit_min [PORTS] = '{default: 16};   // words due before a CREDIT
    int          peer_credit_idle [PORTS] = '{default: CREDIT_IDLE}; // cycles without a batch word before a CREDIT
    int          peer_gen_mode   [PORTS] = '{default: 0};    // 0 queue, 1 workload, 2 random, 3 coding mix, 4 random full, 5 own range
    int          peer_next_id    [PORTS] = '{default: 0};    // first ID of the next batch in mode 5
    int          peer_rate_num   [PORTS] = '{default: 0};    // IDs per cycle, as num / den
    int          peer_rate_den   [PORTS] = '{default: 0};
    int          peer_drop_init_out [PORTS] = '{default: 0}; // INIT or INIT_ACK words lost toward the unit
    int          peer_drop_init_in  [PORTS] = '{default: 0}; // INIT words from the unit lost
    bit          peer_fill       [PORTS] = '{default: 1'b0}; // batches sized to spend every credit
    int          peer_overrun    [PORTS] = '{default: 0};    // IDs of one batch sent with no credit left
    logic [33:0] peer_queue      [PORTS][$];
    logic [32:0] peer_expect     [PORTS][$];   // batches the unit must send, bit 32 on headers
    int          unit_batch      = 8;          // BATCH of the unit's partitions

    // Peer state, read by the test sequence
    int          peer_state      [PORTS] = '{default: 0};
    int          peer_credits    [PORTS] = '{default: 0};
    bit          peer_sending    [PORTS] = '{default: 1'b0};
    int          peer_batches_sent     [PORTS] = '{default: 0};   // whole, well-formed
    int          peer_headers_sent     [PORTS] = '{default: 0};   // well-formed headers
    int          peer_batches_received [PORTS] = '{default: 0};
    int          peer_batch_words      [PORTS] = '{default: 0};   // batch words in any state
    int          peer_inits_received   [PORTS] = '{default: 0};
    int          peer_cut_batches      [PORTS] = '{default: 0};
    int          peer_overrun_words    [PORTS] = '{default: 0};   // sent with no credit
    real         peer_up_ps            [PORTS] = '{default: 0.0};
    int          partial_credits       [PORTS] = '{default: 0};   // CREDIT words below 16
    longint      partial_credit_gap    [PORTS] = '{default: 1000000};  // fewest pclk cycles after a batch word

    // A port whose far side is resetting may lose what it sends or receives
    bit          port_lossy      [PORTS] = '{default: 1'b0};
    bit          port_cut_ok     [PORTS] = '{default: 1'b0};
    int          expected_rx_errors   [PORTS] = '{default: 0};
    int          expected_rx_discards [PORTS] = '{default: 0};
    bit          peer_zero_on_init    [PORTS] = '{default: 1'b0};  // unit counters restart
    int          visit_demoted = 0;          // offers that may now be lost

    // ------------------------------------------------------------------------
    // Visited scoreboard, keyed by local ID
    // ------------------------------------------------------------------------
    localparam byte STATE_MUST  = 1;
    localparam byte STATE_DONE  = 2;
    localparam byte STATE_MAYBE = 3;

    byte         visit_state [int];
    real         visit_pin_ps [int];
    real         visit_ret_ps [int];
    bit          visit_probe [int];
    int          visit_offers      = 0;   // IDs sent to the bitmap
    int          visit_returned    = 0;
    int          visit_must_open   = 0;
    bit          probe_phase       = 0;
    longint      fresh_next        = 0;

    function automatic void offer_visit(int id, bit maybe, real pin_ps);
        visit_offers++;
        if (maybe)
            visit_demoted++;
        if (probe_phase) begin
            visit_probe[id]  = 1;
            visit_pin_ps[id] = pin_ps;
        end
        if (!visit_state.exists(id)) begin
            visit_state[id] = maybe ? STATE_MAYBE : STATE_MUST;
            if (!maybe)
                visit_must_open++;
        end
    endfunction

    function automatic void visit_maybe(int id);
        visit_demoted++;
        if (visit_state.exists(id) && visit_state[id] == STATE_MUST) begin
            visit_state[id] = STATE_MAYBE;
            visit_must_open--;
        end
    endfunction

    function automatic void offer_visit_maybe_only(int id);
        if (!visit_state.exists(id))
            visit_state[id] = STATE_MAYBE;
    endfunction

    function automatic void return_visit(int id, int stream);
        visit_returned++;
        if (!visit_state.exists(id))
            fail($sformatf("stream %0d returned local ID 0x%05h that was never offered", stream, id));
        else if (visit_state[id] == STATE_DONE)
            fail($sformatf("stream %0d returned local ID 0x%05h a second time", stream, id));
        else begin
            if (visit_state[id] == STATE_MUST)
                visit_must_open--;
            visit_state[id] = STATE_DONE;
        end
    endfunction

    // Every ID not yet returned may now be lost
    function automatic void visit_loss();
        visit_demoted++;
        foreach (visit_state[id])
            if (visit_state[id] == STATE_MUST) begin
                visit_state[id] = STATE_MAYBE;
                visit_must_open--;
            end
    endfunction

    // The bitmap was cleared: every ID may come back once more
    function automatic void visit_new_epoch();
        visit_state.delete();
        visit_must_open = 0;
    endfunction

    // A random local ID that the bitmap has not seen in this epoch
    function automatic int unused_random_id();
        int id;
        do
            id = int'(random_number() % 524288);
        while (visit_state.exists(id));
        return id;
    endfunction

    // Fresh local IDs, consecutive so that they fall on consecutive banks
    function automatic int fresh_id();
        int id;
        id = int'(fresh_next % 524288);
        fresh_next++;
        return id;
    endfunction

    // ------------------------------------------------------------------------
    // Send scoreboard, keyed by the 23-bit ID
    // ------------------------------------------------------------------------
    int          sent_count [int];
    int          received_count [int];
    bit          sent_required [int];

    function automatic void send_remote(int id23);
        if (!sent_count.exists(id23)) begin
            sent_count[id23] = 0;
            received_count[id23] = 0;
        end
        sent_count[id23]++;
        sent_required[id23] = 1;
    endfunction

    function automatic void receive_remote(int lane, int id23);
        if (!sent_count.exists(id23)) begin
            fail($sformatf("peer %0d received ID 0x%06h that no source sent", lane, id23));
            return;
        end
        if (received_count[id23] >= sent_count[id23]) begin
            fail($sformatf("peer %0d received ID 0x%06h more often than it was sent", lane, id23));
            return;
        end
        received_count[id23]++;
        if (sent_required.exists(id23))
            sent_required.delete(id23);
    endfunction

    // Copies in flight may be lost
    function automatic void send_loss();
        sent_required.delete();
    endfunction

    function automatic int send_open();
        return sent_required.num();
    endfunction

endpackage
