// ----------------------------------------------------------------------------
// fxu_visit_events.v  Visited event counts and clear status
// ----------------------------------------------------------------------------
`default_nettype none

module fxu_visit_events (
    input  wire        xclk,
    input  wire        xrst,
    input  wire [15:0] new_valid,
    input  wire [15:0] seen_valid,
    input  wire [15:0] clear_busy,
    output reg  [4:0]  ev_new,
    output reg  [4:0]  ev_seen,
    output reg         clear_busy_any
);

    reg [4:0] new_count;
    reg [4:0] seen_count;
    integer   b;

    always @(*) begin
        new_count  = 5'd0;
        seen_count = 5'd0;
        for (b = 0; b < 16; b = b + 1) begin
            new_count  = new_count + {4'd0, new_valid[b]};
            seen_count = seen_count + {4'd0, seen_valid[b]};
        end
    end

    always @(posedge xclk) begin
        if (xrst) begin
            ev_new         <= 5'd0;
            ev_seen        <= 5'd0;
            clear_busy_any <= 1'b0;
        end else begin
            ev_new         <= new_count;
            ev_seen        <= seen_count;
            clear_busy_any <= |clear_busy;
        end
    end

endmodule

`default_nettype wire
