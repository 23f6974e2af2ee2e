// 64-sample delay line of y and the window difference d = y(n) - y(n-64).
// After a restart the fill counter makes the old sample read as zero until
// 64 samples have entered.
module ldv_window (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        front_enable,

    input  wire [9:0]  y,
    input  wire        y_last,
    input  wire        y_enable,
    input  wire        y_restart,

    output reg  [10:0] d,
    output reg         d_last,
    output reg         d_enable
);

    reg [639:0] line;
    reg [5:0] fill_count;
    reg       filled;

    wire       front_clk;
    wire [9:0] oldest = (filled & ~y_restart) ? line[639:630] : 10'd0;

    ldv_clock_gate u_gate_front (
        .clk        (clk),
        .enable     (front_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (front_clk)
    );

    // delay line
    always @(posedge front_clk) begin
        line <= {line[629:0], y};
    end

    // window difference
    always @(posedge front_clk) begin
        d <= {y[9], y} - {oldest[9], oldest};
    end

    // fill counter
    always @(posedge front_clk) begin
        if (rst) begin
            fill_count <= 6'd0;
            filled     <= 1'b0;
        end else if (y_restart) begin
            fill_count <= 6'd1;
            filled     <= 1'b0;
        end else begin
            fill_count <= fill_count + 6'd1;
            if (fill_count == 6'd63) begin
                filled <= 1'b1;
            end
        end
    end

    // sample flags
    always @(posedge clk) begin
        if (rst) begin
            d_last   <= 1'b0;
            d_enable <= 1'b0;
        end else begin
            d_last   <= y_last;
            d_enable <= y_enable;
        end
    end

endmodule
