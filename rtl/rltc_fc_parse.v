// Flow-control packet parser

module rltc_fc_parse (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         d_valid,
    input  wire [255:0] d_data,
    input  wire [15:0]  d_kind,
    input  wire [7:0]   d_slot,
    input  wire [7:0]   d_first,
    input  wire [7:0]   d_last,
    input  wire [1:0]   d_abort,
    input  wire         d_err_delineation,

    output reg  [3:0]   fc_valid,
    output reg  [63:0]  fc_crc_difference,
    output reg  [11:0]  fc_position,
    output reg  [127:0] fc_word,
    output reg  [5:0]   data_position,
    output reg  [1:0]   data_abort,
    output reg          delineation_error
);

    // LPCRC of one lane, sent least significant byte first
    function [15:0] lane_crc;
        input [31:0] lane;
        integer byte_index;
        integer bit_index;
        reg [15:0] crc;
        reg [7:0]  data;
        reg        feedback;
        begin
            crc = 16'hFFFF;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                data = lane[31 - 8 * byte_index -: 8];
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    feedback = crc[0] ^ data[bit_index];
                    crc = crc >> 1;
                    if (feedback) begin
                        crc = crc ^ 16'hD008;
                    end
                end
            end
            lane_crc = ~crc;
        end
    endfunction

    // lane classes
    wire [7:0] link_lane;
    wire [7:0] data_lane;
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign link_lane[lane] = d_valid & (d_kind[2 * lane +: 2] == 2'd2);
            assign data_lane[lane] = d_valid & (d_kind[2 * lane +: 2] == 2'd1);
        end
    endgenerate

    // a packet that starts in lane 7 is held for the next valid word
    reg        straddle_valid;
    reg [31:0] straddle_word;

    wire straddle_start = link_lane[7] & d_first[7] & ~d_last[7];

    always @(posedge clk) begin
        if (!rst_n) begin
            straddle_valid <= 1'b0;
        end else if (d_valid) begin
            straddle_valid <= straddle_start;
        end
    end

    wire straddle_clock;

    rltc_clock_gate u_gate_straddle (
        .clk         (clk),
        .enable      (straddle_start),
        .test_enable (test_enable),
        .gated_clk   (straddle_clock)
    );

    always @(posedge straddle_clock) begin
        straddle_word <= d_data[255:224];
    end

    // packet ends: end lane 0 closes a straddling packet
    reg  [7:0]   end_valid;
    reg  [255:0] end_word;
    integer      end_lane;

    always @(*) begin
        end_valid[0]   = straddle_valid & link_lane[0] & d_last[0] & ~d_first[0];
        end_word[31:0] = straddle_word;
        for (end_lane = 1; end_lane < 8; end_lane = end_lane + 1) begin
            end_valid[end_lane] = link_lane[end_lane - 1] & d_first[end_lane - 1] & ~d_last[end_lane - 1]
                                & link_lane[end_lane] & d_last[end_lane] & ~d_first[end_lane];
            end_word[32 * end_lane +: 32] = d_data[32 * (end_lane - 1) +: 32];
        end
    end

    // Compact to four slots, slot j ending in lane 2j or 2j+1. Two packets
    // cannot end in one slot, so each slot needs one LPCRC. The compare
    // with the received LPCRC is finished in the next stage.
    reg [127:0] slot_word;
    reg [63:0]  slot_crc_difference;
    reg [3:0]   slot_valid;
    reg [31:0]  slot_crc_lane;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_valid[slot] = end_valid[2 * slot] | end_valid[2 * slot + 1];
            if (end_valid[2 * slot + 1]) begin
                slot_word[32 * slot +: 32] = end_word[64 * slot + 32 +: 32];
                slot_crc_lane              = d_data[64 * slot + 32 +: 32];
            end else begin
                slot_word[32 * slot +: 32] = end_word[64 * slot +: 32];
                slot_crc_lane              = d_data[64 * slot +: 32];
            end
            slot_crc_difference[16 * slot +: 16] = lane_crc(slot_word[32 * slot +: 32]) ^ {slot_crc_lane[23:16], slot_crc_lane[31:24]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fc_valid <= 4'd0;
        end else begin
            fc_valid <= slot_valid;
        end
    end

    always @(posedge clk) begin
        fc_crc_difference <= slot_crc_difference;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            fc_word[32 * slot +: 32]   <= slot_word[32 * slot +: 32];
            fc_position[3 * slot +: 3] <= {slot[1:0], end_valid[2 * slot + 1]};
        end
    end

    // last lane of each data packet
    reg [5:0] end_lanes;
    integer   search_lane;
    integer   data_slot;

    always @(*) begin
        end_lanes = 6'd0;
        for (data_slot = 0; data_slot < 2; data_slot = data_slot + 1) begin
            for (search_lane = 0; search_lane < 8; search_lane = search_lane + 1) begin
                if (data_lane[search_lane] & d_last[search_lane] & (d_slot[search_lane] == data_slot[0])) begin
                    end_lanes[3 * data_slot +: 3] = search_lane[2:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            data_abort        <= 2'b00;
            delineation_error <= 1'b0;
        end else begin
            data_abort        <= d_abort;
            delineation_error <= d_err_delineation;
        end
    end

    always @(posedge clk) begin
        data_position <= end_lanes;
    end

endmodule
