// Packet delineator

module rltc_delineator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] p0_data,
    input  wire         p0_valid,
    input  wire [7:0]   p0_sop,
    input  wire [7:0]   p0_eop,
    input  wire [7:0]   p0_link,
    output reg          d_valid,
    output reg  [255:0] d_data,
    output reg  [15:0]  d_kind,
    output reg  [7:0]   d_slot,
    output reg  [47:0]  d_index,
    output reg  [7:0]   d_first,
    output reg  [7:0]   d_last,
    output reg  [1:0]   d_abort,
    output reg          d_err_delineation
);

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_DATA = 2'd1;
    localparam [1:0] MODE_LINK = 2'd2;
    localparam [1:0] MODE_DISCARD = 2'd3;

    // State after the last valid word
    reg [1:0] mode;
    reg       slot;
    reg [5:0] index;

    // The word is resolved once for every mode it can start in, and the mode
    // register selects among the four results last, so that it stays off the
    // long paths. A lane map holds the next mode for each current mode.

    // Compose two lane maps, applying inner first
    function [7:0] compose;
        input [7:0] outer;
        input [7:0] inner;
        integer state;
        begin
            for (state = 0; state < 4; state = state + 1)
                compose[2 * state +: 2] = outer[2 * inner[2 * state +: 2] +: 2];
        end
    endfunction

    // Admit at most two data packets a word, with and without a carried one.
    // A start that is turned away discards the lanes up to the next start.
    reg [7:0] accepted [0:1];
    reg [7:0] dropped [0:1];
    reg [7:0] parity [0:1];
    reg [7:0] discarded [0:1];
    reg       one_before;
    reg       two_before;
    reg       toggle;
    reg       turned_away;

    always @(*) begin
        for (integer carried = 0; carried < 2; carried = carried + 1) begin
            one_before = (carried == 1);
            two_before = 1'b0;
            toggle = 1'b0;
            turned_away = 1'b0;
            for (integer lane = 0; lane < 8; lane = lane + 1) begin
                accepted[carried][lane] = p0_sop[lane] & ~p0_link[lane] & ~two_before;
                dropped[carried][lane] = p0_sop[lane] & ~p0_link[lane] & two_before;
                two_before = two_before | (one_before & p0_sop[lane] & ~p0_link[lane]);
                one_before = one_before | (p0_sop[lane] & ~p0_link[lane]);
                toggle = toggle ^ accepted[carried][lane];
                parity[carried][lane] = toggle;
                if (p0_sop[lane])
                    turned_away = dropped[carried][lane];
                discarded[carried][lane] = turned_away;
            end
        end
    end

    // Build each lane's map, taking every start as accepted
    reg [7:0] lane_map [0:7];
    reg [1:0] start_mode;

    always @(*) begin
        for (integer lane = 0; lane < 8; lane = lane + 1) begin
            if (p0_eop[lane])
                start_mode = MODE_IDLE;
            else if (p0_link[lane])
                start_mode = MODE_LINK;
            else
                start_mode = MODE_DATA;
            if (p0_sop[lane]) begin
                lane_map[lane] = {4{start_mode}};
            end else begin
                lane_map[lane][2 * MODE_IDLE +: 2] = MODE_IDLE;
                lane_map[lane][2 * MODE_DATA +: 2] = p0_eop[lane] ? MODE_IDLE : (p0_link[lane] ? MODE_DISCARD : MODE_DATA);
                lane_map[lane][2 * MODE_LINK +: 2] = p0_eop[lane] ? MODE_IDLE : MODE_DISCARD;
                lane_map[lane][2 * MODE_DISCARD +: 2] = p0_eop[lane] ? MODE_IDLE : MODE_DISCARD;
            end
        end
    end

    // Combine maps over lanes 0 to n in a three-level prefix tree.
    // The loop runs downwards, so each level reads the previous level's maps.
    reg [7:0] span [0:7];

    always @(*) begin
        for (integer lane = 0; lane < 8; lane = lane + 1)
            span[lane] = lane_map[lane];
        for (integer distance = 1; distance < 8; distance = distance * 2) begin
            for (integer lane = 7; lane >= distance; lane = lane - 1)
                span[lane] = compose(span[lane], span[lane - distance]);
        end
    end

    // Classify each lane and flag errors, for every starting mode
    reg [15:0] kind_from [0:3];
    reg [7:0]  first_from [0:3];
    reg [7:0]  last_from [0:3];
    reg [1:0]  abort_from [0:3];
    reg        error_from [0:3];
    reg [1:0]  next_from [0:3];
    reg [1:0]  ahead;
    reg        data_lane;
    reg        link_lane;
    reg        error_lane;
    reg        prior_parity;
    reg        carry;

    always @(*) begin
        for (integer start = 0; start < 4; start = start + 1) begin
            carry = (start[1:0] == MODE_DATA);
            abort_from[start] = 2'b00;
            error_from[start] = 1'b0;
            next_from[start] = span[7][2 * start +: 2];
            if ((next_from[start] == MODE_DATA) & discarded[carry][7])
                next_from[start] = MODE_DISCARD;
            for (integer lane = 0; lane < 8; lane = lane + 1) begin
                if (lane == 0) begin
                    ahead = start[1:0];
                    prior_parity = 1'b0;
                end else begin
                    ahead = span[lane - 1][2 * start +: 2];
                    prior_parity = parity[carry][lane - 1];
                    if ((ahead == MODE_DATA) & discarded[carry][lane - 1])
                        ahead = MODE_DISCARD;
                end
                if (p0_sop[lane]) begin
                    data_lane = accepted[carry][lane];
                    link_lane = p0_link[lane] & ~p0_eop[lane];
                    error_lane = (ahead == MODE_DATA) | (ahead == MODE_LINK) | dropped[carry][lane] | (p0_link[lane] & p0_eop[lane]);
                end else begin
                    data_lane = (ahead == MODE_DATA) & ~p0_link[lane];
                    link_lane = (ahead == MODE_LINK) & p0_link[lane] & p0_eop[lane];
                    error_lane = ((ahead == MODE_IDLE) & p0_eop[lane]) | ((ahead == MODE_DATA) & p0_link[lane]) | ((ahead == MODE_LINK) & ~(p0_link[lane] & p0_eop[lane]));
                end
                kind_from[start][2 * lane +: 2] = {link_lane, data_lane};
                first_from[start][lane] = p0_sop[lane] & (data_lane | link_lane);
                last_from[start][lane] = p0_eop[lane] & (data_lane | link_lane);
                error_from[start] = error_from[start] | error_lane;
                if ((ahead == MODE_DATA) & (p0_sop[lane] | p0_link[lane]))
                    abort_from[start][prior_parity] = 1'b1;
            end
        end
    end

    // Count lanes from the newest start
    reg [47:0] lane_index;
    reg [6:0]  sum;
    reg [5:0]  next_index;

    always @(*) begin
        for (integer lane = 0; lane < 8; lane = lane + 1) begin
            sum = {1'b0, index} + lane[6:0];
            lane_index[6 * lane +: 6] = sum[6] ? 6'd63 : sum[5:0];
            for (integer origin = 0; origin <= lane; origin = origin + 1) begin
                if (p0_sop[origin])
                    lane_index[6 * lane +: 6] = lane[5:0] - origin[5:0];
            end
        end
        sum = {1'b0, index} + 7'd8;
        next_index = sum[6] ? 6'd63 : sum[5:0];
        for (integer origin = 0; origin < 8; origin = origin + 1) begin
            if (p0_sop[origin])
                next_index = 6'd8 - origin[5:0];
        end
    end

    // Select by the mode the word starts in
    wire       carry_data = (mode == MODE_DATA);
    wire [7:0] lane_slot = {8{slot}} ^ parity[carry_data];
    wire [1:0] abort_parity = abort_from[mode];
    wire [1:0] abort_slot = slot ? {abort_parity[0], abort_parity[1]} : abort_parity;

    // Register the P1 bus
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            slot <= 1'b1;
            d_valid <= 1'b0;
            d_kind <= 16'd0;
            d_first <= 8'd0;
            d_last <= 8'd0;
            d_abort <= 2'b00;
            d_err_delineation <= 1'b0;
        end else begin
            if (p0_valid) begin
                mode <= next_from[mode];
                slot <= lane_slot[7];
            end
            d_valid <= p0_valid;
            d_kind <= p0_valid ? kind_from[mode] : 16'd0;
            d_first <= p0_valid ? first_from[mode] : 8'd0;
            d_last <= p0_valid ? last_from[mode] : 8'd0;
            d_abort <= p0_valid ? abort_slot : 2'b00;
            d_err_delineation <= p0_valid & error_from[mode];
        end
        if (p0_valid)
            index <= next_index;
        d_data <= p0_data;
        d_slot <= lane_slot;
        d_index <= lane_index;
    end

endmodule
