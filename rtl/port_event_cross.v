// ----------------------------------------------------------------------------
// port_event_cross.v  Event count from pclk to xclk strobes
// ----------------------------------------------------------------------------
`default_nettype none

module port_event_cross (
    input  wire pclk,
    input  wire prst,
    input  wire event_pulse,

    input  wire xclk,
    input  wire xrst,
    input  wire hold,
    output wire strobe
);

    // ------------------------------------------------------------------------
    // pclk side, Gray count stepping by one
    // ------------------------------------------------------------------------
    reg  [5:0] count;
    reg  [5:0] count_gray;
    wire [5:0] count_next = count + 1'b1;

    always @(posedge pclk) begin
        if (prst) begin
            count      <= 6'd0;
            count_gray <= 6'd0;
        end else if (event_pulse) begin
            count      <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // xclk side, one strobe a cycle until caught up
    // ------------------------------------------------------------------------
    wire [5:0] seen_gray;
    reg  [5:0] seen;
    reg  [5:0] emitted;
    integer    i;

    fxu_sync #(.WIDTH(6)) u_count_sync (
        .clk (xclk),
        .d   (count_gray),
        .q   (seen_gray)
    );

    always @(*) begin
        seen[5] = seen_gray[5];
        for (i = 4; i >= 0; i = i - 1)
            seen[i] = seen[i + 1] ^ seen_gray[i];
    end

    assign strobe = (seen != emitted) & ~hold;

    always @(posedge xclk) begin
        if (xrst)
            emitted <= 6'd0;
        else if (strobe)
            emitted <= emitted + 1'b1;
    end

endmodule

`default_nettype wire
