// West-edge sample register, block counter and per-block settings snapshot.
// Every block takes a copy of the live settings with its first sample, and a
// second copy is made as its last sample leaves, so later stages can read the
// settings of a block that is no longer at the input. The front enable keeps
// the conditioner, window and bank clocked until the last enabled sample has
// reached the accumulators.
module ldv_input (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  adc_data,

    input  wire        cfg_enable,
    input  wire        cfg_capture_hold,
    input  wire        cfg_log_hold,
    input  wire [5:0]  cfg_first_bin,
    input  wire [12:0] cfg_open_threshold,
    input  wire [12:0] cfg_close_threshold,
    input  wire [11:0] cfg_tolerance,
    input  wire [14:0] cfg_bragg_shift,
    input  wire [15:0] cfg_fringe,
    input  wire [7:0]  cfg_gap_limit,
    input  wire [5:0]  cfg_length_shift,

    output reg  [7:0]  smp_x,
    output reg         smp_first,
    output reg         smp_last,

    output reg         blk_enable,
    output reg         blk_run_start,
    output reg         blk_restart,
    output reg         blk_capture_hold,
    output reg  [5:0]  blk_first_bin,

    output reg         end_enable,
    output reg         end_run_start,
    output reg         end_full,
    output reg         end_log_hold,
    output reg  [5:0]  end_first_bin,
    output reg  [12:0] end_open_threshold,
    output reg  [12:0] end_close_threshold,
    output reg  [11:0] end_tolerance,
    output reg  [14:0] end_bragg_shift,
    output reg  [15:0] end_fringe,
    output reg  [7:0]  end_gap_limit,
    output reg  [5:0]  end_length_shift,

    output wire        front_enable
);

    reg [3:0]  sample_index;
    reg [1:0]  block_number;
    reg [2:0]  drain_count;

    reg        blk_log_hold;
    reg [12:0] blk_open_threshold;
    reg [12:0] blk_close_threshold;
    reg [11:0] blk_tolerance;
    reg [14:0] blk_bragg_shift;
    reg [15:0] blk_fringe;
    reg [7:0]  blk_gap_limit;
    reg [5:0]  blk_length_shift;

    wire block_start = (sample_index == 4'd15) & ~rst;
    wire new_run     = cfg_enable & ~blk_enable;
    wire new_band    = cfg_first_bin != blk_first_bin;
    wire new_restart = new_run | (cfg_enable & new_band);

    wire snapshot_clk;
    wire tail_clk;

    // sample register
    always @(posedge clk) begin
        smp_x <= adc_data;
    end

    // sample counter
    always @(posedge clk) begin
        if (rst) begin
            sample_index <= 4'd15;
            smp_first    <= 1'b0;
            smp_last     <= 1'b0;
        end else begin
            sample_index <= sample_index + 4'd1;
            smp_first    <= block_start;
            smp_last     <= sample_index == 4'd14;
        end
    end

    // block flags at the first sample
    always @(posedge clk) begin
        if (rst) begin
            blk_enable       <= 1'b0;
            blk_run_start    <= 1'b0;
            blk_restart      <= 1'b0;
            blk_capture_hold <= 1'b0;
            blk_log_hold     <= 1'b0;
            block_number     <= 2'd0;
        end else if (block_start) begin
            blk_enable       <= cfg_enable;
            blk_run_start    <= new_run;
            blk_restart      <= new_restart;
            blk_capture_hold <= cfg_capture_hold;
            blk_log_hold     <= cfg_log_hold;
            if (new_restart) begin
                block_number <= 2'd0;
            end else if (block_number != 2'd3) begin
                block_number <= block_number + 2'd1;
            end
        end
    end

    // settings snapshot
    ldv_clock_gate u_gate_snapshot (
        .clk        (clk),
        .enable     (block_start | rst),
        .test_enable(scan_en),
        .gated_clk  (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        blk_first_bin       <= cfg_first_bin;
        blk_open_threshold  <= cfg_open_threshold;
        blk_close_threshold <= cfg_close_threshold;
        blk_tolerance       <= cfg_tolerance;
        blk_bragg_shift     <= cfg_bragg_shift;
        blk_fringe          <= cfg_fringe;
        blk_gap_limit       <= cfg_gap_limit;
        blk_length_shift    <= cfg_length_shift;
    end

    // copy as the last sample leaves
    always @(posedge clk) begin
        if (rst) begin
            end_enable    <= 1'b0;
            end_run_start <= 1'b0;
            end_full      <= 1'b0;
            end_log_hold  <= 1'b0;
        end else if (smp_last) begin
            end_enable    <= blk_enable;
            end_run_start <= blk_run_start;
            end_full      <= block_number == 2'd3;
            end_log_hold  <= blk_log_hold;
        end
    end

    ldv_clock_gate u_gate_tail (
        .clk        (clk),
        .enable     (smp_last | rst),
        .test_enable(scan_en),
        .gated_clk  (tail_clk)
    );

    always @(posedge tail_clk) begin
        end_first_bin       <= blk_first_bin;
        end_open_threshold  <= blk_open_threshold;
        end_close_threshold <= blk_close_threshold;
        end_tolerance       <= blk_tolerance;
        end_bragg_shift     <= blk_bragg_shift;
        end_fringe          <= blk_fringe;
        end_gap_limit       <= blk_gap_limit;
        end_length_shift    <= blk_length_shift;
    end

    // front clock drain
    // The accumulators take the last enabled sample six edges after the
    // input, so the front clocks run five cycles past the enable.
    always @(posedge clk) begin
        if (rst) begin
            drain_count <= 3'd0;
        end else if (blk_enable) begin
            drain_count <= 3'd5;
        end else if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
        end
    end

    assign front_enable = blk_enable | (drain_count != 3'd0);

endmodule
