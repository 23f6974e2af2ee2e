// Parabolic interpolation of the peak and the DFT frequency.
// From the peak and its neighbours we form N = m_hi - m_lo and the divisor
// D = 2 m0 - m_lo - m_hi, then a non-restoring divide gives seven bits of
// |N| / D. Because |N| <= D the partial remainder stays within [-D, D], and
// a tie with the upper neighbour comes out as 127, the saturated value.
module ldv_interp (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire [4:0]  peak_index,
    input  wire [21:0] peak_centre,
    input  wire [21:0] peak_lower,
    input  wire [21:0] peak_upper,
    input  wire        peak_band_edge,
    input  wire        peak_strobe,
    input  wire        peak_enable,
    input  wire [5:0]  end_first_bin,

    output reg  [15:0] frequency,
    output reg  [4:0]  out_index,
    output reg  [16:0] out_magnitude,
    output reg         out_band_edge,
    output reg         out_divisor_zero,
    output reg         interp_strobe,
    output reg         interp_enable
);

    reg [7:0] strobe;
    reg [7:0] active;

    reg        negative;
    reg [22:0] divisor;
    reg [6:0]  bin;
    reg [6:0]  bin_below;
    reg [4:0]  index;
    reg [16:0] centre_high;
    reg        band_edge;

    reg [23:0] remainder;
    reg [6:0]  quotient;

    wire start = peak_strobe & peak_enable;

    wire setup_clk;
    wire divide_clk;
    wire result_clk;

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            strobe        <= 8'd0;
            active        <= 8'd0;
            interp_strobe <= 1'b0;
            interp_enable <= 1'b0;
        end else begin
            strobe        <= {strobe[6:0], peak_strobe};
            active        <= {active[6:0], start};
            interp_strobe <= strobe[7];
            interp_enable <= active[7];
        end
    end

    // numerator and divisor
    wire [22:0] rise = {1'b0, peak_upper} - {1'b0, peak_lower};
    wire [21:0] fall = peak_lower - peak_upper;
    wire [22:0] spread = {peak_centre, 1'b0} - {1'b0, peak_lower} - {1'b0, peak_upper};
    wire [6:0]  peak_bin = {1'b0, end_first_bin} + {2'b00, peak_index};

    ldv_clock_gate u_gate_setup (
        .clk        (clk),
        .enable     (start | rst),
        .test_enable(scan_en),
        .gated_clk  (setup_clk)
    );

    always @(posedge setup_clk) begin
        negative    <= rise[22];
        divisor     <= spread;
        bin         <= peak_bin;
        bin_below   <= peak_bin - 7'd1;
        index       <= peak_index;
        centre_high <= peak_centre[21:5];
        band_edge   <= peak_band_edge;
    end

    // non-restoring divide
    // The add or subtract is chosen by the sign of the held remainder, so
    // no select follows the adder in the loop.
    wire [23:0] doubled = {remainder[22:0], 1'b0};
    wire [23:0] trial   = remainder[23] ? (doubled + {1'b0, divisor})
                                        : (doubled - {1'b0, divisor});
    wire        take    = ~trial[23];

    ldv_clock_gate u_gate_divide (
        .clk        (clk),
        .enable     (start | (active[6:0] != 7'd0) | rst),
        .test_enable(scan_en),
        .gated_clk  (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (start) begin
            remainder <= rise[22] ? {2'b00, fall} : {2'b00, rise[21:0]};
            quotient  <= 7'd0;
        end else begin
            remainder <= trial;
            quotient  <= {quotient[5:0], take};
        end
    end

    // fraction and frequency
    wire       divisor_zero = divisor == 23'd0;
    wire [6:0] fraction     = divisor_zero ? 7'd0 : quotient;
    wire       below        = negative & (fraction != 7'd0);
    wire [7:0] fraction_low = 8'd0 - {1'b0, fraction};

    ldv_clock_gate u_gate_result (
        .clk        (clk),
        .enable     (active[7] | rst),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always @(posedge result_clk) begin
        if (below) begin
            frequency <= {1'b0, bin_below, fraction_low};
        end else begin
            frequency <= {1'b0, bin, 1'b0, fraction};
        end
        out_index        <= index;
        out_magnitude    <= centre_high;
        out_band_edge    <= band_edge;
        out_divisor_zero <= divisor_zero;
    end

endmodule
