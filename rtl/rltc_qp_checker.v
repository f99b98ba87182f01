// Queue-pair checker

module rltc_qp_checker #(
    parameter LINK = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   lane_valid,
    input  wire [127:0] lane_data,
    output wire [1:0]   lane_ready,
    output wire [1:0]   acc_valid,
    output wire [127:0] acc_data,

    output wire [1:0]   flag_valid,
    output wire [1:0]   flag_lane,
    output wire [19:0]  flag_k,
    output wire [1:0]   flag_duplicate,
    output wire [1:0]   flag_gap,
    output wire [1:0]   flag_nak_retry,
    output wire [1:0]   flag_read_order,
    output wire [15:0]  flag_retries,

    input  wire         clear_request,
    input  wire [2:0]   mtu_default,
    input  wire         mtu_write,
    input  wire [9:0]   mtu_k,
    input  wire         mtu_side,
    input  wire [2:0]   mtu_code,
    output wire         clear_busy,

    output wire [31:0]  count_updates,
    output wire [31:0]  count_discarded,
    output wire [31:0]  count_untracked,
    output wire [31:0]  count_duplicate,
    output wire [31:0]  count_gap,
    output wire [31:0]  count_nak_retry,
    output wire [31:0]  count_read_order
);

    // E1 summary lanes
    wire [1:0]   e1_valid;
    wire [127:0] e1_data;
    wire [1:0]   e1_update;
    wire [1:0]   e1_loss;
    wire [21:0]  e1_entry;
    wire [15:0]  e1_operation;
    wire [47:0]  e1_psn;
    wire [1:0]   e1_leave;
    wire [1:0]   e1_grant;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            rltc_qp_lane #(.LANE(lane)) u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .lane_valid   (lane_valid[lane]),
                .lane_data    (lane_data[64*lane +: 64]),
                .lane_ready   (lane_ready[lane]),
                .e1_valid     (e1_valid[lane]),
                .e1_data      (e1_data[64*lane +: 64]),
                .e1_update    (e1_update[lane]),
                .e1_loss      (e1_loss[lane]),
                .e1_entry     (e1_entry[11*lane +: 11]),
                .e1_operation (e1_operation[8*lane +: 8]),
                .e1_psn       (e1_psn[24*lane +: 24]),
                .e1_leave     (e1_leave[lane]),
                .acc_valid    (acc_valid[lane]),
                .acc_data     (acc_data[64*lane +: 64])
            );
        end
    endgenerate

    // MTU write command, held until it enters the pipeline
    reg         command_valid;
    reg  [10:0] command_entry;
    reg  [2:0]  command_code;
    wire        command_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else if (mtu_write) begin
            command_valid <= 1'b1;
        end else if (command_grant) begin
            command_valid <= 1'b0;
        end
        if (mtu_write) begin
            command_entry <= {mtu_side, mtu_k};
            command_code <= mtu_code;
        end
    end

    // Pipeline registers, slot d carrying lane d (slot 0 also the command)
    reg  [1:0]   stage2_valid;
    reg  [1:0]   stage2_command;
    reg  [21:0]  stage2_entry;
    reg  [15:0]  stage2_operation;
    reg  [47:0]  stage2_psn;
    reg  [45:0]  stage2_length;

    reg  [1:0]   stage3_valid;
    reg  [1:0]   stage3_command;
    reg  [21:0]  stage3_entry;
    reg  [15:0]  stage3_operation;
    reg  [47:0]  stage3_psn;
    reg  [47:0]  stage3_psn_next;
    reg  [45:0]  stage3_length;
    reg  [9:0]   stage3_source;
    reg  [127:0] stage3_read_value;

    wire [1:0]   result_valid;
    wire [1:0]   result_update;
    wire [21:0]  result_entry;
    wire [127:0] result_value;
    wire [1:0]   result_duplicate;
    wire [1:0]   result_gap;
    wire [1:0]   result_nak_retry;
    wire [1:0]   result_read_order;

    wire [127:0] shadow_value;

    // Clear
    wire        clearing;
    wire        clear_active;
    wire [7:0]  clear_row;
    wire [63:0] clear_value;
    wire        pipeline_empty = ~|stage2_valid & ~|stage3_valid & ~|result_valid;
    wire        loss_seen = |(e1_valid & e1_loss);

    rltc_qp_clear u_clear (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear_request  (clear_request),
        .loss_seen      (loss_seen),
        .pipeline_empty (pipeline_empty),
        .mtu_default    (mtu_default),
        .clearing       (clearing),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .clear_value    (clear_value)
    );

    // Register the clear status for the register block
    // pending and clear_active hand over at one edge, so their OR can glitch
    // into the register block's synchronizer. It takes this register instead.
    reg clear_status;

    always @(posedge clk) begin
        clear_status <= clearing;
    end

    assign clear_busy = clear_status;

    // Arbitration between E1 and E2
    wire [7:0]  bank_written;
    wire [7:0]  read_enable;
    wire [63:0] read_row;

    rltc_qp_arbiter u_arbiter (
        .clk           (clk),
        .rst_n         (rst_n),
        .clearing      (clearing),
        .lane_valid    (e1_valid),
        .lane_update   (e1_update),
        .lane_entry    (e1_entry),
        .lane_leave    (e1_leave),
        .lane_grant    (e1_grant),
        .command_valid (command_valid),
        .command_entry (command_entry),
        .command_grant (command_grant),
        .stage2_valid  (stage2_valid),
        .stage2_entry  (stage2_entry),
        .stage3_valid  (stage3_valid),
        .stage3_entry  (stage3_entry),
        .bank_written  (bank_written),
        .read_enable   (read_enable),
        .read_row      (read_row)
    );

    // E2, the bank read
    wire [1:0]  admit_valid = {e1_grant[1], e1_grant[0] | command_grant};
    wire [21:0] admit_entry = {e1_entry[21:11], command_grant ? command_entry : e1_entry[10:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 2'b00;
        end else begin
            stage2_valid <= admit_valid;
        end
        stage2_command <= {1'b0, command_grant};
        if (command_grant) begin
            stage2_entry[10:0] <= command_entry;
            stage2_operation[7:0] <= 8'd0;
            stage2_length[22:0] <= {20'd0, command_code};
        end else begin
            stage2_entry[10:0] <= e1_entry[10:0];
            stage2_operation[7:0] <= e1_operation[7:0];
            stage2_length[22:0] <= e1_data[22:0];
        end
        stage2_psn[23:0] <= e1_psn[23:0];
        stage2_entry[21:11] <= e1_entry[21:11];
        stage2_operation[15:8] <= e1_operation[15:8];
        stage2_length[45:23] <= e1_data[86:64];
        stage2_psn[47:24] <= e1_psn[47:24];
    end

    // Banks
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [63:0]  bank_address;
    wire [511:0] bank_write_data;
    wire [511:0] bank_read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            rltc_bank u_bank (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .address    (bank_address[8*bank +: 8]),
                .write_data (bank_write_data[64*bank +: 64]),
                .read_data  (bank_read_data[64*bank +: 64])
            );
        end
    endgenerate

    // E3, read data by bank and the forwarding source for the check
    // Source bits: 0 and 1 the result registers, 2 and 3 the write
    // shadows, 4 the bank. The update now at E3 is the youngest older one
    // at the next check, the one now at E4 the next oldest.
    wire [9:0] source;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_source
            wire [10:0] entry = stage2_entry[11*lane +: 11];
            wire [1:0]  from_result;
            wire [1:0]  from_shadow;

            assign from_result[0] = stage3_valid[0] && stage3_entry[10:0] == entry;
            assign from_result[1] = stage3_valid[1] && stage3_entry[21:11] == entry;
            assign from_shadow[0] = result_valid[0] && result_entry[10:0] == entry;
            assign from_shadow[1] = result_valid[1] && result_entry[21:11] == entry;
            assign source[5*lane +: 2] = from_result;
            assign source[5*lane+2 +: 2] = (|from_result) ? 2'b00 : from_shadow;
            assign source[5*lane+4] = ~|from_result & ~|from_shadow;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 2'b00;
        end else begin
            stage3_valid <= stage2_valid;
        end
        stage3_command <= stage2_command;
        stage3_entry <= stage2_entry;
        stage3_operation <= stage2_operation;
        stage3_psn <= stage2_psn;
        stage3_length <= stage2_length;
        stage3_source <= source;
        stage3_psn_next[23:0] <= stage2_psn[23:0] + 24'd1;
        stage3_psn_next[47:24] <= stage2_psn[47:24] + 24'd1;
        stage3_read_value[63:0] <= bank_read_data[64*stage2_entry[2:0] +: 64];
        stage3_read_value[127:64] <= bank_read_data[64*stage2_entry[13:11] +: 64];
    end

    // E4, the check
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_check
            rltc_qp_check u_check (
                .clk               (clk),
                .rst_n             (rst_n),
                .stage3_valid      (stage3_valid[lane]),
                .stage3_command    (stage3_command[lane]),
                .stage3_entry      (stage3_entry[11*lane +: 11]),
                .stage3_operation  (stage3_operation[8*lane +: 8]),
                .stage3_psn        (stage3_psn[24*lane +: 24]),
                .stage3_psn_next   (stage3_psn_next[24*lane +: 24]),
                .stage3_length     (stage3_length[23*lane +: 23]),
                .stage3_source     (stage3_source[5*lane +: 5]),
                .stage3_read_value (stage3_read_value[64*lane +: 64]),
                .result_values     (result_value),
                .shadow_values     (shadow_value),
                .result_valid      (result_valid[lane]),
                .result_update     (result_update[lane]),
                .result_entry      (result_entry[11*lane +: 11]),
                .result_value      (result_value[64*lane +: 64]),
                .result_duplicate  (result_duplicate[lane]),
                .result_gap        (result_gap[lane]),
                .result_nak_retry  (result_nak_retry[lane]),
                .result_read_order (result_read_order[lane])
            );
        end
    endgenerate

    // E5, write-back and the write shadow
    rltc_qp_writeback u_writeback (
        .clk             (clk),
        .rst_n           (rst_n),
        .stage2_valid    (stage2_valid),
        .stage2_entry    (stage2_entry),
        .stage3_valid    (stage3_valid),
        .stage3_entry    (stage3_entry),
        .admit_valid     (admit_valid),
        .admit_entry     (admit_entry),
        .result_entry    (result_entry),
        .result_value    (result_value),
        .read_enable     (read_enable),
        .read_row        (read_row),
        .clear_active    (clear_active),
        .clear_row       (clear_row),
        .clear_value     (clear_value),
        .bank_written    (bank_written),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .shadow_value    (shadow_value)
    );

    // Check results, slot d for lane d
    assign flag_valid = result_update;
    assign flag_lane = 2'b10;
    assign flag_k = {result_entry[20:11], result_entry[9:0]};
    assign flag_duplicate = result_duplicate & result_update;
    assign flag_gap = result_gap & result_update;
    assign flag_nak_retry = result_nak_retry & result_update;
    assign flag_read_order = result_read_order & result_update;
    assign flag_retries = {result_value[79:72], result_value[15:8]};

    // Counters
    rltc_qp_counters u_counters (
        .clk              (clk),
        .rst_n            (rst_n),
        .updates          (result_update),
        .discarded        (e1_valid & e1_leave & e1_update & {2{clearing}}),
        .untracked        (e1_valid & e1_leave & ~e1_update),
        .duplicate        (flag_duplicate),
        .gap              (flag_gap),
        .nak_retry        (flag_nak_retry),
        .read_order       (flag_read_order),
        .count_updates    (count_updates),
        .count_discarded  (count_discarded),
        .count_untracked  (count_untracked),
        .count_duplicate  (count_duplicate),
        .count_gap        (count_gap),
        .count_nak_retry  (count_nak_retry),
        .count_read_order (count_read_order)
    );

endmodule
