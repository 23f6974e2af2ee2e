// Phase counter and registered cosine and sine of one bin
module ldv_twiddle #(
    parameter INDEX = 0
) (
    input  wire       clk,
    input  wire [5:0] first_bin,
    input  wire       restart,
    output reg  [6:0] cosine,
    output reg  [6:0] sine
);

    localparam [5:0] OFFSET = INDEX[5:0];

    reg  [5:0] phase_next;

    wire [5:0] phase        = restart ? 6'd0 : phase_next;
    wire [5:0] cosine_phase = phase + 6'd16;

    // quarter-wave table
    function [6:0] quarter;
        input [4:0] q;
        begin
            case (q)
                5'd0:    quarter = 7'd0;
                5'd1:    quarter = 7'd6;
                5'd2:    quarter = 7'd12;
                5'd3:    quarter = 7'd18;
                5'd4:    quarter = 7'd24;
                5'd5:    quarter = 7'd30;
                5'd6:    quarter = 7'd35;
                5'd7:    quarter = 7'd40;
                5'd8:    quarter = 7'd45;
                5'd9:    quarter = 7'd49;
                5'd10:   quarter = 7'd52;
                5'd11:   quarter = 7'd56;
                5'd12:   quarter = 7'd58;
                5'd13:   quarter = 7'd60;
                5'd14:   quarter = 7'd62;
                default: quarter = 7'd63;
            endcase
        end
    endfunction

    // full-wave sine
    function [6:0] sine_of;
        input [5:0] p;
        reg   [4:0] folded;
        reg   [6:0] value;
        begin
            folded  = (p[4:0] > 5'd16) ? (5'd0 - p[4:0]) : p[4:0];
            value   = quarter(folded);
            sine_of = p[5] ? (7'd0 - value) : value;
        end
    endfunction

    always @(posedge clk) begin
        cosine     <= sine_of(cosine_phase);
        sine       <= sine_of(phase);
        phase_next <= phase + first_bin + OFFSET;
    end

endmodule
