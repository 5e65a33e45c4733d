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
    localparam [4:0] QUIET_LAST = QUIET_CYCLES - 1;

    reg [WIDTH-1:0] arrival_q;
    reg [WIDTH-1:0] unit_idle_q;
    reg             all_idle;
    reg [4:0]       quiet_count;

    // The input registers need no reset: idle is held low through the
    // reset and for the quiet interval after it.
    always @(posedge xclk) begin
        arrival_q   <= unit_idle;
        unit_idle_q <= arrival_q;
    end

    always @(posedge xclk) begin
        if (xrst) begin
            all_idle    <= 1'b0;
            quiet_count <= 5'd0;
            idle        <= 1'b0;
        end else begin
            all_idle    <= &unit_idle_q;
            if (!all_idle)
                quiet_count <= 5'd0;
            else if (quiet_count != QUIET_LAST)
                quiet_count <= quiet_count + 5'd1;
            idle <= all_idle & (quiet_count == QUIET_LAST);
        end
    end

endmodule

`default_nettype wire
