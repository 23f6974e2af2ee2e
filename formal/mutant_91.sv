// Miter of the register port (ldv_host_port and ldv_regs, wired as in
// ldv_top) with and without the mutant, on two asynchronous clocks
`ifndef PHASE_MIN
`define PHASE_MIN 5
`endif
`ifndef PHASE_MAX
`define PHASE_MAX 6
`endif

module mutant_91 (
    input wire        reg_clock_toggle,
    input wire        rst_core_n_next,
    input wire        rst_reg_n_next,
    input wire        reg_req_next,
    input wire        reg_write_next,
    input wire [11:0] reg_addr_next,
    input wire [31:0] reg_wdata_next,
    input wire        capture_done_choice,
    input wire [31:0] capture_read_data,
    input wire        log_done_choice,
    input wire [31:0] log_read_data,
    input wire [5:0]  stat_flags,
    input wire [47:0] stat_length,
    input wire [31:0] stat_last_word,
    input wire [31:0] stat_word_count,
    input wire [9:0]  stat_capture_pointer,
    input wire [7:0]  stat_log_pointer,
    // Release 1.2's word counters, which .* connects where ldv_regs has them
    input wire [15:0] stat_measured_count,
    input wire [15:0] stat_predicted_count,
    input wire [15:0] stat_dropout_count
);

    // Clocks
    // clk_core changes at every step. clk_reg holds each level for 5 or 6
    // steps, so its period is 5 to 6 clk_core periods in any phase (the
    // design's ratio is 5.6).
    reg       clk_core;
    reg       clk_reg;
    reg [2:0] reg_phase;

    wire reg_toggle = (reg_phase >= `PHASE_MIN - 1)
                    && (reg_clock_toggle || reg_phase >= `PHASE_MAX - 1);

    always @($global_clock) begin
        clk_core <= !clk_core;
        if (reg_toggle) begin
            clk_reg   <= !clk_reg;
            reg_phase <= 3'd0;
        end else begin
            reg_phase <= reg_phase + 3'd1;
        end
    end

    always @* begin
        assume (reg_phase < `PHASE_MAX);
    end

    // Reset pins
    // Both are low at power-up. rst_core_n is low for 8 clk_core cycles at
    // least, rst_reg_n for 4 clk_reg cycles, and rst_core_n rises while
    // rst_reg_n is low only once rst_reg_n has been low for 4 clk_reg cycles.
    reg       rst_core_n = 1'b0;
    reg       rst_reg_n = 1'b0;
    reg [3:0] core_low = 4'd0;
    reg [2:0] reg_low = 3'd0;

    always @($global_clock) begin
        rst_core_n <= rst_core_n_next;
        rst_reg_n  <= rst_reg_n_next;
    end

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            core_low <= 4'd0;
        end else if (core_low != 4'd8) begin
            core_low <= core_low + 4'd1;
        end
    end

    always @(posedge clk_reg) begin
        if (rst_reg_n) begin
            reg_low <= 3'd0;
        end else if (reg_low != 3'd4) begin
            reg_low <= reg_low + 3'd1;
        end
    end

`ifdef RESET_RULES
    always @* begin
        if (!rst_core_n && rst_core_n_next) begin
            assume (core_low == 4'd8);
            assume (rst_reg_n || reg_low == 3'd4);
        end
        if (!rst_reg_n && rst_reg_n_next) begin
            assume (reg_low == 3'd4);
        end
    end
`endif

    wire reset_core;
    wire reset_reg;

    ldv_reset_sync u_reset_sync_core (
        .clk    (clk_core),
        .reset_n(rst_core_n),
        .reset  (reset_core)
    );

    ldv_reset_sync u_reset_sync_reg (
        .clk    (clk_reg),
        .reset_n(rst_reg_n),
        .reset  (reset_reg)
    );

    // Host, from flops of clk_reg
    reg        reg_req;
    reg        reg_write;
    reg [11:0] reg_addr;
    reg [31:0] reg_wdata;

    always @(posedge clk_reg) begin
        reg_req   <= reg_req_next;
        reg_write <= reg_write_next;
        reg_addr  <= reg_addr_next;
        reg_wdata <= reg_wdata_next;
    end

    wire reg_ack_a;
    wire reg_ack_b;

    // Host rules
    // The request and its words are held until reg_ack rises, unless the
    // host sees rst_reg_n low and withdraws. A new request waits for
    // reg_ack low.
    always @* begin
        if (reg_req && !reg_ack_a) begin
            assume (reg_req_next || !rst_reg_n);
            if (reg_req_next) begin
                assume (reg_write_next == reg_write);
                assume (reg_addr_next == reg_addr);
                assume (reg_wdata_next == reg_wdata);
            end
        end
        if (!reg_req && reg_ack_a) begin
            assume (!reg_req_next);
        end
    end

    // Capture and log read timing
    // Each unit answers a read request with one read_done pulse, 1 to 8
    // clk_core edges after the request rose (the units take 1 to 5). The
    // pulse follows the original's request: the mutant's request differs
    // only after the unit has issued the read.
    wire       capture_request_a;
    wire       log_request_a;
    reg  [3:0] capture_wait;
    reg  [3:0] log_wait;
    reg        capture_answered;
    reg        log_answered;

    wire capture_read_done = capture_request_a && !capture_answered && capture_wait != 4'd0
                           && (capture_done_choice || capture_wait == 4'd8);
    wire log_read_done = log_request_a && !log_answered && log_wait != 4'd0
                       && (log_done_choice || log_wait == 4'd8);

    always @(posedge clk_core) begin
        if (!capture_request_a) begin
            capture_wait     <= 4'd0;
            capture_answered <= 1'b0;
        end else begin
            capture_wait     <= capture_wait + (capture_wait != 4'd8);
            capture_answered <= capture_answered | capture_read_done;
        end
        if (!log_request_a) begin
            log_wait     <= 4'd0;
            log_answered <= 1'b0;
        end else begin
            log_wait     <= log_wait + (log_wait != 4'd8);
            log_answered <= log_answered | log_read_done;
        end
    end

    // Original
    wire [31:0] reg_rdata_a;
    wire        level_a;
    wire        write_a;
    wire [11:0] address_a;
    wire [31:0] data_a;
    wire        acknowledge_a;
    wire [31:0] response_a;
    wire [2:0]  ctrl_a;
    wire [5:0]  first_bin_a;
    wire [12:0] open_threshold_a;
    wire [12:0] close_threshold_a;
    wire [11:0] tolerance_a;
    wire [14:0] bragg_shift_a;
    wire [15:0] fringe_a;
    wire [7:0]  gap_limit_a;
    wire [5:0]  length_shift_a;
    wire [9:0]  capture_address_a;
    wire [9:0]  log_address_a;

    ldv_host_port u_port_original (
        .clk              (clk_reg),
        .rst              (reset_reg),
        .scan_en          (1'b0),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack_a),
        .reg_rdata        (reg_rdata_a),
        .request_level    (level_a),
        .request_write    (write_a),
        .request_address  (address_a),
        .request_data     (data_a),
        .acknowledge_level(acknowledge_a),
        .response_data    (response_a)
    );

    ldv_regs u_regs_original (
        .clk                 (clk_core),
        .rst                 (reset_core),
        .request_level       (level_a),
        .request_write       (write_a),
        .request_address     (address_a),
        .request_data        (data_a),
        .acknowledge_level   (acknowledge_a),
        .response_data       (response_a),
        .cfg_enable          (ctrl_a[0]),
        .cfg_capture_hold    (ctrl_a[1]),
        .cfg_log_hold        (ctrl_a[2]),
        .cfg_first_bin       (first_bin_a),
        .cfg_open_threshold  (open_threshold_a),
        .cfg_close_threshold (close_threshold_a),
        .cfg_tolerance       (tolerance_a),
        .cfg_bragg_shift     (bragg_shift_a),
        .cfg_fringe          (fringe_a),
        .cfg_gap_limit       (gap_limit_a),
        .cfg_length_shift    (length_shift_a),
        .capture_read_request(capture_request_a),
        .capture_read_address(capture_address_a),
        .capture_read_done   (capture_read_done),
        .capture_read_data   (capture_read_data),
        .log_read_request    (log_request_a),
        .log_read_address    (log_address_a),
        .log_read_done       (log_read_done),
        .log_read_data       (log_read_data),
        .stat_enabled        (stat_flags[0]),
        .stat_burst_open     (stat_flags[1]),
        .stat_capture_stopped(stat_flags[2]),
        .stat_log_stopped    (stat_flags[3]),
        .stat_capture_wrapped(stat_flags[4]),
        .stat_log_wrapped    (stat_flags[5]),
        .stat_length         (stat_length),
        .stat_last_word      (stat_last_word),
        .stat_word_count     (stat_word_count),
        .stat_capture_pointer(stat_capture_pointer),
        .stat_log_pointer    (stat_log_pointer),
        .scan_en             (1'b0),
        .*
    );

    // Mutant
    wire [31:0] reg_rdata_b;
    wire        level_b;
    wire        write_b;
    wire [11:0] address_b;
    wire [31:0] data_b;
    wire        acknowledge_b;
    wire [31:0] response_b;
    wire [2:0]  ctrl_b;
    wire [5:0]  first_bin_b;
    wire [12:0] open_threshold_b;
    wire [12:0] close_threshold_b;
    wire [11:0] tolerance_b;
    wire [14:0] bragg_shift_b;
    wire [15:0] fringe_b;
    wire [7:0]  gap_limit_b;
    wire [5:0]  length_shift_b;
    wire        capture_request_b;
    wire [9:0]  capture_address_b;
    wire        log_request_b;
    wire [9:0]  log_address_b;

    ldv_host_port_mutant u_port_mutant (
        .clk              (clk_reg),
        .rst              (reset_reg),
        .scan_en          (1'b0),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack_b),
        .reg_rdata        (reg_rdata_b),
        .request_level    (level_b),
        .request_write    (write_b),
        .request_address  (address_b),
        .request_data     (data_b),
        .acknowledge_level(acknowledge_b),
        .response_data    (response_b)
    );

    ldv_regs u_regs_mutant (
        .clk                 (clk_core),
        .rst                 (reset_core),
        .request_level       (level_b),
        .request_write       (write_b),
        .request_address     (address_b),
        .request_data        (data_b),
        .acknowledge_level   (acknowledge_b),
        .response_data       (response_b),
        .cfg_enable          (ctrl_b[0]),
        .cfg_capture_hold    (ctrl_b[1]),
        .cfg_log_hold        (ctrl_b[2]),
        .cfg_first_bin       (first_bin_b),
        .cfg_open_threshold  (open_threshold_b),
        .cfg_close_threshold (close_threshold_b),
        .cfg_tolerance       (tolerance_b),
        .cfg_bragg_shift     (bragg_shift_b),
        .cfg_fringe          (fringe_b),
        .cfg_gap_limit       (gap_limit_b),
        .cfg_length_shift    (length_shift_b),
        .capture_read_request(capture_request_b),
        .capture_read_address(capture_address_b),
        .capture_read_done   (capture_read_done),
        .capture_read_data   (capture_read_data),
        .log_read_request    (log_request_b),
        .log_read_address    (log_address_b),
        .log_read_done       (log_read_done),
        .log_read_data       (log_read_data),
        .stat_enabled        (stat_flags[0]),
        .stat_burst_open     (stat_flags[1]),
        .stat_capture_stopped(stat_flags[2]),
        .stat_log_stopped    (stat_flags[3]),
        .stat_capture_wrapped(stat_flags[4]),
        .stat_log_wrapped    (stat_flags[5]),
        .stat_length         (stat_length),
        .stat_last_word      (stat_last_word),
        .stat_word_count     (stat_word_count),
        .stat_capture_pointer(stat_capture_pointer),
        .stat_log_pointer    (stat_log_pointer),
        .scan_en             (1'b0),
        .*
    );

    // Comparison once both resets have acted
    // Two edges of each synchronized reset, because the power-up state of
    // the clock gates' latches is unknown.
    reg [1:0] core_reset_edges = 2'd0;
    reg [1:0] reg_reset_edges = 2'd0;
    wire      checking = core_reset_edges == 2'd2 && reg_reset_edges == 2'd2;

    always @(posedge clk_core) begin
        if (reset_core && core_reset_edges != 2'd2) begin
            core_reset_edges <= core_reset_edges + 2'd1;
        end
    end

    always @(posedge clk_reg) begin
        if (reset_reg && reg_reset_edges != 2'd2) begin
            reg_reset_edges <= reg_reset_edges + 2'd1;
        end
    end

    // Left out are the request words, which are the mutant's own signals,
    // and the core's acknowledge level, read requests and held response
    // word. With a port reset one clk_reg cycle after a capture or log read
    // was taken, the mutant ends that read early as a read of address 0,
    // and all of these differ for a few clk_core cycles inside the reset.
    always @* begin
        if (checking) begin
            assert (reg_ack_b == reg_ack_a);
            assert (reg_rdata_b == reg_rdata_a);
            assert (level_b == level_a);
            assert (ctrl_b == ctrl_a);
            assert (first_bin_b == first_bin_a);
            assert (open_threshold_b == open_threshold_a);
            assert (close_threshold_b == close_threshold_a);
            assert (tolerance_b == tolerance_a);
            assert (bragg_shift_b == bragg_shift_a);
            assert (fringe_b == fringe_a);
            assert (gap_limit_b == gap_limit_a);
            assert (length_shift_b == length_shift_a);
            assert (capture_address_b == capture_address_a);
            assert (log_address_b == log_address_a);
        end
    end

`ifdef LEMMAS
    // Shadows of the synchronizers, merged with them by opt
    reg request_stage1_a;
    reg request_stage2_a;
    reg request_stage1_b;
    reg request_stage2_b;
    reg acknowledge_stage1_a;
    reg acknowledge_stage2_a;
    reg acknowledge_stage1_b;
    reg acknowledge_stage2_b;
    reg reset_reg_stage1;
    reg reset_core_stage1;

    always @(posedge clk_core) begin
        reset_core_stage1 <= ~rst_core_n;
    end

    always @(posedge clk_core) begin
        request_stage1_a <= level_a;
        request_stage2_a <= request_stage1_a;
        request_stage1_b <= level_b;
        request_stage2_b <= request_stage1_b;
    end

    always @(posedge clk_reg) begin
        acknowledge_stage1_a <= acknowledge_a;
        acknowledge_stage2_a <= acknowledge_stage1_a;
        acknowledge_stage1_b <= acknowledge_b;
        acknowledge_stage2_b <= acknowledge_stage1_b;
        reset_reg_stage1     <= ~rst_reg_n;
    end

    // Port reset cycles, and the cycle in which only the mutant's words are cleared
    reg [2:0] reg_reset_cycles = 3'd0;
    reg       words_cleared = 1'b0;

    always @(posedge clk_reg) begin
        if (!reset_reg) begin
            reg_reset_cycles <= 3'd0;
        end else if (reg_reset_cycles != 3'd7) begin
            reg_reset_cycles <= reg_reset_cycles + 3'd1;
        end
        words_cleared <= reset_reg & level_a;
    end

    // Power-up done: both pins have been low for their minimum length
    reg [6:0] age = 7'd0;
    reg       reg_settled = 1'b0;
    reg       core_settled = 1'b0;
    wire      settled = checking && reg_settled && core_settled;

    always @($global_clock) begin
        if (age != 7'd127) begin
            age <= age + 7'd1;
        end
    end

    always @(posedge clk_reg) begin
        if (reg_low == 3'd4) begin
            reg_settled <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (core_low == 4'd8) begin
            core_settled <= 1'b1;
        end
    end

    // Length bits 47:32 of each copy, connected by the script after flatten
    wire [15:0] length_high_a;
    wire [15:0] length_high_b;

    wire words_equal = write_b == write_a && address_b == address_a && data_b == data_a;
    wire words_zero = !write_b && address_b == 12'd0 && data_b == 32'd0;
    wire core_equal = acknowledge_b == acknowledge_a
                   && capture_request_b == capture_request_a
                   && log_request_b == log_request_a
                   && acknowledge_stage1_b == acknowledge_stage1_a
                   && acknowledge_stage2_b == acknowledge_stage2_a;

    always @* begin
        if (!(reg_settled && core_settled)) begin
            assert (age < 7'd64);
        end
        if (!reg_settled) begin
            assert (!rst_reg_n || reg_low == 3'd4);
        end
        if (!core_settled) begin
            assert (!rst_core_n || core_low == 4'd8);
        end
        if (reg_low != 3'd0) begin
            assert (reset_reg_stage1);
        end
        if (reg_low >= 3'd2) begin
            assert (reset_reg);
        end
        if (core_low != 4'd0) begin
            assert (reset_core_stage1);
        end
        if (core_low >= 4'd2) begin
            assert (reset_core);
        end
        if (reg_settled) begin
            assert (reg_reset_edges == 2'd2);
        end
        if (core_settled) begin
            assert (core_reset_edges == 2'd2);
        end
        if (settled) begin
            assert (capture_wait <= 4'd8);
            assert (log_wait <= 4'd8);
            assert (!(capture_answered && capture_request_a));
            assert (!(log_answered && log_request_a));
            assert (!capture_request_b || capture_request_a);
            assert (!log_request_b || log_request_a);
            assert (request_stage1_b == request_stage1_a);
            assert (request_stage2_b == request_stage2_a);
            assert (words_cleared ? words_zero : words_equal);
            if (words_cleared) begin
                assert (!level_a && reset_reg && reg_reset_cycles == 3'd1);
            end
            if (level_a) begin
                assert (!reset_reg || reg_reset_cycles == 3'd0);
            end
            assert (length_high_b == length_high_a);
            if (response_b != response_a) begin
                assert ((reset_reg && reg_reset_cycles != 3'd0 && reg_reset_cycles <= 3'd3)
                        || (!acknowledge_a && !acknowledge_stage1_a && !acknowledge_stage2_a && !reg_ack_a));
            end
            if (!core_equal) begin
                assert (reset_reg && reg_reset_cycles != 3'd0 && reg_reset_cycles <= 3'd3);
            end
        end
    end
`endif

endmodule
