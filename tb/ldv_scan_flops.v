`timescale 1ns/10ps
// Kit scan flops with a clock-to-Q delay, for the scan shift check.
// The kit's models switch Q at the clock edge with no delay, so a flop whose
// edge arrives a few delta cycles later (behind clock buffers or a gate)
// takes its neighbour's new value and the bit between them is lost.

module ldv_scan_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK;
    input D;
    input RESET_B;
    input SCD;
    input SCE;

    wire cell_q;

    sg13g2_sdfrbpq_1 flop (
        .Q      (cell_q),
        .CLK    (CLK),
        .D      (D),
        .RESET_B(RESET_B),
        .SCD    (SCD),
        .SCE    (SCE)
    );

    assign #0.1 Q = cell_q;
endmodule

module ldv_scan_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK;
    input D;
    input RESET_B;
    input SCD;
    input SCE;

    wire cell_q;

    sg13g2_sdfrbpq_2 flop (
        .Q      (cell_q),
        .CLK    (CLK),
        .D      (D),
        .RESET_B(RESET_B),
        .SCD    (SCD),
        .SCE    (SCE)
    );

    assign #0.1 Q = cell_q;
endmodule
