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

    // Input registers
    // The banks are spread along the spine, so their strobes are registered
    // here before they are counted.
    reg [15:0] new_q;
    reg [15:0] seen_q;
    reg [15:0] clear_busy_q;

    always @(posedge xclk) begin
        if (xrst) begin
            new_q        <= 16'd0;
            seen_q       <= 16'd0;
            clear_busy_q <= 16'd0;
        end else begin
            new_q        <= new_valid;
            seen_q       <= seen_valid;
            clear_busy_q <= clear_busy;
        end
    end

    // Partial counts
    // Each group of four neighbouring banks is counted and registered on its
    // own, and the four partial counts are added in the next cycle.
    reg [11:0] new_part;
    reg [11:0] seen_part;
    reg [11:0] new_part_q;
    reg [11:0] seen_part_q;
    reg [3:0]  clear_busy_part_q;
    integer    group;
    integer    b;

    always @(*) begin
        new_part  = 12'd0;
        seen_part = 12'd0;
        for (group = 0; group < 4; group = group + 1)
            for (b = 0; b < 4; b = b + 1) begin
                new_part[3*group +: 3]  = new_part[3*group +: 3] + {2'd0, new_q[4*group + b]};
                seen_part[3*group +: 3] = seen_part[3*group +: 3] + {2'd0, seen_q[4*group + b]};
            end
    end

    always @(posedge xclk) begin
        if (xrst) begin
            new_part_q        <= 12'd0;
            seen_part_q       <= 12'd0;
            clear_busy_part_q <= 4'd0;
        end else begin
            new_part_q  <= new_part;
            seen_part_q <= seen_part;
            for (group = 0; group < 4; group = group + 1)
                clear_busy_part_q[group] <= |clear_busy_q[4*group +: 4];
        end
    end

    // Counts
    always @(posedge xclk) begin
        if (xrst) begin
            ev_new         <= 5'd0;
            ev_seen        <= 5'd0;
            clear_busy_any <= 1'b0;
        end else begin
            ev_new         <= {2'd0, new_part_q[2:0]} + {2'd0, new_part_q[5:3]}
                            + {2'd0, new_part_q[8:6]} + {2'd0, new_part_q[11:9]};
            ev_seen        <= {2'd0, seen_part_q[2:0]} + {2'd0, seen_part_q[5:3]}
                            + {2'd0, seen_part_q[8:6]} + {2'd0, seen_part_q[11:9]};
            clear_busy_any <= |clear_busy_part_q;
        end
    end

endmodule

`default_nettype wire
