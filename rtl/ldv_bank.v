// Spectral bank of BIN_COUNT adjacent bins from the block's first bin.
// The window difference and the restart flag are copied once for each group
// of four bins to keep fanout down, and the block-end flags that clock the
// magnitudes run here for the whole bank.
module ldv_bank #(
    parameter BIN_COUNT = 16
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,
    input  wire                    front_enable,

    input  wire [5:0]              blk_first_bin,
    input  wire                    y_restart,
    input  wire [10:0]             d,
    input  wire                    d_last,
    input  wire                    d_enable,

    output wire [BIN_COUNT*22-1:0] magnitude,
    output wire                    mag_strobe,
    output wire                    mag_enable
);

    localparam GROUP_COUNT = (BIN_COUNT + 3) / 4;

    reg [5:0] first_bin;
    reg [8:3] last;
    reg [8:3] enable;

    wire [GROUP_COUNT*6-1:0]  group_first_bin;
    wire [GROUP_COUNT*11-1:0] group_difference;
    wire [GROUP_COUNT-1:0]    group_restart;
    wire [GROUP_COUNT-1:0]    group_restart_late;

    wire front_clk;
    wire block_enable = (last[6] & enable[6]) | (last[7] & enable[7]);

    ldv_clock_gate u_gate_front (
        .clk        (clk),
        .enable     (front_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (front_clk)
    );

    // band of the sample at the conditioner output
    always @(posedge front_clk) begin
        first_bin <= blk_first_bin;
    end

    // block-end flags
    always @(posedge clk) begin
        if (rst) begin
            last   <= 6'd0;
            enable <= 6'd0;
        end else begin
            last   <= {last[7:3], d_last};
            enable <= {enable[7:3], d_enable};
        end
    end

    assign mag_strobe = last[8];
    assign mag_enable = enable[8];

    genvar g;
    genvar i;

    // broadcast groups
    generate
        for (g = 0; g < GROUP_COUNT; g = g + 1) begin : gen_group
            reg [5:0]  band;
            reg [10:0] difference;
            reg        restart;
            reg        restart_late;
            wire       group_clk;

            ldv_clock_gate u_gate_group (
                .clk        (clk),
                .enable     (front_enable | rst),
                .test_enable(scan_en),
                .gated_clk  (group_clk)
            );

            always @(posedge group_clk) begin
                band       <= first_bin;
                difference <= d;
            end

            // Restart copies share the group clock so that each group
            // keeps its own register.
            always @(posedge group_clk) begin
                if (rst) begin
                    restart      <= 1'b0;
                    restart_late <= 1'b0;
                end else begin
                    restart      <= y_restart;
                    restart_late <= restart;
                end
            end

            assign group_first_bin[g*6 +: 6]     = band;
            assign group_difference[g*11 +: 11]  = difference;
            assign group_restart[g]              = restart;
            assign group_restart_late[g]         = restart_late;
        end
    endgenerate

    // bins
    generate
        for (i = 0; i < BIN_COUNT; i = i + 1) begin : gen_bin
            ldv_bin #(
                .INDEX(i)
            ) u_bin (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .front_enable(front_enable),
                .block_enable(block_enable),
                .first_bin   (group_first_bin[(i/4)*6 +: 6]),
                .restart     (group_restart[i/4]),
                .restart_late(group_restart_late[i/4]),
                .d           (group_difference[(i/4)*11 +: 11]),
                .magnitude   (magnitude[i*22 +: 22])
            );
        end
    endgenerate

endmodule
