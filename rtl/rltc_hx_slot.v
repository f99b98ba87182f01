// Header capture for one slot

module rltc_hx_slot #(
    parameter SLOT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [255:0] d_data,
    input  wire [15:0]  d_kind,
    input  wire [7:0]   d_slot,
    input  wire [47:0]  d_index,
    input  wire [7:0]   d_first,
    input  wire [7:0]   d_last,
    output reg          hx_done,
    output reg  [3:0]   hx_vl,
    output reg  [3:0]   hx_sl,
    output reg  [1:0]   hx_lnh,
    output reg  [15:0]  hx_dlid,
    output reg  [15:0]  hx_slid,
    output reg  [10:0]  hx_pktlen,
    output reg  [7:0]   hx_opcode,
    output reg  [15:0]  hx_pkey,
    output reg  [23:0]  hx_destqp,
    output reg          hx_ackreq,
    output reg  [23:0]  hx_psn,
    output reg  [1:0]   hx_padcnt,
    output reg          hx_aeth_valid,
    output reg  [7:0]   hx_syndrome,
    output reg  [23:0]  hx_msn,
    output reg          hx_reth_valid,
    output reg  [31:0]  hx_dmalen,
    output reg          hx_len_ok,
    output reg          hx_header_ok
);

    // Lane indices without a GRH, which adds ten lanes after the LRH
    localparam [5:0] INDEX_BTH0 = 6'd2;
    localparam [5:0] INDEX_BTH1 = 6'd3;
    localparam [5:0] INDEX_BTH2 = 6'd4;
    localparam [5:0] INDEX_AETH = 6'd5;
    localparam [5:0] INDEX_DMALEN = 6'd8;

    // Captured header lanes (P2)
    reg [31:0] lrh0;
    reg [31:0] lrh1;
    reg [31:0] bth0;
    reg [31:0] bth1;
    reg [31:0] bth2;
    reg [31:0] aeth;
    reg [31:0] dmalen;
    reg [3:0]  word_lanes_p2;
    reg        first_p2;
    reg        done_p2;

    wire global_route = (lrh0[17:16] == 2'b11);

    // Find this slot's lanes
    reg [7:0] member;
    reg [7:0] lrh_global;

    always @(*) begin
        for (integer lane = 0; lane < 8; lane = lane + 1) begin
            member[lane] = (d_kind[2 * lane +: 2] == 2'd1) & (d_slot[lane] == SLOT);
            lrh_global[lane] = (d_data[32 * lane + 16 +: 2] == 2'b11);
        end
    end

    // Pick the lanes with a given index. An LRH earlier in this word decides
    // whether a GRH lies between, else the LRH captured from an earlier word.
    function [7:0] locate;
        input [5:0] position;
        integer pick_lane;
        integer origin;
        reg     grh;
        begin
            for (pick_lane = 0; pick_lane < 8; pick_lane = pick_lane + 1) begin
                grh = global_route;
                for (origin = 0; origin < 8; origin = origin + 1) begin
                    if (origin + {26'd0, position} == pick_lane)
                        grh = lrh_global[origin];
                end
                locate[pick_lane] = member[pick_lane] & (((d_index[6 * pick_lane +: 6] == position) & ~grh) | ((d_index[6 * pick_lane +: 6] == position + 6'd10) & global_route));
            end
        end
    endfunction

    // Merge the picked lanes
    function [31:0] select;
        input [7:0] pick;
        integer pick_lane;
        begin
            select = 32'd0;
            for (pick_lane = 0; pick_lane < 8; pick_lane = pick_lane + 1)
                select = select | ({32{pick[pick_lane]}} & d_data[32 * pick_lane +: 32]);
        end
    endfunction

    // Locate every header lane. The list names the route flags, which @(*) misses inside locate.
    reg [7:0] pick_lrh0;
    reg [7:0] pick_lrh1;
    reg [7:0] pick_bth0;
    reg [7:0] pick_bth1;
    reg [7:0] pick_bth2;
    reg [7:0] pick_aeth;
    reg [7:0] pick_dmalen;

    always @(member or d_index or global_route or lrh_global) begin
        for (integer lane = 0; lane < 8; lane = lane + 1) begin
            pick_lrh0[lane] = member[lane] & (d_index[6 * lane +: 6] == 6'd0);
            pick_lrh1[lane] = member[lane] & (d_index[6 * lane +: 6] == 6'd1);
        end
        pick_bth0 = locate(INDEX_BTH0);
        pick_bth1 = locate(INDEX_BTH1);
        pick_bth2 = locate(INDEX_BTH2);
        pick_aeth = locate(INDEX_AETH);
        pick_dmalen = locate(INDEX_DMALEN);
    end

    // Count the slot's lanes in this word
    reg [3:0] word_lanes;
    wire      first_here = |(member & d_first);
    wire      end_here = |(member & d_last);

    always @(*) begin
        word_lanes = 4'd0;
        for (integer lane = 0; lane < 8; lane = lane + 1)
            word_lanes = word_lanes + {3'd0, member[lane]};
    end

    // Capture header lanes
    wire load_lrh1 = |pick_lrh1;
    wire load_bth0 = |pick_bth0;
    wire load_bth1 = |pick_bth1;
    wire load_bth2 = |pick_bth2;
    wire load_aeth = |pick_aeth;

    always @(posedge clk) begin
        if (!rst_n)
            done_p2 <= 1'b0;
        else
            done_p2 <= end_here;
        word_lanes_p2 <= word_lanes;
        first_p2 <= first_here;
        if (|pick_lrh0)
            lrh0 <= select(pick_lrh0);
        if (|pick_dmalen)
            dmalen <= select(pick_dmalen);
    end

    // Gate the lanes held across a packet. LRH0 and the DMA length keep
    // the port clock, because their picks leave too little setup at SS
    // for a gate.
    wire [4:0] lane_clock;

    rltc_clock_gate u_gate_lrh1 (
        .clk(clk),
        .enable(load_lrh1),
        .test_enable(test_enable),
        .gated_clk(lane_clock[0])
    );

    rltc_clock_gate u_gate_bth0 (
        .clk(clk),
        .enable(load_bth0),
        .test_enable(test_enable),
        .gated_clk(lane_clock[1])
    );

    rltc_clock_gate u_gate_bth1 (
        .clk(clk),
        .enable(load_bth1),
        .test_enable(test_enable),
        .gated_clk(lane_clock[2])
    );

    rltc_clock_gate u_gate_bth2 (
        .clk(clk),
        .enable(load_bth2),
        .test_enable(test_enable),
        .gated_clk(lane_clock[3])
    );

    rltc_clock_gate u_gate_aeth (
        .clk(clk),
        .enable(load_aeth),
        .test_enable(test_enable),
        .gated_clk(lane_clock[4])
    );

    always @(posedge lane_clock[0]) begin
        lrh1 <= select(pick_lrh1);
    end

    always @(posedge lane_clock[1]) begin
        bth0 <= select(pick_bth0);
    end

    always @(posedge lane_clock[2]) begin
        bth1 <= select(pick_bth1);
    end

    always @(posedge lane_clock[3]) begin
        bth2 <= select(pick_bth2);
    end

    always @(posedge lane_clock[4]) begin
        aeth <= select(pick_aeth);
    end

    // Decode the opcode
    wire [7:0]  opcode = bth0[31:24];
    wire        has_aeth = (opcode == 8'h0d) | (opcode == 8'h0f) | (opcode == 8'h10) | (opcode == 8'h11);
    wire        has_reth = (opcode == 8'h06) | (opcode == 8'h0a) | (opcode == 8'h0b) | (opcode == 8'h0c);

    // Accumulate the lane count a stage late, saturating
    reg [11:0] lanes_p3;
    reg [12:0] lane_sum;

    always @(*) begin
        lane_sum = (first_p2 ? 13'd0 : {1'b0, lanes_p3}) + {9'd0, word_lanes_p2};
    end

    always @(posedge clk) begin
        lanes_p3 <= lane_sum[12] ? 12'hfff : lane_sum[11:0];
    end

    // Check and hold the finished header (P3)
    reg        done_p3;
    reg [3:0]  vl_p3;
    reg [3:0]  sl_p3;
    reg [1:0]  lnh_p3;
    reg [15:0] dlid_p3;
    reg [15:0] slid_p3;
    reg [10:0] pktlen_p3;
    reg [7:0]  opcode_p3;
    reg [15:0] pkey_p3;
    reg [23:0] destqp_p3;
    reg        ackreq_p3;
    reg [23:0] psn_p3;
    reg [1:0]  padcnt_p3;
    reg        aeth_valid_p3;
    reg [31:0] aeth_p3;
    reg        reth_valid_p3;
    reg [31:0] dmalen_p3;
    reg        header_ok_p3;

    always @(posedge clk) begin
        if (!rst_n)
            done_p3 <= 1'b0;
        else
            done_p3 <= done_p2;
        vl_p3 <= lrh0[31:28];
        sl_p3 <= lrh0[23:20];
        lnh_p3 <= lrh0[17:16];
        dlid_p3 <= lrh0[15:0];
        slid_p3 <= lrh1[15:0];
        pktlen_p3 <= lrh1[26:16];
        opcode_p3 <= opcode;
        pkey_p3 <= bth0[15:0];
        padcnt_p3 <= bth0[21:20];
        destqp_p3 <= bth1[23:0];
        ackreq_p3 <= bth2[31];
        psn_p3 <= bth2[23:0];
        aeth_valid_p3 <= has_aeth;
        aeth_p3 <= has_aeth ? aeth : 32'd0;
        reth_valid_p3 <= has_reth;
        dmalen_p3 <= has_reth ? dmalen : 32'd0;
        header_ok_p3 <= (lrh0[27:24] == 4'd0) & lrh0[17] & (bth0[19:16] == 4'd0);
    end

    // Compare the lanes seen with PktLen and with the headers
    wire [4:0]  header_lanes = 5'd5 + (lnh_p3 == 2'b11 ? 5'd10 : 5'd0) + (aeth_valid_p3 ? 5'd1 : 5'd0) + (reth_valid_p3 ? 5'd4 : 5'd0);
    wire [11:0] expected_lanes = {1'b0, pktlen_p3} + 12'd1;
    wire        len_ok = (lanes_p3 == expected_lanes) & (lanes_p3 >= {7'd0, header_lanes} + 12'd2);

    // Register the results (P4)
    always @(posedge clk) begin
        if (!rst_n)
            hx_done <= 1'b0;
        else
            hx_done <= done_p3;
        hx_vl <= vl_p3;
        hx_sl <= sl_p3;
        hx_lnh <= lnh_p3;
        hx_dlid <= dlid_p3;
        hx_slid <= slid_p3;
        hx_pktlen <= pktlen_p3;
        hx_opcode <= opcode_p3;
        hx_pkey <= pkey_p3;
        hx_destqp <= destqp_p3;
        hx_ackreq <= ackreq_p3;
        hx_psn <= psn_p3;
        hx_padcnt <= padcnt_p3;
        hx_aeth_valid <= aeth_valid_p3;
        hx_syndrome <= aeth_p3[31:24];
        hx_msn <= aeth_p3[23:0];
        hx_reth_valid <= reth_valid_p3;
        hx_dmalen <= dmalen_p3;
        hx_len_ok <= len_ok;
        hx_header_ok <= header_ok_p3;
    end

endmodule
