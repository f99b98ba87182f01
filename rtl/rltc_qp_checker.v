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
    wire [19:0]  e1_k;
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
                .e1_k         (e1_k[10*lane +: 10]),
                .e1_operation (e1_operation[8*lane +: 8]),
                .e1_psn       (e1_psn[24*lane +: 24]),
                .e1_leave     (e1_leave[lane]),
                .acc_valid    (acc_valid[lane]),
                .acc_data     (acc_data[64*lane +: 64])
            );
        end
    endgenerate

    // MTU write command, held until it enters the slot of the lane that
    // owns its entry: slot 1 - side
    reg         command_valid;
    reg         command_slot;
    reg  [9:0]  command_k;
    reg  [2:0]  command_code;
    wire [1:0]  extra_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else if (mtu_write) begin
            command_valid <= 1'b1;
        end else if (|(extra_grant & {command_slot, ~command_slot})) begin
            command_valid <= 1'b0;
        end
        if (mtu_write) begin
            command_slot <= ~mtu_side;
            command_k <= mtu_k;
            command_code <= mtu_code;
        end
    end

    // Pipeline registers, slot d carrying lane d's updates
    reg  [1:0]   stage2_valid;
    reg  [1:0]   stage2_command;
    reg  [1:0]   stage2_refresh;
    reg  [19:0]  stage2_k;
    reg  [15:0]  stage2_operation;
    reg  [47:0]  stage2_psn;
    reg  [45:0]  stage2_length;
    reg  [1:0]   stage2_generation;
    reg  [1:0]   stage2_quiet;

    reg  [1:0]   stage3_valid;
    reg  [1:0]   stage3_command;
    reg  [1:0]   stage3_refresh;
    reg  [19:0]  stage3_k;
    reg  [15:0]  stage3_operation;
    reg  [47:0]  stage3_psn;
    reg  [47:0]  stage3_psn_next;
    reg  [45:0]  stage3_length;
    reg  [1:0]   stage3_generation;
    reg  [1:0]   stage3_quiet;
    reg  [5:0]   stage3_source;
    reg  [5:0]   stage3_live;
    reg  [127:0] stage3_read_value;

    wire [1:0]   result_valid;
    wire [1:0]   result_update;
    wire [19:0]  result_k;
    wire [127:0] result_value;
    wire [1:0]   result_duplicate;
    wire [1:0]   result_gap;
    wire [1:0]   result_nak_retry;
    wire [1:0]   result_read_order;

    wire [127:0] shadow_value;

    // Clear
    wire        clearing;
    wire        clear_start;
    wire        clear_active;
    wire [7:0]  clear_row;
    wire [63:0] clear_value;
    wire        pipeline_empty = ~|stage2_valid & ~|stage3_valid & ~|result_valid;

    rltc_qp_clear u_clear (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear_request  (clear_request),
        .pipeline_empty (pipeline_empty),
        .mtu_default    (mtu_default),
        .clearing       (clearing),
        .clear_start    (clear_start),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .clear_value    (clear_value)
    );

    // Register the clear status for the register block, high also while an
    // MTU command waits, because a second command would replace it.
    // pending and clear_active hand over at one edge, so their OR can glitch
    // into the register block's synchronizer. It takes this register instead.
    reg clear_status;

    always @(posedge clk) begin
        clear_status <= clearing | command_valid;
    end

    assign clear_busy = clear_status;

    // Restart of the side that each slot owns, on a loss of its lane
    wire [1:0]  extra_command = {command_valid & command_slot, command_valid & ~command_slot};
    wire [1:0]  generation;
    wire [1:0]  refresh_valid;
    wire [19:0] refresh_k;
    wire [1:0]  owed;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_restart
            rltc_qp_restart u_restart (
                .clk           (clk),
                .rst_n         (rst_n),
                .clear_start   (clear_start),
                .loss          (e1_valid[lane] & e1_loss[lane] & ~clearing),
                .refresh_grant (extra_grant[lane] & ~extra_command[lane]),
                .generation    (generation[lane]),
                .refresh_valid (refresh_valid[lane]),
                .refresh_k     (refresh_k[10*lane +: 10]),
                .owed          (owed[lane])
            );
        end
    endgenerate

    // Each slot's command or refresh candidate
    wire [1:0]  extra_valid = extra_command | refresh_valid;
    wire [19:0] extra_k = {extra_command[1] ? command_k : refresh_k[19:10],
                           extra_command[0] ? command_k : refresh_k[9:0]};

    // Arbitration between E1 and E2
    wire [7:0]  bank_written;
    wire [7:0]  read_enable;
    wire [63:0] read_row;
    wire [7:0]  read_candidate;

    rltc_qp_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .clearing       (clearing),
        .lane_valid     (e1_valid),
        .lane_update    (e1_update),
        .lane_k         (e1_k),
        .lane_leave     (e1_leave),
        .lane_grant     (e1_grant),
        .extra_valid    (extra_valid),
        .extra_command  (extra_command),
        .extra_k        (extra_k),
        .extra_grant    (extra_grant),
        .stage2_valid   (stage2_valid),
        .stage2_k       (stage2_k),
        .stage3_valid   (stage3_valid),
        .stage3_k       (stage3_k),
        .bank_written   (bank_written),
        .read_enable    (read_enable),
        .read_row       (read_row),
        .read_candidate (read_candidate)
    );

    // E2, the bank read
    wire [1:0]  admit_valid = e1_grant | extra_grant;
    wire [19:0] admit_k = {extra_grant[1] ? extra_k[19:10] : e1_k[19:10],
                           extra_grant[0] ? extra_k[9:0] : e1_k[9:0]};

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 2'b00;
        end else begin
            stage2_valid <= admit_valid;
        end
        stage2_command <= extra_grant & extra_command;
        stage2_refresh <= extra_grant & ~extra_command;
        stage2_k <= admit_k;
        stage2_generation <= generation;
        stage2_quiet <= owed;
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (extra_grant[slot]) begin
                stage2_operation[8*slot +: 8] <= 8'd0;
                stage2_length[23*slot +: 23] <= {20'd0, command_code};
            end else begin
                stage2_operation[8*slot +: 8] <= e1_operation[8*slot +: 8];
                stage2_length[23*slot +: 23] <= e1_data[64*slot +: 23];
            end
        end
        stage2_psn <= e1_psn;
    end

    // Banks, each behind its own clock gate
    wire [7:0]   bank_clock_enable;
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [63:0]  bank_address;
    wire [511:0] bank_write_data;
    wire [511:0] bank_read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            rltc_bank u_bank (
                .clk          (clk),
                .clock_enable (bank_clock_enable[bank]),
                .enable       (bank_enable[bank]),
                .write        (bank_write[bank]),
                .address      (bank_address[8*bank +: 8]),
                .write_data   (bank_write_data[64*bank +: 64]),
                .read_data    (bank_read_data[64*bank +: 64])
            );
        end
    endgenerate

    // E3, read data by bank and the forwarding source for the check.
    // Source bits: 0 the slot's result register, 1 its write shadow, 2 the
    // bank. The operation now at E3 is the youngest older one at the next
    // check, the one now at E4 the next oldest. Every operation writes the
    // generation that it took at E2, so whether a forwarded entry is of an
    // older generation is known here, and the bank's is compared as its
    // data arrives.
    wire [5:0] source;
    wire [5:0] live;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_source
            wire [9:0]  k = stage2_k[10*lane +: 10];
            wire        own_generation = stage2_generation[lane];
            wire [63:0] read_value = bank_read_data[64*k[2:0] +: 64];
            wire        from_result = stage3_valid[lane] && stage3_k[10*lane +: 10] == k;
            wire        from_shadow = result_valid[lane] && result_k[10*lane +: 10] == k;
            wire [2:0]  select = {~from_result & ~from_shadow, ~from_result & from_shadow, from_result};
            wire [2:0]  stale = {read_value[0], result_value[64*lane], stage3_generation[lane]}
                              ^ {3{own_generation}};

            assign source[3*lane +: 3] = select;
            assign live[3*lane +: 3] = select & ~stale;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 2'b00;
        end else begin
            stage3_valid <= stage2_valid;
        end
        stage3_command <= stage2_command;
        stage3_refresh <= stage2_refresh;
        stage3_k <= stage2_k;
        stage3_operation <= stage2_operation;
        stage3_psn <= stage2_psn;
        stage3_length <= stage2_length;
        stage3_generation <= stage2_generation;
        stage3_quiet <= stage2_quiet;
        stage3_source <= source;
        stage3_live <= live;
        stage3_psn_next[23:0] <= stage2_psn[23:0] + 24'd1;
        stage3_psn_next[47:24] <= stage2_psn[47:24] + 24'd1;
        stage3_read_value[63:0] <= bank_read_data[64*stage2_k[2:0] +: 64];
        stage3_read_value[127:64] <= bank_read_data[64*stage2_k[12:10] +: 64];
    end

    // E4, the check
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_check
            rltc_qp_check u_check (
                .clk               (clk),
                .rst_n             (rst_n),
                .stage3_valid      (stage3_valid[lane]),
                .stage3_command    (stage3_command[lane]),
                .stage3_refresh    (stage3_refresh[lane]),
                .stage3_k          (stage3_k[10*lane +: 10]),
                .stage3_operation  (stage3_operation[8*lane +: 8]),
                .stage3_psn        (stage3_psn[24*lane +: 24]),
                .stage3_psn_next   (stage3_psn_next[24*lane +: 24]),
                .stage3_length     (stage3_length[23*lane +: 23]),
                .stage3_generation (stage3_generation[lane]),
                .stage3_quiet      (stage3_quiet[lane]),
                .stage3_source     (stage3_source[3*lane +: 3]),
                .stage3_live       (stage3_live[3*lane +: 3]),
                .stage3_read_value (stage3_read_value[64*lane +: 64]),
                .forward_result    (result_value[64*lane +: 64]),
                .forward_shadow    (shadow_value[64*lane +: 64]),
                .result_valid      (result_valid[lane]),
                .result_update     (result_update[lane]),
                .result_k          (result_k[10*lane +: 10]),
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
        .clk               (clk),
        .rst_n             (rst_n),
        .stage2_valid      (stage2_valid),
        .stage2_k          (stage2_k),
        .stage3_valid      (stage3_valid),
        .stage3_k          (stage3_k),
        .admit_valid       (admit_valid),
        .admit_k           (admit_k),
        .result_k          (result_k),
        .result_value      (result_value),
        .read_enable       (read_enable),
        .read_row          (read_row),
        .read_candidate    (read_candidate),
        .clear_active      (clear_active),
        .clear_row         (clear_row),
        .clear_value       (clear_value),
        .bank_written      (bank_written),
        .bank_enable       (bank_enable),
        .bank_write        (bank_write),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data),
        .bank_clock_enable (bank_clock_enable),
        .shadow_value      (shadow_value)
    );

    // Check results, slot d for lane d, about entry (1 - d, k)
    assign flag_valid = result_update;
    assign flag_lane = 2'b10;
    assign flag_k = result_k;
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
