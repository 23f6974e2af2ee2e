// Estimate log in two 256x64 SRAMs, one 128-bit record a word at one address.
// Each record is registered at its word strobe and written on the next edge,
// unless the block was taken with the log hold set. A host read of word 0
// reads both SRAMs at once into a holding register, which serves words 1 to 3.
module ldv_log (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        word_strobe,
    input  wire [31:0] word_data,
    input  wire [31:0] word_sequence,
    input  wire        word_log_hold,
    input  wire [31:0] rec_word2,
    input  wire [4:0]  rec_peak_index,
    input  wire [16:0] rec_magnitude,
    input  wire [9:0]  capture_pointer,
    input  wire        read_request,
    input  wire [9:0]  read_address,
    output reg         read_done,
    output reg  [31:0] read_data,
    output reg  [7:0]  log_pointer,
    output reg         log_stopped,
    output reg         log_wrapped
);

    // Record register
    // CAPTURE_POINTER is not registered here: it goes to the SRAM as it is
    // at the write edge, which is the value the record must carry.
    wire record_load = word_strobe & ~word_log_hold & ~rst;
    reg [63:0]  record_low;
    reg [53:0]  record_high;
    wire record_clk;

    ldv_clock_gate u_record_gate (
        .clk        (clk),
        .enable     (record_load | rst),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
    );

    always @(posedge record_clk) begin
        if (rst) begin
            record_low  <= 64'd0;
            record_high <= 54'd0;
        end else begin
            record_low  <= {word_data, word_sequence};
            record_high <= {rec_magnitude, rec_peak_index, rec_word2};
        end
    end

    wire [127:0] record = {record_high[53:32], capture_pointer, record_high[31:0], record_low};

    // Hold status
    wire status_clk;

    ldv_clock_gate u_status_gate (
        .clk        (clk),
        .enable     (word_strobe | rst),
        .test_enable(scan_en),
        .gated_clk  (status_clk)
    );

    always @(posedge status_clk) begin
        if (rst) begin
            log_stopped <= 1'b0;
        end else begin
            log_stopped <= word_log_hold;
        end
    end

    // SRAM access schedule
    // The write takes the edge after the strobe. A read waits while a write
    // is due, so a record and a read never meet in one cycle.
    reg        sram_enable;
    reg        sram_write;
    reg  [7:0] sram_address;
    reg        read_busy;
    reg        read_capture;
    reg  [1:0] read_select;
    reg        record_valid;

    wire record_read = (read_address[1:0] == 2'd0);
    wire read_start = read_request & ~read_busy & ~read_done & ~rst;
    wire issue_read = read_start & record_read & ~record_load;
    wire issue_held = read_start & ~record_read;
    wire write_now = sram_enable & sram_write;

    always @(posedge clk) begin
        if (rst) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= record_load | issue_read;
            sram_write  <= record_load;
        end
    end

    wire address_clk;

    ldv_clock_gate u_address_gate (
        .clk        (clk),
        .enable     (record_load | issue_read | issue_held | rst),
        .test_enable(scan_en),
        .gated_clk  (address_clk)
    );

    always @(posedge address_clk) begin
        if (rst) begin
            sram_address <= 8'd0;
        end else if (record_load) begin
            sram_address <= log_pointer;
        end else begin
            sram_address <= read_address[9:2];
        end
    end

    always @(posedge address_clk) begin
        if (rst) begin
            read_select <= 2'd0;
        end else if (issue_read | issue_held) begin
            read_select <= read_address[1:0];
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
            log_pointer <= 8'd0;
            log_wrapped <= 1'b0;
        end else begin
            log_pointer <= log_pointer + 8'd1;
            log_wrapped <= log_wrapped | (log_pointer == 8'd255);
        end
    end

    // Read sequence
    always @(posedge clk) begin
        if (rst) begin
            read_busy    <= 1'b0;
            read_capture <= 1'b0;
            read_done    <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            read_busy    <= issue_read | issue_held | (read_busy & ~read_capture & ~read_done);
            read_capture <= sram_enable & ~sram_write;
            read_done    <= read_capture | issue_held;
            record_valid <= record_valid | read_capture;
        end
    end

    // Memories
    wire [63:0] sram_low_data;
    wire [63:0] sram_high_data;

    ldv_sram_256x64 u_log_sram0 (
        .clk       (clk),
        .enable    (sram_enable),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(record[63:0]),
        .read_data (sram_low_data)
    );

    ldv_sram_256x64 u_log_sram1 (
        .clk       (clk),
        .enable    (sram_enable),
        .write     (sram_write),
        .address   (sram_address),
        .write_data(record[127:64]),
        .read_data (sram_high_data)
    );

    // Holding register
    // No reset here: A_DOUT must reach the flip-flop with no gate in between.
    // record_valid stands in for the reset, so words 1 to 3 read 0 until a
    // word 0 has been read.
    reg [127:0] holding;
    wire holding_clk;

    ldv_clock_gate u_holding_gate (
        .clk        (clk),
        .enable     (read_capture),
        .test_enable(scan_en),
        .gated_clk  (holding_clk)
    );

    always @(posedge holding_clk) begin
        holding <= {sram_high_data, sram_low_data};
    end

    always @(*) begin
        read_data = 32'd0;
        if (record_valid) begin
            case (read_select)
                2'd0: read_data = holding[31:0];
                2'd1: read_data = holding[63:32];
                2'd2: read_data = holding[95:64];
                default: read_data = holding[127:96];
            endcase
        end
    end

endmodule
