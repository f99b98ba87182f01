// CRC lane contribution

module rltc_crc_lane #(
    parameter POSITION = 0
) (
    input  wire        clk,
    input  wire [31:0] lane,
    input  wire [5:0]  index,
    input  wire        last,
    input  wire        grh_at_index2,
    input  wire        grh_at_index3,
    input  wire        grh_at_index13,
    output reg  [31:0] icrc_term,
    output reg  [15:0] vcrc_term
);

    // Decode the variant fields
    wire first = (index == 6'd0);
    wire traffic_class = (index == 6'd2) & grh_at_index2;
    wire hop_limit = (index == 6'd3) & grh_at_index3;
    wire reserved = ((index == 6'd3) & ~grh_at_index3) | ((index == 6'd13) & grh_at_index13);

    wire [31:0] variant_mask = {{4{first | reserved}},
                                {4{traffic_class | reserved}},
                                {16{traffic_class}},
                                {8{traffic_class | hop_limit}}};

    // Fold each CRC's all-ones start value into the first lane
    wire [31:0] icrc_data = (lane | variant_mask) ^ {32{first}};
    wire [31:0] vcrc_data = {lane[31:16] ^ {16{first}}, lane[15:0] & {16{~last}}};

    // Advance both contributions to the end of the word
    wire [31:0] icrc_position;
    wire [15:0] vcrc_position;

    rltc_crc_icrc_matrix #(
        .ZERO_BITS (32 * (7 - POSITION))
    ) u_icrc (
        .lane  (icrc_data),
        .state (icrc_position)
    );

    rltc_crc_vcrc_matrix #(
        .ZERO_BITS (32 * (7 - POSITION))
    ) u_vcrc (
        .lane  (vcrc_data),
        .state (vcrc_position)
    );

    always @(posedge clk) begin
        icrc_term <= icrc_position;
        vcrc_term <= vcrc_position;
    end

endmodule
