// Self-checking testbench of ldv_top
`timescale 1ns/1fs

module ldv_tb;

  localparam SAMPLE_MAX = 65536;
  localparam WORD_MAX = 8192;
  localparam WRITE_MAX = 1024;
  localparam READ_MAX = 4096;
  localparam LATENCY = 35;

  localparam real REG_PERIOD = 40.0;
  localparam real REG_OFFSET = 13.3375;
  localparam integer CORE_RESET_CYCLES = 8;
  localparam real REG_RESET_NS = 160.0;

  // what the output monitor expects of the core
  localparam MODE_IDLE = 0;
  localparam MODE_CASE = 1;
  localparam MODE_FREE = 2;

  localparam [31:0] NEVER = 32'h7fffffff;

  // Netlist runs start every variable at random, so the clk_core process
  // waits for this key before it acts.
  localparam [31:0] READY = 32'h5a3c96e1;
  reg [31:0] ready_key;

  // ports
  reg clk_core;
  reg clk_reg;
  reg rst_core_n;
  reg rst_reg_n;
  reg [7:0] adc_data;
  reg reg_req;
  reg reg_write;
  reg [11:0] reg_addr;
  reg [31:0] reg_wdata;
  reg scan_en;
  reg [7:0] scan_in;
  wire [31:0] vel_word;
  wire vel_valid;
  wire len_pulse;
  wire len_dir;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  ldv_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .adc_data(adc_data),
    .vel_word(vel_word),
    .vel_valid(vel_valid),
    .len_pulse(len_pulse),
    .len_dir(len_dir),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  reg [8*32-1:0] run_name;
  reg [8*32-1:0] source_name;
  reg [8*256-1:0] path;
  real period_ns;
  real core_half;
  integer seed;
  reg verbose;
  integer error_count;

  // case files
  reg [7:0] sample_data [0:SAMPLE_MAX-1];
  reg [31:0] word_block [0:WORD_MAX-1];
  reg [31:0] word_data [0:WORD_MAX-1];
  reg [31:0] write_block [0:WRITE_MAX-1];
  reg [11:0] write_addr [0:WRITE_MAX-1];
  reg [31:0] write_data [0:WRITE_MAX-1];
  reg [11:0] read_addr [0:READ_MAX-1];
  reg [31:0] read_data [0:READ_MAX-1];
  integer sample_count;
  integer word_count;
  integer write_count;
  integer read_count;
  reg [31:0] pulses_positive;
  reg [31:0] pulses_negative;

  // core time base and output monitor
  integer cycle;
  integer cycle_at_reg_edge;
  integer cycle_at_prev_reg_edge;
  integer monitor_mode;
  integer release_mode;
  reg monitor_on;
  integer word_next;
  integer word_cut;
  integer seen_positive;
  integer seen_negative;
  reg pulse_before;
  integer observed_count;
  integer observed_cycle [0:WORD_MAX-1];
  reg record_observed;
  reg [31:0] word_before;
  reg dir_before;

  // reset sequencing, run from the falling edge of clk_core
  integer core_fall_countdown;
  integer core_low_left;
  integer core_reset_length;
  integer core_fall_cycle;
  realtime core_fall_time;
  realtime core_release_time;
  integer reg_fall_countdown;
  reg reg_fall_armed;
  realtime reg_fall_time;
  realtime reg_release_time;
  event reg_fall_event;
  reg core_with_port;
  reg core_after_port;

  // host state
  reg ack_before;
  reg ack_low_before;
  reg ack_low_now;
  reg request_live;
  integer acks_this_request;
  reg host_abort;
  reg reg_fall_pending;
  integer reg_edges_since_fall;
  integer arm_core_offset;
  integer arm_reg_offset;

  // result of the last transfer
  reg xfer_acked;
  reg xfer_abandoned;
  reg [31:0] xfer_rdata;
  realtime xfer_raise_edge;
  realtime xfer_ack_edge;
  integer raise_prev_cycle;
  integer xfer_raise_cycle;
  integer xfer_ack_cycle;

  // log records for reads during traffic
  reg traffic_on;
  integer word_log_address [0:WORD_MAX-1];
  reg final_known [0:255];
  reg [31:0] final_sequence [0:255];
  reg [31:0] final_word2 [0:255];
  reg [31:0] final_word3 [0:255];
  integer traffic_reads;
  integer traffic_records;
  integer traffic_fresh;

  // register shadow for the mid-traffic checks
  reg [31:0] shadow [0:15];
  reg [31:0] ident_value;
  reg ident_known;

  // scratch
  integer i;
  integer j;
  integer k;
  integer limit;
  reg [31:0] value;
  reg [31:0] expected;
  reg [31:0] other;
  realtime watchdog_ns;

  // error reporting
  task note_error;
    begin
      error_count = error_count + 1;
      if (error_count >= 10) begin
        $display("BENCH FAIL stopping after %0d errors", error_count);
        $finish;
      end
    end
  endtask

  task stop_run;
    begin
      error_count = error_count + 1;
      $finish;
    end
  endtask

  // power-up port reset, 4 clk_reg cycles from the first clk_reg edge; the
  // core reset waits for it
  initial begin
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    #(REG_RESET_NS + 7.0);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  end

  // watchdog
  event watchdog_arm;
  initial begin
    @(watchdog_arm);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    stop_run;
  end

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    period_ns = 2.0 * core_half;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  // A clk_reg edge that would come within a few picoseconds of a clk_core
  // edge is moved 4 ps later, so that no edge of one clock meets an edge of
  // the other at any time precision. The next edge keeps its own time.
  function near_core_edge;
    input real t;
    real phase;
    begin
      phase = t / core_half;
      phase = (phase - $rtoi(phase + 0.5)) * core_half;
      near_core_edge = (phase < 0.003) && (phase > -0.003);
    end
  endfunction

  function near_reg_edge;
    input real t;
    real phase;
    begin
      phase = (t - REG_OFFSET) / (REG_PERIOD / 2.0);
      phase = (phase - $rtoi(phase + 0.5)) * (REG_PERIOD / 2.0);
      near_reg_edge = (phase < 0.006) && (phase > -0.003);
    end
  endfunction

  realtime reg_next_edge;
  initial begin
    clk_reg = 1'b0;
    reg_next_edge = REG_OFFSET;
    forever begin
      #(reg_next_edge - $realtime);
      if (near_core_edge($realtime)) #(0.004);
      clk_reg = ~clk_reg;
      reg_next_edge = reg_next_edge + REG_PERIOD / 2.0;
    end
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  always @(posedge clk_reg) begin
    cycle_at_prev_reg_edge = cycle_at_reg_edge;
    cycle_at_reg_edge = cycle;
  end

  // register port reset release, a fixed time after its fall
  always @(reg_fall_event) begin
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  end

  // expected cycle of a word
  function integer word_cycle;
    input integer index;
    begin
      word_cycle = 16 * word_block[index] + 15 + LATENCY;
    end
  endfunction

  // outputs while the core is held in reset
  task check_quiet;
    begin
      if (vel_valid !== 1'b0 || len_pulse !== 1'b0 || vel_word !== 32'd0 || len_dir !== 1'b0) begin
        $display("BENCH FAIL cycle %0d: outputs not at reset values (vel_valid %b vel_word %h len_pulse %b len_dir %b)",
                 cycle, vel_valid, vel_word, len_pulse, len_dir);
        note_error;
      end
    end
  endtask

  // outputs of a running core
  task check_running;
    begin
      if (monitor_mode == MODE_CASE) begin
        while (word_next < word_count && word_cycle(word_next) < cycle) begin
          if (word_cycle(word_next) <= word_cut) begin
            $display("BENCH FAIL cycle %0d: no vel_valid for block %0d (word %h)",
                     word_cycle(word_next), word_block[word_next], word_data[word_next]);
            note_error;
          end
          word_next = word_next + 1;
        end
        if (vel_valid === 1'b1) begin
          if (record_observed && observed_count < WORD_MAX) begin
            observed_cycle[observed_count] = cycle;
            observed_count = observed_count + 1;
          end
          if (word_next < word_count && word_cycle(word_next) == cycle && cycle - 2 <= word_cut) begin
            if (vel_word !== word_data[word_next]) begin
              $display("BENCH FAIL cycle %0d: block %0d vel_word %h, expected %h",
                       cycle, word_block[word_next], vel_word, word_data[word_next]);
              note_error;
            end
            word_next = word_next + 1;
          end else begin
            $display("BENCH FAIL cycle %0d: unexpected vel_valid (vel_word %h)", cycle, vel_word);
            note_error;
          end
        end
      end else if (monitor_mode == MODE_IDLE) begin
        if (vel_valid !== 1'b0 || len_pulse !== 1'b0 || vel_word !== 32'd0) begin
          $display("BENCH FAIL cycle %0d: output while disabled since reset (vel_valid %b vel_word %h len_pulse %b)",
                   cycle, vel_valid, vel_word, len_pulse);
          note_error;
        end
      end

      // both hold their values between strobes
      if (vel_valid !== 1'b1 && vel_word !== word_before) begin
        $display("BENCH FAIL cycle %0d: vel_word changed from %h to %h without vel_valid", cycle, word_before, vel_word);
        note_error;
      end
      if (len_pulse !== 1'b1 && len_dir !== dir_before) begin
        $display("BENCH FAIL cycle %0d: len_dir changed without len_pulse", cycle);
        note_error;
      end

      if (len_pulse === 1'b1 && monitor_mode == MODE_CASE) begin
        if (len_dir === 1'b1) seen_negative = seen_negative + 1;
        else seen_positive = seen_positive + 1;
      end
    end
  endtask

  task core_drop;
    begin
      rst_core_n = 1'b0;
      core_low_left = core_reset_length;
      core_fall_cycle = cycle;
      core_fall_time = $realtime;
      if (monitor_mode == MODE_CASE) word_cut = cycle;
    end
  endtask

  // the port reset has been low for its minimum length
  function port_reset_long;
    input dummy;
    begin
      port_reset_long = !reg_fall_armed && reg_fall_countdown == 0 && $realtime >= reg_fall_time + REG_RESET_NS;
    end
  endfunction

  // core side: monitor, reset pins, samples
  always @(negedge clk_core) if (ready_key == READY) begin
    if (monitor_on) begin
      if ((^{vel_word, vel_valid, len_pulse, len_dir, scan_out}) === 1'bx) begin
        $display("BENCH FAIL cycle %0d: unknown output (vel_word %h vel_valid %b len_pulse %b len_dir %b)",
                 cycle, vel_word, vel_valid, len_pulse, len_dir);
        note_error;
      end
      if (scan_out !== 8'd0) begin
        $display("BENCH FAIL cycle %0d: scan_out %h with scan_en low", cycle, scan_out);
        note_error;
      end
      if (len_pulse === 1'b1 && pulse_before) begin
        $display("BENCH FAIL cycle %0d: len_pulse in two consecutive cycles", cycle);
        note_error;
      end
      pulse_before = (len_pulse === 1'b1);

      // the reset takes two synchronizer edges to reach the core
      if (!rst_core_n) begin
        if (cycle - core_fall_cycle >= 3) check_quiet;
        else check_running;
      end else if (cycle < 0) begin
        check_quiet;
      end else begin
        check_running;
      end
      word_before = vel_word;
      dir_before = len_dir;
    end

    if (core_fall_countdown > 0) begin
      core_fall_countdown = core_fall_countdown - 1;
      if (core_fall_countdown == 0) core_drop;
    end else if (!rst_core_n && core_low_left > 0) begin
      core_low_left = core_low_left - 1;

      // in a joint reset the core waits for the port reset's minimum length
      if (core_low_left == 0 && core_after_port && !port_reset_long(0)) core_low_left = 1;
      if (core_low_left == 0) begin
        core_after_port = 1'b0;
        rst_core_n = 1'b1;
        cycle = -3;
        cycle_at_reg_edge = -1000;
        cycle_at_prev_reg_edge = -1000;
        core_release_time = $realtime;
        monitor_on = 1'b1;
        monitor_mode = release_mode;
        word_next = 0;
        word_cut = NEVER;
        seen_positive = 0;
        seen_negative = 0;
      end
    end

    // a port reset never falls on a clk_reg edge; it waits one clk_core cycle
    if (reg_fall_countdown > 1 || (reg_fall_countdown == 1 && !near_reg_edge($realtime))) reg_fall_countdown = reg_fall_countdown - 1;
    if (reg_fall_countdown == 0 && reg_fall_armed) begin
      // the host is reset with the port, drops its request and drives
      // anything on the other pins
      reg_fall_armed = 1'b0;
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      reg_write = $random(seed);
      reg_addr = $random(seed);
      reg_wdata = $random(seed);
      request_live = 1'b0;
      host_abort = 1'b1;
      reg_fall_pending = 1'b1;
      reg_edges_since_fall = 0;
      reg_fall_time = $realtime;
      -> reg_fall_event;
      if (core_with_port) begin
        core_with_port = 1'b0;
        core_reset_length = CORE_RESET_CYCLES;
        core_drop;
      end
    end

    if (!rst_core_n) adc_data = $random(seed);
    else if (monitor_mode == MODE_CASE) adc_data = (cycle + 1 >= 0 && cycle + 1 < sample_count) ? sample_data[cycle + 1] : 8'h00;
    else adc_data = $random(seed);
  end

  // one host step, just after a clk_reg rising edge
  task host_step;
    reg rose;
    reg fell;
    reg tolerant;
    begin
      @(posedge clk_reg);
      #1;
      if (reg_fall_pending && $realtime - 1.0 > reg_fall_time) reg_edges_since_fall = reg_edges_since_fall + 1;
      tolerant = reg_fall_pending && reg_edges_since_fall <= 2;

      if (monitor_on && ((^{reg_ack, reg_rdata}) === 1'bx) && rst_reg_n) begin
        $display("BENCH FAIL %0t: unknown reg_ack or reg_rdata", $realtime);
        note_error;
      end

      rose = (reg_ack === 1'b1) && !ack_before;
      fell = (reg_ack !== 1'b1) && ack_before;
      if (rose) begin
        if (request_live && acks_this_request == 0) begin
          acks_this_request = 1;
          xfer_ack_edge = $realtime - 1.0;
        end else if (!tolerant) begin
          if (request_live) $display("BENCH FAIL %0t: second reg_ack for one request", $realtime);
          else $display("BENCH FAIL %0t: reg_ack rose with no request", $realtime);
          note_error;
        end
      end
      if (fell && request_live && !tolerant) begin
        $display("BENCH FAIL %0t: reg_ack fell while reg_req was held", $realtime);
        note_error;
      end

      // after a port reset, until the next request
      if (reg_fall_pending && reg_edges_since_fall >= 3) begin
        if (reg_ack !== 1'b0) begin
          $display("BENCH FAIL %0t: reg_ack high %0d clk_reg edges after the port reset fell at %0t (released %0t, request raised at %0t)",
                   $realtime, reg_edges_since_fall, reg_fall_time, rst_reg_n ? reg_release_time : 0.0, xfer_raise_edge);
          note_error;
        end
        if (!rst_reg_n && reg_rdata !== 32'd0) begin
          $display("BENCH FAIL %0t: reg_rdata %h during the port reset", $realtime, reg_rdata);
          note_error;
        end
      end

      ack_low_before = ack_low_now;
      ack_low_now = (reg_ack === 1'b0);
      ack_before = (reg_ack === 1'b1);
    end
  endtask

  // four-phase transfer; hold keeps reg_req up for extra steps after reg_ack
  task host_transfer;
    input write;
    input [11:0] addr;
    input [31:0] data;
    input integer hold;
    integer waited;
    integer h;
    reg [31:0] first;
    begin
      waited = 0;
      while (!rst_reg_n || !ack_low_before || !ack_low_now) begin
        host_step;
        waited = waited + 1;
        if (waited > 400) begin
          $display("BENCH FAIL %0t: port never idle before a transfer", $realtime);
          stop_run;
        end
      end

      reg_write = write;
      reg_addr = addr;
      reg_wdata = write ? data : $random(seed);
      reg_req = 1'b1;
      request_live = 1'b1;
      acks_this_request = 0;
      host_abort = 1'b0;
      reg_fall_pending = 1'b0;
      xfer_raise_edge = $realtime - 1.0;
      raise_prev_cycle = cycle_at_prev_reg_edge;
      xfer_raise_cycle = cycle_at_reg_edge;
      xfer_ack_cycle = NEVER;
      xfer_ack_edge = 0.0;
      xfer_acked = 1'b0;
      xfer_abandoned = 1'b0;
      xfer_rdata = 32'd0;
      if (arm_core_offset > 0) begin
        core_fall_countdown = arm_core_offset;
        core_reset_length = CORE_RESET_CYCLES;
      end
      if (arm_reg_offset > 0) begin
        reg_fall_countdown = arm_reg_offset;
        reg_fall_armed = 1'b1;
      end
      arm_core_offset = 0;
      arm_reg_offset = 0;

      waited = 0;
      while (!xfer_acked && !xfer_abandoned) begin
        host_step;
        if (host_abort) begin
          xfer_abandoned = 1'b1;
        end else if (reg_ack === 1'b1) begin
          xfer_acked = 1'b1;
          xfer_rdata = reg_rdata;
          xfer_ack_cycle = cycle_at_reg_edge;

          // only reg_req has to stay once reg_ack is high
          reg_write = $random(seed);
          reg_addr = $random(seed);
          reg_wdata = $random(seed);
        end
        waited = waited + 1;
        if (waited > 200) begin
          $display("BENCH FAIL %0t: no reg_ack for %s of %h", $realtime, write ? "write" : "read", addr);
          stop_run;
        end
      end

      if (xfer_acked) begin
        first = reg_rdata;
        if (write && first !== 32'd0) begin
          $display("BENCH FAIL %0t: reg_rdata %h after a write of %h", $realtime, first, addr);
          note_error;
        end
        h = 0;
        while (h < hold && !host_abort) begin
          host_step;
          h = h + 1;
          if (!host_abort && reg_ack === 1'b1 && reg_rdata !== first) begin
            $display("BENCH FAIL %0t: reg_rdata changed from %h to %h while reg_ack was high", $realtime, first, reg_rdata);
            note_error;
          end
        end
        if (!host_abort) begin
          reg_req = 1'b0;
          request_live = 1'b0;
        end
        reg_write = $random(seed);
        reg_addr = $random(seed);
        reg_wdata = $random(seed);
        waited = 0;
        while (reg_ack === 1'b1 && !host_abort) begin
          host_step;
          if (reg_ack === 1'b1 && reg_rdata !== first && !host_abort) begin
            $display("BENCH FAIL %0t: reg_rdata changed from %h to %h while reg_ack was high", $realtime, first, reg_rdata);
            note_error;
          end
          waited = waited + 1;
          if (waited > 200) begin
            $display("BENCH FAIL %0t: reg_ack never fell after %h", $realtime, addr);
            stop_run;
          end
        end
      end else begin
        reg_write = $random(seed);
        reg_addr = $random(seed);
        reg_wdata = $random(seed);
      end
      if (host_abort) xfer_abandoned = 1'b1;
    end
  endtask

  // a transfer that must complete, with its read data checked
  task host_read_expect;
    input [11:0] addr;
    input [31:0] data;
    begin
      host_transfer(1'b0, addr, 32'd0, 0);
      if (!xfer_acked) begin
        $display("BENCH FAIL %0t: read of %h abandoned", $realtime, addr);
        note_error;
      end else if (xfer_rdata !== data) begin
        $display("BENCH FAIL %0t: read of %h gave %h, expected %h", $realtime, addr, xfer_rdata, data);
        note_error;
      end
    end
  endtask

  task host_write;
    input [11:0] addr;
    input [31:0] data;
    begin
      host_transfer(1'b1, addr, data, 0);
      if (!xfer_acked) begin
        $display("BENCH FAIL %0t: write of %h abandoned", $realtime, addr);
        note_error;
      end
    end
  endtask

  task host_wait_cycle;
    input integer target;
    integer left;
    begin
      while (cycle_at_reg_edge < target || !rst_core_n) begin
        left = target - cycle_at_reg_edge;
        if (traffic_on && rst_core_n && monitor_mode == MODE_CASE && left > 400 && record_written(0)) begin
          traffic_full = left > 600 && ($random(seed) & 3) == 0;
          -> traffic_start;
          @(traffic_done);
        end else host_step;
      end
    end
  endtask

  // The reads run in their own process, which the host thread waits for,
  // to keep the host thread's code small.
  reg traffic_full;
  event traffic_start;
  event traffic_done;
  always @(traffic_start) begin
    traffic_read(traffic_full);
    -> traffic_done;
  end

  function record_written;
    input dummy;
    integer t;
    begin
      record_written = 1'b0;
      for (t = 0; t < word_count; t = t + 1)
        if (word_cycle(t) + 64 < cycle_at_reg_edge && word_log_address[t] >= 0) record_written = 1'b1;
    end
  endfunction

  // A log record read while records are written. Word 0 must hold the
  // sequence number of the newest record written at that address well
  // before the read, or of one written during it, and the other words must
  // belong to the same record.
  task traffic_read;
    input full;
    integer newest;
    integer pick;
    integer address;
    integer expected_sequence;
    integer t;
    integer first_cycle;
    integer last_cycle;
    reg good;
    reg [31:0] record_sequence;
    reg [31:0] word1;
    reg [31:0] word2;
    reg [31:0] word3;
    begin
      newest = -1;
      pick = -1;
      for (t = 0; t < word_count; t = t + 1) begin
        if (word_cycle(t) + 64 < cycle_at_reg_edge && word_log_address[t] >= 0) newest = t;
        if (pick < 0 && word_cycle(t) >= cycle_at_reg_edge + 10 && word_log_address[t] >= 0) pick = t;
      end

      // half of the whole-record reads aim at the record about to be
      // written, where an older record at that address is known
      good = 1'b0;
      if (full && pick >= 0 && ($random(seed) & 1))
        for (t = 0; t <= newest; t = t + 1)
          if (word_log_address[t] == word_log_address[pick]) good = 1'b1;
      if (!good) begin
        pick = newest - (($random(seed) & 32'h7fffffff) % 300);
        if (pick < 0 || word_log_address[pick] < 0) pick = newest;
      end
      address = word_log_address[pick];
      host_transfer(1'b0, 12'h800 + 4 * address, 32'd0, 0);
      record_sequence = xfer_rdata;
      first_cycle = xfer_raise_cycle;
      last_cycle = xfer_ack_cycle;
      traffic_reads = traffic_reads + 1;

      expected_sequence = -1;
      good = 1'b0;
      for (t = 0; t < word_count; t = t + 1) begin
        if (word_log_address[t] == address) begin
          if (word_cycle(t) + 64 < first_cycle) expected_sequence = t;
          else if (word_cycle(t) - 16 <= last_cycle && record_sequence == t) good = 1'b1;
        end
      end
      if (record_sequence == expected_sequence) good = 1'b1;
      else if (good) traffic_fresh = traffic_fresh + 1;
      if (!xfer_acked || !good) begin
        $display("BENCH FAIL cycle %0d: log record %0d read in cycles %0d to %0d gave sequence %h, expected %h",
                 cycle, address, first_cycle, last_cycle, record_sequence, expected_sequence);
        note_error;
      end else begin
        if (full) begin
          for (t = 1; t < 4; t = t + 1) begin
            host_transfer(1'b0, 12'h800 + 4 * address + t, 32'd0, 0);
            if (t == 1) word1 = xfer_rdata;
            if (t == 2) word2 = xfer_rdata;
            if (t == 3) word3 = xfer_rdata;
          end
          if (word1 !== word_data[record_sequence]) begin
            $display("BENCH FAIL cycle %0d: log record %0d (sequence %h) word 1 read %h, expected %h",
                     cycle, address, record_sequence, word1, word_data[record_sequence]);
            note_error;
          end
          if (final_known[address] && final_sequence[address] == record_sequence
              && (word2 !== final_word2[address] || word3 !== final_word3[address])) begin
            $display("BENCH FAIL cycle %0d: log record %0d (sequence %h) words 2 and 3 read %h %h, expected %h %h",
                     cycle, address, record_sequence, word2, word3, final_word2[address], final_word3[address]);
            note_error;
          end
          traffic_records = traffic_records + 1;
        end
      end
    end
  endtask

  task host_wait_steps;
    input integer count;
    integer s;
    begin
      for (s = 0; s < count; s = s + 1) host_step;
    end
  endtask

  // file reading
  task open_file;
    input [8*16-1:0] file;
    output integer fd;
    begin
      $sformat(path, "tests/cases/%0s/%0s", source_name, file);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("BENCH FAIL cannot open %0s", path);
        stop_run;
      end
    end
  endtask

  task read_case;
    integer fd;
    integer r;
    reg [31:0] a;
    reg [31:0] b;
    reg [31:0] c;
    begin
      open_file("samples.hex", fd);
      sample_count = 0;
      r = $fscanf(fd, "%h\n", a);
      while (r == 1 && sample_count < SAMPLE_MAX) begin
        sample_data[sample_count] = a[7:0];
        sample_count = sample_count + 1;
        r = $fscanf(fd, "%h\n", a);
      end
      if (r != -1 || sample_count == 0) begin
        $display("BENCH FAIL %0s: bad or empty after %0d samples", path, sample_count);
        stop_run;
      end
      $fclose(fd);

      open_file("writes.hex", fd);
      write_count = 0;
      r = $fscanf(fd, "%h %h %h\n", a, b, c);
      while (r == 3 && write_count < WRITE_MAX) begin
        write_block[write_count] = a;
        write_addr[write_count] = b[11:0];
        write_data[write_count] = c;
        if (write_count > 0 && a < write_block[write_count - 1] + 5) begin
          $display("BENCH FAIL %0s: writes at blocks %0d and %0d are closer than 5 blocks", path, write_block[write_count - 1], a);
          stop_run;
        end
        write_count = write_count + 1;
        r = $fscanf(fd, "%h %h %h\n", a, b, c);
      end
      if (r != -1 || write_count == 0) begin
        $display("BENCH FAIL %0s: bad or empty after %0d writes", path, write_count);
        stop_run;
      end
      $fclose(fd);

      open_file("words.hex", fd);
      word_count = 0;
      r = $fscanf(fd, "%h %h\n", a, b);
      while (r == 2 && word_count < WORD_MAX) begin
        word_block[word_count] = a;
        word_data[word_count] = b;
        if (word_count > 0 && a <= word_block[word_count - 1]) begin
          $display("BENCH FAIL %0s: word blocks out of order at %0d", path, a);
          stop_run;
        end
        word_count = word_count + 1;
        r = $fscanf(fd, "%h %h\n", a, b);
      end
      if (r != -1) begin
        $display("BENCH FAIL %0s: bad after %0d words", path, word_count);
        stop_run;
      end
      $fclose(fd);

      open_file("pulses.hex", fd);
      r = $fscanf(fd, "%h %h\n", a, b);
      if (r != 2) begin
        $display("BENCH FAIL %0s: no pulse counts", path);
        stop_run;
      end
      pulses_positive = a;
      pulses_negative = b;
      $fclose(fd);

      open_file("reads.hex", fd);
      read_count = 0;
      r = $fscanf(fd, "%h %h\n", a, b);
      while (r == 2 && read_count < READ_MAX) begin
        read_addr[read_count] = a[11:0];
        read_data[read_count] = b;
        read_count = read_count + 1;
        r = $fscanf(fd, "%h %h\n", a, b);
      end
      if (r != -1) begin
        $display("BENCH FAIL %0s: bad after %0d reads", path, read_count);
        stop_run;
      end
      $fclose(fd);

      log_layout;
      $display("case %0s: %0d samples, %0d writes, %0d words, %0d reads",
               source_name, sample_count, write_count, word_count, read_count);
    end
  endtask

  // log address of every word from the LOG_HOLD of its block, and the
  // records that the case reads back at the end
  task log_layout;
    integer s;
    integer w;
    integer r;
    integer pointer;
    reg [2:0] control;
    begin
      pointer = 0;
      control = 3'd0;
      w = 0;
      for (s = 0; s < word_count; s = s + 1) begin
        while (w < write_count && write_block[w] < word_block[s]) begin
          if (write_addr[w] == 12'h000) control = write_data[w][2:0];
          w = w + 1;
        end
        if (control[2]) word_log_address[s] = -1;
        else begin
          word_log_address[s] = pointer;
          pointer = (pointer + 1) % 256;
        end
      end

      for (r = 0; r < 256; r = r + 1) final_known[r] = 1'b0;
      for (r = 0; r + 3 < read_count; r = r + 1) begin
        if (read_addr[r][11:10] == 2'b10 && read_addr[r][1:0] == 2'd0 && read_addr[r + 1] == read_addr[r] + 12'd1
            && read_addr[r + 2] == read_addr[r] + 12'd2 && read_addr[r + 3] == read_addr[r] + 12'd3) begin
          final_known[read_addr[r][9:2]] = 1'b1;
          final_sequence[read_addr[r][9:2]] = read_data[r];
          final_word2[read_addr[r][9:2]] = read_data[r + 2];
          final_word3[read_addr[r][9:2]] = read_data[r + 3];
        end
      end
    end
  endtask

  // writes of the case from index first to last, each at its own block
  task case_writes;
    input integer first;
    input integer last;
    integer w;
    integer target;
    begin
      for (w = first; w <= last; w = w + 1) begin
        target = 16 * write_block[w] + 1;
        host_wait_cycle(target);
        host_write(write_addr[w], write_data[w]);
        if (raise_prev_cycle >= target) begin
          $display("BENCH FAIL cycle %0d: write of block %0d (%h) started late", cycle, write_block[w], write_addr[w]);
          note_error;
        end
        if (write_addr[w] < 12'h010) shadow[write_addr[w]] = write_data[w];
      end
    end
  endtask

  // cycle after which the case has drained
  function integer case_end_cycle;
    input dummy;
    integer last;
    begin
      last = 16 * write_block[write_count - 1] + 16 + LATENCY;
      if (word_count > 0 && word_cycle(word_count - 1) > last) last = word_cycle(word_count - 1);
      case_end_cycle = last;
    end
  endfunction

  task case_reads;
    integer r;
    begin
      host_wait_cycle(case_end_cycle(0) + 300);
      for (r = 0; r < read_count; r = r + 1) host_read_expect(read_addr[r], read_data[r]);
    end
  endtask

  // every word seen and every pulse counted
  task case_final_checks;
    begin
      while (word_next < word_count && word_cycle(word_next) <= word_cut) begin
        $display("BENCH FAIL: no vel_valid for block %0d (word %h)", word_block[word_next], word_data[word_next]);
        note_error;
        word_next = word_next + 1;
      end
      if (seen_positive != pulses_positive || seen_negative != pulses_negative) begin
        $display("BENCH FAIL: len_pulse counts %0d forward and %0d backward, expected %0d and %0d",
                 seen_positive, seen_negative, pulses_positive, pulses_negative);
        note_error;
      end
    end
  endtask

  // register values after a core reset
  function [31:0] reset_value;
    input [11:0] addr;
    begin
      case (addr)
        12'h002: reset_value = 32'd2048;
        12'h003: reset_value = 32'd1024;
        12'h004: reset_value = 32'd64;
        12'h006: reset_value = 32'd4096;
        12'h007: reset_value = 32'd4;
        default: reset_value = 32'd0;
      endcase
    end
  endfunction

  function [31:0] field_mask;
    input [11:0] addr;
    begin
      case (addr)
        12'h000: field_mask = 32'h7;
        12'h001: field_mask = 32'h3f;
        12'h002: field_mask = 32'h1fff;
        12'h003: field_mask = 32'h1fff;
        12'h004: field_mask = 32'hfff;
        12'h005: field_mask = 32'h7fff;
        12'h006: field_mask = 32'hffff;
        12'h007: field_mask = 32'hff;
        12'h008: field_mask = 32'h3f;
        default: field_mask = 32'h0;
      endcase
    end
  endfunction

  task check_ident;
    begin
      host_transfer(1'b0, 12'h017, 32'd0, 0);
      if (!xfer_acked || xfer_rdata[31:8] !== 24'h4c4456 || xfer_rdata[7:0] < 8'd12 || xfer_rdata[7:0] > 8'd20
          || (ident_known && xfer_rdata !== ident_value)) begin
        $display("BENCH FAIL %0t: IDENT reads %h", $realtime, xfer_rdata);
        note_error;
      end
      ident_value = xfer_rdata;
      ident_known = 1'b1;
    end
  endtask

  // every register with a reset value; a write in flight to except_addr
  // must have landed (mode 1) or may have (mode 2)
  task check_reset_values;
    input [11:0] except_addr;
    input [31:0] except_value;
    input integer except_mode;
    integer a;
    reg good;
    begin
      for (a = 0; a < 24; a = a + 1) begin
        if (a < 12'h009 || (a >= 12'h010 && a < 12'h017)) begin
          host_transfer(1'b0, a, 32'd0, 0);
          if (a != except_addr || except_mode == 0) good = (xfer_rdata === reset_value(a));
          else if (except_mode == 1) good = (xfer_rdata === except_value);
          else good = (xfer_rdata === reset_value(a)) || (xfer_rdata === except_value);
          if (!xfer_acked || !good) begin
            $display("BENCH FAIL %0t: after reset %h reads %h, reset value %h", $realtime, a[11:0], xfer_rdata, reset_value(a));
            note_error;
          end
        end
      end
      host_read_expect(12'h009, 32'd0);
      host_read_expect(12'h3ff, 32'd0);
      check_ident;
    end
  endtask

  // core reset sequencing from the host thread
  task core_reset_now;
    input integer mode_after;
    begin
      release_mode = mode_after;
      core_reset_length = CORE_RESET_CYCLES;
      core_fall_countdown = 1;
      while (core_fall_countdown > 0 || !rst_core_n) host_step;
    end
  endtask

  task wait_resets_done;
    begin
      while (!rst_core_n || !rst_reg_n || core_fall_countdown > 0 || reg_fall_countdown > 0) host_step;
    end
  endtask

  // outcome of a core reset against a transfer: 1 the access was performed
  // after the reset, 0 before it, 2 either, from the pin times
  function integer core_class;
    input dummy;
    begin
      if (core_fall_time < xfer_raise_edge + REG_PERIOD - period_ns) core_class = 1;
      else if (xfer_ack_edge > 0.0 && core_fall_time > xfer_ack_edge - REG_PERIOD) core_class = 0;
      else core_class = 2;
    end
  endfunction

  // random traffic on a running core, words not predicted
  // run in a process of its own, like the log reads
  integer traffic_transfers;
  event random_start;
  event random_done;
  always @(random_start) begin
    random_traffic_body(traffic_transfers);
    -> random_done;
  end

  task random_traffic;
    input integer transfers;
    begin
      traffic_transfers = transfers;
      -> random_start;
      @(random_done);
    end
  endtask

  task random_traffic_body;
    input integer transfers;
    integer t;
    reg [11:0] a;
    reg [31:0] d;
    begin
      monitor_mode = MODE_FREE;
      host_write(12'h002, 32'd40 + ($random(seed) & 32'hff));
      host_write(12'h003, 32'd20 + ($random(seed) & 32'h7f));
      host_write(12'h000, 32'd1 | ($random(seed) & 32'h6));
      for (t = 0; t < transfers; t = t + 1) begin
        d = $random(seed);
        case ($random(seed) & 7)
          0, 1: begin
            a = 12'h001 + (($random(seed) & 32'h7fffffff) % 8);
            host_write(a, d);
          end
          2: host_write(12'h000, d | 32'd1);
          3: begin
            a = 12'h400 + ($random(seed) & 12'h3ff);
            host_transfer(1'b0, a, 32'd0, 0);
          end
          4: begin
            a = 12'h800 + ($random(seed) & 12'h3ff);
            host_transfer(1'b0, a, 32'd0, 0);
          end
          5: begin
            a = 12'hc00 + ($random(seed) & 12'h3ff);
            host_transfer(1'b1, a, d, 0);
            host_read_expect(a, 32'd0);
          end
          default: begin
            a = ($random(seed) & 12'h1f);
            host_transfer(1'b0, a, 32'd0, 0);
          end
        endcase
        host_wait_steps($random(seed) & 7);
      end
    end
  endtask

  // largest gap between two case writes after the enable, as a write index
  function integer widest_gap;
    input dummy;
    integer w;
    integer best;
    integer enabled;
    begin
      best = -1;
      enabled = 0;
      for (w = 0; w + 1 < write_count; w = w + 1) begin
        if (write_addr[w] == 12'h000 && write_data[w][0]) enabled = 1;
        if (enabled && (best < 0 || write_block[w + 1] - write_block[w] > write_block[best + 1] - write_block[best])) best = w;
      end
      widest_gap = best;
    end
  endfunction

  // figures of the sustained run
  task workload_figures;
    integer n;
    integer latency;
    integer latency_low;
    integer latency_high;
    integer run_first;
    integer run_length;
    integer best_first;
    integer best_length;
    real span;
    begin
      n = observed_count;
      if (n > word_count) n = word_count;
      if (n < 2) begin
        $display("BENCH FAIL: only %0d words seen, no figures", n);
        note_error;
      end else begin
        latency_low = NEVER;
        latency_high = -NEVER;
        for (k = 0; k < n; k = k + 1) begin
          latency = observed_cycle[k] - (16 * word_block[k] + 15);
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
          if (latency != LATENCY) begin
            $display("BENCH FAIL: block %0d latency %0d cycles", word_block[k], latency);
            note_error;
          end
        end
        if (observed_count != word_count) begin
          $display("BENCH FAIL: %0d words seen, %0d expected", observed_count, word_count);
          note_error;
        end

        // longest stretch of words from consecutive blocks
        best_first = 0;
        best_length = 1;
        run_first = 0;
        run_length = 1;
        for (k = 1; k < n; k = k + 1) begin
          if (word_block[k] == word_block[k - 1] + 1) run_length = run_length + 1;
          else begin
            run_first = k;
            run_length = 1;
          end
          if (run_length > best_length) begin
            best_first = run_first;
            best_length = run_length;
          end
        end
        if (best_length < 2) begin
          $display("BENCH FAIL: no two words from consecutive blocks");
          note_error;
        end else begin
          span = observed_cycle[best_first + best_length - 1] - observed_cycle[best_first];
          $display("FIGURE samples_per_cycle %0.4f", 16.0 * (best_length - 1) / span);
          $display("FIGURE cycles_per_word %0.4f", span / (best_length - 1));
        end
        $display("FIGURE latency_cycles %0d", latency_high);
        if (latency_low != latency_high) $display("latency from %0d to %0d cycles", latency_low, latency_high);
      end
    end
  endtask

  // one case from the start of a core epoch
  task run_case;
    begin
      case_writes(0, write_count - 1);
      case_reads;
      host_wait_steps(4);
      case_final_checks;
    end
  endtask

  // reset_core

  task core_mid_traffic;
    integer gap;
    integer outcome;
    integer target;
    begin
      gap = widest_gap(0);
      if (gap < 0) begin
        $display("BENCH FAIL: case %0s has no writes after the enable", source_name);
        stop_run;
      end
      case_writes(0, gap);
      target = 16 * write_block[gap] + 1 + 160;
      host_wait_cycle(target);
      if (word_next >= word_count || word_cycle(word_next) > cycle + 200) begin
        $display("BENCH FAIL: no words around cycle %0d of case %0s", cycle, source_name);
        note_error;
      end

      // read of CTRL in flight, the reset just after its request
      other = shadow[0] & field_mask(0);
      release_mode = MODE_IDLE;
      arm_core_offset = 3;
      host_transfer(1'b0, 12'h000, 32'd0, 0);
      wait_resets_done;
      outcome = core_class(0);
      expected = (outcome == 1) ? 32'd0 : other;
      if (!xfer_acked || (xfer_rdata !== expected && !(outcome == 2 && xfer_rdata === 32'd0))) begin
        $display("BENCH FAIL %0t: CTRL read across a core reset gave %h (outcome %0d)", $realtime, xfer_rdata, outcome);
        note_error;
      end
      if (outcome == 1 && xfer_ack_edge < core_release_time) begin
        $display("BENCH FAIL %0t: reg_ack rose during the core reset for a request not yet performed", $realtime);
        note_error;
      end
      wait_resets_done;
      check_reset_values(12'hfff, 32'd0, 0);

      // idle reset, then an access at the first clk_reg edge after it
      core_reset_now(MODE_IDLE);
      check_ident;
      host_read_expect(12'h006, 32'd4096);
    end
  endtask

  task core_restart;
    begin
      // dirty the datapath, then restart the case on a fresh cycle 0
      release_mode = MODE_IDLE;
      random_traffic(6);
      host_wait_steps(30);
      release_mode = MODE_CASE;
      core_reset_now(MODE_CASE);
      run_case;
    end
  endtask

  // a core reset in each clk_core cycle of a write and of a read
  task core_sweep;
    integer span_cycles;
    integer outcome;
    integer n;
    integer tally [0:5];
    begin
      for (n = 0; n < 6; n = n + 1) tally[n] = 0;
      // length of an undisturbed transfer
      release_mode = MODE_IDLE;
      host_transfer(1'b1, 12'h006, 32'h1234, 0);
      span_cycles = $rtoi(($realtime - xfer_raise_edge) / period_ns) + 8;

      for (n = 1; n <= span_cycles; n = n + 1) begin
        value = 32'h8000 | (n * 32'h0123);
        value = value & 32'hffff;
        arm_core_offset = n;
        host_transfer(1'b1, 12'h006, value, 0);
        wait_resets_done;
        outcome = core_class(0);
        if (verbose) $display("core sweep write %0d: raised %0t fall %0t ack %0t release %0t outcome %0d",
                              n, xfer_raise_edge, core_fall_time, xfer_ack_edge, core_release_time, outcome);
        tally[outcome] = tally[outcome] + 1;
        if (!xfer_acked) begin
          $display("BENCH FAIL %0t: write abandoned across a core reset", $realtime);
          note_error;
        end
        if (outcome == 1 && xfer_ack_edge < core_release_time) begin
          $display("BENCH FAIL %0t: offset %0d, reg_ack rose during the core reset", $realtime, n);
          note_error;
        end
        host_transfer(1'b0, 12'h006, 32'd0, 0);
        if (verbose) $display("  FRINGE after: %h (written %h)", xfer_rdata, value);
        if ((outcome == 1 && xfer_rdata !== value) || (outcome == 0 && xfer_rdata !== 32'd4096)
            || (outcome == 2 && xfer_rdata !== value && xfer_rdata !== 32'd4096)) begin
          $display("BENCH FAIL %0t: write with a core reset %0d cycles after its request left FRINGE %h (outcome %0d, written %h)",
                   $realtime, n, xfer_rdata, outcome, value);
          note_error;
        end
      end

      for (n = 1; n <= span_cycles + 4; n = n + 1) begin
        value = (32'h4000 | (n * 32'h0321)) & 32'hffff;
        host_write(12'h006, value);
        arm_core_offset = n;
        host_transfer(1'b0, 12'h006, 32'd0, 2);
        wait_resets_done;
        outcome = core_class(0);
        tally[3 + outcome] = tally[3 + outcome] + 1;
        if (!xfer_acked || (outcome == 1 && xfer_rdata !== 32'd4096) || (outcome == 0 && xfer_rdata !== value)
            || (outcome == 2 && xfer_rdata !== value && xfer_rdata !== 32'd4096)) begin
          $display("BENCH FAIL %0t: read with a core reset %0d cycles after its request gave %h (outcome %0d, held %h)",
                   $realtime, n, xfer_rdata, outcome, value);
          note_error;
        end
        if (outcome == 1 && xfer_ack_edge < core_release_time) begin
          $display("BENCH FAIL %0t: offset %0d, reg_ack rose during the core reset", $realtime, n);
          note_error;
        end
        host_read_expect(12'h006, 32'd4096);
      end
      $display("core reset sweep over %0d cycles: writes %0d after, %0d before, %0d either; reads %0d after, %0d before, %0d either",
               span_cycles, tally[1], tally[0], tally[2], tally[4], tally[3], tally[5]);
    end
  endtask

  // reset_reg

  task reg_mid_traffic;
    integer gap;
    begin
      gap = widest_gap(0);
      if (gap < 0 || write_block[gap + 1] - write_block[gap] < 16) begin
        $display("BENCH FAIL: case %0s has no gap of 16 blocks after the enable", source_name);
        stop_run;
      end
      case_writes(0, gap);
      host_wait_cycle(16 * write_block[gap] + 1 + 160);
      if (word_next >= word_count || word_cycle(word_next) > cycle + 200) begin
        $display("BENCH FAIL: no words around cycle %0d of case %0s", cycle, source_name);
        note_error;
      end

      // read of CTRL cut by a port reset, then a read at the first edge after
      arm_reg_offset = 20;
      host_transfer(1'b0, 12'h000, 32'd0, 0);
      host_read_expect(12'h000, shadow[0] & field_mask(0));
      if (xfer_raise_edge > reg_release_time + REG_PERIOD) begin
        $display("BENCH FAIL: first request after the port reset raised late");
        note_error;
      end
      check_ident;

      case_writes(gap + 1, write_count - 1);
      case_reads;
      host_wait_steps(4);
      case_final_checks;
    end
  endtask

  // a port reset in each clk_core cycle of a write and of a read
  task reg_sweep;
    integer span_cycles;
    integer n;
    reg performed;
    integer dropped;
    integer cut;
    integer acked_high;
    integer whole;
    begin
      dropped = 0;
      cut = 0;
      acked_high = 0;
      whole = 0;
      host_transfer(1'b1, 12'h006, 32'h2345, 0);
      span_cycles = $rtoi(($realtime - xfer_raise_edge) / period_ns) + 8;
      other = 32'h2345;

      for (n = 1; n <= span_cycles; n = n + 1) begin
        value = (32'hc000 | (n * 32'h0135)) & 32'hffff;
        arm_reg_offset = n;
        host_transfer(1'b1, 12'h006, value, 0);
        wait_resets_done;
        performed = (reg_fall_time > xfer_raise_edge + REG_PERIOD);
        if (!performed) dropped = dropped + 1;
        else if (xfer_abandoned && !xfer_acked) cut = cut + 1;
        else if (xfer_abandoned) acked_high = acked_high + 1;
        else whole = whole + 1;
        if (verbose) $display("reg sweep write %0d: raised %0t fall %0t acked %b abandoned %b performed %b",
                              n, xfer_raise_edge, reg_fall_time, xfer_acked, xfer_abandoned, performed);
        host_transfer(1'b0, 12'h006, 32'd0, 0);
        if (xfer_raise_edge > reg_release_time + REG_PERIOD) begin
          $display("BENCH FAIL: first request after the port reset raised late");
          note_error;
        end
        expected = performed ? value : other;
        if (!xfer_acked || xfer_rdata !== expected) begin
          $display("BENCH FAIL %0t: write with a port reset %0d cycles after its request left FRINGE %h, expected %h",
                   $realtime, n, xfer_rdata, expected);
          note_error;
        end
        other = xfer_rdata;
      end

      for (n = 1; n <= span_cycles; n = n + 1) begin
        arm_reg_offset = n;
        host_transfer(1'b0, 12'h017, 32'd0, 2);
        if (!xfer_abandoned) whole = whole + 1;
        if (xfer_acked && xfer_rdata !== ident_value) begin
          $display("BENCH FAIL %0t: IDENT read before a port reset gave %h", $realtime, xfer_rdata);
          note_error;
        end
        wait_resets_done;
        host_read_expect(12'h006, other);
      end
      $display("port reset sweep over %0d cycles: %0d before the request was registered, %0d before reg_ack, %0d with reg_ack high, %0d after the transfer",
               span_cycles, dropped, cut, acked_high, whole);
    end
  endtask

  // reset_both

  // Both resets at their minimum lengths in each clk_core cycle of a CTRL
  // write and of a FRINGE read, from a running core. They fall in one
  // cycle, and rst_core_n rises in the first cycle after rst_reg_n has been
  // low for 4 clk_reg cycles. The access is performed before the core reset
  // or never, so every register reads its reset value afterwards, no run
  // starts, and reg_ack rises only for an access performed before it.
  task both_sweep;
    integer span_cycles;
    integer outcome;
    integer n;
    integer pass;
    integer tally [0:5];
    reg write;
    begin
      for (n = 0; n < 6; n = n + 1) tally[n] = 0;
      release_mode = MODE_IDLE;
      host_transfer(1'b0, 12'h006, 32'd0, 0);
      span_cycles = $rtoi(($realtime - xfer_raise_edge) / period_ns) + 8;

      for (pass = 0; pass < 2; pass = pass + 1) begin
        write = (pass == 0);
        for (n = 1; n <= span_cycles; n = n + 1) begin
          random_traffic(1);
          value = (32'h8000 | (n * 32'h0321)) & 32'hffff;
          if (!write) host_write(12'h006, value);
          else value = 32'd1 | ($random(seed) & 32'h6);

          release_mode = MODE_IDLE;
          arm_reg_offset = n;
          core_with_port = 1'b1;
          core_after_port = 1'b1;
          host_transfer(write, write ? 12'h000 : 12'h006, value, 0);
          wait_resets_done;
          outcome = core_class(0);
          tally[3 * pass + outcome] = tally[3 * pass + outcome] + 1;
          if (verbose) $display("joint reset %s %0d: raised %0t fall %0t ack %0t release %0t/%0t acked %b outcome %0d",
                                write ? "write" : "read", n, xfer_raise_edge, core_fall_time, xfer_ack_edge,
                                reg_release_time, core_release_time, xfer_acked, outcome);
          if (core_release_time < reg_fall_time + REG_RESET_NS || core_fall_time != reg_fall_time) begin
            $display("BENCH FAIL %0t: joint reset out of order (port %0t to %0t, core %0t to %0t)",
                     $realtime, reg_fall_time, reg_release_time, core_fall_time, core_release_time);
            stop_run;
          end
          if (xfer_acked && outcome == 1) begin
            $display("BENCH FAIL %0t: offset %0d, reg_ack for an access that the core reset came before", $realtime, n);
            note_error;
          end
          if (!write && xfer_acked && xfer_rdata !== value) begin
            $display("BENCH FAIL %0t: offset %0d, FRINGE read before the resets gave %h, expected %h", $realtime, n, xfer_rdata, value);
            note_error;
          end

          // the first request after the resets is served
          host_read_expect(12'h000, 32'd0);
          if (xfer_raise_edge > core_release_time + 3.0 * REG_PERIOD) begin
            $display("BENCH FAIL %0t: first request after the resets raised late", $realtime);
            note_error;
          end
          host_read_expect(12'h006, 32'd4096);
          host_read_expect(12'h002, 32'd2048);
        end
      end
      $display("joint reset sweep over %0d cycles: writes %0d before, %0d not performed, %0d either; reads %0d before, %0d not performed, %0d either",
               span_cycles, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5]);
    end
  endtask

  // Random transfers cut by both resets, with either reset falling first by
  // up to seven clk_core cycles. rst_core_n still rises only after rst_reg_n
  // has been low for 4 clk_reg cycles, and after its own 8 cycles. The
  // access in flight, a CTRL write with ENABLE among them, is never
  // performed after the core reset, so every register then reads its reset
  // value and the outputs stay quiet.
  task both_random;
    input integer iteration;
    integer outcome;
    integer reg_offset;
    integer core_offset;
    integer skew;
    reg write;
    reg [11:0] a;
    reg [31:0] d;
    begin
      random_traffic(2 + ($random(seed) & 3));
      host_wait_steps($random(seed) & 15);

      write = $random(seed);
      case ($random(seed) & 3)
        0: a = 12'h000;
        1: a = 12'h001 + (($random(seed) & 32'h7fffffff) % 8);
        default: a = $random(seed);
      endcase
      d = $random(seed);
      if (a == 12'h000) d = d | 32'd1;
      reg_offset = 1 + iteration * 4 + (($random(seed) & 32'h7fffffff) % 4);
      skew = (iteration % 3 == 0) ? 0 : ((($random(seed) & 32'h7fffffff) % 15) - 7);
      core_offset = reg_offset + skew;
      if (core_offset < 1) begin
        reg_offset = reg_offset + 1 - core_offset;
        core_offset = 1;
      end
      release_mode = MODE_IDLE;
      arm_reg_offset = reg_offset;
      arm_core_offset = core_offset;
      core_after_port = 1'b1;
      host_transfer(write, a, d, 0);
      wait_resets_done;

      outcome = core_class(0);
      if (verbose) $display("both resets %0d: %s %h raised %0t, port reset %0t, core reset %0t to %0t, acked %b, outcome %0d",
                            iteration, write ? "write" : "read", a, xfer_raise_edge, reg_fall_time, core_fall_time,
                            core_release_time, xfer_acked, outcome);
      if (core_release_time < reg_fall_time + REG_RESET_NS) begin
        $display("BENCH FAIL %0t: joint reset out of order", $realtime);
        stop_run;
      end
      if (xfer_acked && outcome == 1) begin
        $display("BENCH FAIL %0t: reg_ack for an access that the core reset came before", $realtime);
        note_error;
      end
      check_reset_values(12'hfff, 32'd0, 0);
    end
  endtask

  task both_restart;
    begin
      release_mode = MODE_IDLE;
      random_traffic(6);
      host_wait_steps(30);

      // both at minimum length and in order, then the case from the new cycle 0
      release_mode = MODE_CASE;
      core_with_port = 1'b1;
      core_after_port = 1'b1;
      reg_fall_countdown = 1;
      reg_fall_armed = 1'b1;
      while (reg_fall_armed || !rst_core_n) host_step;
      run_case;
    end
  endtask

  // a second case after a core reset
  task next_case;
    input [8*32-1:0] name;
    begin
      monitor_mode = MODE_FREE;
      source_name = name;
      read_case;
      core_reset_now(MODE_CASE);
      run_case;
    end
  endtask

  function integer case_limit;
    input dummy;
    begin
      case_limit = case_end_cycle(0) + 400 + 120 * read_count;
    end
  endfunction

  // main
  initial begin
    error_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", run_name)) begin
      $display("BENCH FAIL no +case given");
      stop_run;
    end
    if (!$value$plusargs("source=%s", source_name)) source_name = run_name;
    if (run_name == "reset_core" || run_name == "reset_reg" || run_name == "reset_both") begin
      if (source_name == run_name) source_name = "workload";
    end
    if (run_name == "reset_both") release_mode = MODE_FREE;
    else release_mode = MODE_CASE;

    rst_core_n = 1'b0;
    adc_data = 8'h00;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    cycle = -1000;
    cycle_at_reg_edge = -1000;
    cycle_at_prev_reg_edge = -1000;
    monitor_on = 1'b0;
    monitor_mode = MODE_IDLE;
    word_next = 0;
    word_cut = NEVER;
    seen_positive = 0;
    seen_negative = 0;
    pulse_before = 1'b0;
    observed_count = 0;
    record_observed = 1'b0;
    core_fall_countdown = 0;
    core_reset_length = CORE_RESET_CYCLES;
    core_fall_cycle = 0;
    core_fall_time = 0.0;
    core_release_time = 0.0;
    reg_fall_countdown = 0;
    reg_fall_armed = 1'b0;
    core_with_port = 1'b0;
    traffic_on = 1'b0;
    traffic_reads = 0;
    traffic_records = 0;
    traffic_fresh = 0;
    ack_before = 1'b0;
    ack_low_before = 1'b0;
    ack_low_now = 1'b0;
    request_live = 1'b0;
    acks_this_request = 0;
    host_abort = 1'b0;
    reg_fall_pending = 1'b0;
    reg_edges_since_fall = 0;
    arm_core_offset = 0;
    arm_reg_offset = 0;
    ident_known = 1'b0;
    for (i = 0; i < 16; i = i + 1) shadow[i] = reset_value(i);
    // power-up: the port reset counts from the first clk_reg edge, and the
    // core reset waits for it as in every joint reset
    reg_fall_time = REG_OFFSET + 7.0;
    core_after_port = 1'b1;
    core_low_left = 28;
    ready_key = READY;

    // watchdog, over a second case too
    limit = 0;
    if (run_name == "capture" || run_name == "host") begin
      source_name = (run_name == "capture") ? "ring" : "log";
      read_case;
      limit = case_limit(0);
      source_name = run_name;
    end
    read_case;
    limit = limit + case_limit(0);
    watchdog_ns = 3.0 * limit * period_ns + 1000000.0;
    -> watchdog_arm;
    $display("run %0s, clk_core %0.3f ns, seed %0d", run_name, period_ns, seed);

    wait (rst_reg_n === 1'b1);
    host_step;
    host_step;

    if (run_name == "reset_core") begin
      core_mid_traffic;
      core_restart;
      core_sweep;
    end else if (run_name == "reset_reg") begin
      reg_mid_traffic;
      reg_sweep;
    end else if (run_name == "reset_both") begin
      both_sweep;
      for (j = 0; j < 16; j = j + 1) both_random(j);
      both_restart;
    end else begin
      record_observed = (run_name == "workload");
      traffic_on = (run_name == "host");
      run_case;
      if (run_name == "workload") workload_figures;

      // the ring case follows capture, and the log case with its reads
      // during traffic follows host
      if (run_name == "capture") next_case("ring");
      if (run_name == "host") next_case("log");
      if (traffic_on) $display("log reads during traffic: %0d, %0d of them whole records, %0d of a record being written",
                               traffic_reads, traffic_records, traffic_fresh);
    end

    host_wait_steps(2);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
