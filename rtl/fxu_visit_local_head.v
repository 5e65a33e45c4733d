// ----------------------------------------------------------------------------
// fxu_visit_local_head.v  Local ID slots ahead of the visited arbiter
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_local_head (
    input  wire        xclk,
    input  wire        xrst,

    input  wire [1:0]  in_valid,
    input  wire [37:0] in_id,
    output reg  [1:0]  in_ready,

    input  wire [15:0] bank_grant,
    output wire [15:0] head_need,
    output wire [1:0]  head_first,
    output reg  [29:0] head_entry,
    output reg  [31:0] head_bank,
    output wire        empty
);

    // Each slot holds a head and one spare entry, so that in_ready can come
    // from a register and a slot still takes one ID every cycle. The bank
    // one-hot of an empty slot is zero and doubles as its pending flag.
    reg  [1:0]  spare_valid;
    reg  [37:0] spare_id;
    reg         head_same;
    wire [1:0]  head_pending = {|head_bank[31:16], |head_bank[15:0]};
    wire [1:0]  granted;
    wire [1:0]  load;
    wire [7:0]  load_code;
    reg  [7:0]  head_code;

    // Both slots on one bank: slot 1 waits for slot 0
    assign head_first[0] = head_pending[0];
    assign head_first[1] = head_pending[1] & ~(head_pending[0] & head_same);
    assign granted[0]    = |(bank_grant & head_bank[15:0]);
    assign granted[1]    = ~(head_pending[0] & head_same) & |(bank_grant & head_bank[31:16]);
    assign head_need     = head_bank[15:0] | head_bank[31:16];

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : g_slot
            wire        take = in_valid[j] & in_ready[j];
            wire        head_free = ~head_pending[j] | granted[j];
            wire [18:0] load_id = spare_valid[j] ? spare_id[19*j +: 19] : in_id[19*j +: 19];
            wire        load_ready = spare_valid[j] | take;
            wire        spare_next = spare_valid[j] ? (~head_free | take) : (take & ~head_free);
            wire        head_next = ~head_free | load_ready;

            assign load[j]              = head_free & load_ready;
            assign load_code[4*j +: 4]  = load_id[3:0];

            always @(posedge xclk) begin
                if (xrst) begin
                    head_bank[16*j +: 16] <= 16'd0;
                    spare_valid[j]        <= 1'b0;
                    in_ready[j]           <= 1'b0;
                end else begin
                    if (head_free)
                        head_bank[16*j +: 16] <= load_ready ? (16'd1 << load_id[3:0]) : 16'd0;
                    spare_valid[j] <= spare_next;
                    in_ready[j]    <= ~(head_next & spare_next);
                end
            end

            always @(posedge xclk) begin
                if (load[j]) begin
                    head_entry[15*j +: 15] <= load_id[18:4];
                    head_code[4*j +: 4]    <= load_id[3:0];
                end
                if (take & (spare_valid[j] | ~head_free))
                    spare_id[19*j +: 19] <= in_id[19*j +: 19];
            end
        end
    endgenerate

    // The four outcomes are compared ahead and the loads only select.
    always @(posedge xclk) begin
        case (load)
            2'b00:   head_same <= (head_code[3:0] == head_code[7:4]);
            2'b01:   head_same <= (load_code[3:0] == head_code[7:4]);
            2'b10:   head_same <= (head_code[3:0] == load_code[7:4]);
            default: head_same <= (load_code[3:0] == load_code[7:4]);
        endcase
    end

    assign empty = ~|head_pending & ~|spare_valid;

endmodule

`default_nettype wire
