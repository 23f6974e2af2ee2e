// Agreement of the DFT and zero-crossing frequencies, and validity.
// The test |F span - 8192 (count - 1)| <= TOLERANCE span is done by
// cross-multiplication, split over three registered steps. The block's own
// settings and burst state are copied here as the peak leaves the tree, so
// they are still held when the velocity unit takes them.
module ldv_agree (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        hold_strobe,
    input  wire        end_enable,
    input  wire        end_run_start,
    input  wire        end_full,
    input  wire        end_log_hold,
    input  wire [11:0] end_tolerance,
    input  wire [14:0] end_bragg_shift,
    input  wire [15:0] end_fringe,
    input  wire [7:0]  end_gap_limit,
    input  wire [5:0]  end_length_shift,
    input  wire        burst_open,
    input  wire [5:0]  crossing_count,
    input  wire [5:0]  crossing_span,

    input  wire [15:0] frequency,
    input  wire        band_edge,
    input  wire        divisor_zero,
    input  wire        interp_strobe,
    input  wire        interp_enable,

    output reg         est_strobe,
    output reg         est_enable,
    output reg         est_run_start,
    output reg         est_open,
    output reg         est_valid,
    output reg  [31:0] rec_word2,

    output reg         hold_log_hold,
    output reg  [14:0] hold_bragg_shift,
    output reg  [15:0] hold_fringe,
    output reg  [7:0]  hold_gap_limit,
    output reg  [5:0]  hold_length_shift
);

    reg        hold_full;
    reg [11:0] hold_tolerance;
    reg [5:0]  count;
    reg [5:0]  span;

    reg [1:0]  strobe;
    reg [1:0]  active;

    reg signed [19:0] frequency_low;
    reg signed [19:0] frequency_high;
    reg        [14:0] tolerance_low;
    reg        [14:0] tolerance_high;
    reg signed [6:0]  count_less;
    reg signed [24:0] difference;
    reg        [17:0] limit;

    wire hold_clk;
    wire product_clk;
    wire sum_clk;
    wire record_clk;

    // block copy
    always @(posedge clk) begin
        if (rst) begin
            est_enable    <= 1'b0;
            est_run_start <= 1'b0;
            est_open      <= 1'b0;
            hold_full     <= 1'b0;
            hold_log_hold <= 1'b0;
        end else if (hold_strobe) begin
            est_enable    <= end_enable;
            est_run_start <= end_run_start;
            est_open      <= end_enable & burst_open;
            hold_full     <= end_full;
            hold_log_hold <= end_log_hold;
        end
    end

    ldv_clock_gate u_gate_hold (
        .clk        (clk),
        .enable     (hold_strobe | rst),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_tolerance    <= end_tolerance;
        hold_bragg_shift  <= end_bragg_shift;
        hold_fringe       <= end_fringe;
        hold_gap_limit    <= end_gap_limit;
        hold_length_shift <= end_length_shift;
        count             <= crossing_count;
        span              <= crossing_span;
    end

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            strobe     <= 2'd0;
            active     <= 2'd0;
            est_strobe <= 1'b0;
        end else begin
            strobe     <= {strobe[0], interp_strobe};
            active     <= {active[0], interp_strobe & interp_enable};
            est_strobe <= strobe[1];
        end
    end

    // partial products
    wire signed [15:0] frequency_signed = frequency;
    wire signed [3:0]  span_low         = {1'b0, span[2:0]};
    wire signed [3:0]  span_high        = {1'b0, span[5:3]};

    ldv_clock_gate u_gate_product (
        .clk        (clk),
        .enable     ((interp_strobe & interp_enable) | rst),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    always @(posedge product_clk) begin
        frequency_low  <= frequency_signed * span_low;
        frequency_high <= frequency_signed * span_high;
        tolerance_low  <= hold_tolerance * span[2:0];
        tolerance_high <= hold_tolerance * span[5:3];
        count_less     <= {1'b0, count} - 7'sd1;
    end

    // difference and limit
    ldv_clock_gate u_gate_sum (
        .clk        (clk),
        .enable     (active[0] | rst),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    always @(posedge sum_clk) begin
        difference <= {{2{frequency_high[19]}}, frequency_high, 3'b000}
                    + {{5{frequency_low[19]}}, frequency_low}
                    - {{5{count_less[6]}}, count_less, 13'd0};
        limit      <= {tolerance_high, 3'b000} + {3'b000, tolerance_low};
    end

    // verdict
    wire signed [25:0] limit_signed = {8'd0, limit};
    wire signed [25:0] distance     = {difference[24], difference};
    wire               agree        = (distance <= limit_signed) & (distance >= -limit_signed);
    wire               few          = (count < 6'd3) | (span == 6'd0);
    wire               valid        = est_enable & hold_full & est_open & ~band_edge
                                    & ~divisor_zero & ~few & agree;

    always @(posedge clk) begin
        if (rst) begin
            est_valid <= 1'b0;
        end else if (strobe[1]) begin
            est_valid <= active[1] & valid;
        end
    end

    ldv_clock_gate u_gate_record (
        .clk        (clk),
        .enable     (active[1] | rst),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
    );

    always @(posedge record_clk) begin
        rec_word2 <= {few, divisor_zero, band_edge, valid, span, count, frequency};
    end

endmodule
