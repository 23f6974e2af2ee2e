// DC removal and block energy detector.
// A first-order tracking filter takes DC out of each sample, giving the
// 10-bit conditioned sample y, and the sum of |y| over each block opens and
// closes a burst against two thresholds. The filter state and the burst
// state are cleared by the first sample of a run.
module ldv_conditioner (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        front_enable,

    input  wire [7:0]  smp_x,
    input  wire        smp_first,
    input  wire        smp_last,
    input  wire        blk_enable,
    input  wire        blk_run_start,
    input  wire        blk_restart,

    input  wire        end_enable,
    input  wire        end_run_start,
    input  wire [12:0] end_open_threshold,
    input  wire [12:0] end_close_threshold,

    output reg  [9:0]  y,
    output reg         y_last,
    output reg         y_enable,
    output reg         y_restart,

    output reg         burst_open
);

    reg signed [18:0] dc;
    reg        [8:0]  magnitude;
    reg        [12:0] energy;

    reg y_first;
    reg first_late;
    reg last_late;
    reg last_final;

    wire front_clk;

    // DC filter
    wire               run_first = smp_first & blk_run_start;
    wire signed [18:0] dc_base   = run_first ? 19'sd0 : dc;
    wire signed [11:0] scaled_x  = {{2{smp_x[7]}}, smp_x, 2'b00};
    wire signed [11:0] error     = scaled_x - {dc_base[18], dc_base[18:8]};
    wire               too_high  = ~error[11] & (error[10:9] != 2'b00);
    wire               too_low   = error[11] & ((error[10:9] != 2'b11) | (error[8:0] == 9'd0));

    // burst threshold
    wire        was_open  = burst_open & ~end_run_start;
    wire [12:0] threshold = was_open ? end_close_threshold : end_open_threshold;

    ldv_clock_gate u_gate_front (
        .clk        (clk),
        .enable     (front_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (front_clk)
    );

    always @(posedge front_clk) begin
        dc <= dc_base + {{7{error[11]}}, error};
        if (too_high) begin
            y <= 10'sd511;
        end else if (too_low) begin
            y <= -10'sd511;
        end else begin
            y <= error[9:0];
        end
    end

    // block energy
    always @(posedge front_clk) begin
        magnitude <= y[9] ? (~y[8:0] + 9'd1) : y[8:0];
        if (first_late) begin
            energy <= {4'd0, magnitude};
        end else begin
            energy <= energy + {4'd0, magnitude};
        end
    end

    // sample flags
    always @(posedge clk) begin
        if (rst) begin
            y_first    <= 1'b0;
            y_last     <= 1'b0;
            y_enable   <= 1'b0;
            y_restart  <= 1'b0;
            first_late <= 1'b0;
            last_late  <= 1'b0;
            last_final <= 1'b0;
        end else begin
            y_first    <= smp_first;
            y_last     <= smp_last;
            y_enable   <= blk_enable;
            y_restart  <= smp_first & blk_restart;
            first_late <= y_first;
            last_late  <= y_last;
            last_final <= last_late;
        end
    end

    // burst state
    always @(posedge clk) begin
        if (rst) begin
            burst_open <= 1'b0;
        end else if (last_final & end_enable) begin
            burst_open <= energy >= threshold;
        end
    end

endmodule
