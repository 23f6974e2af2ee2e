// Velocity word format, transport to the east edge and length pulses.
// The word is formed and numbered here, then crosses two transport
// registers to the output register. The length count of each word is added
// to the pending count at the edge that presents the word, and a pulse is
// sent at most every other cycle while the count is not zero.
module ldv_output (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire [19:0] word_velocity,
    input  wire        word_measured,
    input  wire        word_predicted,
    input  wire        word_dropout,
    input  wire        word_open,
    input  wire        velocity_strobe,
    input  wire        velocity_enable,
    input  wire [21:0] length_delta,

    output reg  [31:0] vel_word,
    output reg         vel_valid,
    output reg         len_pulse,
    output reg         len_dir,

    output reg         word_strobe,
    output reg  [31:0] word_data,
    output reg  [31:0] word_sequence,
    output reg  [31:0] stat_word_count
);

    reg [31:0] transport_first;
    reg [31:0] transport_second;
    reg        moved_first;
    reg        moved_second;

    reg signed [15:0] pending;

    wire start = velocity_strobe & velocity_enable;

    wire format_clk;
    wire first_clk;
    wire second_clk;
    wire present_clk;

    // word format
    ldv_clock_gate u_gate_format (
        .clk        (clk),
        .enable     (start | rst),
        .test_enable(scan_en),
        .gated_clk  (format_clk)
    );

    always @(posedge format_clk) begin
        if (rst) begin
            word_data       <= 32'd0;
            word_sequence   <= 32'd0;
            stat_word_count <= 32'd0;
        end else begin
            word_data       <= {stat_word_count[6:0], word_open, word_dropout, word_predicted,
                                word_measured, word_velocity[19], word_velocity};
            word_sequence   <= stat_word_count;
            stat_word_count <= stat_word_count + 32'd1;
        end
    end

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            word_strobe  <= 1'b0;
            moved_first  <= 1'b0;
            moved_second <= 1'b0;
            vel_valid    <= 1'b0;
        end else begin
            word_strobe  <= start;
            moved_first  <= word_strobe;
            moved_second <= moved_first;
            vel_valid    <= moved_second;
        end
    end

    // transport
    ldv_clock_gate u_gate_first (
        .clk        (clk),
        .enable     (word_strobe | rst),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
    );

    always @(posedge first_clk) begin
        transport_first <= word_data;
    end

    ldv_clock_gate u_gate_second (
        .clk        (clk),
        .enable     (moved_first | rst),
        .test_enable(scan_en),
        .gated_clk  (second_clk)
    );

    always @(posedge second_clk) begin
        transport_second <= transport_first;
    end

    // output register
    ldv_clock_gate u_gate_present (
        .clk        (clk),
        .enable     (moved_second | rst),
        .test_enable(scan_en),
        .gated_clk  (present_clk)
    );

    always @(posedge present_clk) begin
        if (rst) begin
            vel_word <= 32'd0;
        end else begin
            vel_word <= transport_second;
        end
    end

    // pending length count
    // The word edge applies the steps of two edges and the new count at
    // once. The sums for each net step are formed and saturated one edge
    // ahead, from the count before the previous edge, and the word edge
    // only picks one of them.
    wire pulse = (pending != 16'sd0) & ~len_pulse;

    function [15:0] saturated;
        input [22:0] sum;
        begin
            if (~sum[22] & (sum[21:15] != 7'd0)) begin
                saturated = 16'h7FFF;
            end else if (sum[22] & ((sum[21:15] != 7'h7F) | (sum[14:0] == 15'd0))) begin
                saturated = 16'h8001;
            end else begin
                saturated = sum[15:0];
            end
        end
    endfunction

    wire [22:0] pending_wide = {{7{pending[15]}}, pending};
    wire [22:0] delta_wide   = {length_delta[21], length_delta};
    wire [22:0] sum_hold     = pending_wide + delta_wide;
    wire [22:0] sum_down     = pending_wide + delta_wide - 23'd1;
    wire [22:0] sum_up       = pending_wide + delta_wide + 23'd1;

    reg [15:0] word_hold;
    reg [15:0] word_down;
    reg [15:0] word_up;

    wire sum_clk;

    ldv_clock_gate u_gate_sum (
        .clk        (clk),
        .enable     (moved_first | rst),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    always @(posedge sum_clk) begin
        word_hold <= saturated(sum_hold);
        word_down <= saturated(sum_down);
        word_up   <= saturated(sum_up);
    end

    // net step over the last two edges
    wire moved_up   = len_pulse ? len_dir : (pulse & pending[15]);
    wire moved_down = len_pulse ? ~len_dir : (pulse & ~pending[15]);

    always @(posedge clk) begin
        if (rst) begin
            pending   <= 16'sd0;
            len_pulse <= 1'b0;
            len_dir   <= 1'b0;
        end else begin
            if (moved_second) begin
                if (moved_up) begin
                    pending <= word_up;
                end else if (moved_down) begin
                    pending <= word_down;
                end else begin
                    pending <= word_hold;
                end
            end else if (pulse) begin
                pending <= pending[15] ? (pending + 16'sd1) : (pending - 16'sd1);
            end
            len_pulse <= pulse;
            if (pulse) begin
                len_dir <= pending[15];
            end
        end
    end

endmodule
