// Host side of the register port, in clk_reg.
// We register a host request, raise request_level and hold the request words
// until the core's acknowledge level comes back through a synchronizer, then
// raise reg_ack with the core's held response word. A reset clears the level,
// and the port stays idle until the acknowledge has fallen, so an access the
// core took before the reset never reaches reg_ack.
module ldv_host_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         request_level,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge_level,
    input  wire [31:0] response_data,
    input  wire        scan_en
);

    // Acknowledge level from clk_core
    wire acknowledge_sync;

    ldv_sync u_acknowledge_sync (
        .clk     (clk),
        .data_in (acknowledge_level),
        .data_out(acknowledge_sync)
    );

    // Handshake steps
    wire idle = ~request_level & ~acknowledge_sync & ~reg_ack;
    wire take = idle & reg_req & ~rst;
    wire finish = request_level & acknowledge_sync & ~reg_req;
    wire answer = request_level & acknowledge_sync & reg_req & ~reg_ack & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            request_level <= 1'b0;
        end else if (take) begin
            request_level <= 1'b1;
        end else if (finish) begin
            request_level <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
        end else if (answer) begin
            reg_ack <= 1'b1;
        end else if (~acknowledge_sync) begin
            reg_ack <= 1'b0;
        end
    end

    // Request words
    // A reset clears them one edge after the level, not with it. The core
    // can still take the access in the cycles its synchronizer lags the
    // falling level, and it reads these words directly.
    wire request_clk;

    ldv_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (take | rst),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always @(posedge request_clk) begin
        if (rst & ~request_level) begin
            request_write   <= 1'b0;
            request_address <= 12'd0;
            request_data    <= 32'd0;
        end else if (take) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
        end
    end

    // Read data
    wire rdata_clk;

    ldv_clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (answer | rst),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= response_data;
        end
    end

endmodule
