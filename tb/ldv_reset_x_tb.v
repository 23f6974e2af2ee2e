`timescale 1ns/1ps
// Four-state reset check: every flop starts unknown, and after the resets
// (power-up order, both clocks running) no control output may be X or Z.
module ldv_reset_x_tb;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg [7:0] adc_data = 8'd0;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [11:0] reg_addr = 12'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;

    wire [31:0] vel_word;
    wire vel_valid;
    wire len_pulse;
    wire len_dir;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    integer cycle;
    integer unknown;

    ldv_top dut (
        .clk_core  (clk_core),
        .clk_reg   (clk_reg),
        .rst_core_n(rst_core_n),
        .rst_reg_n (rst_reg_n),
        .adc_data  (adc_data),
        .vel_word  (vel_word),
        .vel_valid (vel_valid),
        .len_pulse (len_pulse),
        .len_dir   (len_dir),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #3.571 clk_core = ~clk_core;
    always #20.003 clk_reg = ~clk_reg;

    // resets in the power-up order of the interface
    initial begin
        unknown = 0;
        #200.5 rst_reg_n = 1'b1;
        #10 rst_core_n = 1'b1;
    end

    // samples and one register write after the resets
    always @(negedge clk_core) adc_data <= $random;

    initial begin
        #400;
        @(posedge clk_reg) ;
        reg_addr <= 12'h017;
        reg_req <= 1'b1;
        wait (reg_ack === 1'b1);
        @(posedge clk_reg) reg_req <= 1'b0;
        wait (reg_ack === 1'b0);
    end

    // control outputs checked from 3 cycles after the core reset ends
    initial begin
        wait (rst_core_n === 1'b1);
        repeat (3) @(posedge clk_core);
        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            @(negedge clk_core);
            if ((^{vel_valid, len_pulse, len_dir, reg_ack, scan_out}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown < 10)
                    $display("unknown control output at %0t: vel_valid %b len_pulse %b len_dir %b reg_ack %b scan_out %b",
                             $time, vel_valid, len_pulse, len_dir, reg_ack, scan_out);
            end
        end
        if (unknown == 0)
            $display("RESET X CHECK PASS");
        else
            $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
