// Peak scan over the block-end magnitudes.
// A compare tree of fixed depth five, one level a cycle, picks the largest
// magnitude with the lowest index winning a tie. Its depth does not follow
// BIN_COUNT, so the latency is the same for every bank size. The neighbours
// of the peak are then selected from the held bank magnitudes.
module ldv_peak #(
    parameter BIN_COUNT = 16
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,

    input  wire [BIN_COUNT*22-1:0] magnitude,
    input  wire                    mag_strobe,
    input  wire                    mag_enable,

    output reg  [4:0]              peak_index,
    output reg  [21:0]             peak_centre,
    output reg  [21:0]             peak_lower,
    output reg  [21:0]             peak_upper,
    output reg                     peak_band_edge,
    output wire                    peak_strobe,
    output wire                    peak_enable
);

    localparam LEVELS = 5;
    localparam NODE   = 27;

    reg [LEVELS:0] strobe;
    reg [LEVELS:0] active;

    // enabled-block strobe, m edges past the magnitudes
    wire [LEVELS+1:0] live = {active, mag_strobe & mag_enable};

    // one entry is {index, magnitude}
    wire [(LEVELS+1)*32*NODE-1:0] tree;

    wire [4:0]  winner_index = tree[(LEVELS*32)*NODE + 22 +: 5];
    wire [21:0] winner_value = tree[(LEVELS*32)*NODE +: 22];

    // stage flags
    always @(posedge clk) begin
        if (rst) begin
            strobe <= {(LEVELS+1){1'b0}};
            active <= {(LEVELS+1){1'b0}};
        end else begin
            strobe <= {strobe[LEVELS-1:0], mag_strobe};
            active <= {active[LEVELS-1:0], mag_strobe & mag_enable};
        end
    end

    assign peak_strobe = strobe[LEVELS];
    assign peak_enable = active[LEVELS];

    genvar level;
    genvar j;

    // leaves
    generate
        for (j = 0; j < 32; j = j + 1) begin : gen_leaf
            if (j < BIN_COUNT) begin : gen_present
                localparam [4:0] LEAF = j;
                assign tree[j*NODE +: NODE] = {LEAF, magnitude[j*22 +: 22]};
            end else begin : gen_absent
                assign tree[j*NODE +: NODE] = {NODE{1'b0}};
            end
        end
    endgenerate

    // compare tree
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : gen_level
            wire level_clk;

            ldv_clock_gate u_gate_level (
                .clk        (clk),
                .enable     (live[level-1] | rst),
                .test_enable(scan_en),
                .gated_clk  (level_clk)
            );

            for (j = 0; j < (32 >> level); j = j + 1) begin : gen_node
                if (j * (1 << level) < BIN_COUNT) begin : gen_present
                    reg  [NODE-1:0] node;
                    wire [NODE-1:0] left = tree[((level-1)*32 + 2*j)*NODE +: NODE];

                    if ((2*j + 1) * (1 << (level-1)) < BIN_COUNT) begin : gen_compare
                        wire [NODE-1:0] right = tree[((level-1)*32 + 2*j + 1)*NODE +: NODE];

                        always @(posedge level_clk) begin
                            node <= (right[21:0] > left[21:0]) ? right : left;
                        end
                    end else begin : gen_pass
                        always @(posedge level_clk) begin
                            node <= left;
                        end
                    end

                    assign tree[(level*32 + j)*NODE +: NODE] = node;
                end else begin : gen_absent
                    assign tree[(level*32 + j)*NODE +: NODE] = {NODE{1'b0}};
                end
            end

            for (j = 32 >> level; j < 32; j = j + 1) begin : gen_unused
                assign tree[(level*32 + j)*NODE +: NODE] = {NODE{1'b0}};
            end
        end
    endgenerate

    // neighbour select
    reg [21:0] lower;
    reg [21:0] upper;

    integer k;

    always @(*) begin
        lower = 22'd0;
        upper = 22'd0;
        for (k = 0; k < BIN_COUNT; k = k + 1) begin
            if ({27'd0, winner_index} == k + 1) begin
                lower = lower | magnitude[k*22 +: 22];
            end
            if ({27'd0, winner_index} + 1 == k) begin
                upper = upper | magnitude[k*22 +: 22];
            end
        end
    end

    wire select_clk;

    ldv_clock_gate u_gate_select (
        .clk        (clk),
        .enable     (live[LEVELS] | rst),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
    );

    always @(posedge select_clk) begin
        peak_index     <= winner_index;
        peak_centre    <= winner_value;
        peak_lower     <= lower;
        peak_upper     <= upper;
        peak_band_edge <= (winner_index == 5'd0) | (winner_index == BIN_COUNT - 1);
    end

endmodule
