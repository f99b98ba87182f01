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

    // A lane map holds the next mode for each current mode, two bits each.
    // Compose two maps, applying inner first
    function [7:0] compose;
        input [7:0] outer;
        input [7:0] inner;
        integer state;
        begin
            for (state = 0; state < 4; state = state + 1)
                compose[2 * state +: 2] = outer[2 * inner[2 * state +: 2] +: 2];
        end
    endfunction

    // Admit at most two data packets a word
    reg [7:0] accepted;
    reg [7:0] dropped;
    reg       one_before;
    reg       two_before;
    integer   lane;

    always @(*) begin
        one_before = (mode == MODE_DATA);
        two_before = 1'b0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            accepted[lane] = p0_sop[lane] & ~p0_link[lane] & ~two_before;
            dropped[lane] = p0_sop[lane] & ~p0_link[lane] & two_before;
            two_before = two_before | (one_before & p0_sop[lane] & ~p0_link[lane]);
            one_before = one_before | (p0_sop[lane] & ~p0_link[lane]);
        end
    end

    // Build each lane's map
    reg [7:0] lane_map [0:7];
    reg [1:0] start_mode;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (p0_eop[lane])
                start_mode = MODE_IDLE;
            else if (p0_link[lane])
                start_mode = MODE_LINK;
            else if (dropped[lane])
                start_mode = MODE_DISCARD;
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
    integer   distance;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            span[lane] = lane_map[lane];
        for (distance = 1; distance < 8; distance = distance * 2) begin
            for (lane = 7; lane >= distance; lane = lane - 1)
                span[lane] = compose(span[lane], span[lane - distance]);
        end
    end

    // Find the mode ahead of each lane
    reg [1:0] mode_ahead [0:7];
    wire [1:0] next_mode = span[7][2 * mode +: 2];

    always @(*) begin
        mode_ahead[0] = mode;
        for (lane = 1; lane < 8; lane = lane + 1)
            mode_ahead[lane] = span[lane - 1][2 * mode +: 2];
    end

    // Assign slots in start order
    reg [7:0] lane_slot;
    reg [7:0] prior_slot;
    reg       toggle;

    always @(*) begin
        toggle = slot;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            prior_slot[lane] = toggle;
            toggle = toggle ^ accepted[lane];
            lane_slot[lane] = toggle;
        end
    end

    // Count lanes from the newest start
    reg [47:0] lane_index;
    reg [6:0]  carried;
    reg [5:0]  next_index;
    integer    start;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            carried = {1'b0, index} + lane[6:0];
            lane_index[6 * lane +: 6] = carried[6] ? 6'd63 : carried[5:0];
            for (start = 0; start <= lane; start = start + 1) begin
                if (p0_sop[start])
                    lane_index[6 * lane +: 6] = lane[5:0] - start[5:0];
            end
        end
        carried = {1'b0, index} + 7'd8;
        next_index = carried[6] ? 6'd63 : carried[5:0];
        for (start = 0; start < 8; start = start + 1) begin
            if (p0_sop[start])
                next_index = 6'd8 - start[5:0];
        end
    end

    // Classify each lane and flag errors
    reg [7:0] data_lane;
    reg [7:0] link_lane;
    reg [7:0] abort_lane;
    reg [7:0] error_lane;
    reg [15:0] lane_kind;
    reg [1:0] abort_slot;
    reg       open_data;
    reg       open_link;
    reg       closed;

    always @(*) begin
        abort_slot = 2'b00;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            open_data = (mode_ahead[lane] == MODE_DATA);
            open_link = (mode_ahead[lane] == MODE_LINK);
            closed = (mode_ahead[lane] == MODE_IDLE);
            if (p0_sop[lane]) begin
                data_lane[lane] = accepted[lane];
                link_lane[lane] = p0_link[lane] & ~p0_eop[lane];
                error_lane[lane] = open_data | open_link | dropped[lane] | (p0_link[lane] & p0_eop[lane]);
            end else begin
                data_lane[lane] = open_data & ~p0_link[lane];
                link_lane[lane] = open_link & p0_link[lane] & p0_eop[lane];
                error_lane[lane] = (closed & p0_eop[lane]) | (open_data & p0_link[lane]) | (open_link & ~(p0_link[lane] & p0_eop[lane]));
            end
            abort_lane[lane] = open_data & (p0_sop[lane] | p0_link[lane]);
            lane_kind[2 * lane +: 2] = {link_lane[lane], data_lane[lane]};
            if (abort_lane[lane])
                abort_slot[prior_slot[lane]] = 1'b1;
        end
    end

    // Register the P1 bus
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            slot <= 1'b1;
            index <= 6'd0;
            d_valid <= 1'b0;
            d_kind <= 16'd0;
            d_first <= 8'd0;
            d_last <= 8'd0;
            d_abort <= 2'b00;
            d_err_delineation <= 1'b0;
        end else begin
            if (p0_valid) begin
                mode <= next_mode;
                slot <= lane_slot[7];
                index <= next_index;
            end
            d_valid <= p0_valid;
            d_kind <= p0_valid ? lane_kind : 16'd0;
            d_first <= p0_valid ? (p0_sop & (data_lane | link_lane)) : 8'd0;
            d_last <= p0_valid ? (p0_eop & (data_lane | link_lane)) : 8'd0;
            d_abort <= p0_valid ? abort_slot : 2'b00;
            d_err_delineation <= p0_valid & (|error_lane);
        end
        d_data <= p0_data;
        d_slot <= lane_slot;
        d_index <= lane_index;
    end

endmodule
