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

    wire [32*COUNTERS-1:0] count;
    reg  [31:0] count_snapshot [0:COUNTERS-1];
    wire        snapshot_clock;
    integer     counter;

    // Saturating counts, a clear wins over an event in the same cycle.
    // Each counter changes only on an increment, a clear or a reset, and
    // its clock is gated with exactly that.
    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg  [31:0] value;
            wire [32:0] sum  = {1'b0, value} + {29'd0, increment[4 * index +: 4]};
            wire        load = ~rst_n | clear | (increment[4 * index +: 4] != 4'd0);
            wire        count_clock;

            rltc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (count_clock)
            );

            always @(posedge count_clock) begin
                if (!rst_n | clear) begin
                    value <= 32'd0;
                end else begin
                    value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
                end
            end

            assign count[32 * index +: 32] = value;
        end
    endgenerate

    rltc_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (snapshot | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            count_snapshot[counter] <= rst_n ? count[32 * counter +: 32] : 32'd0;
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
