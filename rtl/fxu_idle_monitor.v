// ----------------------------------------------------------------------------
// fxu_idle_monitor.v  Unit idle after a quiet interval
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_idle_monitor #(
    parameter WIDTH        = 8,
    parameter QUIET_CYCLES = 16
) (
    input  wire             xclk,
    input  wire             xrst,
    input  wire [WIDTH-1:0] unit_idle,
    output reg              idle
);

    // Units report idle from their own registers, through different numbers
    // of spine registers, so an ID between two units can be seen by neither
    // for a few cycles. Idle is therefore only reported after every unit has
    // been idle for QUIET_CYCLES in a row, which is longer than any
    // hand-over between units. Each report passes two registers before the
    // reports are combined, since they come from both ends of the spine.
    // The second register already holds the AND of a group of eight, so the
    // reports from the whole die meet in two short steps and not in one.
    localparam [4:0] QUIET_LAST = QUIET_CYCLES - 1;
    localparam       GROUPS     = (WIDTH + 7) / 8;

    reg  [WIDTH-1:0]      arrival_q;
    wire [8*GROUPS-1:0]   arrival_padded = {{(8*GROUPS-WIDTH){1'b1}}, arrival_q};
    reg  [GROUPS-1:0]     group_idle_q;
    reg                   all_idle;
    reg  [4:0]            quiet_count;

    // The input registers need no reset: idle is held low through the
    // reset and for the quiet interval after it.
    integer g;

    always @(posedge xclk) begin
        arrival_q <= unit_idle;
        for (g = 0; g < GROUPS; g = g + 1)
            group_idle_q[g] <= &arrival_padded[8*g +: 8];
    end

    always @(posedge xclk) begin
        if (xrst) begin
            all_idle    <= 1'b0;
            quiet_count <= 5'd0;
            idle        <= 1'b0;
        end else begin
            all_idle    <= &group_idle_q;
            if (!all_idle)
                quiet_count <= 5'd0;
            else if (quiet_count != QUIET_LAST)
                quiet_count <= quiet_count + 5'd1;
            idle <= all_idle & (quiet_count == QUIET_LAST);
        end
    end

endmodule

`default_nettype wire
