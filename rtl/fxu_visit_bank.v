// ----------------------------------------------------------------------------
// fxu_visit_bank.v  Visited bitmap bank, paired read-modify-write
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_bank (
    input  wire        xclk,
    input  wire        xrst,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [7:0]  in_row,
    input  wire [6:0]  in_bit,
    output reg         hold,

    input  wire        clear_start,
    output wire        clear_busy,
    output reg         idle,

    output reg         new_valid,
    output reg  [14:0] new_entry,
    output reg         seen_valid
);

    localparam [1:0] CLEAR_IDLE  = 2'd0;
    localparam [1:0] CLEAR_DRAIN = 2'd1;
    localparam [1:0] CLEAR_WALK  = 2'd2;

    // The drain covers the last transfer that the arbiter may still send
    // after it samples hold, and that transfer's write two cycles later.
    localparam [7:0] DRAIN_CYCLES = 8'd6;

    // ------------------------------------------------------------------------
    // Clear walk control (free-running clock)
    // ------------------------------------------------------------------------
    reg  [1:0] clear_state;
    reg  [7:0] clear_count;
    wire       walking = (clear_state == CLEAR_WALK);
    wire       drain_last = (clear_state == CLEAR_DRAIN) && (clear_count == 8'd0);
    reg  [1:0] clear_state_next;

    always @(*) begin
        clear_state_next = clear_state;
        case (clear_state)
            CLEAR_IDLE:  if (clear_start) clear_state_next = CLEAR_DRAIN;
            CLEAR_DRAIN: if (clear_count == 8'd0) clear_state_next = CLEAR_WALK;
            CLEAR_WALK:  if (clear_count == 8'hFF) clear_state_next = CLEAR_IDLE;
            default:     clear_state_next = CLEAR_IDLE;
        endcase
    end

    always @(posedge xclk) begin
        if (xrst) begin
            clear_state <= CLEAR_WALK;
            clear_count <= 8'd0;
        end else begin
            clear_state <= clear_state_next;
            case (clear_state)
                CLEAR_IDLE:  clear_count <= DRAIN_CYCLES;
                CLEAR_DRAIN: clear_count <= drain_last ? 8'd0 : clear_count - 8'd1;
                default:     clear_count <= clear_count + 8'd1;
            endcase
        end
    end

    assign clear_busy = (clear_state != CLEAR_IDLE);

    // Hold to the arbiter
    always @(posedge xclk) begin
        if (xrst)
            hold <= 1'b1;
        else
            hold <= clear_start | (clear_state_next != CLEAR_IDLE);
    end

    // ------------------------------------------------------------------------
    // Clock gate for the pipeline and the SRAM
    // ------------------------------------------------------------------------
    reg  op1_valid;
    reg  op2_valid;
    wire gate_enable = xrst | clear_busy | in_valid | op1_valid | op2_valid | new_valid | seen_valid;
    wire gclk;

    fxu_clock_gate u_clock_gate (
        .clk     (xclk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------
    reg [7:0]  op1_row;
    reg [6:0]  op1_bit;
    reg [15:0] op1_low;
    reg        op1_is_b;
    reg        same_row;

    // same_row marks a B whose A is one stage ahead on the same row. It is
    // compared as the operations enter, to keep the compare off the mask.
    always @(posedge gclk) begin
        if (xrst) begin
            op1_valid <= 1'b0;
            op1_is_b  <= 1'b0;
            same_row  <= 1'b0;
        end else begin
            op1_valid <= in_valid;
            op1_is_b  <= in_valid & op1_valid & ~op1_is_b;
            same_row  <= in_valid & op1_valid & ~op1_is_b & (in_row == op1_row);
        end
        op1_row <= in_row;
        op1_bit <= in_bit;
        op1_low <= 16'd1 << in_bit[3:0];
    end

    // ------------------------------------------------------------------------
    // Read register and merge mask
    // ------------------------------------------------------------------------
    reg  [7:0]   op2_row;
    reg  [6:0]   op2_bit;
    reg          op2_merge_seen;
    reg  [127:0] read_q;
    reg  [127:0] mask_q;
    wire [127:0] read_data;
    wire         zero_data = walking | drain_last;
    wire [127:0] own_mask = {127'd0, 1'b1} << op1_bit;

    always @(posedge gclk) begin
        if (xrst) begin
            op2_valid      <= 1'b0;
            op2_merge_seen <= 1'b0;
            read_q         <= 128'd0;
            mask_q         <= 128'd0;
        end else begin
            op2_valid      <= op1_valid;
            op2_merge_seen <= same_row & (op1_bit == op2_bit);
            if (zero_data) begin
                read_q <= 128'd0;
                mask_q <= 128'd0;
            end else begin
                read_q <= read_data;
                mask_q <= own_mask | (same_row ? mask_q : 128'd0);
            end
        end
        op2_row <= op1_row;
        op2_bit <= op1_bit;
    end

    // ------------------------------------------------------------------------
    // SRAM port
    // ------------------------------------------------------------------------
    // Write data is one OR gate from the read and mask registers. The clear
    // walk writes zero by holding both registers at zero.
    wire       ram_write  = op2_valid | walking;
    wire       ram_enable = ~xrst & (ram_write | in_valid);
    wire [7:0] ram_addr   = walking ? clear_count : (op2_valid ? op2_row : in_row);

    fxu_sram u_sram (
        .clk   (gclk),
        .ce    (ram_enable),
        .we    (ram_write),
        .addr  (ram_addr),
        .wdata (read_q | mask_q),
        .rdata (read_data)
    );

    always @(posedge xclk) begin
        if (xrst)
            idle <= 1'b0;
        else
            idle <= ~gate_enable & ~clear_start;
    end

    // ------------------------------------------------------------------------
    // Bit test and new ID out
    // ------------------------------------------------------------------------
    // The test starts on the SRAM output. Each group of 16 read bits is
    // ANDed with the decoded low bit number and registered beside the read
    // register, so that the test after it is an 8:1 select.
    reg  [7:0] group_seen_q;
    reg  [7:0] group_seen;
    integer    g;

    always @(*) begin
        for (g = 0; g < 8; g = g + 1)
            group_seen[g] = |(read_data[16*g +: 16] & op1_low);
    end

    always @(posedge gclk) begin
        if (xrst | zero_data)
            group_seen_q <= 8'd0;
        else
            group_seen_q <= group_seen;
    end

    wire bit_seen = group_seen_q[op2_bit[6:4]] | op2_merge_seen;

    always @(posedge gclk) begin
        if (xrst) begin
            new_valid  <= 1'b0;
            seen_valid <= 1'b0;
        end else begin
            new_valid  <= op2_valid & ~bit_seen;
            seen_valid <= op2_valid & bit_seen;
        end
        new_entry <= {op2_row, op2_bit};
    end

endmodule

`default_nettype wire
