// CRC slot combine and check

module rltc_crc_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] icrc_terms,
    input  wire [127:0] vcrc_terms,
    input  wire [7:0]   icrc_enable,
    input  wire [7:0]   vcrc_enable,
    input  wire         active,
    input  wire         start,
    input  wire         ending,
    input  wire [2:0]   end_lane,
    output reg          done,
    output reg          icrc_ok,
    output reg          vcrc_ok
);

    // ICRC and VCRC residues before the final inversion
    localparam [31:0] ICRC_RESIDUE = 32'hDEBB20E3;
    localparam [15:0] VCRC_RESIDUE = 16'h556F;

    reg [31:0] icrc_state;
    reg [15:0] vcrc_state;
    reg        ending_p3;
    reg [2:0]  end_lane_p3;

    // Sum the lane terms of this slot
    reg [31:0] icrc_sum;
    reg [15:0] vcrc_sum;
    integer lane_index;

    always @(*) begin
        icrc_sum = 32'h0;
        vcrc_sum = 16'h0;
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            icrc_sum = icrc_sum ^ (icrc_terms[32 * lane_index +: 32] & {32{icrc_enable[lane_index]}});
            vcrc_sum = vcrc_sum ^ (vcrc_terms[16 * lane_index +: 16] & {16{vcrc_enable[lane_index]}});
        end
    end

    // Advance the running state over one word
    wire [31:0] icrc_carry;
    wire [15:0] vcrc_carry;

    rltc_crc_icrc_matrix #(
        .ZERO_BITS (224)
    ) u_icrc_carry (
        .lane  ({icrc_state[7:0], icrc_state[15:8], icrc_state[23:16], icrc_state[31:24]}),
        .state (icrc_carry)
    );

    rltc_crc_vcrc_matrix #(
        .ZERO_BITS (224)
    ) u_vcrc_carry (
        .lane  ({vcrc_state[7:0], vcrc_state[15:8], 16'h0}),
        .state (vcrc_carry)
    );

    always @(posedge clk) begin
        if (active) begin
            icrc_state <= (icrc_carry & {32{~start}}) ^ icrc_sum;
            vcrc_state <= (vcrc_carry & {16{~start}}) ^ vcrc_sum;
        end
        end_lane_p3 <= end_lane;
    end

    always @(posedge clk) begin
        if (!rst_n)
            ending_p3 <= 1'b0;
        else
            ending_p3 <= ending;
    end

    // Expect the residues advanced to the end of the word, one per end lane
    // The VCRC residue goes in the last two bytes of its lane because the pad bytes
    // after the VCRC enter the sum as zeros.
    wire [255:0] icrc_expected;
    wire [127:0] vcrc_expected;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_expected
            rltc_crc_icrc_matrix #(
                .ZERO_BITS (32 * (7 - position))
            ) u_icrc (
                .lane  ({ICRC_RESIDUE[7:0], ICRC_RESIDUE[15:8], ICRC_RESIDUE[23:16], ICRC_RESIDUE[31:24]}),
                .state (icrc_expected[32 * position +: 32])
            );

            rltc_crc_vcrc_matrix #(
                .ZERO_BITS (32 * (7 - position))
            ) u_vcrc (
                .lane  ({16'h0, VCRC_RESIDUE[7:0], VCRC_RESIDUE[15:8]}),
                .state (vcrc_expected[16 * position +: 16])
            );
        end
    endgenerate

    // Compare at the end of the packet
    wire icrc_match = (icrc_state == icrc_expected[32 * end_lane_p3 +: 32]);
    wire vcrc_match = (vcrc_state == vcrc_expected[16 * end_lane_p3 +: 16]);

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            icrc_ok <= 1'b0;
            vcrc_ok <= 1'b0;
        end else begin
            done <= ending_p3;
            icrc_ok <= ending_p3 & icrc_match;
            vcrc_ok <= ending_p3 & vcrc_match;
        end
    end

endmodule
