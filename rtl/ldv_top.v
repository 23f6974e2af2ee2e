// Iligan-LDV burst processor
module ldv_top #(
    parameter BIN_COUNT = 12
) (
    input  wire        clk_core,
    input  wire        clk_reg,
    input  wire        rst_core_n,
    input  wire        rst_reg_n,
    input  wire [7:0]  adc_data,
    output wire [31:0] vel_word,
    output wire        vel_valid,
    output wire        len_pulse,
    output wire        len_dir,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // The flow stitches the scan chains, so the RTL ties scan_out low and
    // leaves scan_in open.
    assign scan_out = 8'd0;

    // resets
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

    // live settings
    wire        cfg_enable;
    wire        cfg_capture_hold;
    wire        cfg_log_hold;
    wire [5:0]  cfg_first_bin;
    wire [12:0] cfg_open_threshold;
    wire [12:0] cfg_close_threshold;
    wire [11:0] cfg_tolerance;
    wire [14:0] cfg_bragg_shift;
    wire [15:0] cfg_fringe;
    wire [7:0]  cfg_gap_limit;
    wire [5:0]  cfg_length_shift;

    // input stage
    wire [7:0]  smp_x;
    wire        smp_first;
    wire        smp_last;
    wire        blk_enable;
    wire        blk_run_start;
    wire        blk_restart;
    wire        blk_capture_hold;
    wire [5:0]  blk_first_bin;
    wire        end_enable;
    wire        end_run_start;
    wire        end_full;
    wire        end_log_hold;
    wire [5:0]  end_first_bin;
    wire [12:0] end_open_threshold;
    wire [12:0] end_close_threshold;
    wire [11:0] end_tolerance;
    wire [14:0] end_bragg_shift;
    wire [15:0] end_fringe;
    wire [7:0]  end_gap_limit;
    wire [5:0]  end_length_shift;
    wire        front_enable;

    ldv_input u_input (
        .clk                (clk_core),
        .rst                (reset_core),
        .scan_en            (scan_en),
        .adc_data           (adc_data),
        .cfg_enable         (cfg_enable),
        .cfg_capture_hold   (cfg_capture_hold),
        .cfg_log_hold       (cfg_log_hold),
        .cfg_first_bin      (cfg_first_bin),
        .cfg_open_threshold (cfg_open_threshold),
        .cfg_close_threshold(cfg_close_threshold),
        .cfg_tolerance      (cfg_tolerance),
        .cfg_bragg_shift    (cfg_bragg_shift),
        .cfg_fringe         (cfg_fringe),
        .cfg_gap_limit      (cfg_gap_limit),
        .cfg_length_shift   (cfg_length_shift),
        .smp_x              (smp_x),
        .smp_first          (smp_first),
        .smp_last           (smp_last),
        .blk_enable         (blk_enable),
        .blk_run_start      (blk_run_start),
        .blk_restart        (blk_restart),
        .blk_capture_hold   (blk_capture_hold),
        .blk_first_bin      (blk_first_bin),
        .end_enable         (end_enable),
        .end_run_start      (end_run_start),
        .end_full           (end_full),
        .end_log_hold       (end_log_hold),
        .end_first_bin      (end_first_bin),
        .end_open_threshold (end_open_threshold),
        .end_close_threshold(end_close_threshold),
        .end_tolerance      (end_tolerance),
        .end_bragg_shift    (end_bragg_shift),
        .end_fringe         (end_fringe),
        .end_gap_limit      (end_gap_limit),
        .end_length_shift   (end_length_shift),
        .front_enable       (front_enable)
    );

    // conditioner
    wire [9:0] y;
    wire       y_last;
    wire       y_enable;
    wire       y_restart;
    wire       burst_open;

    ldv_conditioner u_conditioner (
        .clk                (clk_core),
        .rst                (reset_core),
        .scan_en            (scan_en),
        .front_enable       (front_enable),
        .smp_x              (smp_x),
        .smp_first          (smp_first),
        .smp_last           (smp_last),
        .blk_enable         (blk_enable),
        .blk_run_start      (blk_run_start),
        .blk_restart        (blk_restart),
        .end_enable         (end_enable),
        .end_run_start      (end_run_start),
        .end_open_threshold (end_open_threshold),
        .end_close_threshold(end_close_threshold),
        .y                  (y),
        .y_last             (y_last),
        .y_enable           (y_enable),
        .y_restart          (y_restart),
        .burst_open         (burst_open)
    );

    // window
    wire [10:0] d;
    wire        d_last;
    wire        d_enable;

    ldv_window u_window (
        .clk         (clk_core),
        .rst         (reset_core),
        .scan_en     (scan_en),
        .front_enable(front_enable),
        .y           (y),
        .y_last      (y_last),
        .y_enable    (y_enable),
        .y_restart   (y_restart),
        .d           (d),
        .d_last      (d_last),
        .d_enable    (d_enable)
    );

    // zero-crossing counter
    wire [5:0] crossing_count;
    wire [5:0] crossing_span;

    ldv_zero_cross u_zero_cross (
        .clk           (clk_core),
        .rst           (reset_core),
        .scan_en       (scan_en),
        .front_enable  (front_enable),
        .y_negative    (y[9]),
        .y_last        (y_last),
        .y_enable      (y_enable),
        .y_restart     (y_restart),
        .crossing_count(crossing_count),
        .crossing_span (crossing_span)
    );

    // spectral bank
    wire [BIN_COUNT*22-1:0] magnitude;
    wire                    mag_strobe;
    wire                    mag_enable;

    ldv_bank #(
        .BIN_COUNT(BIN_COUNT)
    ) u_bank (
        .clk          (clk_core),
        .rst          (reset_core),
        .scan_en      (scan_en),
        .front_enable (front_enable),
        .blk_first_bin(blk_first_bin),
        .y_restart    (y_restart),
        .d            (d),
        .d_last       (d_last),
        .d_enable     (d_enable),
        .magnitude    (magnitude),
        .mag_strobe   (mag_strobe),
        .mag_enable   (mag_enable)
    );

    // peak scan
    wire [4:0]  peak_index;
    wire [21:0] peak_centre;
    wire [21:0] peak_lower;
    wire [21:0] peak_upper;
    wire        peak_band_edge;
    wire        peak_strobe;
    wire        peak_enable;

    ldv_peak #(
        .BIN_COUNT(BIN_COUNT)
    ) u_peak (
        .clk           (clk_core),
        .rst           (reset_core),
        .scan_en       (scan_en),
        .magnitude     (magnitude),
        .mag_strobe    (mag_strobe),
        .mag_enable    (mag_enable),
        .peak_index    (peak_index),
        .peak_centre   (peak_centre),
        .peak_lower    (peak_lower),
        .peak_upper    (peak_upper),
        .peak_band_edge(peak_band_edge),
        .peak_strobe   (peak_strobe),
        .peak_enable   (peak_enable)
    );

    // interpolation
    wire [15:0] frequency;
    wire [4:0]  rec_peak_index;
    wire [16:0] rec_magnitude;
    wire        band_edge;
    wire        divisor_zero;
    wire        interp_strobe;
    wire        interp_enable;

    ldv_interp u_interp (
        .clk             (clk_core),
        .rst             (reset_core),
        .scan_en         (scan_en),
        .peak_index      (peak_index),
        .peak_centre     (peak_centre),
        .peak_lower      (peak_lower),
        .peak_upper      (peak_upper),
        .peak_band_edge  (peak_band_edge),
        .peak_strobe     (peak_strobe),
        .peak_enable     (peak_enable),
        .end_first_bin   (end_first_bin),
        .frequency       (frequency),
        .out_index       (rec_peak_index),
        .out_magnitude   (rec_magnitude),
        .out_band_edge   (band_edge),
        .out_divisor_zero(divisor_zero),
        .interp_strobe   (interp_strobe),
        .interp_enable   (interp_enable)
    );

    // agreement
    wire        est_strobe;
    wire        est_enable;
    wire        est_run_start;
    wire        est_open;
    wire        est_valid;
    wire [31:0] rec_word2;
    wire        hold_log_hold;
    wire [14:0] hold_bragg_shift;
    wire [15:0] hold_fringe;
    wire [7:0]  hold_gap_limit;
    wire [5:0]  hold_length_shift;

    ldv_agree u_agree (
        .clk              (clk_core),
        .rst              (reset_core),
        .scan_en          (scan_en),
        .hold_strobe      (peak_strobe),
        .end_enable       (end_enable),
        .end_run_start    (end_run_start),
        .end_full         (end_full),
        .end_log_hold     (end_log_hold),
        .end_tolerance    (end_tolerance),
        .end_bragg_shift  (end_bragg_shift),
        .end_fringe       (end_fringe),
        .end_gap_limit    (end_gap_limit),
        .end_length_shift (end_length_shift),
        .burst_open       (burst_open),
        .crossing_count   (crossing_count),
        .crossing_span    (crossing_span),
        .frequency        (frequency),
        .band_edge        (band_edge),
        .divisor_zero     (divisor_zero),
        .interp_strobe    (interp_strobe),
        .interp_enable    (interp_enable),
        .est_strobe       (est_strobe),
        .est_enable       (est_enable),
        .est_run_start    (est_run_start),
        .est_open         (est_open),
        .est_valid        (est_valid),
        .rec_word2        (rec_word2),
        .hold_log_hold    (hold_log_hold),
        .hold_bragg_shift (hold_bragg_shift),
        .hold_fringe      (hold_fringe),
        .hold_gap_limit   (hold_gap_limit),
        .hold_length_shift(hold_length_shift)
    );

    // velocity
    wire [19:0] word_velocity;
    wire        word_measured;
    wire        word_predicted;
    wire        word_dropout;
    wire        word_open;
    wire        word_log_hold;
    wire        velocity_strobe;
    wire        velocity_enable;
    wire [21:0] length_delta;
    wire [47:0] stat_length;

    ldv_velocity u_velocity (
        .clk              (clk_core),
        .rst              (reset_core),
        .scan_en          (scan_en),
        .est_strobe       (est_strobe),
        .est_enable       (est_enable),
        .est_run_start    (est_run_start),
        .est_open         (est_open),
        .est_valid        (est_valid),
        .frequency        (frequency),
        .hold_log_hold    (hold_log_hold),
        .hold_bragg_shift (hold_bragg_shift),
        .hold_fringe      (hold_fringe),
        .hold_gap_limit   (hold_gap_limit),
        .hold_length_shift(hold_length_shift),
        .word_velocity    (word_velocity),
        .word_measured    (word_measured),
        .word_predicted   (word_predicted),
        .word_dropout     (word_dropout),
        .word_open        (word_open),
        .word_log_hold    (word_log_hold),
        .velocity_strobe  (velocity_strobe),
        .velocity_enable  (velocity_enable),
        .length_delta     (length_delta),
        .stat_length      (stat_length)
    );

    // output stage
    wire        word_strobe;
    wire [31:0] word_data;
    wire [31:0] word_sequence;
    wire [31:0] stat_word_count;

    ldv_output u_output (
        .clk            (clk_core),
        .rst            (reset_core),
        .scan_en        (scan_en),
        .word_velocity  (word_velocity),
        .word_measured  (word_measured),
        .word_predicted (word_predicted),
        .word_dropout   (word_dropout),
        .word_open      (word_open),
        .velocity_strobe(velocity_strobe),
        .velocity_enable(velocity_enable),
        .length_delta   (length_delta),
        .vel_word       (vel_word),
        .vel_valid      (vel_valid),
        .len_pulse      (len_pulse),
        .len_dir        (len_dir),
        .word_strobe    (word_strobe),
        .word_data      (word_data),
        .word_sequence  (word_sequence),
        .stat_word_count(stat_word_count)
    );

    // register port
    wire        request_level;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge_level;
    wire [31:0] response_data;

    ldv_host_port u_host_port (
        .clk              (clk_reg),
        .rst              (reset_reg),
        .scan_en          (scan_en),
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

    wire        capture_read_request;
    wire [9:0]  capture_read_address;
    wire        capture_read_done;
    wire [31:0] capture_read_data;
    wire        log_read_request;
    wire [9:0]  log_read_address;
    wire        log_read_done;
    wire [31:0] log_read_data;
    wire [9:0]  capture_pointer;
    wire        capture_stopped;
    wire        capture_wrapped;
    wire [7:0]  log_pointer;
    wire        log_stopped;
    wire        log_wrapped;

    ldv_regs #(
        .BIN_COUNT(BIN_COUNT)
    ) u_regs (
        .clk                 (clk_core),
        .rst                 (reset_core),
        .request_level       (request_level),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .acknowledge_level   (acknowledge_level),
        .response_data       (response_data),
        .cfg_enable          (cfg_enable),
        .cfg_capture_hold    (cfg_capture_hold),
        .cfg_log_hold        (cfg_log_hold),
        .cfg_first_bin       (cfg_first_bin),
        .cfg_open_threshold  (cfg_open_threshold),
        .cfg_close_threshold (cfg_close_threshold),
        .cfg_tolerance       (cfg_tolerance),
        .cfg_bragg_shift     (cfg_bragg_shift),
        .cfg_fringe          (cfg_fringe),
        .cfg_gap_limit       (cfg_gap_limit),
        .cfg_length_shift    (cfg_length_shift),
        .capture_read_request(capture_read_request),
        .capture_read_address(capture_read_address),
        .capture_read_done   (capture_read_done),
        .capture_read_data   (capture_read_data),
        .log_read_request    (log_read_request),
        .log_read_address    (log_read_address),
        .log_read_done       (log_read_done),
        .log_read_data       (log_read_data),
        .stat_enabled        (blk_enable),
        .stat_burst_open     (burst_open),
        .stat_capture_stopped(capture_stopped),
        .stat_log_stopped    (log_stopped),
        .stat_capture_wrapped(capture_wrapped),
        .stat_log_wrapped    (log_wrapped),
        .stat_length         (stat_length),
        .stat_last_word      (word_data),
        .stat_word_count     (stat_word_count),
        .stat_capture_pointer(capture_pointer),
        .stat_log_pointer    (log_pointer),
        .scan_en             (scan_en)
    );

    // capture and log
    ldv_capture u_capture (
        .clk             (clk_core),
        .rst             (reset_core),
        .scan_en         (scan_en),
        .smp_x           (smp_x),
        .smp_first       (smp_first),
        .blk_enable      (blk_enable),
        .blk_capture_hold(blk_capture_hold),
        .est_strobe      (est_strobe),
        .est_enable      (est_enable),
        .est_run_start   (est_run_start),
        .est_open        (est_open),
        .est_valid       (est_valid),
        .read_request    (capture_read_request),
        .read_address    (capture_read_address),
        .read_done       (capture_read_done),
        .read_data       (capture_read_data),
        .capture_pointer (capture_pointer),
        .capture_stopped (capture_stopped),
        .capture_wrapped (capture_wrapped)
    );

    ldv_log u_log (
        .clk            (clk_core),
        .rst            (reset_core),
        .scan_en        (scan_en),
        .word_strobe    (word_strobe),
        .word_data      (word_data),
        .word_sequence  (word_sequence),
        .word_log_hold  (word_log_hold),
        .rec_word2      (rec_word2),
        .rec_peak_index (rec_peak_index),
        .rec_magnitude  (rec_magnitude),
        .capture_pointer(capture_pointer),
        .read_request   (log_read_request),
        .read_address   (log_read_address),
        .read_done      (log_read_done),
        .read_data      (log_read_data),
        .log_pointer    (log_pointer),
        .log_stopped    (log_stopped),
        .log_wrapped    (log_wrapped)
    );

endmodule
