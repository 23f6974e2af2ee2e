// One DFT bin of the sliding bank.
// The broadcast difference d is multiplied by the bin's cosine and sine in
// two registered steps and added into two exact 22-bit accumulators. The
// first sample of a restart loads its product alone. At each block end the
// magnitude max(|re|, |im|) + min(|re|, |im|) / 2 is taken in two steps.
module ldv_bin #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        front_enable,
    input  wire        block_enable,

    input  wire [5:0]  first_bin,
    input  wire        restart,
    input  wire        restart_late,
    input  wire [10:0] d,

    output reg  [21:0] magnitude
);

    wire [6:0] cosine;
    wire [6:0] sine;

    reg signed [14:0] low_re;
    reg signed [14:0] high_re;
    reg signed [14:0] low_im;
    reg signed [14:0] high_im;
    reg        [17:0] product_re;
    reg        [17:0] product_im;
    reg        [21:0] acc_re;
    reg        [21:0] acc_im;
    reg        [20:0] abs_re;
    reg        [20:0] abs_im;

    reg restart_multiply;
    reg restart_add;

    wire stream_clk;
    wire block_clk;

    ldv_clock_gate u_gate_stream (
        .clk        (clk),
        .enable     (front_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (stream_clk)
    );

    ldv_clock_gate u_gate_block (
        .clk        (clk),
        .enable     (block_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (block_clk)
    );

    ldv_twiddle #(
        .INDEX(INDEX)
    ) u_twiddle (
        .clk      (stream_clk),
        .first_bin(first_bin),
        .restart  (restart),
        .cosine   (cosine),
        .sine     (sine)
    );

    // partial products
    // The twiddle splits into a signed high part and an unsigned low part,
    // so t = 8 t[6:3] + t[2:0] and each partial is an 11 x 4 product.
    wire signed [10:0] difference = d;
    wire signed [3:0]  cos_high   = cosine[6:3];
    wire signed [3:0]  cos_low    = {1'b0, cosine[2:0]};
    wire signed [3:0]  sin_high   = sine[6:3];
    wire signed [3:0]  sin_low    = {1'b0, sine[2:0]};

    always @(posedge stream_clk) begin
        low_re  <= difference * cos_low;
        high_re <= difference * cos_high;
        low_im  <= difference * sin_low;
        high_im <= difference * sin_high;
    end

    // products
    always @(posedge stream_clk) begin
        product_re <= {high_re, 3'b000} + {{3{low_re[14]}}, low_re};
        product_im <= {high_im, 3'b000} + {{3{low_im[14]}}, low_im};
    end

    // accumulate
    wire [21:0] feedback_re = restart_add ? 22'd0 : acc_re;
    wire [21:0] feedback_im = restart_add ? 22'd0 : acc_im;

    always @(posedge stream_clk) begin
        acc_re <= feedback_re + {{4{product_re[17]}}, product_re};
        acc_im <= feedback_im + {{4{product_im[17]}}, product_im};
    end

    // restart flags
    // These sit on the bin's own gated clock so synthesis cannot merge
    // them across bins into one flop with the fanout of the whole bank.
    always @(posedge stream_clk) begin
        if (rst) begin
            restart_multiply <= 1'b0;
            restart_add      <= 1'b0;
        end else begin
            restart_multiply <= restart_late;
            restart_add      <= restart_multiply;
        end
    end

    // block-end magnitude
    wire [21:0] re_major = {1'b0, abs_re} + {2'b00, abs_im[20:1]};
    wire [21:0] im_major = {1'b0, abs_im} + {2'b00, abs_re[20:1]};

    always @(posedge block_clk) begin
        abs_re    <= acc_re[21] ? (~acc_re[20:0] + 21'd1) : acc_re[20:0];
        abs_im    <= acc_im[21] ? (~acc_im[20:0] + 21'd1) : acc_im[20:0];
        magnitude <= (abs_re >= abs_im) ? re_major : im_major;
    end

endmodule
