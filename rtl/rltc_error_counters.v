// Error and traffic counters

module rltc_error_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [47:0]  increment,
    input  wire         snapshot,
    input  wire         clear,

    input  wire [11:0]  bus_address,
    output reg  [31:0]  bus_rdata
);

    localparam COUNTERS = 12;
    localparam [11:0] BASE = 12'h050;

    reg  [31:0] count          [0:COUNTERS-1];
    reg  [31:0] count_snapshot [0:COUNTERS-1];
    reg  [32:0] sum [0:COUNTERS-1];
    wire        snapshot_clock;
    integer     counter;

    // saturating counts, a clear wins over an event in the same cycle
    always @(*) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            sum[counter] = {1'b0, count[counter]} + {29'd0, increment[4 * counter +: 4]};
        end
    end

    always @(posedge clk) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            if (!rst_n | clear) begin
                count[counter] <= 32'd0;
            end else begin
                count[counter] <= sum[counter][32] ? 32'hFFFF_FFFF : sum[counter][31:0];
            end
        end
    end

    rltc_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (snapshot | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            count_snapshot[counter] <= rst_n ? count[counter] : 32'd0;
        end
    end

    // register reads
    wire [11:0] offset = bus_address - BASE;

    always @(*) begin
        if (offset < COUNTERS) begin
            bus_rdata = count_snapshot[offset[3:0]];
        end else begin
            bus_rdata = 32'd0;
        end
    end

endmodule
