// FCCL import from the paired port

module rltc_fc_import (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         fc_in_alive,
    input  wire         fc_in_req,
    input  wire [3:0]   fc_in_vl,
    input  wire [11:0]  fc_in_fccl,
    output reg          fc_in_ack,

    output reg  [179:0] limit,
    output reg  [14:0]  limit_valid
);

    wire [1:0] partner_sync;

    rltc_sync #(.WIDTH(2)) u_sync_partner (
        .clk (clk),
        .d   ({fc_in_alive, fc_in_req}),
        .q   (partner_sync)
    );

    wire partner_alive = partner_sync[1];
    wire request       = partner_sync[0];

    // VL and FCCL are stable from the request's rise to the acknowledge's
    // rise, so they are taken straight from the pins
    wire accept = request & partner_alive & ~fc_in_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            fc_in_ack <= 1'b0;
        end else begin
            fc_in_ack <= request & partner_alive;
        end
    end

    integer vl;

    always @(posedge clk) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            if (!rst_n | ~partner_alive) begin
                limit_valid[vl] <= 1'b0;
            end else if (accept & (fc_in_vl == vl[3:0])) begin
                limit_valid[vl] <= 1'b1;
            end
        end
    end

    // Gate the limits with accept alone, to keep the asynchronous VL pins
    // off the clock path. The gate opens for VL 15 too, which no partner
    // sends and which loads no limit.
    wire limit_clock;

    rltc_clock_gate u_gate_limit (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (limit_clock)
    );

    always @(posedge limit_clock) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            if (accept & (fc_in_vl == vl[3:0])) begin
                limit[12 * vl +: 12] <= fc_in_fccl;
            end
        end
    end

endmodule
