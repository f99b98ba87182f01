// CRC unit

module rltc_crc_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         d_valid,
    input  wire [255:0] d_data,
    input  wire [15:0]  d_kind,
    input  wire [7:0]   d_slot,
    input  wire [47:0]  d_index,
    input  wire [7:0]   d_first,
    input  wire [7:0]   d_last,
    input  wire [1:0]   d_abort,
    output wire [1:0]   crc_done,
    output wire [1:0]   crc_icrc_ok,
    output wire [1:0]   crc_vcrc_ok
);

    // Find the data lanes of each slot
    wire [7:0] data_lane;
    wire [7:0] global_header;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : g_decode
            assign data_lane[lane_index] = d_valid & (d_kind[2 * lane_index +: 2] == 2'd1);
            assign global_header[lane_index] = (d_data[32 * lane_index + 16 +: 2] == 2'b11);
        end
    endgenerate

    // Track each slot's packet across words
    wire [1:0]  global_route;
    wire [15:0] icrc_enable_p2;
    wire [15:0] vcrc_enable_p2;
    wire [1:0]  active_p2;
    wire [1:0]  start_p2;
    wire [1:0]  ending_p2;
    wire [5:0]  end_lane_p2;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_track
            rltc_crc_track #(
                .SLOT (slot)
            ) u_track (
                .clk          (clk),
                .rst_n        (rst_n),
                .data_lane    (data_lane),
                .d_slot       (d_slot),
                .d_first      (d_first),
                .d_last       (d_last),
                .d_abort      (d_abort[slot]),
                .global_header (global_header),
                .global_route (global_route[slot]),
                .icrc_enable  (icrc_enable_p2[8 * slot +: 8]),
                .vcrc_enable  (vcrc_enable_p2[8 * slot +: 8]),
                .active       (active_p2[slot]),
                .start        (start_p2[slot]),
                .ending       (ending_p2[slot]),
                .end_lane     (end_lane_p2[3 * slot +: 3])
            );
        end
    endgenerate

    // Tell each lane whether its packet has a GRH
    wire [7:0] grh_at_index2;
    wire [7:0] grh_at_index3;
    wire [7:0] grh_at_index13;

    generate
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : g_route
            assign grh_at_index13[lane_index] = global_route[d_slot[lane_index]];
            if (lane_index >= 2) begin : g_near2
                assign grh_at_index2[lane_index] = global_header[lane_index - 2];
            end else begin : g_far2
                assign grh_at_index2[lane_index] = global_route[d_slot[lane_index]];
            end
            if (lane_index >= 3) begin : g_near3
                assign grh_at_index3[lane_index] = global_header[lane_index - 3];
            end else begin : g_far3
                assign grh_at_index3[lane_index] = global_route[d_slot[lane_index]];
            end
        end
    endgenerate

    // Compute the lane contributions
    wire [255:0] icrc_terms;
    wire [127:0] vcrc_terms;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_lane
            rltc_crc_lane #(
                .POSITION (position)
            ) u_lane (
                .clk            (clk),
                .lane           (d_data[32 * position +: 32]),
                .index          (d_index[6 * position +: 6]),
                .last           (d_last[position]),
                .grh_at_index2  (grh_at_index2[position]),
                .grh_at_index3  (grh_at_index3[position]),
                .grh_at_index13 (grh_at_index13[position]),
                .icrc_term      (icrc_terms[32 * position +: 32]),
                .vcrc_term      (vcrc_terms[16 * position +: 16])
            );
        end
    endgenerate

    // Combine and check per slot
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : g_slot
            rltc_crc_slot u_slot (
                .clk         (clk),
                .rst_n       (rst_n),
                .icrc_terms  (icrc_terms),
                .vcrc_terms  (vcrc_terms),
                .icrc_enable (icrc_enable_p2[8 * slot_index +: 8]),
                .vcrc_enable (vcrc_enable_p2[8 * slot_index +: 8]),
                .active      (active_p2[slot_index]),
                .start       (start_p2[slot_index]),
                .ending      (ending_p2[slot_index]),
                .end_lane    (end_lane_p2[3 * slot_index +: 3]),
                .done        (crc_done[slot_index]),
                .icrc_ok     (crc_icrc_ok[slot_index]),
                .vcrc_ok     (crc_vcrc_ok[slot_index])
            );
        end
    endgenerate

endmodule
