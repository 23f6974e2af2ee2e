// Zero-crossing counter over the 64-sample window of each block.
// A shift register keeps the sign of the last 64 values of y, with samples
// before a restart reading as positive like the window. At each block end
// the sign changes are taken as a crossing vector, and its count, first and
// last positions are reduced over three registered steps.
module ldv_zero_cross (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       front_enable,

    input  wire       y_negative,
    input  wire       y_last,
    input  wire       y_enable,
    input  wire       y_restart,

    output reg  [5:0] crossing_count,
    output reg  [5:0] crossing_span
);

    reg [63:0] signs;
    reg [63:1] crossings;
    reg [31:0] group_count;
    reg [7:0]  group_any;
    reg [23:0] group_first;
    reg [23:0] group_last;
    reg [5:0]  first;
    reg [5:0]  last;

    reg [5:2]  active;

    wire front_clk;
    wire crossing_clk;
    wire group_clk;
    wire result_clk;
    wire span_clk;

    integer g;
    integer k;

    // sign history
    ldv_clock_gate u_gate_front (
        .clk        (clk),
        .enable     (front_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (front_clk)
    );

    always @(posedge front_clk) begin
        if (y_restart) begin
            signs <= {63'd0, y_negative};
        end else begin
            signs <= {signs[62:0], y_negative};
        end
    end

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            active <= 4'd0;
        end else begin
            active <= {active[4:2], y_last & y_enable};
        end
    end

    // crossing vector
    ldv_clock_gate u_gate_crossing (
        .clk        (clk),
        .enable     (active[2] | rst),
        .test_enable(scan_en),
        .gated_clk  (crossing_clk)
    );

    always @(posedge crossing_clk) begin
        for (k = 1; k < 64; k = k + 1) begin
            crossings[k] <= signs[63 - k] ^ signs[64 - k];
        end
    end

    // groups of eight positions
    wire [63:0] places = {crossings, 1'b0};

    reg [31:0] next_count;
    reg [7:0]  next_any;
    reg [23:0] next_first;
    reg [23:0] next_last;

    always @(*) begin
        next_count = 32'd0;
        next_any   = 8'd0;
        next_first = 24'd0;
        next_last  = 24'd0;
        for (g = 0; g < 8; g = g + 1) begin
            for (k = 7; k >= 0; k = k - 1) begin
                if (places[g*8 + k]) begin
                    next_count[g*4 +: 4] = next_count[g*4 +: 4] + 4'd1;
                    next_any[g]          = 1'b1;
                    next_first[g*3 +: 3] = k[2:0];
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (places[g*8 + k]) begin
                    next_last[g*3 +: 3] = k[2:0];
                end
            end
        end
    end

    ldv_clock_gate u_gate_group (
        .clk        (clk),
        .enable     (active[3] | rst),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
    );

    always @(posedge group_clk) begin
        group_count <= next_count;
        group_any   <= next_any;
        group_first <= next_first;
        group_last  <= next_last;
    end

    // count, first and last
    reg [5:0] total;
    reg [5:0] first_place;
    reg [5:0] last_place;

    always @(*) begin
        total       = 6'd0;
        first_place = 6'd0;
        last_place  = 6'd0;
        for (g = 7; g >= 0; g = g - 1) begin
            total = total + {2'b00, group_count[g*4 +: 4]};
            if (group_any[g]) begin
                first_place = {g[2:0], group_first[g*3 +: 3]};
            end
        end
        for (g = 0; g < 8; g = g + 1) begin
            if (group_any[g]) begin
                last_place = {g[2:0], group_last[g*3 +: 3]};
            end
        end
    end

    ldv_clock_gate u_gate_result (
        .clk        (clk),
        .enable     (active[4] | rst),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always @(posedge result_clk) begin
        crossing_count <= total;
        first    <= first_place;
        last     <= last_place;
    end

    // span
    ldv_clock_gate u_gate_span (
        .clk        (clk),
        .enable     (active[5] | rst),
        .test_enable(scan_en),
        .gated_clk  (span_clk)
    );

    always @(posedge span_clk) begin
        crossing_span <= last - first;
    end

endmodule
