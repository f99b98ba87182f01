// Blocks seen, FCTBS check and credit compare

module rltc_fc_blocks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [1:0]   data_done,
    input  wire [1:0]   data_good,
    input  wire [7:0]   data_vl,
    input  wire [21:0]  data_pktlen,
    input  wire [5:0]   data_position,

    input  wire [3:0]   fc_valid,
    input  wire [127:0] fc_word,
    input  wire [11:0]  fc_position,

    input  wire [179:0] limit,
    input  wire [14:0]  limit_valid,

    output reg  [3:0]   fctbs_error,
    output reg  [1:0]   over_limit,
    output reg  [7:0]   over_vl,
    output reg  [23:0]  over_blocks,
    output reg  [5:0]   over_position
);

    // field views
    wire [3:0]  fc_op    [0:3];
    wire [11:0] fc_fctbs [0:3];
    wire [3:0]  fc_vl    [0:3];
    wire [2:0]  fc_pos   [0:3];
    wire [3:0]  dt_vl    [0:1];
    wire [2:0]  dt_pos   [0:1];
    wire [7:0]  dt_blocks [0:1];

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_fc
            assign fc_op[index]    = fc_word[32 * index + 28 +: 4];
            assign fc_fctbs[index] = fc_word[32 * index + 16 +: 12];
            assign fc_vl[index]    = fc_word[32 * index + 12 +: 4];
            assign fc_pos[index]   = fc_position[3 * index +: 3];
        end
        for (index = 0; index < 2; index = index + 1) begin : g_data
            assign dt_vl[index]     = data_vl[4 * index +: 4];
            assign dt_pos[index]    = data_position[3 * index +: 3];
            assign dt_blocks[index] = {1'b0, data_pktlen[11 * index + 4 +: 7]} + 8'd1;
        end
    endgenerate

    // order the word's events per VL (stage X)
    reg [3:0]  fc_sync;
    reg [1:0]  data_counted;
    reg [3:0]  x_fc_check;
    reg [3:0]  x_fc_use_previous;
    reg [47:0] x_fc_previous;
    reg [35:0] x_fc_add;
    reg [3:0]  x_fc_last;
    reg [1:0]  x_data_use_fc;
    reg [23:0] x_data_base;
    reg [17:0] x_data_add;
    reg [1:0]  x_data_last;
    reg [2:0]  previous_position;
    reg        previous_found;
    reg        later_found;
    reg [8:0]  add_sum;
    integer    event_index;
    integer    other;
    integer    slot;

    always @(*) begin
        for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
            fc_sync[event_index] = fc_valid[event_index] & (fc_vl[event_index] != 4'd15);
        end
        for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
            data_counted[event_index] = data_done[event_index] & data_good[event_index] & (dt_vl[event_index] != 4'd15);
        end

        // flow-control packets
        for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
            previous_found    = 1'b0;
            previous_position = 3'd0;
            x_fc_previous[12 * event_index +: 12] = 12'd0;
            for (other = 0; other < event_index; other = other + 1) begin
                if (fc_sync[other] & (fc_vl[other] == fc_vl[event_index])) begin
                    previous_found    = 1'b1;
                    previous_position = fc_pos[other];
                    x_fc_previous[12 * event_index +: 12] = fc_fctbs[other];
                end
            end
            add_sum = 9'd0;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (data_counted[slot] & (dt_vl[slot] == fc_vl[event_index]) & (dt_pos[slot] < fc_pos[event_index])
                    & (~previous_found | (dt_pos[slot] > previous_position))) begin
                    add_sum = add_sum + {1'b0, dt_blocks[slot]};
                end
            end
            later_found = 1'b0;
            for (other = event_index + 1; other < 4; other = other + 1) begin
                if (fc_sync[other] & (fc_vl[other] == fc_vl[event_index])) begin
                    later_found = 1'b1;
                end
            end
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (data_counted[slot] & (dt_vl[slot] == fc_vl[event_index]) & (dt_pos[slot] > fc_pos[event_index])) begin
                    later_found = 1'b1;
                end
            end
            x_fc_check[event_index]        = fc_sync[event_index] & (fc_op[event_index] == 4'd0);
            x_fc_use_previous[event_index] = previous_found;
            x_fc_add[9 * event_index +: 9] = add_sum;
            x_fc_last[event_index]         = fc_sync[event_index] & ~later_found;
        end

        // data packets
        for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
            previous_found    = 1'b0;
            previous_position = 3'd0;
            x_data_base[12 * event_index +: 12] = 12'd0;
            for (other = 0; other < 4; other = other + 1) begin
                if (fc_sync[other] & (fc_vl[other] == dt_vl[event_index]) & (fc_pos[other] < dt_pos[event_index])) begin
                    previous_found    = 1'b1;
                    previous_position = fc_pos[other];
                    x_data_base[12 * event_index +: 12] = fc_fctbs[other];
                end
            end
            add_sum     = {1'b0, dt_blocks[event_index]};
            later_found = 1'b0;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if ((slot != event_index) & data_counted[slot] & (dt_vl[slot] == dt_vl[event_index])) begin
                    if ((dt_pos[slot] < dt_pos[event_index]) & (~previous_found | (dt_pos[slot] > previous_position))) begin
                        add_sum = add_sum + {1'b0, dt_blocks[slot]};
                    end
                    if (dt_pos[slot] > dt_pos[event_index]) begin
                        later_found = 1'b1;
                    end
                end
            end
            for (other = 0; other < 4; other = other + 1) begin
                if (fc_sync[other] & (fc_vl[other] == dt_vl[event_index]) & (fc_pos[other] > dt_pos[event_index])) begin
                    later_found = 1'b1;
                end
            end
            x_data_use_fc[event_index]       = previous_found;
            x_data_add[9 * event_index +: 9] = add_sum;
            x_data_last[event_index]         = data_counted[event_index] & ~later_found;
        end
    end

    // stage X registers
    reg [3:0]  y_fc_check;
    reg [3:0]  y_fc_use_previous;
    reg [47:0] y_fc_previous;
    reg [35:0] y_fc_add;
    reg [3:0]  y_fc_last;
    reg [47:0] y_fc_fctbs;
    reg [15:0] y_fc_vl;
    reg [1:0]  y_data_counted;
    reg [1:0]  y_data_use_fc;
    reg [23:0] y_data_base;
    reg [17:0] y_data_add;
    reg [1:0]  y_data_last;
    reg [7:0]  y_data_vl;
    reg [5:0]  y_data_position;
    reg [23:0] y_limit;
    reg [1:0]  y_limit_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            y_fc_check     <= 4'd0;
            y_fc_last      <= 4'd0;
            y_data_counted <= 2'd0;
            y_data_last    <= 2'd0;
        end else begin
            y_fc_check     <= x_fc_check;
            y_fc_last      <= x_fc_last;
            y_data_counted <= data_counted;
            y_data_last    <= x_data_last;
        end
    end

    always @(posedge clk) begin
        y_fc_use_previous <= x_fc_use_previous;
        y_fc_previous     <= x_fc_previous;
        y_fc_add          <= x_fc_add;
        y_data_use_fc     <= x_data_use_fc;
        y_data_base       <= x_data_base;
        y_data_add        <= x_data_add;
        y_data_vl         <= data_vl;
        y_data_position   <= data_position;
        for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
            y_fc_fctbs[12 * event_index +: 12] <= fc_fctbs[event_index];
            y_fc_vl[4 * event_index +: 4]      <= fc_vl[event_index];
        end
        for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
            y_limit[12 * event_index +: 12] <= (dt_vl[event_index] == 4'd15) ? 12'd0 : limit[12 * dt_vl[event_index] +: 12];
            y_limit_valid[event_index]      <= (dt_vl[event_index] != 4'd15) & limit_valid[dt_vl[event_index]];
        end
    end

    // read and update blocks seen (stage Y)
    wire [179:0] seen_counts;
    reg  [11:0]  blocks_seen [0:14];
    reg  [11:0]  seen_value;
    reg  [11:0]  base_value;
    reg  [11:0]  expected;
    reg  [11:0]  carries;
    reg  [23:0]  data_value;
    reg  [3:0]   fctbs_mismatch;
    reg  [14:0]  seen_load;
    integer      vl;

    always @(*) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            blocks_seen[vl] = seen_counts[12 * vl +: 12];
        end
    end

    always @(*) begin
        for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
            seen_value = (y_data_vl[4 * event_index +: 4] == 4'd15) ? 12'd0 : blocks_seen[y_data_vl[4 * event_index +: 4]];
            base_value = y_data_use_fc[event_index] ? y_data_base[12 * event_index +: 12] : seen_value;
            data_value[12 * event_index +: 12] = base_value + {3'd0, y_data_add[9 * event_index +: 9]};
        end

        // Compare base + add with FCTBS without a carry chain: the sum
        // equals FCTBS exactly when the three-way XOR equals the carries.
        for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
            seen_value = (y_fc_vl[4 * event_index +: 4] == 4'd15) ? 12'd0 : blocks_seen[y_fc_vl[4 * event_index +: 4]];
            base_value = y_fc_use_previous[event_index] ? y_fc_previous[12 * event_index +: 12] : seen_value;
            expected   = {3'd0, y_fc_add[9 * event_index +: 9]};
            carries    = ((base_value & expected) | ((base_value | expected) & ~y_fc_fctbs[12 * event_index +: 12])) << 1;
            fctbs_mismatch[event_index] = y_fc_check[event_index]
                                        & ((base_value ^ expected ^ y_fc_fctbs[12 * event_index +: 12]) != carries);
        end
    end

    // load enable of each VL's count
    always @(*) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            seen_load[vl] = ~rst_n;
            for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
                seen_load[vl] = seen_load[vl] | (y_fc_last[event_index] & (y_fc_vl[4 * event_index +: 4] == vl[3:0]));
            end
            for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
                seen_load[vl] = seen_load[vl] | (y_data_last[event_index] & (y_data_vl[4 * event_index +: 4] == vl[3:0]));
            end
        end
    end

    // gate each VL's count
    genvar seen_vl;
    generate
        for (seen_vl = 0; seen_vl < 15; seen_vl = seen_vl + 1) begin : g_seen
            wire       seen_clock;
            reg [11:0] count;
            integer    seen_event;

            rltc_clock_gate u_gate (
                .clk         (clk),
                .enable      (seen_load[seen_vl]),
                .test_enable (test_enable),
                .gated_clk   (seen_clock)
            );

            always @(posedge seen_clock) begin
                if (!rst_n) begin
                    count <= 12'd0;
                end else begin
                    for (seen_event = 0; seen_event < 4; seen_event = seen_event + 1) begin
                        if (y_fc_last[seen_event] & (y_fc_vl[4 * seen_event +: 4] == seen_vl)) begin
                            count <= y_fc_fctbs[12 * seen_event +: 12];
                        end
                    end
                    for (seen_event = 0; seen_event < 2; seen_event = seen_event + 1) begin
                        if (y_data_last[seen_event] & (y_data_vl[4 * seen_event +: 4] == seen_vl)) begin
                            count <= data_value[12 * seen_event +: 12];
                        end
                    end
                end
            end

            assign seen_counts[12 * seen_vl +: 12] = count;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fctbs_error <= 4'd0;
        end else begin
            fctbs_error <= fctbs_mismatch;
        end
    end

    // stage Y registers for the credit compare
    reg [1:0]  z_data_counted;
    reg [23:0] z_data_value;
    reg [23:0] z_limit;
    reg [1:0]  z_limit_valid;
    reg [7:0]  z_data_vl;
    reg [5:0]  z_data_position;

    always @(posedge clk) begin
        if (!rst_n) begin
            z_data_counted <= 2'd0;
        end else begin
            z_data_counted <= y_data_counted;
        end
    end

    always @(posedge clk) begin
        z_data_value    <= data_value;
        z_limit         <= y_limit;
        z_limit_valid   <= y_limit_valid;
        z_data_vl       <= y_data_vl;
        z_data_position <= y_data_position;
    end

    // over the limit when (FCCL - blocks) mod 4096 exceeds 2048 (stage Z)
    reg [11:0] headroom;
    reg [1:0]  over;

    always @(*) begin
        for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
            headroom = z_limit[12 * event_index +: 12] - z_data_value[12 * event_index +: 12];
            over[event_index] = z_data_counted[event_index] & z_limit_valid[event_index]
                              & headroom[11] & (headroom[10:0] != 11'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            over_limit <= 2'd0;
        end else begin
            over_limit <= over;
        end
    end

    always @(posedge clk) begin
        over_vl       <= z_data_vl;
        over_blocks   <= z_data_value;
        over_position <= z_data_position;
    end

endmodule
