// Velocity, dropout history and length integration.
// The Bragg shift is removed from the DFT frequency, the magnitude is scaled
// by the fringe constant with rounding half away from zero, and the word
// velocity is the measured value, the held last value for up to GAP_LIMIT
// invalid blocks, or zero. LENGTH adds every word velocity, and the change
// of LENGTH >>> LENGTH_SHIFT is passed on as the length pulse count.
module ldv_velocity (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        est_strobe,
    input  wire        est_enable,
    input  wire        est_run_start,
    input  wire        est_open,
    input  wire        est_valid,
    input  wire [15:0] frequency,
    input  wire        hold_log_hold,
    input  wire [14:0] hold_bragg_shift,
    input  wire [15:0] hold_fringe,
    input  wire [7:0]  hold_gap_limit,
    input  wire [5:0]  hold_length_shift,

    output reg  [19:0] word_velocity,
    output reg         word_measured,
    output reg         word_predicted,
    output reg         word_dropout,
    output reg         word_open,
    output reg         word_log_hold,
    output wire        velocity_strobe,
    output wire        velocity_enable,
    output reg  [21:0] length_delta,
    output reg  [47:0] stat_length
);

    reg [4:0]  strobe;
    reg [5:0]  active;

    reg        measured_valid;
    reg        run_start;
    reg        have_last;
    reg [19:0] last_velocity;
    reg [7:0]  gap;

    reg [15:0] shift_removed;
    reg        negative;
    reg [5:0]  length_shift;
    reg [79:0] partial;
    reg [23:0] pair_low;
    reg [23:0] pair_high;
    reg [19:0] scaled;

    reg [5:0]  shift;
    reg [47:0] low_mask;
    reg [48:0] low_sum;
    reg        wrapped_up;
    reg        wrapped_down;
    reg        small_shift;

    wire start = est_strobe & est_enable;

    wire remove_clk;
    wire partial_clk;
    wire pair_clk;
    wire scale_clk;
    wire word_clk;
    wire length_clk;
    wire delta_clk;

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            strobe <= 5'd0;
            active <= 6'd0;
        end else begin
            strobe <= {strobe[3:0], est_strobe};
            active <= {active[4:0], start};
        end
    end

    assign velocity_strobe = strobe[4];
    assign velocity_enable = active[4];

    // block flags
    always @(posedge clk) begin
        if (rst) begin
            measured_valid <= 1'b0;
            run_start      <= 1'b0;
            word_open      <= 1'b0;
            word_log_hold  <= 1'b0;
        end else if (est_strobe) begin
            measured_valid <= est_valid;
            run_start      <= est_run_start;
            word_open      <= est_open;
            word_log_hold  <= hold_log_hold;
        end
    end

    // shift removal
    wire [16:0] frequency_wide = {frequency[15], frequency};
    wire [16:0] plus           = frequency_wide - {2'b00, hold_bragg_shift};
    wire [15:0] minus          = {1'b0, hold_bragg_shift} - frequency;

    ldv_clock_gate u_gate_remove (
        .clk        (clk),
        .enable     (start | rst),
        .test_enable(scan_en),
        .gated_clk  (remove_clk)
    );

    always @(posedge remove_clk) begin
        negative      <= plus[16];
        shift_removed <= plus[16] ? minus : plus[15:0];
        length_shift  <= hold_length_shift;
    end

    // fringe scaling, four 16 x 4 partials
    wire [5:0] shift_limited = (length_shift > 6'd47) ? 6'd47 : length_shift;

    ldv_clock_gate u_gate_partial (
        .clk        (clk),
        .enable     (active[0] | rst),
        .test_enable(scan_en),
        .gated_clk  (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial[19:0]  <= shift_removed * hold_fringe[3:0];
        partial[39:20] <= shift_removed * hold_fringe[7:4];
        partial[59:40] <= shift_removed * hold_fringe[11:8];
        partial[79:60] <= shift_removed * hold_fringe[15:12];
        shift          <= shift_limited;
        low_mask       <= ~({48{1'b1}} << shift_limited);
    end

    ldv_clock_gate u_gate_pair (
        .clk        (clk),
        .enable     (active[1] | rst),
        .test_enable(scan_en),
        .gated_clk  (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_low  <= {4'd0, partial[19:0]} + {partial[39:20], 4'd0};
        pair_high <= {4'd0, partial[59:40]} + {partial[79:60], 4'd0};
    end

    // rounding
    wire [31:0] product = {8'd0, pair_low} + {pair_high, 8'd0} + 32'd2048;

    ldv_clock_gate u_gate_scale (
        .clk        (clk),
        .enable     (active[2] | rst),
        .test_enable(scan_en),
        .gated_clk  (scale_clk)
    );

    always @(posedge scale_clk) begin
        scaled <= product[31:12];
    end

    // word velocity and history
    wire [19:0] saturated   = scaled[19] ? 20'h7FFFF : scaled;
    wire [19:0] velocity    = negative ? (20'd0 - saturated) : saturated;
    wire        history     = have_last & ~run_start;
    wire [7:0]  gap_now     = run_start ? 8'd0 : gap;
    wire        can_predict = history & (gap_now < hold_gap_limit);

    ldv_clock_gate u_gate_word (
        .clk        (clk),
        .enable     (active[3] | rst),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    always @(posedge word_clk) begin
        word_measured  <= measured_valid;
        word_predicted <= ~measured_valid & can_predict;
        word_dropout   <= ~measured_valid & ~can_predict;
        if (measured_valid) begin
            word_velocity <= velocity;
            last_velocity <= velocity;
            gap           <= 8'd0;
        end else if (can_predict) begin
            word_velocity <= last_velocity;
            gap           <= gap_now + 8'd1;
        end else begin
            word_velocity <= 20'd0;
            gap           <= gap_now;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            have_last <= 1'b0;
        end else if (active[3]) begin
            have_last <= measured_valid | can_predict;
        end
    end

    // length
    // With LENGTH = A 2^s + r, the change of LENGTH >>> s is (r + v) >>> s,
    // less 2^(48-s) times the wrap of LENGTH. We apply the wrap as 2^48 on
    // the sum, so one shift gives the exact change. It fits 22 bits unless
    // the shift is below 28 and LENGTH wrapped, and then we force the limit.
    wire [47:0] length_next = stat_length + {{28{word_velocity[19]}}, word_velocity};
    wire [48:0] remainder   = {1'b0, stat_length & low_mask};

    ldv_clock_gate u_gate_length (
        .clk        (clk),
        .enable     (active[4] | rst),
        .test_enable(scan_en),
        .gated_clk  (length_clk)
    );

    always @(posedge length_clk) begin
        if (rst) begin
            stat_length <= 48'd0;
        end else begin
            stat_length <= length_next;
        end
        low_sum      <= remainder + {{29{word_velocity[19]}}, word_velocity};
        wrapped_up   <= ~stat_length[47] & ~word_velocity[19] & length_next[47];
        wrapped_down <= stat_length[47] & word_velocity[19] & ~length_next[47];
        small_shift  <= shift < 6'd28;
    end

    // length pulse count
    wire [2:0]  wrap_high = {3{low_sum[48]}} + {{2{wrapped_up}}, wrapped_up | wrapped_down};
    wire signed [50:0] wrapped = {wrap_high, low_sum[47:0]};
    wire signed [50:0] shifted = wrapped >>> shift;

    ldv_clock_gate u_gate_delta (
        .clk        (clk),
        .enable     (active[5] | rst),
        .test_enable(scan_en),
        .gated_clk  (delta_clk)
    );

    always @(posedge delta_clk) begin
        if (wrapped_up & small_shift) begin
            length_delta <= -22'sd65535;
        end else if (wrapped_down & small_shift) begin
            length_delta <= 22'sd65535;
        end else begin
            length_delta <= shifted[21:0];
        end
    end

endmodule
