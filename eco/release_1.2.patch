diff -ruN a/model/ldv_model.py b/model/ldv_model.py
--- a/model/ldv_model.py
+++ b/model/ldv_model.py
@@ -24,6 +24,9 @@
 CAPTURE_POINTER = 0x015
 LOG_POINTER = 0x016
 IDENT = 0x017
+MEASURED_COUNT = 0x018
+PREDICTED_COUNT = 0x019
+DROPOUT_COUNT = 0x01A
 CAPTURE_BASE = 0x400
 LOG_BASE = 0x800
 
@@ -68,6 +71,15 @@
 POINTER_UNSETTLED_LAST = 3
 POINTER_LOGGED_LAG = 6
 
+COUNT_LIMIT = 65535
+
+# Word counters and the flag bit that each counts
+COUNTER_FLAGS = {
+    MEASURED_COUNT: 21,
+    PREDICTED_COUNT: 22,
+    DROPOUT_COUNT: 23,
+}
+
 QUARTER_WAVE = [0, 6, 12, 18, 24, 30, 35, 40, 45, 49, 52, 56, 58, 60, 62, 63, 63]
 
 
@@ -260,6 +272,7 @@
         self.length = 0
         self.sequence = 0
         self.last_word = 0
+        self.counts = {address: 0 for address in COUNTER_FLAGS}
 
         # length pulses, cycle by cycle from the first word
         self.pending = 0
@@ -390,6 +403,7 @@
         self.sequence = (self.sequence + 1) & 0xFFFFFFFF
         self.last_word = word
         self.words.append((block.index, word))
+        self.count_word(word, block.run_start)
 
         # length and pulses at the edge that presents the word
         self.advance_pulses(BLOCK * block.index + BLOCK - 1 + LATENCY)
@@ -410,6 +424,16 @@
         word2 |= block.few_crossings << 31
         block.record = [block.sequence, word, word2, None]
 
+    def count_word(self, word, run_start):
+        """Word counters at the edge that presents the word; the first word
+        of a run replaces the counts instead of adding to them."""
+        for address, bit in COUNTER_FLAGS.items():
+            flag = (word >> bit) & 1
+            if run_start:
+                self.counts[address] = flag
+            else:
+                self.counts[address] = min(self.counts[address] + flag, COUNT_LIMIT)
+
     # Length pulses
 
     def pulse_edge(self, delta=0):
@@ -543,6 +567,8 @@
             return self.log_pointer
         if address == IDENT:
             return IDENT_CODE << 8 | self.bin_count
+        if address in COUNTER_FLAGS:
+            return self.counts[address]
         if CAPTURE_BASE <= address < CAPTURE_BASE + CAPTURE_WORDS:
             return self.capture_ring[address - CAPTURE_BASE]
         if LOG_BASE <= address < LOG_BASE + 4 * LOG_RECORDS:
diff -ruN a/rtl/ldv_output.v b/rtl/ldv_output.v
--- a/rtl/ldv_output.v
+++ b/rtl/ldv_output.v
@@ -3,6 +3,8 @@
 // registers to the output register. The length count of each word is added
 // to the pending count at the edge that presents the word, and a pulse is
 // sent at most every other cycle while the count is not zero.
+// Release 1.2: the words presented with a measured, predicted or dropout
+// flag are counted since the last run start (word counters).
 module ldv_output (
     input  wire        clk,
     input  wire        rst,
@@ -16,6 +18,7 @@
     input  wire        velocity_strobe,
     input  wire        velocity_enable,
     input  wire [21:0] length_delta,
+    input  wire        word_run_start,
 
     output reg  [31:0] vel_word,
     output reg         vel_valid,
@@ -25,7 +28,10 @@
     output reg         word_strobe,
     output reg  [31:0] word_data,
     output reg  [31:0] word_sequence,
-    output reg  [31:0] stat_word_count
+    output reg  [31:0] stat_word_count,
+    output reg  [15:0] stat_measured_count,
+    output reg  [15:0] stat_predicted_count,
+    output reg  [15:0] stat_dropout_count
 );
 
     reg [31:0] transport_first;
@@ -117,6 +123,69 @@
         end
     end
 
+    // word counters
+    // At the edge that presents a word, each counter adds its flag of that
+    // word (bits 21, 22 and 23) and stops at 65,535. The first word of a run
+    // starts the counts again, with itself counted. word_run_start is the
+    // run-start flag of the block whose word moved_second presents. The
+    // counters' gate opens only at an edge that changes a count.
+    wire [2:0] word_flags = transport_second[23:21];
+    wire       count_change = moved_second & ((word_flags != 3'd0) | word_run_start);
+    wire       count_clk;
+
+    ldv_clock_gate u_gate_count (
+        .clk        (clk),
+        .enable     (count_change | rst),
+        .test_enable(scan_en),
+        .gated_clk  (count_clk)
+    );
+
+    // A count changes only at a word, and words are 16 cycles apart, so
+    // whether its low byte and its whole value are all ones is registered
+    // from the count and is up to date at the next word. The carry then
+    // runs through eight bits only.
+    reg [2:0] low_full;
+    reg [2:0] all_full;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            low_full <= 3'd0;
+            all_full <= 3'd0;
+        end else begin
+            low_full <= {&stat_dropout_count[7:0], &stat_predicted_count[7:0], &stat_measured_count[7:0]};
+            all_full <= {&stat_dropout_count, &stat_predicted_count, &stat_measured_count};
+        end
+    end
+
+    function [15:0] counted;
+        input [15:0] count;
+        input        low_carry;
+        input        full;
+        input        flag;
+        input        restart;
+        begin
+            if (restart) begin
+                counted = {15'd0, flag};
+            end else if (flag & ~full) begin
+                counted = {count[15:8] + {7'd0, low_carry}, count[7:0] + 8'd1};
+            end else begin
+                counted = count;
+            end
+        end
+    endfunction
+
+    always @(posedge count_clk) begin
+        if (rst) begin
+            stat_measured_count  <= 16'd0;
+            stat_predicted_count <= 16'd0;
+            stat_dropout_count   <= 16'd0;
+        end else begin
+            stat_measured_count  <= counted(stat_measured_count, low_full[0], all_full[0], word_flags[0], word_run_start);
+            stat_predicted_count <= counted(stat_predicted_count, low_full[1], all_full[1], word_flags[1], word_run_start);
+            stat_dropout_count   <= counted(stat_dropout_count, low_full[2], all_full[2], word_flags[2], word_run_start);
+        end
+    end
+
     // pending length count
     // The word edge applies the steps of two edges and the new count at
     // once. The sums for each net step are formed and saturated one edge
diff -ruN a/rtl/ldv_regs.v b/rtl/ldv_regs.v
--- a/rtl/ldv_regs.v
+++ b/rtl/ldv_regs.v
@@ -44,6 +44,9 @@
     input  wire [31:0] stat_word_count,
     input  wire [9:0]  stat_capture_pointer,
     input  wire [7:0]  stat_log_pointer,
+    input  wire [15:0] stat_measured_count,
+    input  wire [15:0] stat_predicted_count,
+    input  wire [15:0] stat_dropout_count,
     input  wire        scan_en
 );
 
@@ -67,6 +70,9 @@
     localparam [11:0] ADDRESS_CAPTURE_POINTER = 12'h015;
     localparam [11:0] ADDRESS_LOG_POINTER     = 12'h016;
     localparam [11:0] ADDRESS_IDENT           = 12'h017;
+    localparam [11:0] ADDRESS_MEASURED_COUNT  = 12'h018;
+    localparam [11:0] ADDRESS_PREDICTED_COUNT = 12'h019;
+    localparam [11:0] ADDRESS_DROPOUT_COUNT   = 12'h01A;
 
     // Request level from clk_reg
     wire request_sync;
@@ -334,6 +340,9 @@
                 ADDRESS_CAPTURE_POINTER: read_value[9:0] = stat_capture_pointer;
                 ADDRESS_LOG_POINTER:     read_value[7:0] = stat_log_pointer;
                 ADDRESS_IDENT:           read_value = {24'h4C4456, BIN_COUNT_CODE};
+                ADDRESS_MEASURED_COUNT:  read_value[15:0] = stat_measured_count;
+                ADDRESS_PREDICTED_COUNT: read_value[15:0] = stat_predicted_count;
+                ADDRESS_DROPOUT_COUNT:   read_value[15:0] = stat_dropout_count;
                 default:                 read_value = 32'd0;
             endcase
         end
diff -ruN a/rtl/ldv_top.v b/rtl/ldv_top.v
--- a/rtl/ldv_top.v
+++ b/rtl/ldv_top.v
@@ -320,6 +320,7 @@
     wire        velocity_enable;
     wire [21:0] length_delta;
     wire [47:0] stat_length;
+    wire        word_run_start;
 
     ldv_velocity u_velocity (
         .clk              (clk_core),
@@ -345,7 +346,8 @@
         .velocity_strobe  (velocity_strobe),
         .velocity_enable  (velocity_enable),
         .length_delta     (length_delta),
-        .stat_length      (stat_length)
+        .stat_length      (stat_length),
+        .word_run_start   (word_run_start)
     );
 
     // output stage
@@ -353,6 +355,9 @@
     wire [31:0] word_data;
     wire [31:0] word_sequence;
     wire [31:0] stat_word_count;
+    wire [15:0] stat_measured_count;
+    wire [15:0] stat_predicted_count;
+    wire [15:0] stat_dropout_count;
 
     ldv_output u_output (
         .clk            (clk_core),
@@ -366,6 +371,7 @@
         .velocity_strobe(velocity_strobe),
         .velocity_enable(velocity_enable),
         .length_delta   (length_delta),
+        .word_run_start (word_run_start),
         .vel_word       (vel_word),
         .vel_valid      (vel_valid),
         .len_pulse      (len_pulse),
@@ -373,7 +379,10 @@
         .word_strobe    (word_strobe),
         .word_data      (word_data),
         .word_sequence  (word_sequence),
-        .stat_word_count(stat_word_count)
+        .stat_word_count(stat_word_count),
+        .stat_measured_count (stat_measured_count),
+        .stat_predicted_count(stat_predicted_count),
+        .stat_dropout_count  (stat_dropout_count)
     );
 
     // register port
@@ -458,6 +467,9 @@
         .stat_word_count     (stat_word_count),
         .stat_capture_pointer(capture_pointer),
         .stat_log_pointer    (log_pointer),
+        .stat_measured_count (stat_measured_count),
+        .stat_predicted_count(stat_predicted_count),
+        .stat_dropout_count  (stat_dropout_count),
         .scan_en             (scan_en)
     );
 
diff -ruN a/rtl/ldv_velocity.v b/rtl/ldv_velocity.v
--- a/rtl/ldv_velocity.v
+++ b/rtl/ldv_velocity.v
@@ -30,7 +30,8 @@
     output wire        velocity_strobe,
     output wire        velocity_enable,
     output reg  [21:0] length_delta,
-    output reg  [47:0] stat_length
+    output reg  [47:0] stat_length,
+    output wire        word_run_start
 );
 
     reg [4:0]  strobe;
@@ -81,6 +82,12 @@
     assign velocity_strobe = strobe[4];
     assign velocity_enable = active[4];
 
+    // The run-start flag of the newest block. It is loaded at the edge
+    // after est_strobe and held for 16 cycles, up to the next block, so it
+    // still belongs to a block when ldv_output presents that block's word,
+    // eight edges later (release 1.2 word counters).
+    assign word_run_start = run_start;
+
     // block flags
     always @(posedge clk) begin
         if (rst) begin
diff -ruN a/tb/ldv_count_tb.v b/tb/ldv_count_tb.v
--- a/tb/ldv_count_tb.v
+++ b/tb/ldv_count_tb.v
@@ -0,0 +1,437 @@
+// Word counters of ldv_top run into their limit of 65,535
+`timescale 1ns/1ps
+
+module ldv_count_tb;
+
+  localparam COUNT_LIMIT = 65535;
+  localparam SWEEP_WORDS = 4096;
+  localparam real REG_PERIOD = 40.0;
+  localparam real REG_OFFSET = 13.3375;
+
+  // stimulus periods of the predicted run, in blocks
+  localparam TONE_BLOCKS = 8;
+  localparam PATTERN_BLOCKS = 258;
+
+  reg clk_core;
+  reg clk_reg;
+  reg rst_core_n;
+  reg rst_reg_n;
+  reg [7:0] adc_data;
+  reg reg_req;
+  reg reg_write;
+  reg [11:0] reg_addr;
+  reg [31:0] reg_wdata;
+  reg scan_en;
+  reg [7:0] scan_in;
+  wire [31:0] vel_word;
+  wire vel_valid;
+  wire len_pulse;
+  wire len_dir;
+  wire reg_ack;
+  wire [31:0] reg_rdata;
+  wire [7:0] scan_out;
+
+  ldv_top dut (
+    .clk_core(clk_core),
+    .clk_reg(clk_reg),
+    .rst_core_n(rst_core_n),
+    .rst_reg_n(rst_reg_n),
+    .adc_data(adc_data),
+    .vel_word(vel_word),
+    .vel_valid(vel_valid),
+    .len_pulse(len_pulse),
+    .len_dir(len_dir),
+    .reg_req(reg_req),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_ack(reg_ack),
+    .reg_rdata(reg_rdata),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  reg [8*16-1:0] counter_text;
+  integer target;
+  real period_ns;
+  real core_half;
+  integer error_count;
+
+  // a tone on bin 5, one period of the 64-sample window table
+  reg [7:0] tone [0:63];
+  reg tone_on;
+  reg pattern_on;
+  integer sample;
+  integer run_sample;
+
+  // words seen since the run start
+  integer cycle;
+  integer last_word_cycle;
+  integer seen_total;
+  integer seen [0:2];
+  integer run_words;
+  integer runs_seen;
+
+  integer reads;
+  integer sweeps;
+  integer next_sweep;
+  integer i;
+  integer flag;
+  reg [31:0] low_bound;
+  reg [31:0] high_bound;
+  reg [31:0] value;
+
+  function [8*9-1:0] counter_name;
+    input integer f;
+    begin
+      case (f)
+        0: counter_name = "measured";
+        1: counter_name = "predicted";
+        default: counter_name = "dropout";
+      endcase
+    end
+  endfunction
+
+  function integer saturated;
+    input integer count;
+    begin
+      saturated = (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
+    end
+  endfunction
+
+  task note_error;
+    begin
+      error_count = error_count + 1;
+      if (error_count >= 10) begin
+        $display("BENCH FAIL stopping after %0d errors", error_count);
+        $finish;
+      end
+    end
+  endtask
+
+  // clocks
+  initial begin
+    clk_core = 1'b0;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
+    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
+    forever begin
+      #(core_half);
+      clk_core = ~clk_core;
+    end
+  end
+
+  // A clk_reg edge that would come within a few picoseconds of a clk_core
+  // edge is moved 4 ps later, so that the two clocks never share a time step.
+  function near_core_edge;
+    input real t;
+    real phase;
+    begin
+      phase = t / core_half;
+      phase = (phase - $rtoi(phase + 0.5)) * core_half;
+      near_core_edge = (phase < 0.003) && (phase > -0.003);
+    end
+  endfunction
+
+  realtime reg_next_edge;
+  initial begin
+    clk_reg = 1'b0;
+    reg_next_edge = REG_OFFSET;
+    forever begin
+      #(reg_next_edge - $realtime);
+      if (near_core_edge($realtime)) #(0.004);
+      clk_reg = ~clk_reg;
+      reg_next_edge = reg_next_edge + REG_PERIOD / 2.0;
+    end
+  end
+
+  always @(posedge clk_core) cycle = cycle + 1;
+
+  // A word 16 cycles after the previous one is the next block of the same
+  // run, any other word starts a run.
+  always @(negedge clk_core) begin
+    if (rst_core_n && vel_valid === 1'b1) begin
+      if (seen_total == 0 || cycle != last_word_cycle + 16) begin
+        for (flag = 0; flag < 3; flag = flag + 1) seen[flag] = 0;
+        run_words = 0;
+        runs_seen = runs_seen + 1;
+      end
+      for (flag = 0; flag < 3; flag = flag + 1) if (vel_word[21 + flag] === 1'b1) seen[flag] = seen[flag] + 1;
+      run_words = run_words + 1;
+      seen_total = seen_total + 1;
+      last_word_cycle = cycle;
+    end
+    if ((^{vel_valid, vel_word}) === 1'bx && rst_core_n && cycle > 4) begin
+      $display("BENCH FAIL cycle %0d: unknown velocity output", cycle);
+      note_error;
+    end
+  end
+
+  // samples
+  always @(negedge clk_core) begin
+    if (!rst_core_n) begin
+      sample = 0;
+      adc_data = 8'h00;
+    end else begin
+      sample = sample + 1;
+      if (!tone_on) adc_data = 8'h00;
+      else if (pattern_on && ((sample - run_sample) / 16) % PATTERN_BLOCKS >= TONE_BLOCKS) adc_data = 8'h00;
+      else adc_data = tone[sample % 64];
+    end
+  end
+
+  // four-phase transfer, raised just after a clk_reg edge
+  task transfer;
+    input write;
+    input [11:0] addr;
+    input [31:0] data;
+    integer waited;
+    begin
+      @(posedge clk_reg);
+      #1;
+      waited = 0;
+      while (reg_ack !== 1'b0) begin
+        @(posedge clk_reg);
+        #1;
+        waited = waited + 1;
+        if (waited > 100) begin
+          $display("BENCH FAIL %0t: reg_ack stuck high", $realtime);
+          $finish;
+        end
+      end
+      reg_write = write;
+      reg_addr = addr;
+      reg_wdata = data;
+      reg_req = 1'b1;
+      waited = 0;
+      while (reg_ack !== 1'b1) begin
+        @(posedge clk_reg);
+        #1;
+        waited = waited + 1;
+        if (waited > 100) begin
+          $display("BENCH FAIL %0t: no reg_ack for %h", $realtime, addr);
+          $finish;
+        end
+      end
+      value = reg_rdata;
+      reg_req = 1'b0;
+    end
+  endtask
+
+  // A read returns the count held before its access edge, which lies after
+  // the request rose and before reg_ack was seen. The counts are monotonic
+  // within a run, so the ones at those two times bound the value.
+  task read_counter;
+    input integer f;
+    begin
+      low_bound = saturated(seen[f]);
+      transfer(1'b0, 12'h018 + f, 32'd0);
+      high_bound = saturated(seen[f]);
+      reads = reads + 1;
+      if (value < low_bound || value > high_bound) begin
+        $display("BENCH FAIL %0t: %0s count read %0d, seen %0d to %0d", $realtime, counter_name(f), value, low_bound, high_bound);
+        note_error;
+      end
+    end
+  endtask
+
+  task wait_blocks;
+    input integer blocks;
+    integer stop;
+    begin
+      stop = cycle + 16 * blocks;
+      while (cycle < stop) @(posedge clk_reg);
+    end
+  endtask
+
+  // counters of a drained run against the words seen
+  task check_drained;
+    integer f;
+    begin
+      wait_blocks(6);
+      for (f = 0; f < 3; f = f + 1) begin
+        transfer(1'b1, 12'h018 + f, 32'hffffffff);
+        transfer(1'b0, 12'h018 + f, 32'd0);
+        if (value !== saturated(seen[f])) begin
+          $display("BENCH FAIL %0t: %0s count %0d after the run, %0d words seen", $realtime, counter_name(f), value, seen[f]);
+          note_error;
+        end
+      end
+      $display("run %0d: %0d words, measured %0d, predicted %0d, dropout %0d seen", runs_seen, run_words, seen[0], seen[1], seen[2]);
+    end
+  endtask
+
+  // one read of a register narrower than 32 bits
+  task check_narrow;
+    input [11:0] addr;
+    input integer width;
+    input known;
+    input [31:0] expected;
+    begin
+      transfer(1'b0, addr, 32'd0);
+      if ((value >> width) !== 32'd0) begin
+        $display("BENCH FAIL %0t: register %h reads %h after %0d words, bits 31:%0d not 0", $realtime, addr, value, seen_total, width);
+        note_error;
+      end else if (known && value !== expected) begin
+        $display("BENCH FAIL %0t: register %h reads %0d after %0d words, expected %0d", $realtime, addr, value, seen_total, expected);
+        note_error;
+      end
+    end
+  endtask
+
+  // every register narrower than 32 bits
+  task sweep_narrow;
+    input [31:0] control;
+    begin
+      check_narrow(12'h000, 3, 1'b1, control);
+      check_narrow(12'h001, 6, 1'b1, 32'd0);
+      check_narrow(12'h002, 13, 1'b1, 32'd2048);
+      check_narrow(12'h003, 13, 1'b1, 32'd1024);
+      check_narrow(12'h004, 12, 1'b1, 32'd64);
+      check_narrow(12'h005, 15, 1'b1, 32'd0);
+      check_narrow(12'h006, 16, 1'b1, 32'd4096);
+      check_narrow(12'h007, 8, 1'b1, (target == 1) ? 32'd255 : 32'd4);
+      check_narrow(12'h008, 6, 1'b1, 32'd0);
+      check_narrow(12'h010, 6, 1'b0, 32'd0);
+      check_narrow(12'h012, 16, 1'b0, 32'd0);
+      check_narrow(12'h015, 10, 1'b0, 32'd0);
+      check_narrow(12'h016, 8, 1'b0, 32'd0);
+      sweeps = sweeps + 1;
+    end
+  endtask
+
+  initial begin
+    error_count = 0;
+    cycle = 0;
+    last_word_cycle = 0;
+    seen_total = 0;
+    run_words = 0;
+    runs_seen = 0;
+    reads = 0;
+    sweeps = 0;
+    for (i = 0; i < 3; i = i + 1) seen[i] = 0;
+    for (i = 0; i < 64; i = i + 1) tone[i] = $rtoi(80.0 * $sin(6.283185307179586 * 5.0 * i / 64.0) + 100.5) - 100;
+    tone_on = 1'b0;
+    pattern_on = 1'b0;
+    sample = 0;
+    run_sample = 0;
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    adc_data = 8'h00;
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = 12'd0;
+    reg_wdata = 32'd0;
+    scan_en = 1'b0;
+    scan_in = 8'd0;
+
+    if (!$value$plusargs("counter=%s", counter_text)) counter_text = "";
+    if (counter_text == "measured") target = 0;
+    else if (counter_text == "predicted") target = 1;
+    else if (counter_text == "dropout") target = 2;
+    else begin
+      $display("BENCH FAIL no +counter=measured, predicted or dropout");
+      $finish;
+    end
+    $display("run %0s, clk_core %0.3f ns", counter_name(target), 2.0 * core_half);
+
+    // resets, the port's first
+    @(posedge clk_reg);
+    #(4.0 * REG_PERIOD + 7.0);
+    rst_reg_n = 1'b1;
+    repeat (8) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    repeat (4) @(posedge clk_reg);
+
+    // the run: a tone gives measured words, a tone in short bursts with a
+    // long prediction gap gives predicted words, and silence dropouts
+    if (target == 1) transfer(1'b1, 12'h007, 32'd255);
+    tone_on = (target != 2);
+    pattern_on = (target == 1);
+    run_sample = sample;
+    transfer(1'b1, 12'h000, 32'd1);
+
+    // The narrow registers are swept every 4,096 words, so that each of
+    // WORD_COUNT bits 12 to 16 is 1 at some sweep and 0 at another.
+    next_sweep = SWEEP_WORDS;
+    while (seen[target] < COUNT_LIMIT + 40) begin
+      read_counter(target);
+      if (reads % 64 == 0) read_counter((target + 1 + (reads / 64) % 2) % 3);
+      if (seen_total >= next_sweep) begin
+        sweep_narrow(32'd1);
+        next_sweep = next_sweep + SWEEP_WORDS;
+      end
+      if (cycle > 1300000) begin
+        $display("BENCH FAIL: only %0d %0s words after %0d cycles", seen[target], counter_name(target), cycle);
+        $finish;
+      end
+    end
+    transfer(1'b1, 12'h000, 32'd0);
+    if (runs_seen != 1) begin
+      $display("BENCH FAIL: the enabled blocks gave %0d runs", runs_seen);
+      note_error;
+    end
+    check_drained;
+    if (seen[target] <= COUNT_LIMIT) begin
+      $display("BENCH FAIL: %0s words did not pass the limit", counter_name(target));
+      note_error;
+    end
+
+    // the word sequence number is past 16 bits by now
+    transfer(1'b0, 12'h014, 32'd0);
+    if (value !== seen_total) begin
+      $display("BENCH FAIL %0t: WORD_COUNT reads %0d after %0d words", $realtime, value, seen_total);
+      note_error;
+    end
+
+    // No other register may show WORD_COUNT's upper bits. The counters were
+    // read in full by check_drained with WORD_COUNT already past 16 bits.
+    sweep_narrow(32'd0);
+    if (sweeps <= (COUNT_LIMIT + 1) / SWEEP_WORDS) begin
+      $display("BENCH FAIL: %0d sweeps of the narrow registers", sweeps);
+      note_error;
+    end
+
+    // a core reset clears the full dropout count, a new run the others
+    if (target == 2) begin
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      repeat (8) @(negedge clk_core);
+      rst_core_n = 1'b1;
+      seen_total = 0;
+      for (i = 0; i < 3; i = i + 1) seen[i] = 0;
+      run_words = 0;
+      runs_seen = 0;
+      repeat (2) @(posedge clk_reg);
+      for (i = 0; i < 3; i = i + 1) begin
+        transfer(1'b0, 12'h018 + i, 32'd0);
+        if (value !== 32'd0) begin
+          $display("BENCH FAIL %0t: %0s count %0d after a core reset", $realtime, counter_name(i), value);
+          note_error;
+        end
+      end
+    end
+    transfer(1'b1, 12'h000, 32'd1);
+    wait_blocks(6);
+    read_counter(target);
+    transfer(1'b1, 12'h000, 32'd0);
+    check_drained;
+    if (runs_seen != ((target == 2) ? 1 : 2)) begin
+      $display("BENCH FAIL: the second run was not seen apart from the first");
+      note_error;
+    end
+
+    $display("%0d counter reads and %0d register sweeps over %0d cycles", reads, sweeps, cycle);
+    if (error_count == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", error_count);
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(12000000.0);
+    $display("BENCH FAIL watchdog at %0t", $realtime);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ldv_tb.v b/tb/ldv_tb.v
--- a/tb/ldv_tb.v
+++ b/tb/ldv_tb.v
@@ -159,6 +159,31 @@
   integer traffic_records;
   integer traffic_fresh;
 
+  // word counters as the ports show them, cleared at each run start
+  localparam COUNT_LIMIT = 65535;
+  localparam RECENT = 32;
+  integer run_words;
+  integer run_flags [0:2];
+  integer count_now [0:2];
+  integer runs_seen;
+  integer run_start_cycle;
+  integer last_word_cycle;
+  integer recent_total;
+  integer recent_cycle [0:RECENT-1];
+  integer recent_count [0:3*RECENT-1];
+  realtime core_edge_time;
+
+  // counter reads during runs
+  integer counter_reads;
+  integer counter_writes;
+  integer window_words;
+  integer window_included;
+  integer xfer_port_cycle;
+  integer xfer_ack_prev_cycle;
+  integer counter_left;
+  event counter_start;
+  event counter_done;
+
   // register shadow for the mid-traffic checks
   reg [31:0] shadow [0:15];
   reg [31:0] ident_value;
@@ -260,6 +285,7 @@
 
   always @(posedge clk_core) begin
     cycle = cycle + 1;
+    core_edge_time = $realtime;
   end
 
   always @(posedge clk_reg) begin
@@ -347,6 +373,75 @@
     end
   endtask
 
+  // A word 16 cycles after the previous one comes from the next block of
+  // the same run. Any longer gap means disabled blocks in between, so the
+  // word starts a new run.
+  task count_word;
+    integer f;
+    integer slot;
+    begin
+      if (recent_total == 0 || cycle != last_word_cycle + 16) begin
+        run_words = 0;
+        for (f = 0; f < 3; f = f + 1) begin
+          run_flags[f] = 0;
+          count_now[f] = 0;
+        end
+        runs_seen = runs_seen + 1;
+        run_start_cycle = cycle;
+      end
+      run_words = run_words + 1;
+      slot = recent_total % RECENT;
+      recent_cycle[slot] = cycle;
+      for (f = 0; f < 3; f = f + 1) begin
+        if (vel_word[21 + f] === 1'b1) begin
+          run_flags[f] = run_flags[f] + 1;
+          if (count_now[f] < COUNT_LIMIT) count_now[f] = count_now[f] + 1;
+        end
+        recent_count[3 * slot + f] = count_now[f];
+      end
+      recent_total = recent_total + 1;
+      last_word_cycle = cycle;
+    end
+  endtask
+
+  task clear_counts;
+    integer f;
+    begin
+      recent_total = 0;
+      run_words = 0;
+      runs_seen = 0;
+      run_start_cycle = NEVER;
+      last_word_cycle = -NEVER;
+      for (f = 0; f < 3; f = f + 1) begin
+        run_flags[f] = 0;
+        count_now[f] = 0;
+      end
+    end
+  endtask
+
+  // counter value just before clk_core edge e, from the recent words
+  task count_before;
+    input integer f;
+    input integer e;
+    output integer count;
+    output known;
+    integer n;
+    integer slot;
+    reg found;
+    begin
+      count = 0;
+      found = 1'b0;
+      for (n = recent_total - 1; n >= 0 && n >= recent_total - RECENT && !found; n = n - 1) begin
+        slot = n % RECENT;
+        if (recent_cycle[slot] < e) begin
+          count = recent_count[3 * slot + f];
+          found = 1'b1;
+        end
+      end
+      known = found || recent_total <= RECENT;
+    end
+  endtask
+
   task core_drop;
     begin
       rst_core_n = 1'b0;
@@ -392,6 +487,7 @@
       end else begin
         check_running;
       end
+      if (vel_valid === 1'b1) count_word;
       word_before = vel_word;
       dir_before = len_dir;
     end
@@ -413,6 +509,7 @@
         core_release_time = $realtime;
         monitor_on = 1'b1;
         monitor_mode = release_mode;
+        clear_counts;
         word_next = 0;
         word_cut = NEVER;
         seen_positive = 0;
@@ -551,12 +648,14 @@
       waited = 0;
       while (!xfer_acked && !xfer_abandoned) begin
         host_step;
+        if (waited == 0) xfer_port_cycle = cycle_at_reg_edge;
         if (host_abort) begin
           xfer_abandoned = 1'b1;
         end else if (reg_ack === 1'b1) begin
           xfer_acked = 1'b1;
           xfer_rdata = reg_rdata;
           xfer_ack_cycle = cycle_at_reg_edge;
+          xfer_ack_prev_cycle = cycle_at_prev_reg_edge;
 
           // only reg_req has to stay once reg_ack is high
           reg_write = $random(seed);
@@ -652,6 +751,10 @@
           traffic_full = left > 600 && ($random(seed) & 3) == 0;
           -> traffic_start;
           @(traffic_done);
+        end else if (rst_core_n && left > 120) begin
+          counter_left = left;
+          -> counter_start;
+          @(counter_done);
         end else host_step;
       end
     end
@@ -759,6 +862,318 @@
     end
   endtask
 
+  // counter reads during runs, in their own process like the log reads
+  always @(counter_start) begin
+    counter_read(counter_left);
+    -> counter_done;
+  end
+
+  function [8*9-1:0] counter_name;
+    input integer f;
+    begin
+      case (f)
+        0: counter_name = "measured";
+        1: counter_name = "predicted";
+        default: counter_name = "dropout";
+      endcase
+    end
+  endfunction
+
+  // clk_core edge at which the port registers a request raised now
+  function integer port_cycle_now;
+    input dummy;
+    begin
+      port_cycle_now = cycle + $rtoi(($realtime - 1.0 + REG_PERIOD - core_edge_time) / period_ns);
+    end
+  endfunction
+
+  // One counter read, raised so that the run's next word comes a chosen
+  // number of cycles after the port registers it. Over the reads that
+  // number sweeps 0 to 15, so words land in every place of the access
+  // window. Every fourth read follows a write to the counter.
+  task counter_read;
+    input integer left;
+    integer f;
+    integer target;
+    integer offset;
+    integer latest;
+    reg placed;
+    begin
+      latest = cycle_at_reg_edge + left - 110;
+      f = counter_reads % 3;
+      target = (counter_reads / 3) % 16;
+      if ((counter_reads & 3) == 3 && left > 240) begin
+        host_write(12'h018 + f, $random(seed));
+        counter_writes = counter_writes + 1;
+      end
+
+      while ((!rst_reg_n || !ack_low_before || !ack_low_now) && cycle_at_reg_edge < latest) host_step;
+      placed = 1'b0;
+      while (!placed && last_word_cycle >= cycle - 16 && cycle_at_reg_edge < latest) begin
+        offset = last_word_cycle - port_cycle_now(0);
+        offset = ((offset % 16) + 16) % 16;
+        if (offset == target) placed = 1'b1;
+        else host_step;
+      end
+      if (cycle_at_reg_edge <= latest && rst_reg_n && ack_low_before && ack_low_now) begin
+        host_transfer(1'b0, 12'h018 + f, 32'd0, 0);
+        counter_reads = counter_reads + 1;
+        check_count_read(f);
+      end
+    end
+  endtask
+
+  // A read returns the count as it stood before the clk_core edge at which
+  // the core performed it, and the ports only bound that edge. The request
+  // level rises at the clk_reg edge after reg_req, and after two
+  // synchronizer flops the earliest access is three clk_core edges later.
+  // The acknowledge level rises after the access and takes two clk_reg
+  // edges to reach reg_ack, so the access came before the clk_reg edge
+  // ahead of the one where reg_ack is first seen. Any count held before an
+  // edge of that window is accepted, so a word presented inside the window
+  // may or may not be in the read. access_edge_reads pins the edge down.
+  task check_count_read;
+    input integer f;
+    integer e_first;
+    integer e_last;
+    integer e;
+    integer count;
+    integer low;
+    integer high;
+    integer n;
+    integer slot;
+    integer count_prior;
+    integer count_next;
+    reg known;
+    reg good;
+    reg all_known;
+    begin
+      e_first = xfer_port_cycle + 3;
+      e_last = xfer_ack_prev_cycle;
+      good = 1'b0;
+      all_known = 1'b1;
+      count_before(f, e_first, low, known);
+      count_before(f, e_last, high, known);
+      for (e = e_first; e <= e_last; e = e + 1) begin
+        count_before(f, e, count, known);
+        if (!known) all_known = 1'b0;
+        if (xfer_rdata === count) good = 1'b1;
+      end
+      if (!xfer_acked || e_last < e_first || !all_known || !good) begin
+        $display("BENCH FAIL cycle %0d: %0s count read %h, expected one held before an edge of cycles %0d to %0d (%0d to %0d)",
+                 cycle, counter_name(f), xfer_rdata, e_first, e_last, low, high);
+        note_error;
+      end
+
+      // words with this flag inside the window
+      for (n = recent_total - 1; n >= 0 && n >= recent_total - RECENT; n = n - 1) begin
+        slot = n % RECENT;
+        if (recent_cycle[slot] >= e_first && recent_cycle[slot] <= e_last) begin
+          count_before(f, recent_cycle[slot], count_prior, known);
+          count_before(f, recent_cycle[slot] + 1, count_next, known);
+          if (count_next != count_prior) begin
+            window_words = window_words + 1;
+            if (xfer_rdata === count_next) window_included = window_included + 1;
+          end
+        end
+      end
+    end
+  endtask
+
+  // counters once a case has drained: each against the words seen since
+  // the run start, after a write that must be ignored
+  task check_counters;
+    integer f;
+    integer sum;
+    integer w;
+    integer word_at;
+    integer restarts;
+    reg [5:0] bin;
+    begin
+      sum = 0;
+      for (f = 0; f < 3; f = f + 1) begin
+        host_write(12'h018 + f, 32'hffffffff);
+        host_read_expect(12'h018 + f, count_now[f]);
+        sum = sum + xfer_rdata;
+      end
+      if (run_words == 0 || (run_words <= COUNT_LIMIT && sum != run_words)) begin
+        $display("BENCH FAIL: counters add up to %0d, the run gave %0d words", sum, run_words);
+        note_error;
+      end
+
+      // FIRST_BIN restarts inside the last run, which must not clear
+      restarts = 0;
+      bin = 6'd0;
+      for (w = 0; w < write_count; w = w + 1) begin
+        if (write_addr[w] == 12'h001) begin
+          word_at = 16 * (write_block[w] + 1) + 15 + LATENCY;
+          if (write_data[w][5:0] != bin && word_at > run_start_cycle && word_at <= last_word_cycle) restarts = restarts + 1;
+          bin = write_data[w][5:0];
+        end
+      end
+      $display("counters of case %0s: measured %0d, predicted %0d, dropout %0d of %0d words in run %0d, over %0d FIRST_BIN restarts",
+               source_name, count_now[0], count_now[1], count_now[2], run_words, runs_seen, restarts);
+      if (source_name == "reconfig" && restarts == 0) begin
+        $display("BENCH FAIL: no FIRST_BIN restart inside the last run of case %0s", source_name);
+        note_error;
+      end
+      if (source_name == "disable" && runs_seen < 2) begin
+        $display("BENCH FAIL: case %0s gave only %0d runs", source_name, runs_seen);
+        note_error;
+      end
+    end
+  endtask
+
+  // A read of each counter raised just before a core reset, so that it is
+  // performed after the reset. Each follows a fresh start of the case, with
+  // words of that counter's flag already seen.
+  task counter_reset_reads;
+    integer f;
+    integer g;
+    integer gap;
+    integer waited;
+    integer outcome;
+    integer held;
+    begin
+      gap = widest_gap(0);
+      for (f = 0; f < 3; f = f + 1) begin
+        core_reset_now(MODE_CASE);
+        case_writes(0, gap);
+        waited = 0;
+        while (run_flags[f] < 2 && waited < 2000) begin
+          host_step;
+          waited = waited + 1;
+        end
+        held = count_now[f];
+        if (run_flags[f] < 2) begin
+          $display("BENCH FAIL: no %0s words in case %0s before the core reset", counter_name(f), source_name);
+          note_error;
+        end
+
+        release_mode = MODE_IDLE;
+        arm_core_offset = 1 + f;
+        host_transfer(1'b0, 12'h018 + f, 32'd0, 0);
+        wait_resets_done;
+        outcome = core_class(0);
+        if (!xfer_acked || outcome != 1 || xfer_rdata !== 32'd0) begin
+          $display("BENCH FAIL %0t: %0s count read across a core reset gave %h, held %0d before (outcome %0d)",
+                   $realtime, counter_name(f), xfer_rdata, held, outcome);
+          note_error;
+        end
+        if (xfer_ack_edge < core_release_time) begin
+          $display("BENCH FAIL %0t: reg_ack rose during the core reset for a counter read", $realtime);
+          note_error;
+        end
+        for (g = 0; g < 3; g = g + 1) host_read_expect(12'h018 + g, 32'd0);
+      end
+    end
+  endtask
+
+  // The core performs a register read a fixed number of clk_core edges
+  // after the port registers the request. We find that number with core
+  // resets, which act from the third edge after rst_core_n falls: a read
+  // performed before the reset returns the count, one performed after it
+  // returns 0. Reads are then raised so that a word is presented at the
+  // access edge itself, where the count must leave that word out.
+  task access_edge_reads;
+    integer n;
+    integer low;
+    integer high;
+    integer fall_lead;
+    integer waited;
+    integer f;
+    integer t;
+    integer tries;
+    integer offset;
+    integer word_at;
+    integer count;
+    integer count_next;
+    integer decided [0:2];
+    reg known;
+    reg placed;
+    begin
+      low = 3;
+      high = NEVER;
+      for (n = 4; n <= 14; n = n + 1) begin
+        core_reset_now(MODE_FREE);
+        host_write(12'h000, 32'd1);
+        waited = 0;
+        while (count_now[2] == 0 && waited < 400) begin
+          host_step;
+          waited = waited + 1;
+        end
+        release_mode = MODE_IDLE;
+        arm_core_offset = n;
+        host_transfer(1'b0, 12'h01a, 32'd0, 0);
+        wait_resets_done;
+        fall_lead = core_fall_cycle - xfer_port_cycle;
+        if (!xfer_acked || waited >= 400) begin
+          $display("BENCH FAIL %0t: dropout count read with a core reset %0d cycles after its request not completed", $realtime, n);
+          note_error;
+        end else if (xfer_rdata !== 32'd0) begin
+          if (fall_lead + 2 < high) high = fall_lead + 2;
+        end else if (fall_lead + 3 > low) low = fall_lead + 3;
+      end
+      if (low != high) begin
+        $display("BENCH FAIL: counter reads performed from %0d to %0d clk_core edges after the port registers the request", low, high);
+        note_error;
+      end
+      $display("counter reads are performed %0d clk_core edges after the port registers the request", low);
+
+      core_reset_now(MODE_CASE);
+      case_writes(0, widest_gap(0));
+      for (f = 0; f < 3; f = f + 1) decided[f] = 0;
+      tries = 0;
+      while ((decided[0] == 0 || decided[1] == 0 || decided[2] == 0) && tries < 60 && low == high) begin
+        tries = tries + 1;
+        while (!rst_reg_n || !ack_low_before || !ack_low_now) host_step;
+        placed = 1'b0;
+        waited = 0;
+        while (!placed && waited < 60) begin
+          offset = last_word_cycle - port_cycle_now(0) - low;
+          if (((offset % 16) + 16) % 16 == 0) placed = 1'b1;
+          else host_step;
+          waited = waited + 1;
+        end
+
+        // the counter of the word expected at the access edge
+        word_at = port_cycle_now(0) + low;
+        f = tries % 3;
+        for (t = 0; t < word_count; t = t + 1) begin
+          if (word_cycle(t) == word_at) begin
+            if (word_data[t][22]) f = 1;
+            else if (word_data[t][23]) f = 2;
+            else f = 0;
+          end
+        end
+
+        host_transfer(1'b0, 12'h018 + f, 32'd0, 0);
+        if (xfer_port_cycle + low == word_at) begin
+          count_before(f, word_at, count, known);
+          count_before(f, word_at + 1, count_next, known);
+          if (xfer_rdata !== count) begin
+            $display("BENCH FAIL cycle %0d: %0s count read at the edge of a word (cycle %0d) gave %h, expected %0d without that word",
+                     cycle, counter_name(f), word_at, xfer_rdata, count);
+            note_error;
+          end
+          if (count_next != count) decided[f] = decided[f] + 1;
+        end
+        check_count_read(f);
+
+        // the next read includes it
+        host_transfer(1'b0, 12'h018 + f, 32'd0, 0);
+        check_count_read(f);
+      end
+      $display("counter reads at the edge of a word of their own flag: measured %0d, predicted %0d, dropout %0d, in %0d tries",
+               decided[0], decided[1], decided[2], tries);
+      if (decided[0] == 0 || decided[1] == 0 || decided[2] == 0) begin
+        $display("BENCH FAIL: some counter was never read at the edge of one of its words");
+        note_error;
+      end
+      core_reset_now(MODE_IDLE);
+    end
+  endtask
+
   task host_wait_steps;
     input integer count;
     integer s;
@@ -772,7 +1187,8 @@
     input [8*16-1:0] file;
     output integer fd;
     begin
-      $sformat(path, "tests/cases/%0s/%0s", source_name, file);
+      // cases of the release 1.2 sources, as make patches them
+      $sformat(path, "build/eco1/source/tests/cases/%0s/%0s", source_name, file);
       fd = $fopen(path, "r");
       if (fd == 0) begin
         $display("BENCH FAIL cannot open %0s", path);
@@ -1019,8 +1435,8 @@
     integer a;
     reg good;
     begin
-      for (a = 0; a < 24; a = a + 1) begin
-        if (a < 12'h009 || (a >= 12'h010 && a < 12'h017)) begin
+      for (a = 0; a < 27; a = a + 1) begin
+        if (a < 12'h009 || (a >= 12'h010 && a < 12'h01b && a != 12'h017)) begin
           host_transfer(1'b0, a, 32'd0, 0);
           if (a != except_addr || except_mode == 0) good = (xfer_rdata === reset_value(a));
           else if (except_mode == 1) good = (xfer_rdata === except_value);
@@ -1211,6 +1627,7 @@
     begin
       case_writes(0, write_count - 1);
       case_reads;
+      check_counters;
       host_wait_steps(4);
       case_final_checks;
     end
@@ -1369,6 +1786,7 @@
 
       case_writes(gap + 1, write_count - 1);
       case_reads;
+      check_counters;
       host_wait_steps(4);
       case_final_checks;
     end
@@ -1655,6 +2073,14 @@
     arm_core_offset = 0;
     arm_reg_offset = 0;
     ident_known = 1'b0;
+    clear_counts;
+    core_edge_time = 0.0;
+    counter_reads = 0;
+    counter_writes = 0;
+    window_words = 0;
+    window_included = 0;
+    xfer_port_cycle = 0;
+    xfer_ack_prev_cycle = 0;
     for (i = 0; i < 16; i = i + 1) shadow[i] = reset_value(i);
     // power-up: the port reset counts from the first clk_reg edge, and the
     // core reset waits for it as in every joint reset
@@ -1684,6 +2110,8 @@
     if (run_name == "reset_core") begin
       core_mid_traffic;
       core_restart;
+      counter_reset_reads;
+      access_edge_reads;
       core_sweep;
     end else if (run_name == "reset_reg") begin
       reg_mid_traffic;
@@ -1706,6 +2134,13 @@
                                traffic_reads, traffic_records, traffic_fresh);
     end
 
+    $display("counter reads during runs: %0d, after %0d ignored writes; %0d met a counted word inside the access window, %0d took it",
+             counter_reads, counter_writes, window_words, window_included);
+    if (run_name == "workload" && window_words == 0) begin
+      $display("BENCH FAIL: no counter read met a word inside its access window");
+      note_error;
+    end
+
     host_wait_steps(2);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", error_count);
diff -ruN a/tests/cases/host/reads.hex b/tests/cases/host/reads.hex
--- a/tests/cases/host/reads.hex
+++ b/tests/cases/host/reads.hex
@@ -10,7 +10,9 @@
 008 00000009
 009 00000000
 00f 00000000
-018 00000000
+018 0000005f
+019 00000024
+01a 00000078
 3ff 00000000
 01f 00000000
 c00 00000000
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -260,7 +260,7 @@
     third = placed[2][0] + placed[2][1] // 2
     sixth = placed[5][0] + 4
     case.write_at(third, m.CTRL, m.CTRL_ENABLE | m.CTRL_LOG_HOLD)
-    case.write_at(third + 8, 0x018, 0xFFFFFFFF)
+    case.write_at(third + 8, m.MEASURED_COUNT, 0xFFFFFFFF)
     case.write_at(third + 14, m.CTRL, m.CTRL_ENABLE)
     case.write_at(sixth, m.CTRL, m.CTRL_ENABLE | m.CTRL_CAPTURE_HOLD)
     case.write_at(sixth + 30, m.CTRL, m.CTRL_ENABLE)
@@ -271,7 +271,8 @@
     case.read(m.STATUS)
     for address in sorted(m.SETTING_MASKS):
         case.read(address)
-    for address in (0x009, 0x00F, 0x018, 0x3FF, 0x01F, 0xC00, 0xFFF):
+    for address in (0x009, 0x00F, m.MEASURED_COUNT, m.PREDICTED_COUNT, m.DROPOUT_COUNT,
+                    0x3FF, 0x01F, 0xC00, 0xFFF):
         case.read(address)
     case.read_registers()
     case.read(m.LENGTH_HIGH)
