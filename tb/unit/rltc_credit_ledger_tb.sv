// Credit ledger unit test, two partners

`timescale 1ps/1ps

module rltc_credit_ledger_tb;

    // unrelated port clocks
    reg [1:0] clk = 2'b00;

    always #470 clk[0] = ~clk[0];

    initial begin
        #211;
        forever #473 clk[1] = ~clk[1];
    end

    reg [1:0] rst_n = 2'b00;

    // P1 bus and P4 record of each side
    reg         d_valid [0:1];
    reg [255:0] d_data  [0:1];
    reg [15:0]  d_kind  [0:1];
    reg [7:0]   d_slot  [0:1];
    reg [7:0]   d_first [0:1];
    reg [7:0]   d_last  [0:1];
    reg [1:0]   p4_done   [0:1];
    reg [1:0]   p4_good   [0:1];
    reg [7:0]   p4_vl     [0:1];
    reg [21:0]  p4_pktlen [0:1];

    // P1 data ends waiting for their P4 record
    reg [1:0]   pipe_done   [0:1][0:2];
    reg [1:0]   pipe_good   [0:1][0:2];
    reg [7:0]   pipe_vl     [0:1][0:2];
    reg [21:0]  pipe_pktlen [0:1][0:2];

    wire [1:0]   data_abort     [0:1];
    wire [3:0]   fc_valid       [0:1];
    wire [3:0]   fc_lpcrc_error [0:1];
    wire [3:0]   fc_fctbs_error [0:1];
    wire [127:0] fc_word        [0:1];
    wire [11:0]  fc_position    [0:1];
    wire [5:0]   data_position  [0:1];
    wire         delineation_error [0:1];
    wire         credit_error   [0:1];
    wire [3:0]   credit_vl      [0:1];
    wire [11:0]  credit_limit   [0:1];
    wire [11:0]  credit_blocks  [0:1];
    wire         alive [0:1];
    wire         req   [0:1];
    wire [3:0]   vl    [0:1];
    wire [11:0]  fccl  [0:1];
    wire         ack   [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            rltc_credit_ledger u_ledger (
                .clk               (clk[side]),
                .rst_n             (rst_n[side]),
                .test_enable       (1'b0),
                .d_valid           (d_valid[side]),
                .d_data            (d_data[side]),
                .d_kind            (d_kind[side]),
                .d_slot            (d_slot[side]),
                .d_first           (d_first[side]),
                .d_last            (d_last[side]),
                .d_abort           (2'b00),
                .d_err_delineation (1'b0),
                .data_done         (p4_done[side]),
                .data_good         (p4_good[side]),
                .data_vl           (p4_vl[side]),
                .data_pktlen       (p4_pktlen[side]),
                .data_abort        (data_abort[side]),
                .fc_valid          (fc_valid[side]),
                .fc_lpcrc_error    (fc_lpcrc_error[side]),
                .fc_fctbs_error    (fc_fctbs_error[side]),
                .fc_word           (fc_word[side]),
                .fc_position       (fc_position[side]),
                .data_position     (data_position[side]),
                .delineation_error (delineation_error[side]),
                .credit_error      (credit_error[side]),
                .credit_vl         (credit_vl[side]),
                .credit_limit      (credit_limit[side]),
                .credit_blocks     (credit_blocks[side]),
                .fc_out_alive      (alive[side]),
                .fc_out_req        (req[side]),
                .fc_out_vl         (vl[side]),
                .fc_out_fccl       (fccl[side]),
                .fc_out_ack        (ack[1 - side]),
                .fc_in_alive       (alive[1 - side]),
                .fc_in_req         (req[1 - side]),
                .fc_in_vl          (vl[1 - side]),
                .fc_in_fccl        (fccl[1 - side]),
                .fc_in_ack         (ack[side])
            );

            // P4 records follow their P1 word by three cycles
            always @(posedge clk[side]) begin
                p4_done[side]        <= pipe_done[side][2];
                p4_good[side]        <= pipe_good[side][2];
                p4_vl[side]          <= pipe_vl[side][2];
                p4_pktlen[side]      <= pipe_pktlen[side][2];
                pipe_done[side][2]   <= pipe_done[side][1];
                pipe_good[side][2]   <= pipe_good[side][1];
                pipe_vl[side][2]     <= pipe_vl[side][1];
                pipe_pktlen[side][2] <= pipe_pktlen[side][1];
                pipe_done[side][1]   <= pipe_done[side][0];
                pipe_good[side][1]   <= pipe_good[side][0];
                pipe_vl[side][1]     <= pipe_vl[side][0];
                pipe_pktlen[side][1] <= pipe_pktlen[side][0];
            end
        end
    endgenerate

    // LPCRC, checked against known values below
    function automatic [15:0] crc16(input [31:0] lane);
        reg [15:0] crc;
        integer byte_index;
        integer bit_index;
        begin
            crc = 16'hFFFF;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    if (crc[0] ^ lane[31 - 8 * byte_index - 7 + bit_index]) begin
                        crc = (crc >> 1) ^ 16'hD008;
                    end else begin
                        crc = crc >> 1;
                    end
                end
            end
            crc16 = ~crc;
        end
    endfunction

    // word building, one word a cycle on each side
    reg [255:0] build_data  [0:1];
    reg [15:0]  build_kind  [0:1];
    reg [7:0]   build_slot  [0:1];
    reg [7:0]   build_first [0:1];
    reg [7:0]   build_last  [0:1];
    reg [1:0]   build_done  [0:1];
    reg [1:0]   build_good  [0:1];
    reg [7:0]   build_vl    [0:1];
    reg [21:0]  build_pktlen [0:1];
    reg [31:0]  straddle_lane [0:1];
    integer     bad_crc = 0;

    task automatic clear_word(input integer s);
        build_data[s]   = 256'd0;
        build_kind[s]   = 16'd0;
        build_slot[s]   = 8'd0;
        build_first[s]  = 8'd0;
        build_last[s]   = 8'd0;
        build_done[s]   = 2'b00;
        build_good[s]   = 2'b00;
        build_vl[s]     = 8'd0;
        build_pktlen[s] = 22'd0;
    endtask

    // flow-control packet starting in lane, lane 7 straddles into the next word
    task automatic fc_packet(input integer s, input integer lane, input [3:0] op, input [11:0] fctbs,
                             input [3:0] packet_vl, input [11:0] packet_fccl);
        reg [31:0] first_lane;
        reg [15:0] crc;
        begin
            first_lane = {op, fctbs, packet_vl, packet_fccl};
            crc = crc16(first_lane) ^ bad_crc[15:0];
            build_data[s][32 * lane +: 32] = first_lane;
            build_kind[s][2 * lane +: 2]   = 2'd2;
            build_first[s][lane]           = 1'b1;
            if (lane < 7) begin
                build_data[s][32 * (lane + 1) +: 32] = {crc[7:0], crc[15:8], 16'd0};
                build_kind[s][2 * (lane + 1) +: 2]   = 2'd2;
                build_last[s][lane + 1]              = 1'b1;
            end else begin
                straddle_lane[s] = {crc[7:0], crc[15:8], 16'd0};
            end
        end
    endtask

    task automatic fc_straddle_end(input integer s);
        build_data[s][31:0] = straddle_lane[s];
        build_kind[s][1:0]  = 2'd2;
        build_last[s][0]    = 1'b1;
    endtask

    // last lane of a data packet and its P4 record
    task automatic data_end(input integer s, input integer lane, input integer slot, input [3:0] packet_vl,
                            input [10:0] pktlen, input good);
        build_kind[s][2 * lane +: 2]   = 2'd1;
        build_last[s][lane]            = 1'b1;
        build_slot[s][lane]            = slot[0];
        build_done[s][slot]            = 1'b1;
        build_good[s][slot]            = good;
        build_vl[s][4 * slot +: 4]     = packet_vl;
        build_pktlen[s][11 * slot +: 11] = pktlen;
    endtask

    task automatic send_word(input integer s);
        @(negedge clk[s]);
        d_valid[s] = 1'b1;
        d_data[s]  = build_data[s];
        d_kind[s]  = build_kind[s];
        d_slot[s]  = build_slot[s];
        d_first[s] = build_first[s];
        d_last[s]  = build_last[s];
        pipe_done[s][0]   = build_done[s];
        pipe_good[s][0]   = build_good[s];
        pipe_vl[s][0]     = build_vl[s];
        pipe_pktlen[s][0] = build_pktlen[s];
        clear_word(s);
    endtask

    task automatic idle(input integer s, input integer cycles);
        repeat (cycles) begin
            send_word(s);
        end
    endtask

    // handshake rules on both links
    integer errors = 0;
    reg [15:0] held [0:1];

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_check
            reg req_previous = 1'b0;
            reg ack_seen = 1'b0;

            always @(posedge clk[side]) begin
                if (rst_n[side]) begin
                    if (req[side] & ~req_previous) begin
                        held[side] = {vl[side], fccl[side]};
                        ack_seen   = 1'b0;
                        if (ack[1 - side]) begin
                            $display("ERROR: side %0d raised its request with the acknowledge high", side);
                            errors = errors + 1;
                        end
                    end
                    if (req[side] & ~ack_seen & ({vl[side], fccl[side]} != held[side])) begin
                        $display("ERROR: side %0d changed VL or FCCL before the acknowledge", side);
                        errors = errors + 1;
                    end
                    if (ack[1 - side]) begin
                        ack_seen = 1'b1;
                    end
                end
                req_previous <= req[side];
            end
        end
    endgenerate

    // events
    integer credit_errors [0:1];
    integer fctbs_errors  [0:1];
    integer lpcrc_errors  [0:1];
    integer fc_packets    [0:1];
    reg [3:0]  last_credit_vl     [0:1];
    reg [11:0] last_credit_limit  [0:1];
    reg [11:0] last_credit_blocks [0:1];

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_events
            integer packet;

            always @(posedge clk[side]) begin
                if (rst_n[side]) begin
                    if (credit_error[side]) begin
                        credit_errors[side]      = credit_errors[side] + 1;
                        last_credit_vl[side]     = credit_vl[side];
                        last_credit_limit[side]  = credit_limit[side];
                        last_credit_blocks[side] = credit_blocks[side];
                        $display("  side %0d credit error VL %0d limit %0d blocks %0d at %0t",
                                 side, credit_vl[side], credit_limit[side], credit_blocks[side], $time);
                    end
                    for (packet = 0; packet < 4; packet = packet + 1) begin
                        if (fc_valid[side][packet]) begin
                            fc_packets[side] = fc_packets[side] + 1;
                            if (fc_lpcrc_error[side][packet]) lpcrc_errors[side] = lpcrc_errors[side] + 1;
                            if (fc_fctbs_error[side][packet]) fctbs_errors[side] = fctbs_errors[side] + 1;
                        end
                    end
                end
            end
        end
    endgenerate

    // over-limit results that the window holds on side 1
    integer held_results = 0;

    always @(posedge clk[1]) begin
        if (rst_n[1] & (g_side[1].u_ledger.over_limit != 2'b00)) begin
            held_results = held_results + 1;
        end
    end

    // order of exported VLs on side 0
    reg [3:0] sent_order [0:63];
    integer   sent_count = 0;
    reg       req0_previous = 1'b0;

    always @(posedge clk[0]) begin
        if (req[0] & ~req0_previous & (sent_count < 64)) begin
            sent_order[sent_count] = vl[0];
            sent_count = sent_count + 1;
        end
        req0_previous <= req[0];
    end

    // limit arrival on side 1
    function automatic [11:0] limit_of(input integer s, input integer lane_vl);
        if (s == 0) limit_of = g_side[0].u_ledger.u_import.limit[12 * lane_vl +: 12];
        else        limit_of = g_side[1].u_ledger.u_import.limit[12 * lane_vl +: 12];
    endfunction

    function automatic limit_known(input integer s, input integer lane_vl);
        if (s == 0) limit_known = g_side[0].u_ledger.u_import.limit_valid[lane_vl];
        else        limit_known = g_side[1].u_ledger.u_import.limit_valid[lane_vl];
    endfunction

    // export requests of each side
    integer requests [0:1];

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_requests
            reg req_before = 1'b0;

            always @(posedge clk[side]) begin
                if (req[side] & ~req_before) begin
                    requests[side] = requests[side] + 1;
                end
                req_before <= req[side];
            end
        end
    endgenerate

    // Register gate checks
    // Each group's next value is worked out from its flops' own load
    // conditions, and every edge at which it differs from the present value
    // must find the group's clock gate open.
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_gates
            // straddle lane
            wire straddle_start = d_valid[side] & (d_kind[side][15:14] == 2'd2) & d_first[side][7] & ~d_last[side][7];

            rltc_gate_check #(.GROUP(side ? "side 1 straddle lane" : "side 0 straddle lane")) u_straddle (
                .clk       (clk[side]),
                .change    (straddle_start && (d_data[side][255:224] !== g_side[side].u_ledger.u_parse.straddle_word)),
                .gated_clk (g_side[side].u_ledger.u_parse.straddle_clock)
            );

            // blocks seen of each VL
            for (genvar seen_vl = 0; seen_vl < 15; seen_vl = seen_vl + 1) begin : g_seen
                reg [11:0] next;

                always @(*) begin
                    next = g_side[side].u_ledger.u_blocks.g_seen[seen_vl].count;
                    if (!rst_n[side]) begin
                        next = 12'd0;
                    end else begin
                        for (int event_index = 0; event_index < 4; event_index++) begin
                            if (g_side[side].u_ledger.u_blocks.y_fc_last[event_index]
                                && g_side[side].u_ledger.u_blocks.y_fc_vl[4 * event_index +: 4] == seen_vl) begin
                                next = g_side[side].u_ledger.u_blocks.y_fc_fctbs[12 * event_index +: 12];
                            end
                        end
                        for (int event_index = 0; event_index < 2; event_index++) begin
                            if (g_side[side].u_ledger.u_blocks.y_data_last[event_index]
                                && g_side[side].u_ledger.u_blocks.y_data_vl[4 * event_index +: 4] == seen_vl) begin
                                next = g_side[side].u_ledger.u_blocks.data_value[12 * event_index +: 12];
                            end
                        end
                    end
                end

                rltc_gate_check #(.GROUP(side ? $sformatf("side 1 blocks seen VL %0d", seen_vl)
                                              : $sformatf("side 0 blocks seen VL %0d", seen_vl))) u_check (
                    .clk       (clk[side]),
                    .change    (next !== g_side[side].u_ledger.u_blocks.g_seen[seen_vl].count),
                    .gated_clk (g_side[side].u_ledger.u_blocks.g_seen[seen_vl].seen_clock)
                );
            end

            // held over-limit results, with the window's tick and service
            // worked out here from the held ages
            reg [14:0]  pending_next;
            reg [44:0]  age_next;
            reg [179:0] required_next;
            reg [14:0]  expired;
            reg         service;
            reg [3:0]   service_vl;
            wire        tick = &g_side[side].u_ledger.u_credit.tick_count;

            always @(*) begin
                service = 1'b0;
                service_vl = 4'd0;
                for (int vl_index = 14; vl_index >= 0; vl_index--) begin
                    expired[vl_index] = g_side[side].u_ledger.u_credit.pending[vl_index]
                                      && g_side[side].u_ledger.u_credit.age[3 * vl_index +: 3] == 3'd5;
                    if (expired[vl_index]) begin
                        service = 1'b1;
                        service_vl = vl_index[3:0];
                    end
                end
                pending_next = g_side[side].u_ledger.u_credit.pending;
                age_next = g_side[side].u_ledger.u_credit.age;
                required_next = g_side[side].u_ledger.u_credit.required;
                for (int vl_index = 0; vl_index < 15; vl_index++) begin
                    if (!rst_n[side]) begin
                        pending_next[vl_index] = 1'b0;
                        age_next[3 * vl_index +: 3] = 3'd0;
                    end else if (service && service_vl == vl_index) begin
                        pending_next[vl_index] = 1'b0;
                    end else if (!g_side[side].u_ledger.u_credit.pending[vl_index]) begin
                        if (g_side[side].u_ledger.u_credit.arriving[vl_index]) begin
                            pending_next[vl_index] = 1'b1;
                            required_next[12 * vl_index +: 12] = g_side[side].u_ledger.u_credit.arriving_blocks[12 * vl_index +: 12];
                            age_next[3 * vl_index +: 3] = 3'd0;
                        end
                    end else if (tick && age_next[3 * vl_index +: 3] != 3'd5) begin
                        age_next[3 * vl_index +: 3] = age_next[3 * vl_index +: 3] + 3'd1;
                    end
                end
            end

            rltc_gate_check #(.GROUP(side ? "side 1 held results" : "side 0 held results")) u_held (
                .clk       (clk[side]),
                .change    ({pending_next, age_next, required_next} !== {g_side[side].u_ledger.u_credit.pending,
                               g_side[side].u_ledger.u_credit.age, g_side[side].u_ledger.u_credit.required}),
                .gated_clk (g_side[side].u_ledger.u_credit.held_clock)
            );

            // latest FCCL of each VL
            reg [179:0] latest_next;

            always @(*) begin
                latest_next = g_side[side].u_ledger.u_export.latest;
                for (int slot = 0; slot < 4; slot++) begin
                    if (g_side[side].u_ledger.u_export.update_valid[slot]
                        && g_side[side].u_ledger.u_export.update_word[32 * slot + 12 +: 4] != 4'd15) begin
                        latest_next[12 * g_side[side].u_ledger.u_export.update_word[32 * slot + 12 +: 4] +: 12]
                            = g_side[side].u_ledger.u_export.update_word[32 * slot +: 12];
                    end
                end
            end

            rltc_gate_check #(.GROUP(side ? "side 1 latest FCCLs" : "side 0 latest FCCLs")) u_latest (
                .clk       (clk[side]),
                .change    (latest_next !== g_side[side].u_ledger.u_export.latest),
                .gated_clk (g_side[side].u_ledger.u_export.latest_clock)
            );

            // imported limits, taken at the request's rise
            reg [179:0] limit_next;
            wire        accept = g_side[side].u_ledger.u_import.partner_sync[0] & g_side[side].u_ledger.u_import.partner_sync[1]
                               & ~ack[side];

            always @(*) begin
                limit_next = g_side[side].u_ledger.u_import.limit;
                if (accept && vl[1 - side] != 4'd15) begin
                    limit_next[12 * vl[1 - side] +: 12] = fccl[1 - side];
                end
            end

            rltc_gate_check #(.GROUP(side ? "side 1 imported limits" : "side 0 imported limits")) u_limit (
                .clk       (clk[side]),
                .change    (limit_next !== g_side[side].u_ledger.u_import.limit),
                .gated_clk (g_side[side].u_ledger.u_import.limit_clock)
            );
        end
    endgenerate

    task automatic expect_true(input condition, input [8*80-1:0] text);
        if (!condition) begin
            $display("ERROR: %0s", text);
            errors = errors + 1;
        end
    endtask

    // Limits that side 1 takes while side 0 resets in a transfer. With the
    // check on, every limit that side 1 loads must be one that side 0 raised
    // its request with: VL 5 and FCCL 0x123.
    reg        reset_import_check = 1'b0;
    integer    foreign_imports = 0;
    integer    reset_imports = 0;
    reg [14:0] valid_before = 15'd0;
    reg [179:0] limits_before = 180'd0;

    always @(negedge clk[1]) begin : import_monitor
        integer lane_vl;
        for (lane_vl = 0; lane_vl < 15; lane_vl = lane_vl + 1) begin
            if (reset_import_check && limit_known(1, lane_vl)
                    && (!valid_before[lane_vl] || (limit_of(1, lane_vl) != limits_before[12 * lane_vl +: 12]))) begin
                if ((lane_vl != 5) || (limit_of(1, lane_vl) != 12'h123)) begin
                    $display("ERROR: side 1 took VL %0d limit %03h, which side 0 never sent, at %0t",
                             lane_vl, limit_of(1, lane_vl), $time);
                    errors = errors + 1;
                    foreign_imports = foreign_imports + 1;
                end else if (!rst_n[0]) begin
                    reset_imports = reset_imports + 1;
                end
            end
            valid_before[lane_vl] = limit_known(1, lane_vl);
            limits_before[12 * lane_vl +: 12] = limit_of(1, lane_vl);
        end
    end

    // watchdog
    initial begin
        #80_000_000;
        $display("UNIT FAIL: watchdog");
        $finish;
    end

    integer  index;
    integer  start_time;
    integer  arrival;
    integer  worst;
    integer  cycles;
    integer  start_count;
    integer  break_check = 0;
    reg [3:0] expected_vl;
    reg [14:0] arrived;

    initial begin
        for (index = 0; index < 2; index = index + 1) begin
            d_valid[index] = 1'b0;
            d_data[index]  = 256'd0;
            d_kind[index]  = 16'd0;
            d_slot[index]  = 8'd0;
            d_first[index] = 8'd0;
            d_last[index]  = 8'd0;
            p4_done[index] = 2'b00;
            p4_good[index] = 2'b00;
            p4_vl[index]   = 8'd0;
            p4_pktlen[index] = 22'd0;
            pipe_done[index][0] = 2'b00;
            pipe_done[index][1] = 2'b00;
            pipe_done[index][2] = 2'b00;
            credit_errors[index] = 0;
            fctbs_errors[index]  = 0;
            lpcrc_errors[index]  = 0;
            fc_packets[index]    = 0;
            requests[index]      = 0;
            clear_word(index);
        end
        void'($value$plusargs("break=%d", break_check));

        $display("phase: LPCRC known values");
        expect_true(crc16(32'h0000_0000) == 16'h62B3, "LPCRC of 00000000");
        expect_true(crc16(32'h0123_4567) == 16'h17E2, "LPCRC of 01234567");
        expect_true(crc16(32'h1FFF_E0AB) == 16'hE14D, "LPCRC of 1FFFE0AB");

        $display("phase: reset, both sides alive");
        #20_000;
        rst_n = 2'b11;
        fork
            idle(0, 40);
            idle(1, 40);
        join
        expect_true(alive[0] & alive[1], "alive after reset");

        $display("phase: four packets in a word and one straddling, FCCL to the partner");
        fc_packet(0, 0, 4'd0, 12'd0, 4'd0, 12'd100);
        fc_packet(0, 2, 4'd0, 12'd0, 4'd1, 12'd101);
        fc_packet(0, 4, 4'd0, 12'd0, 4'd2, 12'd102);
        fc_packet(0, 7, 4'd0, 12'd0, 4'd3, 12'd103);
        send_word(0);
        fc_straddle_end(0);
        fc_packet(0, 1, 4'd0, 12'd0, 4'd4, 12'd104);
        fc_packet(0, 3, 4'd0, 12'd0, 4'd5, 12'd105);
        fc_packet(0, 5, 4'd1, 12'd0, 4'd6, 12'd106);
        send_word(0);
        idle(0, 200);
        for (index = 0; index < 7; index = index + 1) begin
            expect_true(limit_known(1, index) && (limit_of(1, index) == 100 + index), "limit imported on side 1");
        end
        expect_true(!limit_known(1, 7), "VL 7 has no limit");
        expect_true(fc_packets[0] == 7, "seven packets parsed");
        expect_true(lpcrc_errors[0] == 0, "no LPCRC error");
        expect_true(fctbs_errors[0] == 0, "no FCTBS error with no data");

        $display("phase: round robin over 15 dirty VLs and the worst transfer time");
        sent_count = 0;
        for (index = 0; index < 15; index = index + 1) begin
            fc_packet(0, 2 * (index % 4), 4'd0, 12'd0, index[3:0], 12'd200 + index[11:0]);
            if ((index % 4) == 3 || index == 14) begin
                send_word(0);
            end
        end
        start_time = $time;
        worst = 0;
        idle(0, 300);
        for (index = 0; index < 15; index = index + 1) begin
            expect_true(limit_of(1, index) == 200 + index, "new limit on side 1");
        end
        for (index = 1; index < sent_count; index = index + 1) begin
            expected_vl = (sent_order[index - 1] == 4'd14) ? 4'd0 : sent_order[index - 1] + 4'd1;
            if (sent_order[index] != expected_vl) begin
                $display("ERROR: transfer %0d sent VL %0d after VL %0d", index, sent_order[index], sent_order[index - 1]);
                errors = errors + 1;
            end
        end
        expect_true(sent_count == 15, "each dirty VL sent once");

        // time each VL's arrival, burst of 15 again
        $display("phase: transfer time of a burst of 15");
        for (index = 0; index < 15; index = index + 1) begin
            fc_packet(0, 2 * (index % 4), 4'd0, 12'd0, index[3:0], 12'd300 + index[11:0]);
            if ((index % 4) == 3 || index == 14) begin
                send_word(0);
                if (index == 3) start_time = $time;
            end
        end
        worst = 0;
        arrived = 15'd0;
        fork
            idle(0, 300);
            begin
                for (cycles = 0; cycles < 300; cycles = cycles + 1) begin
                    @(posedge clk[1]);
                    for (index = 0; index < 15; index = index + 1) begin
                        if (!arrived[index] && (limit_of(1, index) == 300 + index)) begin
                            arrived[index] = 1'b1;
                            arrival = ($time - start_time) / 940;
                            if (arrival > worst) worst = arrival;
                        end
                    end
                end
            end
        join
        expect_true(arrived == 15'h7FFF, "every VL of the burst arrived");
        $display("  last limit of the burst arrived %0d port cycles after the first word left P1", worst);
        expect_true(worst < 200, "burst transfer within 200 cycles");
        $display("FIGURE fccl_burst_cycles %0d", worst);

        $display("phase: data over the limit, new limit inside the window");
        // side 1 checks its data against the limits of side 0, VL 1 limit 301;
        // blocks seen on side 1 VL 1 go 128, 256 and 356, the last over the limit
        start_count = held_results;
        data_end(1, 6, 0, 4'd1, 11'd2047, 1'b1);
        send_word(1);
        data_end(1, 6, 1, 4'd1, 11'd2047, 1'b1);
        send_word(1);
        data_end(1, 6, 0, 4'd1, 11'd1599, 1'b1);
        send_word(1);
        idle(1, 60);
        fc_packet(0, 0, 4'd0, 12'd0, 4'd1, 12'd400);
        send_word(0);
        fork
            idle(0, 400);
            idle(1, 400);
        join
        expect_true(held_results == start_count + 1, "the third packet was over the limit and held");
        expect_true(credit_errors[1] == 0, "no credit error when the limit arrives in the window");

        $display("phase: data over the limit, no new limit");
        // VL 2 has limit 302; three packets of 128 blocks pass it with the third
        start_count = credit_errors[1];
        data_end(1, 3, 0, 4'd2, 11'd2047, 1'b1);
        send_word(1);
        data_end(1, 3, 1, 4'd2, 11'd2047, 1'b1);
        send_word(1);
        data_end(1, 3, 0, 4'd2, 11'd2047, 1'b1);
        send_word(1);
        start_time = $time;
        idle(1, 250);
        expect_true(credit_errors[1] == start_count, "no credit error before the window ends");
        idle(1, 120);
        expect_true(credit_errors[1] == start_count + 1, "one credit error after the window");
        expect_true((last_credit_vl[1] == 4'd2) && (last_credit_limit[1] == 12'd302)
                    && (last_credit_blocks[1] == 12'd384 + break_check[11:0]), "credit error fields");

        $display("phase: bad packets are neither counted nor checked");
        start_count = credit_errors[1];
        data_end(1, 3, 0, 4'd2, 11'd1599, 1'b0);
        send_word(1);
        idle(1, 400);
        expect_true(credit_errors[1] == start_count, "a bad packet raised a credit error");

        $display("phase: FCTBS check against blocks seen on side 1");
        // side 1 VL 2 has seen 384 blocks
        start_count = fctbs_errors[1];
        fc_packet(1, 0, 4'd0, 12'd384, 4'd2, 12'd900);
        data_end(1, 7, 0, 4'd2, 11'd15, 1'b1);
        send_word(1);
        fc_packet(1, 0, 4'd0, 12'd385, 4'd2, 12'd900);
        fc_packet(1, 4, 4'd0, 12'd389, 4'd2, 12'd900);
        send_word(1);
        idle(1, 20);
        expect_true(fctbs_errors[1] == start_count + 1, "one FCTBS error of three");

        $display("phase: LPCRC error");
        start_count = lpcrc_errors[1];
        bad_crc = 16'h0100;
        fc_packet(1, 2, 4'd0, 12'd206, 4'd3, 12'd900);
        bad_crc = 0;
        fc_packet(1, 5, 4'd2, 12'd206, 4'd3, 12'd900);
        send_word(1);
        idle(1, 20);
        expect_true(lpcrc_errors[1] == start_count + 2, "bad LPCRC and a bad op");

        $display("phase: reset of side 0 alone in a burst");
        for (index = 0; index < 12; index = index + 1) begin
            fc_packet(0, 2 * (index % 4), 4'd0, 12'd0, index[3:0], 12'd400 + index[11:0]);
            if ((index % 4) == 3) begin
                send_word(0);
            end
        end
        idle(0, 20);
        rst_n[0] = 1'b0;
        fork
            idle(0, 30);
            idle(1, 30);
        join
        expect_true(!req[0] & !ack[0], "side 0 idle in reset");
        expect_true(!limit_known(1, 0) & !limit_known(1, 5), "side 1 forgot the limits of side 0");
        expect_true(!req[1], "side 1 request low while side 0 is in reset");
        start_count = credit_errors[1];
        data_end(1, 3, 0, 4'd3, 11'd2047, 1'b1);
        send_word(1);
        rst_n[0] = 1'b1;
        fork
            idle(0, 400);
            idle(1, 400);
        join
        expect_true(credit_errors[1] == start_count, "no credit check without limits");
        expect_true(limit_known(0, 2) && (limit_of(0, 2) == 12'd900), "side 1 resent its limits to side 0");
        expect_true(!limit_known(1, 0), "side 0 holds no limits after its reset");

        $display("phase: access in the first cycle after reset");
        fc_packet(0, 0, 4'd0, 12'd0, 4'd9, 12'd777);
        send_word(0);
        idle(0, 100);
        expect_true(limit_known(1, 9) && (limit_of(1, 9) == 12'd777), "first packet after reset exported");

        $display("phase: FCTBS loads and limits on every VL of both sides");
        // Op 1 packets load blocks seen without a check, so every VL's
        // count and limit becomes nonzero on both sides.
        start_count = fctbs_errors[0] + fctbs_errors[1] + lpcrc_errors[0] + lpcrc_errors[1];
        for (index = 0; index < 15; index = index + 1) begin
            fc_packet(0, 2 * (index % 4), 4'd1, 12'd100 + index[11:0], index[3:0], 12'd500 + index[11:0]);
            fc_packet(1, 2 * (index % 4), 4'd1, 12'd200 + index[11:0], index[3:0], 12'd600 + index[11:0]);
            if ((index % 4) == 3 || index == 14) begin
                fork
                    send_word(0);
                    send_word(1);
                join
            end
        end
        fc_packet(1, 7, 4'd1, 12'd300, 4'd7, 12'd607);
        send_word(1);
        fc_straddle_end(1);
        send_word(1);
        fork
            idle(0, 300);
            idle(1, 300);
        join
        for (index = 0; index < 15; index = index + 1) begin
            expect_true(limit_known(1, index) && (limit_of(1, index) == 500 + index), "side 1 took every limit of side 0");
            expect_true(limit_known(0, index) && (limit_of(0, index) == 600 + index), "side 0 took every limit of side 1");
            expect_true(g_side[0].u_ledger.u_blocks.blocks_seen[index] == 100 + index, "side 0 blocks seen loaded");
            expect_true(g_side[1].u_ledger.u_blocks.blocks_seen[index] == ((index == 7) ? 300 : 200 + index),
                        "side 1 blocks seen loaded");
        end
        expect_true(fctbs_errors[0] + fctbs_errors[1] + lpcrc_errors[0] + lpcrc_errors[1] == start_count,
                    "no FCTBS or LPCRC error from op 1 packets");

        $display("phase: VL 15 traffic on side 1");
        // VL 15 is not flow controlled, so nothing may count, check, hold or
        // export it
        begin
            reg [179:0] seen_before;
            reg [179:0] latest_before;
            reg [179:0] limits_before;
            integer     requests_before;
            integer     credit_before;
            integer     fctbs_before;
            integer     packets_before;
            seen_before     = g_side[1].u_ledger.u_blocks.seen_counts;
            latest_before   = g_side[1].u_ledger.u_export.latest;
            limits_before   = g_side[0].u_ledger.u_import.limit;
            requests_before = requests[1];
            credit_before   = credit_errors[1];
            fctbs_before    = fctbs_errors[1];
            packets_before  = fc_packets[1];
            fc_packet(1, 0, 4'd0, 12'd5, 4'd15, 12'd999);
            data_end(1, 3, 0, 4'd15, 11'd2047, 1'b1);
            fc_packet(1, 4, 4'd0, 12'd77, 4'd15, 12'd1);
            data_end(1, 6, 1, 4'd15, 11'd2047, 1'b1);
            send_word(1);
            fc_packet(1, 7, 4'd1, 12'd3, 4'd15, 12'd2);
            send_word(1);
            fc_straddle_end(1);
            data_end(1, 5, 0, 4'd15, 11'd100, 1'b1);
            send_word(1);
            fork
                idle(0, 400);
                idle(1, 400);
            join
            expect_true(fc_packets[1] == packets_before + 3, "three VL 15 packets parsed");
            expect_true(fctbs_errors[1] == fctbs_before, "no FCTBS check on VL 15");
            expect_true(credit_errors[1] == credit_before, "no credit check on VL 15");
            expect_true(g_side[1].u_ledger.u_credit.pending == 15'd0, "no VL 15 result held");
            expect_true(g_side[1].u_ledger.u_blocks.seen_counts == seen_before, "VL 15 changed no blocks seen");
            expect_true(g_side[1].u_ledger.u_export.latest == latest_before, "VL 15 changed no latest FCCL");
            expect_true(requests[1] == requests_before, "VL 15 exported nothing");
            expect_true(g_side[0].u_ledger.u_import.limit == limits_before, "VL 15 changed no limit of the partner");
        end

        $display("phase: two over-limit packets and more on one VL within the window");
        // Side 1 VL 5 has seen 205 blocks. With a limit of 255 the first
        // packet of 128 blocks is over and holds 333, and the later ones
        // (461, then 589 and 717 in one word, then 845) must leave it held.
        // Side 0 VL 6 holds its own result at the same time.
        fc_packet(0, 0, 4'd1, 12'd105, 4'd5, 12'd255);
        send_word(0);
        fc_packet(1, 0, 4'd1, 12'd206, 4'd6, 12'd50);
        send_word(1);
        fork
            idle(0, 200);
            idle(1, 200);
        join
        expect_true(limit_of(1, 5) == 12'd255, "side 1 VL 5 limit 255");
        expect_true(limit_of(0, 6) == 12'd50, "side 0 VL 6 limit 50");
        begin
            integer held_before;
            integer side_0_before;
            held_before = held_results;
            start_count = credit_errors[1];
            side_0_before = credit_errors[0];
            fork
                begin
                    data_end(1, 2, 0, 4'd5, 11'd2047, 1'b1);
                    send_word(1);
                    idle(1, 30);
                    data_end(1, 4, 1, 4'd5, 11'd2047, 1'b1);
                    send_word(1);
                    idle(1, 30);
                    data_end(1, 1, 0, 4'd5, 11'd2047, 1'b1);
                    data_end(1, 6, 1, 4'd5, 11'd2047, 1'b1);
                    send_word(1);
                    idle(1, 30);
                    data_end(1, 7, 0, 4'd5, 11'd2047, 1'b1);
                    send_word(1);
                    idle(1, 100);
                end
                begin
                    data_end(0, 3, 0, 4'd6, 11'd2047, 1'b1);
                    send_word(0);
                    idle(0, 200);
                end
            join
            expect_true(held_results == held_before + 4, "over-limit packets in four cycles on side 1");
            expect_true(g_side[1].u_ledger.u_credit.pending[5] && (g_side[1].u_ledger.u_credit.required[12 * 5 +: 12] == 12'd333),
                        "the first over-limit result of VL 5 stays held");
            expect_true(g_side[0].u_ledger.u_credit.pending[6] && (g_side[0].u_ledger.u_credit.required[12 * 6 +: 12] == 12'd234),
                        "side 0 holds VL 6");
            expect_true(credit_errors[1] == start_count, "no credit error inside the window");
            fork
                idle(0, 300);
                idle(1, 300);
            join
            expect_true(credit_errors[1] == start_count + 1, "one credit error for the held VL 5 result");
            expect_true((last_credit_vl[1] == 4'd5) && (last_credit_limit[1] == 12'd255)
                        && (last_credit_blocks[1] == 12'd333), "the credit error reports the first held result");
            expect_true(credit_errors[0] == side_0_before + 1, "one credit error on side 0");
            expect_true((last_credit_vl[0] == 4'd6) && (last_credit_limit[0] == 12'd50)
                        && (last_credit_blocks[0] == 12'd234), "side 0 credit error fields");
        end

        $display("phase: reset of side 1 in traffic with counts held, a flow-control packet in its first cycle");
        // A result is held for VL 5 and every VL has seen blocks when the
        // reset comes. The packet in the first cycle after it carries
        // FCTBS 0, which only matches counts that the reset cleared.
        data_end(1, 2, 0, 4'd5, 11'd2047, 1'b1);
        send_word(1);
        idle(1, 10);
        expect_true(g_side[1].u_ledger.u_credit.pending[5], "a result held before the reset");
        start_count = credit_errors[1];
        begin
            integer fctbs_before;
            integer nonzero;
            nonzero = 0;
            for (index = 0; index < 20; index = index + 1) begin
                fc_packet(1, 0, 4'd1, 12'd220 + index[11:0], 4'd3, 12'd630);
                if (index < 16) begin
                    data_end(1, 4, 0, 4'd2, 11'd511, 1'b1);
                    data_end(1, 7, 1, 4'd4, 11'd255, 1'b1);
                end
                send_word(1);
                if (index == 15) begin
                    for (int vl_index = 0; vl_index < 15; vl_index++) begin
                        nonzero += (g_side[1].u_ledger.u_blocks.blocks_seen[vl_index] != 12'd0);
                    end
                    rst_n[1] = 1'b0;
                end
            end
            expect_true(nonzero == 15, "every VL had seen blocks at the reset");
            fctbs_before = fctbs_errors[1];
            fc_packet(1, 0, 4'd0, 12'd0, 4'd5, 12'd333);
            fc_packet(1, 2, 4'd0, 12'd0, 4'd2, 12'd334);
            send_word(1);
            rst_n[1] = 1'b1;
            fork
                idle(0, 400);
                idle(1, 400);
            join
            expect_true(fctbs_errors[1] == fctbs_before, "the first packet after the reset found its counts cleared");
            expect_true(credit_errors[1] == start_count, "the reset dropped the held result");
            expect_true(g_side[1].u_ledger.u_credit.pending == 15'd0, "no result held after the reset");
            expect_true(g_side[1].u_ledger.u_blocks.seen_counts == 180'd0, "every count zero after the reset");
            expect_true(limit_known(0, 5) && (limit_of(0, 5) == 12'd333), "the first packet after the reset exported");
            expect_true(limit_known(1, 5) && (limit_of(1, 5) == 12'd255), "side 0 resent its limits after the reset");
        end

        $display("phase: an over-limit packet held and reported on every VL");
        // Side 0 gives each VL of side 1 a limit 64 blocks above what side 1
        // has seen on it, and side 1 then sends one packet of 128 blocks on
        // that VL alone, which must be held and reported with its VL once
        // the window ends.
        begin : every_vl
            reg [11:0] seen;
            integer    errors_before;
            for (int sweep_vl = 0; sweep_vl < 15; sweep_vl++) begin
                seen = g_side[1].u_ledger.u_blocks.blocks_seen[sweep_vl];
                fc_packet(0, 0, 4'd0, 12'd0, sweep_vl[3:0], seen + 12'd64);
                send_word(0);
                fork
                    idle(0, 100);
                    idle(1, 100);
                join
                expect_true(limit_known(1, sweep_vl) && (limit_of(1, sweep_vl) == seen + 12'd64),
                            "the sweep's limit arrived");
                errors_before = credit_errors[1];
                data_end(1, 3, 0, sweep_vl[3:0], 11'd2047, 1'b1);
                send_word(1);
                idle(1, 10);
                if (!g_side[1].u_ledger.u_credit.pending[sweep_vl]) begin
                    $display("  VL %0d: the over-limit packet was not held", sweep_vl);
                end
                expect_true(g_side[1].u_ledger.u_credit.pending[sweep_vl], "the sweep's packet held on its VL");
                idle(1, 400);
                if ((credit_errors[1] != errors_before + 1) || (last_credit_vl[1] != sweep_vl[3:0])) begin
                    $display("  VL %0d: %0d credit errors, last on VL %0d", sweep_vl, credit_errors[1] - errors_before,
                             last_credit_vl[1]);
                end
                expect_true(credit_errors[1] == errors_before + 1, "one credit error for the sweep's VL");
                expect_true((last_credit_vl[1] == sweep_vl[3:0]) && (last_credit_blocks[1] == seen + 12'd128),
                            "the sweep's credit error fields");
            end
        end

        $display("phase: the sender's reset acts zero to two cycles after its request rose");
        // Side 0 sends VL 5 with FCCL 0x123, and its reset acts at the first,
        // second or third edge after its request rose, 20 times each with the
        // reset's length and so the two clocks' phase moved on. Side 1 may take
        // the transfer or miss it, but the monitor above fails any limit that
        // is not VL 5 and 0x123. Side 0 keeps VL and FCCL through the reset's
        // first five edges and clears them at its sixth.
        reset_import_check = 1'b1;
        for (int late = 0; late < 3; late++) begin
            for (int round = 0; round < 20; round++) begin
                fc_packet(0, 0, 4'd0, 12'd0, 4'd5, 12'h123);
                send_word(0);
                cycles = 0;
                while (!req[0] && (cycles < 100)) begin
                    send_word(0);
                    cycles = cycles + 1;
                end
                expect_true(req[0], "side 0 raised its request");
                repeat (late) begin
                    send_word(0);
                end
                rst_n[0] = 1'b0;
                fork
                    idle(0, 5);
                    idle(1, 5);
                join
                expect_true({vl[0], fccl[0]} == {4'd5, 12'h123}, "side 0 kept VL and FCCL for five reset edges");
                fork
                    idle(0, 1 + round % 7);
                    idle(1, 1 + round % 7);
                join
                expect_true({vl[0], fccl[0]} == 16'd0, "side 0 cleared VL and FCCL at the sixth reset edge");
                expect_true(!req[0] & !alive[0], "side 0 request and alive low in reset");
                rst_n[0] = 1'b1;
                fork
                    idle(0, 60);
                    idle(1, 60);
                join
                expect_true(alive[0] & !req[0], "side 0 alive and idle again");
            end
        end
        reset_import_check = 1'b0;
        $display("  side 1 took the transfer while side 0 was in reset in %0d of 60 rounds, %0d foreign limits",
                 reset_imports, foreign_imports);
        expect_true(foreign_imports == 0, "no limit that side 0 never sent");
        expect_true(reset_imports > 0, "the reset met a transfer that side 1 still took");

        errors = errors + rltc_gate_check_pkg::report("credit ledger");

        $display("credit errors %0d %0d, FCTBS errors %0d %0d, LPCRC errors %0d %0d",
                 credit_errors[0], credit_errors[1], fctbs_errors[0], fctbs_errors[1], lpcrc_errors[0], lpcrc_errors[1]);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
