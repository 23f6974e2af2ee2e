// Core side of the register port, with the settings and the address map.
// The request level from clk_reg is synchronized, and the access is done at
// the first edge that sees it high with the acknowledge low; capture and log
// reads wait for their unit's read_done. The acknowledge level and the held
// response word change only through the handshake, never through a reset.
module ldv_regs #(
    parameter BIN_COUNT = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        request_level,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_data,
    output reg         acknowledge_level,
    output reg  [31:0] response_data,
    output reg         cfg_enable,
    output reg         cfg_capture_hold,
    output reg         cfg_log_hold,
    output reg  [5:0]  cfg_first_bin,
    output reg  [12:0] cfg_open_threshold,
    output reg  [12:0] cfg_close_threshold,
    output reg  [11:0] cfg_tolerance,
    output reg  [14:0] cfg_bragg_shift,
    output reg  [15:0] cfg_fringe,
    output reg  [7:0]  cfg_gap_limit,
    output reg  [5:0]  cfg_length_shift,
    output reg         capture_read_request,
    output wire [9:0]  capture_read_address,
    input  wire        capture_read_done,
    input  wire [31:0] capture_read_data,
    output reg         log_read_request,
    output wire [9:0]  log_read_address,
    input  wire        log_read_done,
    input  wire [31:0] log_read_data,
    input  wire        stat_enabled,
    input  wire        stat_burst_open,
    input  wire        stat_capture_stopped,
    input  wire        stat_log_stopped,
    input  wire        stat_capture_wrapped,
    input  wire        stat_log_wrapped,
    input  wire [47:0] stat_length,
    input  wire [31:0] stat_last_word,
    input  wire [31:0] stat_word_count,
    input  wire [9:0]  stat_capture_pointer,
    input  wire [7:0]  stat_log_pointer,
    input  wire        scan_en
);

    localparam [7:0] BIN_COUNT_CODE = BIN_COUNT;

    // Register addresses
    localparam [11:0] ADDRESS_CTRL            = 12'h000;
    localparam [11:0] ADDRESS_FIRST_BIN       = 12'h001;
    localparam [11:0] ADDRESS_OPEN_THRESHOLD  = 12'h002;
    localparam [11:0] ADDRESS_CLOSE_THRESHOLD = 12'h003;
    localparam [11:0] ADDRESS_TOLERANCE       = 12'h004;
    localparam [11:0] ADDRESS_BRAGG_SHIFT     = 12'h005;
    localparam [11:0] ADDRESS_FRINGE          = 12'h006;
    localparam [11:0] ADDRESS_GAP_LIMIT       = 12'h007;
    localparam [11:0] ADDRESS_LENGTH_SHIFT    = 12'h008;
    localparam [11:0] ADDRESS_STATUS          = 12'h010;
    localparam [11:0] ADDRESS_LENGTH_LOW      = 12'h011;
    localparam [11:0] ADDRESS_LENGTH_HIGH     = 12'h012;
    localparam [11:0] ADDRESS_LAST_WORD       = 12'h013;
    localparam [11:0] ADDRESS_WORD_COUNT      = 12'h014;
    localparam [11:0] ADDRESS_CAPTURE_POINTER = 12'h015;
    localparam [11:0] ADDRESS_LOG_POINTER     = 12'h016;
    localparam [11:0] ADDRESS_IDENT           = 12'h017;

    // Request level from clk_reg
    wire request_sync;

    ldv_sync u_request_sync (
        .clk     (clk),
        .data_in (request_level),
        .data_out(request_sync)
    );

    // Access decode
    // A capture or log read that has been issued is finished on its done
    // pulse even if the request has fallen meanwhile. A port reset can cut
    // the level to one clk_reg cycle, and a read left open would later
    // answer the next access with the word of the old address.
    wire pending = request_sync & ~acknowledge_level & ~rst;
    wire capture_space = (request_address[11:10] == 2'b01);
    wire log_space = (request_address[11:10] == 2'b10);
    wire memory_read = ~request_write & (capture_space | log_space);
    wire reading = capture_read_request | log_read_request;
    wire read_done = (capture_read_request & capture_read_done) | (log_read_request & log_read_done);
    wire perform = (pending & ~memory_read) | (reading & read_done & ~rst);
    wire write_access = perform & request_write;
    wire read_access = perform & ~request_write;

    // Acknowledge level
    // No reset: during a reset it may only fall, and only once the
    // request has fallen, as the handshake would do anyway.
    always @(posedge clk) begin
        if (perform) begin
            acknowledge_level <= 1'b1;
        end else if (~request_sync) begin
            acknowledge_level <= 1'b0;
        end
    end

    // Capture and log reads
    wire issue_read = pending & memory_read & ~reading;

    always @(posedge clk) begin
        if (rst | perform) begin
            capture_read_request <= 1'b0;
            log_read_request     <= 1'b0;
        end else if (issue_read) begin
            capture_read_request <= capture_space;
            log_read_request     <= log_space;
        end
    end

    reg [9:0] read_address;
    wire read_address_clk;

    ldv_clock_gate u_read_address_gate (
        .clk        (clk),
        .enable     (issue_read | rst),
        .test_enable(scan_en),
        .gated_clk  (read_address_clk)
    );

    always @(posedge read_address_clk) begin
        if (rst) begin
            read_address <= 10'd0;
        end else begin
            read_address <= request_address[9:0];
        end
    end

    assign capture_read_address = read_address;
    assign log_read_address = read_address;

    // Settings
    wire ctrl_clk;
    wire first_bin_clk;
    wire open_threshold_clk;
    wire close_threshold_clk;
    wire tolerance_clk;
    wire bragg_shift_clk;
    wire fringe_clk;
    wire gap_limit_clk;
    wire length_shift_clk;

    ldv_clock_gate u_ctrl_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_CTRL)) | rst),
        .test_enable(scan_en),
        .gated_clk  (ctrl_clk)
    );

    ldv_clock_gate u_first_bin_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_FIRST_BIN)) | rst),
        .test_enable(scan_en),
        .gated_clk  (first_bin_clk)
    );

    ldv_clock_gate u_open_threshold_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_OPEN_THRESHOLD)) | rst),
        .test_enable(scan_en),
        .gated_clk  (open_threshold_clk)
    );

    ldv_clock_gate u_close_threshold_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_CLOSE_THRESHOLD)) | rst),
        .test_enable(scan_en),
        .gated_clk  (close_threshold_clk)
    );

    ldv_clock_gate u_tolerance_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_TOLERANCE)) | rst),
        .test_enable(scan_en),
        .gated_clk  (tolerance_clk)
    );

    ldv_clock_gate u_bragg_shift_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_BRAGG_SHIFT)) | rst),
        .test_enable(scan_en),
        .gated_clk  (bragg_shift_clk)
    );

    ldv_clock_gate u_fringe_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_FRINGE)) | rst),
        .test_enable(scan_en),
        .gated_clk  (fringe_clk)
    );

    ldv_clock_gate u_gap_limit_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_GAP_LIMIT)) | rst),
        .test_enable(scan_en),
        .gated_clk  (gap_limit_clk)
    );

    ldv_clock_gate u_length_shift_gate (
        .clk        (clk),
        .enable     ((write_access & (request_address == ADDRESS_LENGTH_SHIFT)) | rst),
        .test_enable(scan_en),
        .gated_clk  (length_shift_clk)
    );

    always @(posedge ctrl_clk) begin
        if (rst) begin
            cfg_enable       <= 1'b0;
            cfg_capture_hold <= 1'b0;
            cfg_log_hold     <= 1'b0;
        end else begin
            cfg_enable       <= request_data[0];
            cfg_capture_hold <= request_data[1];
            cfg_log_hold     <= request_data[2];
        end
    end

    always @(posedge first_bin_clk) begin
        if (rst) begin
            cfg_first_bin <= 6'd0;
        end else begin
            cfg_first_bin <= request_data[5:0];
        end
    end

    always @(posedge open_threshold_clk) begin
        if (rst) begin
            cfg_open_threshold <= 13'd2048;
        end else begin
            cfg_open_threshold <= request_data[12:0];
        end
    end

    always @(posedge close_threshold_clk) begin
        if (rst) begin
            cfg_close_threshold <= 13'd1024;
        end else begin
            cfg_close_threshold <= request_data[12:0];
        end
    end

    always @(posedge tolerance_clk) begin
        if (rst) begin
            cfg_tolerance <= 12'd64;
        end else begin
            cfg_tolerance <= request_data[11:0];
        end
    end

    always @(posedge bragg_shift_clk) begin
        if (rst) begin
            cfg_bragg_shift <= 15'd0;
        end else begin
            cfg_bragg_shift <= request_data[14:0];
        end
    end

    always @(posedge fringe_clk) begin
        if (rst) begin
            cfg_fringe <= 16'd4096;
        end else begin
            cfg_fringe <= request_data[15:0];
        end
    end

    always @(posedge gap_limit_clk) begin
        if (rst) begin
            cfg_gap_limit <= 8'd4;
        end else begin
            cfg_gap_limit <= request_data[7:0];
        end
    end

    always @(posedge length_shift_clk) begin
        if (rst) begin
            cfg_length_shift <= 6'd0;
        end else begin
            cfg_length_shift <= request_data[5:0];
        end
    end

    // Length bits 47:32, latched by a read of LENGTH_LOW
    reg [15:0] length_high;
    wire length_high_clk;

    ldv_clock_gate u_length_high_gate (
        .clk        (clk),
        .enable     ((read_access & (request_address == ADDRESS_LENGTH_LOW)) | rst),
        .test_enable(scan_en),
        .gated_clk  (length_high_clk)
    );

    always @(posedge length_high_clk) begin
        if (rst) begin
            length_high <= 16'd0;
        end else begin
            length_high <= stat_length[47:32];
        end
    end

    // Read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (capture_space) begin
            read_value = capture_read_data;
        end else if (log_space) begin
            read_value = log_read_data;
        end else begin
            case (request_address)
                ADDRESS_CTRL:            read_value[2:0] = {cfg_log_hold, cfg_capture_hold, cfg_enable};
                ADDRESS_FIRST_BIN:       read_value[5:0] = cfg_first_bin;
                ADDRESS_OPEN_THRESHOLD:  read_value[12:0] = cfg_open_threshold;
                ADDRESS_CLOSE_THRESHOLD: read_value[12:0] = cfg_close_threshold;
                ADDRESS_TOLERANCE:       read_value[11:0] = cfg_tolerance;
                ADDRESS_BRAGG_SHIFT:     read_value[14:0] = cfg_bragg_shift;
                ADDRESS_FRINGE:          read_value[15:0] = cfg_fringe;
                ADDRESS_GAP_LIMIT:       read_value[7:0] = cfg_gap_limit;
                ADDRESS_LENGTH_SHIFT:    read_value[5:0] = cfg_length_shift;
                ADDRESS_STATUS:          read_value[5:0] = {stat_log_wrapped, stat_capture_wrapped, stat_log_stopped, stat_capture_stopped, stat_burst_open, stat_enabled};
                ADDRESS_LENGTH_LOW:      read_value = stat_length[31:0];
                ADDRESS_LENGTH_HIGH:     read_value[15:0] = length_high;
                ADDRESS_LAST_WORD:       read_value = stat_last_word;
                ADDRESS_WORD_COUNT:      read_value = stat_word_count;
                ADDRESS_CAPTURE_POINTER: read_value[9:0] = stat_capture_pointer;
                ADDRESS_LOG_POINTER:     read_value[7:0] = stat_log_pointer;
                ADDRESS_IDENT:           read_value = {24'h4C4456, BIN_COUNT_CODE};
                default:                 read_value = 32'd0;
            endcase
        end
    end

    // Held response word
    // Its gate opens on an access alone: the word must survive a reset, so
    // that an acknowledge already on its way back still carries its data.
    wire response_clk;

    ldv_clock_gate u_response_gate (
        .clk        (clk),
        .enable     (perform),
        .test_enable(scan_en),
        .gated_clk  (response_clk)
    );

    always @(posedge response_clk) begin
        if (request_write) begin
            response_data <= 32'd0;
        end else begin
            response_data <= read_value;
        end
    end

endmodule
