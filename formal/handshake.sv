// Register port (ldv_host_port and ldv_regs, wired as in ldv_top) on two
// asynchronous clocks: the held request words against their reads in clk_core
`ifndef PHASE_MIN
`define PHASE_MIN 5
`endif
`ifndef PHASE_MAX
`define PHASE_MAX 8
`endif
`ifndef DONE_MAX
`define DONE_MAX 5
`endif

module handshake (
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
`ifdef MASKED
    ,
    input wire        free_write,
    input wire [11:0] free_address,
    input wire [31:0] free_data
`endif
);

    // Clocks
    // clk_core changes at every step. clk_reg holds each level for PHASE_MIN
    // to PHASE_MAX steps, so its period is PHASE_MIN to PHASE_MAX clk_core
    // periods in any phase, and the phase drifts freely.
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

    always @* begin
        if (!rst_core_n && rst_core_n_next) begin
            assume (core_low == 4'd8);
            assume (rst_reg_n || reg_low == 3'd4);
        end
        if (!rst_reg_n && rst_reg_n_next) begin
            assume (reg_low == 3'd4);
        end
    end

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

    wire reg_ack;

    // Host rules
    // The request and its words are held until reg_ack rises, unless the
    // host sees rst_reg_n low and withdraws. A new request waits for
    // reg_ack low.
    always @* begin
        if (reg_req && !reg_ack) begin
            assume (reg_req_next || !rst_reg_n);
            if (reg_req_next) begin
                assume (reg_write_next == reg_write);
                assume (reg_addr_next == reg_addr);
                assume (reg_wdata_next == reg_wdata);
            end
        end
        if (!reg_req && reg_ack) begin
            assume (!reg_req_next);
        end
    end

    // Capture and log read timing
    // Each unit answers a read request with one read_done pulse, 1 to
    // DONE_MAX clk_core edges after the request rose. The RTL takes 1 to 5:
    // a log read of words 1 to 3 answers at the first edge, a log record
    // read at the third (fourth behind a record write), a capture read at
    // the fourth (fifth behind an SRAM write).
    wire       capture_read_request;
    wire       log_read_request;
    reg  [3:0] capture_wait;
    reg  [3:0] log_wait;
    reg        capture_answered;
    reg        log_answered;

    wire capture_read_done = capture_read_request && !capture_answered && capture_wait != 4'd0
                           && (capture_done_choice || capture_wait == `DONE_MAX);
    wire log_read_done = log_read_request && !log_answered && log_wait != 4'd0
                       && (log_done_choice || log_wait == `DONE_MAX);

    always @(posedge clk_core) begin
        if (!capture_read_request) begin
            capture_wait     <= 4'd0;
            capture_answered <= 1'b0;
        end else begin
            capture_wait     <= capture_wait + (capture_wait != `DONE_MAX);
            capture_answered <= capture_answered | capture_read_done;
        end
        if (!log_read_request) begin
            log_wait     <= 4'd0;
            log_answered <= 1'b0;
        end else begin
            log_wait     <= log_wait + (log_wait != `DONE_MAX);
            log_answered <= log_answered | log_read_done;
        end
    end

    // Register port
    wire [31:0] reg_rdata;
    wire        request_level;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge_level;
    wire [31:0] response_data;
    wire [2:0]  ctrl;
    wire [5:0]  first_bin;
    wire [12:0] open_threshold;
    wire [12:0] close_threshold;
    wire [11:0] tolerance;
    wire [14:0] bragg_shift;
    wire [15:0] fringe;
    wire [7:0]  gap_limit;
    wire [5:0]  length_shift;
    wire [9:0]  capture_read_address;
    wire [9:0]  log_read_address;

    ldv_host_port u_host_port (
        .clk              (clk_reg),
        .rst              (reset_reg),
        .scan_en          (1'b0),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .request_level    (request_level),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge_level(acknowledge_level),
        .response_data    (response_data)
    );

    ldv_regs u_regs (
        .clk                 (clk_core),
        .rst                 (reset_core),
        .request_level       (request_level),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .acknowledge_level   (acknowledge_level),
        .response_data       (response_data),
        .cfg_enable          (ctrl[0]),
        .cfg_capture_hold    (ctrl[1]),
        .cfg_log_hold        (ctrl[2]),
        .cfg_first_bin       (first_bin),
        .cfg_open_threshold  (open_threshold),
        .cfg_close_threshold (close_threshold),
        .cfg_tolerance       (tolerance),
        .cfg_bragg_shift     (bragg_shift),
        .cfg_fringe          (fringe),
        .cfg_gap_limit       (gap_limit),
        .cfg_length_shift    (length_shift),
        .capture_read_request(capture_read_request),
        .capture_read_address(capture_read_address),
        .capture_read_done   (capture_read_done),
        .capture_read_data   (capture_read_data),
        .log_read_request    (log_read_request),
        .log_read_address    (log_read_address),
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

    // Checked once rst_core_n has been low for its minimum length at
    // power-up, since until then the core reset synchronizer's state is
    // unknown and the core may read at its first two edges.
    reg core_settled = 1'b0;

    always @(posedge clk_core) begin
        if (core_low == 4'd8) begin
            core_settled <= 1'b1;
        end
    end

    // Reads of the held words
    // u_regs.pending and u_regs.read_done, connected by the script after
    // flatten. Outside these two terms perform and issue_read are low, and
    // no flop or gate enable of u_regs takes a held word (the enables task
    // proves it).
    wire regs_pending;
    wire regs_read_done;
    wire reading = regs_pending || (regs_read_done && !reset_core);
`ifdef MASKED

    // Second register block, which sees the held words only while reading
    // and free values otherwise, and must behave exactly like u_regs
    wire        masked_write = reading ? request_write : free_write;
    wire [11:0] masked_address = reading ? request_address : free_address;
    wire [31:0] masked_data = reading ? request_data : free_data;
    wire        masked_acknowledge;
    wire [31:0] masked_response;
    wire [2:0]  masked_ctrl;
    wire [5:0]  masked_first_bin;
    wire [12:0] masked_open_threshold;
    wire [12:0] masked_close_threshold;
    wire [11:0] masked_tolerance;
    wire [14:0] masked_bragg_shift;
    wire [15:0] masked_fringe;
    wire [7:0]  masked_gap_limit;
    wire [5:0]  masked_length_shift;
    wire        masked_capture_request;
    wire [9:0]  masked_capture_address;
    wire        masked_log_request;
    wire [9:0]  masked_log_address;

    ldv_regs u_regs_masked (
        .clk                 (clk_core),
        .rst                 (reset_core),
        .request_level       (request_level),
        .request_write       (masked_write),
        .request_address     (masked_address),
        .request_data        (masked_data),
        .acknowledge_level   (masked_acknowledge),
        .response_data       (masked_response),
        .cfg_enable          (masked_ctrl[0]),
        .cfg_capture_hold    (masked_ctrl[1]),
        .cfg_log_hold        (masked_ctrl[2]),
        .cfg_first_bin       (masked_first_bin),
        .cfg_open_threshold  (masked_open_threshold),
        .cfg_close_threshold (masked_close_threshold),
        .cfg_tolerance       (masked_tolerance),
        .cfg_bragg_shift     (masked_bragg_shift),
        .cfg_fringe          (masked_fringe),
        .cfg_gap_limit       (masked_gap_limit),
        .cfg_length_shift    (masked_length_shift),
        .capture_read_request(masked_capture_request),
        .capture_read_address(masked_capture_address),
        .capture_read_done   (capture_read_done),
        .capture_read_data   (capture_read_data),
        .log_read_request    (masked_log_request),
        .log_read_address    (masked_log_address),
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

    // The script starts both register blocks from the same state (all
    // zero), so they must stay equal at every step.
    always @* begin
        assert (masked_acknowledge == acknowledge_level);
        assert (masked_response == response_data);
        assert (masked_ctrl == ctrl);
        assert (masked_first_bin == first_bin);
        assert (masked_open_threshold == open_threshold);
        assert (masked_close_threshold == close_threshold);
        assert (masked_tolerance == tolerance);
        assert (masked_bragg_shift == bragg_shift);
        assert (masked_fringe == fringe);
        assert (masked_gap_limit == gap_limit);
        assert (masked_length_shift == length_shift);
        assert (masked_capture_request == capture_read_request);
        assert (masked_capture_address == capture_read_address);
        assert (masked_log_request == log_read_request);
        assert (masked_log_address == log_read_address);
    end
`else

    // Changes of the held words, by clk_core edge
    // At an edge, changed_last_period and changed_since_edge cover every step
    // after the edge two before it. A change in the same step as an edge is
    // taken by that edge's flops only at the next edge, so it counts there.
    wire [44:0] words = {request_write, request_address, request_data};
    reg  [44:0] words_before;
    reg         core_before;
    reg         reading_before;
    reg         changed_since_edge;
    reg         changed_last_period;
    reg         changed_period_before;

    wire core_edge = clk_core && !core_before;
    wire changed = words != words_before;

    always @($global_clock) begin
        words_before   <= words;
        core_before    <= clk_core;
        reading_before <= reading;
        if (core_edge) begin
            changed_period_before <= changed_last_period;
            changed_last_period   <= changed_since_edge || changed;
            changed_since_edge    <= 1'b0;
        end else begin
            changed_since_edge <= changed_since_edge || changed;
        end
    end

    // Two clk_core periods from any change to any read
    always @* begin
        if (core_settled && core_edge && reading_before) begin
            assert (!changed_since_edge && !changed_last_period);
        end
    end

    // Reads also come between two and three periods after a change
    always @* begin
        cover (core_settled && core_edge && reading_before && changed_period_before);
    end
`endif

endmodule

// Bad input: a synchronizer whose output is its first stage
module ldv_sync_first_stage (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage1;

endmodule
