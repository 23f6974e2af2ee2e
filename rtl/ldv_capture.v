// Raw-sample capture into a ring of four 256x32 SRAMs (1,024 words).
// Samples are packed four to a word and run through a 128-cycle delay, so a
// block's fate is decided as it leaves the delay, with the verdicts of the
// five blocks after it already known. A kept block is written as four words,
// one every four cycles, and host reads use the cycles that do not write.
module ldv_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  smp_x,
    input  wire        smp_first,
    input  wire        blk_enable,
    input  wire        blk_capture_hold,
    input  wire        est_strobe,
    input  wire        est_enable,
    input  wire        est_run_start,
    input  wire        est_open,
    input  wire        est_valid,
    input  wire        read_request,
    input  wire [9:0]  read_address,
    output reg         read_done,
    output reg  [31:0] read_data,
    output reg  [9:0]  capture_pointer,
    output reg         capture_stopped,
    output reg         capture_wrapped
);

    // Sample index in the block
    reg  [3:0] phase_count;
    wire [3:0] sample_index = smp_first ? 4'd0 : phase_count;
    wire word_complete = (sample_index[1:0] == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            phase_count <= 4'd0;
        end else begin
            phase_count <= sample_index + 4'd1;
        end
    end

    // Word packing
    // The first three samples of a word wait here, first sample lowest.
    reg [23:0] pack;
    wire pack_clk;

    ldv_clock_gate u_pack_gate (
        .clk        (clk),
        .enable     (blk_enable | rst),
        .test_enable(scan_en),
        .gated_clk  (pack_clk)
    );

    always @(posedge pack_clk) begin
        if (rst) begin
            pack <= 24'd0;
        end else begin
            pack <= {smp_x, pack[23:8]};
        end
    end

    // Sample delay
    // 32 words, shifted as each word completes. Word k of block b enters at
    // edge 16b+4k+4 and is at the output from edge 16b+4k+128, so every
    // sample leaves the delay 128 cycles after its word's first sample was
    // registered. The verdict of block b+5 arrives at edge 16b+122 and that
    // of block b+6 at edge 16b+138, which brackets the decision of block b,
    // taken in the cycle after edge 16b+128.
    reg  [1023:0] delay_words;
    wire [31:0] delay_out = delay_words[1023:992];
    wire delay_clk;

    ldv_clock_gate u_delay_gate (
        .clk        (clk),
        .enable     (word_complete | rst),
        .test_enable(scan_en),
        .gated_clk  (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (rst) begin
            delay_words <= 1024'd0;
        end else begin
            delay_words <= {delay_words[991:0], smp_x, pack};
        end
    end

    // Verdict history
    // Newest block in entry 0; entry 5 is the block being decided.
    reg [5:0] hist_valid;
    reg [5:0] hist_start;
    reg [5:0] hist_burst;
    wire history_clk;

    ldv_clock_gate u_history_gate (
        .clk        (clk),
        .enable     (est_strobe | rst),
        .test_enable(scan_en),
        .gated_clk  (history_clk)
    );

    always @(posedge history_clk) begin
        if (rst) begin
            hist_valid <= 6'd0;
            hist_start <= 6'd0;
            hist_burst <= 6'd0;
        end else begin
            hist_valid <= {hist_valid[4:0], est_valid};
            hist_start <= {hist_start[4:0], est_run_start};
            hist_burst <= {hist_burst[4:0], est_enable & est_open};
        end
    end

    // Kept rule
    reg burst_validated;
    reg lookahead;
    reg chain;
    integer i;

    always @(*) begin
        chain = 1'b1;
        lookahead = 1'b0;
        for (i = 4; i >= 0; i = i - 1) begin
            chain = chain & hist_burst[i] & ~hist_start[i];
            lookahead = lookahead | (chain & hist_valid[i]);
        end
    end

    wire validated_now = hist_burst[5] & (hist_valid[5] | (~hist_start[5] & burst_validated));
    wire kept = validated_now | (hist_burst[5] & lookahead);

    // Hold snapshots, delayed by eight blocks to meet their samples
    reg [7:0] hold_delay;
    wire block_hold = hold_delay[7];

    // Decision state
    reg       block_write;
    reg       previous_written;
    reg [6:0] hold_count;
    wire block_clk;

    ldv_clock_gate u_block_gate (
        .clk        (clk),
        .enable     (smp_first | rst),
        .test_enable(scan_en),
        .gated_clk  (block_clk)
    );

    reg       next_write;
    reg       next_stopped;
    reg [6:0] next_count;

    always @(*) begin
        next_write = 1'b0;
        next_stopped = capture_stopped;
        next_count = hold_count;
        if (~block_hold) begin
            next_write = kept;
            next_stopped = 1'b0;
            next_count = 7'd0;
        end else if (~capture_stopped) begin
            if (previous_written & kept & (hold_count != 7'd64)) begin
                next_write = 1'b1;
                next_count = hold_count + 7'd1;
            end else begin
                next_stopped = 1'b1;
            end
        end
    end

    always @(posedge block_clk) begin
        if (rst) begin
            hold_delay       <= 8'd0;
            burst_validated  <= 1'b0;
            block_write      <= 1'b0;
            previous_written <= 1'b0;
            hold_count       <= 7'd0;
            capture_stopped  <= 1'b0;
        end else begin
            hold_delay       <= {hold_delay[6:0], blk_capture_hold};
            burst_validated  <= validated_now;
            block_write      <= next_write;
            previous_written <= next_write;
            hold_count       <= next_count;
            capture_stopped  <= next_stopped;
        end
    end

    // SRAM access schedule
    // Word k of a written block goes to the SRAM at the edge after sample
    // index 4k+3, while it sits at the delay output. A host read takes any
    // edge without a write and never holds the writer up.
    reg  [3:0] sram_enable;
    reg        sram_write;
    reg  [7:0] sram_address;
    reg        read_busy;
    reg  [1:0] read_select;
    reg  [3:0] read_capture;
    reg        read_selecting;

    wire schedule_write = block_write & (sample_index[1:0] == 2'd2) & ~rst;
    wire issue_read = read_request & ~read_busy & ~read_selecting & ~read_done & ~schedule_write & ~rst;
    wire write_now = sram_write & (sram_enable != 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            sram_enable <= 4'd0;
            sram_write  <= 1'b0;
        end else if (schedule_write) begin
            sram_enable <= 4'd1 << capture_pointer[9:8];
            sram_write  <= 1'b1;
        end else if (issue_read) begin
            sram_enable <= 4'd1 << read_address[9:8];
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= 4'd0;
            sram_write  <= 1'b0;
        end
    end

    wire address_clk;

    ldv_clock_gate u_address_gate (
        .clk        (clk),
        .enable     (schedule_write | issue_read | rst),
        .test_enable(scan_en),
        .gated_clk  (address_clk)
    );

    always @(posedge address_clk) begin
        if (rst) begin
            sram_address <= 8'd0;
            read_select  <= 2'd0;
        end else if (schedule_write) begin
            sram_address <= capture_pointer[7:0];
        end else begin
            sram_address <= read_address[7:0];
            read_select  <= read_address[9:8];
        end
    end

    // Write pointer
    wire pointer_clk;

    ldv_clock_gate u_pointer_gate (
        .clk        (clk),
        .enable     (write_now | rst),
        .test_enable(scan_en),
        .gated_clk  (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (rst) begin
            capture_pointer <= 10'd0;
            capture_wrapped <= 1'b0;
        end else begin
            capture_pointer <= capture_pointer + 10'd1;
            capture_wrapped <= capture_wrapped | (capture_pointer == 10'd1023);
        end
    end

    // Read sequence
    // issue: address and enable; then the SRAM reads; read_capture loads
    // the read flip-flops; read_selecting loads the selected word into
    // read_data; read_done tells the register block, which takes read_data.
    always @(posedge clk) begin
        if (rst) begin
            read_busy      <= 1'b0;
            read_capture   <= 4'd0;
            read_selecting <= 1'b0;
            read_done      <= 1'b0;
        end else begin
            read_busy      <= issue_read | (read_busy & (read_capture == 4'd0));
            read_capture   <= sram_write ? 4'd0 : sram_enable;
            read_selecting <= (read_capture != 4'd0);
            read_done      <= read_selecting;
        end
    end

    // Memories
    wire [31:0] sram_read_data [0:3];
    wire [31:0] read_word [0:3];

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_read
            reg [31:0] read_register;
            wire read_clk;

            ldv_clock_gate u_read_gate (
                .clk        (clk),
                .enable     (read_capture[s]),
                .test_enable(scan_en),
                .gated_clk  (read_clk)
            );

            // No reset here: A_DOUT must reach the flip-flop with no gate
            // in between, since its clock-to-output takes most of the cycle.
            always @(posedge read_clk) begin
                read_register <= sram_read_data[s];
            end

            assign read_word[s] = read_register;
        end
    endgenerate

    ldv_sram_256x32 u_capture_sram0 (
        .clk       (clk),
        .enable    (sram_enable[0]),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(delay_out),
        .read_data (sram_read_data[0])
    );

    ldv_sram_256x32 u_capture_sram1 (
        .clk       (clk),
        .enable    (sram_enable[1]),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(delay_out),
        .read_data (sram_read_data[1])
    );

    ldv_sram_256x32 u_capture_sram2 (
        .clk       (clk),
        .enable    (sram_enable[2]),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(delay_out),
        .read_data (sram_read_data[2])
    );

    ldv_sram_256x32 u_capture_sram3 (
        .clk       (clk),
        .enable    (sram_enable[3]),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(delay_out),
        .read_data (sram_read_data[3])
    );

    // Host read data
    // The selected word is registered here, a cycle before read_done, so
    // that the wires to the register block, 800 um across the die, start
    // at a flip-flop and have a cycle of their own. With the selection and
    // those wires in one cycle, setup missed by 0.10 to 0.64 ns at the slow
    // corner in runs r06 and r08 (u_capture.read_select to
    // u_regs.response_data). No reset, like the read flip-flops: the
    // register block takes the word only with read_done.
    wire read_data_clk;

    ldv_clock_gate u_read_data_gate (
        .clk        (clk),
        .enable     (read_selecting),
        .test_enable(scan_en),
        .gated_clk  (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= read_word[read_select];
    end

endmodule
