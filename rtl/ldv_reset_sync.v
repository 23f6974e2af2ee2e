// Reset synchronizer: asynchronous assertion at the pin is taken in two
// flops, so the released reset is synchronous to clk.
module ldv_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n;
        stage2 <= stage1;
    end

    assign reset = stage2;

endmodule
