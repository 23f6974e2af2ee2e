`timescale 1ns/1ps
// Scan shift through all eight chains of an ldv_top netlist.
module ldv_scan_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;

    // at least this many bits must follow the measured delay
    localparam MIN_COMPARED = 64;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg [7:0] scan_in = 8'd0;

    wire [31:0] vel_word;
    wire vel_valid;
    wire len_pulse;
    wire len_dir;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    ldv_top dut (
        .clk_core  (clk_core),
        .clk_reg   (clk_reg),
        .rst_core_n(1'b1),
        .rst_reg_n (1'b1),
        .adc_data  (8'd0),
        .vel_word  (vel_word),
        .vel_valid (vel_valid),
        .len_pulse (len_pulse),
        .len_dir   (len_dir),
        .reg_req   (1'b0),
        .reg_write (1'b0),
        .reg_addr  (12'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // clk_core shift first, clk_reg shift from MAX_CYCLES on
    reg [7:0] sent [0:2*MAX_CYCLES-1];
    reg [7:0] seen [0:2*MAX_CYCLES-1];

    integer cycles;
    integer seed;
    integer expected [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer delay;
    integer measured;
    integer matches;
    integer inverted;
    integer unknown;
    integer failures;
    reg equal;
    reg opposite;
    integer base;
    integer unchained;
    reg [8*16-1:0] argument;

    task shift;
        input core;
        input integer first;
        integer step;
        begin
            for (step = 0; step < cycles; step = step + 1) begin
                seen[first + step] = scan_out;
                sent[first + step] = $random(seed);
                scan_in = sent[first + step];
                #10;
                clk_core = core;
                clk_reg = !core;
                #20;
                clk_core = 1'b0;
                clk_reg = 1'b0;
                #10;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2048;
        if (cycles > MAX_CYCLES)
            cycles = MAX_CYCLES;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(argument, "length%0d=%%d", chain);
            if ($value$plusargs(argument, measured))
                expected[chain] = measured;
            else
                expected[chain] = -1;
        end

        // Shift at 25 MHz, one clock at a time, so that a flop on the other
        // clock holds its chain. scan_out is read just before each rising
        // edge, so a chain of L flops gives seen[t] = sent[t - L].
        #20;
        shift(1'b1, 0);
        shift(1'b0, MAX_CYCLES);

        // Find the delay at which each chain repeats its input.
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            base = chain == CHAINS - 1 ? MAX_CYCLES : 0;
            measured = -1;
            matches = 0;
            inverted = -1;
            for (delay = 0; delay <= cycles - MIN_COMPARED; delay = delay + 1) begin
                equal = 1'b1;
                opposite = 1'b1;
                for (cycle = delay; cycle < cycles && (equal || opposite); cycle = cycle + 1) begin
                    if (seen[base + cycle][chain] !== sent[base + cycle - delay][chain])
                        equal = 1'b0;
                    if (seen[base + cycle][chain] !== ~sent[base + cycle - delay][chain])
                        opposite = 1'b0;
                end
                if (equal) begin
                    measured = delay;
                    matches = matches + 1;
                end
                if (opposite)
                    inverted = delay;
            end

            // bits still unknown once the chain has been flushed
            unknown = 0;
            if (measured >= 0)
                delay = measured;
            else if (inverted >= 0)
                delay = inverted;
            else if (expected[chain] >= 0)
                delay = expected[chain];
            else
                delay = cycles;
            for (cycle = delay; cycle < cycles; cycle = cycle + 1) begin
                if (seen[base + cycle][chain] !== 1'b0 && seen[base + cycle][chain] !== 1'b1)
                    unknown = unknown + 1;
            end

            if (measured >= 0)
                $display("chain %0d on %0s: measured %0d flops, netlist %0d flops", chain, chain == CHAINS - 1 ? "clk_reg" : "clk_core", measured, expected[chain]);
            else
                $display("chain %0d on %0s: measured none, netlist %0d flops", chain, chain == CHAINS - 1 ? "clk_reg" : "clk_core", expected[chain]);
            if (matches != 1 || measured != expected[chain] || unknown != 0 || expected[chain] < 0) begin
                failures = failures + 1;
                if (matches == 0 && inverted >= 0)
                    $display("chain %0d: output is the input inverted, after %0d cycles", chain, inverted);
                else if (matches == 0)
                    $display("chain %0d: output never repeats the input, a bit is lost, added or inverted", chain);
                else if (matches > 1)
                    $display("chain %0d: output repeats the input at %0d delays", chain, matches);
                if (measured >= 0 && measured != expected[chain])
                    $display("chain %0d: length differs from the netlist", chain);
                if (unknown != 0)
                    $display("chain %0d: %0d unknown output bits after cycle %0d", chain, unknown, delay);
                if (expected[chain] < 0)
                    $display("chain %0d: no length from the netlist", chain);
            end
        end

        // flops that the netlist leaves off every chain
        if (!$value$plusargs("unchained=%d", unchained))
            unchained = -1;
        if (unchained < 0) begin
            $display("no count of the flops that are on no chain");
            failures = failures + 1;
        end
        else if (unchained != 0) begin
            $display("scan flops on no chain: %0d", unchained);
            failures = failures + 1;
        end

        if (failures == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles on each clock", CHAINS, cycles);
        else
            $display("SCAN SHIFT FAIL: %0d failures", failures);
        $finish;
    end

endmodule
