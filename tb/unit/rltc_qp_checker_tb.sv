// Queue-pair checker unit test

`timescale 1ns/1ps

module rltc_qp_checker_tb;

    // Opcodes and syndromes
    localparam [7:0] SEND_ONLY   = 8'h04;
    localparam [7:0] WRITE_ONLY  = 8'h0A;
    localparam [7:0] READ_FIRST  = 8'h0D;
    localparam [7:0] READ_MIDDLE = 8'h0E;
    localparam [7:0] READ_LAST   = 8'h0F;
    localparam [7:0] READ_ONLY   = 8'h10;
    localparam [7:0] ACKNOWLEDGE = 8'h11;
    localparam [7:0] SYNDROME_ACK = 8'h00;
    localparam [7:0] SYNDROME_RNR = 8'h20;
    localparam [7:0] SYNDROME_SEQUENCE = 8'h60;
    localparam [7:0] SYNDROME_FATAL = 8'h62;

    // Reference operations
    localparam integer OP_NONE    = 0;
    localparam integer OP_REQUEST = 1;
    localparam integer OP_READ    = 2;
    localparam integer OP_ACK     = 3;
    localparam integer OP_NAK     = 4;
    localparam integer OP_FIRST   = 5;
    localparam integer OP_MIDDLE  = 6;
    localparam integer OP_LAST    = 7;
    localparam integer OP_ONLY    = 8;
    localparam integer OP_RESTART = 9;
    localparam integer OP_COMMAND = 10;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [1:0]   lane_valid = 2'b00;
    reg  [127:0] lane_data = 128'd0;
    wire [1:0]   lane_ready;
    wire [1:0]   acc_valid;
    wire [127:0] acc_data;
    wire [1:0]   flag_valid;
    wire [1:0]   flag_lane;
    wire [19:0]  flag_k;
    wire [1:0]   flag_duplicate;
    wire [1:0]   flag_gap;
    wire [1:0]   flag_nak_retry;
    wire [1:0]   flag_read_order;
    wire [15:0]  flag_retries;
    reg          clear_request = 1'b0;
    reg  [2:0]   mtu_default = 3'd0;
    reg          mtu_write = 1'b0;
    reg  [9:0]   mtu_k = 10'd0;
    reg          mtu_side = 1'b0;
    reg  [2:0]   mtu_code = 3'd0;
    wire         clear_busy;
    wire [31:0]  count_updates;
    wire [31:0]  count_discarded;
    wire [31:0]  count_untracked;
    wire [31:0]  count_duplicate;
    wire [31:0]  count_gap;
    wire [31:0]  count_nak_retry;
    wire [31:0]  count_read_order;

    rltc_qp_checker dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .lane_valid       (lane_valid),
        .lane_data        (lane_data),
        .lane_ready       (lane_ready),
        .acc_valid        (acc_valid),
        .acc_data         (acc_data),
        .flag_valid       (flag_valid),
        .flag_lane        (flag_lane),
        .flag_k           (flag_k),
        .flag_duplicate   (flag_duplicate),
        .flag_gap         (flag_gap),
        .flag_nak_retry   (flag_nak_retry),
        .flag_read_order  (flag_read_order),
        .flag_retries     (flag_retries),
        .clear_request    (clear_request),
        .mtu_default      (mtu_default),
        .mtu_write        (mtu_write),
        .mtu_k            (mtu_k),
        .mtu_side         (mtu_side),
        .mtu_code         (mtu_code),
        .clear_busy       (clear_busy),
        .count_updates    (count_updates),
        .count_discarded  (count_discarded),
        .count_untracked  (count_untracked),
        .count_duplicate  (count_duplicate),
        .count_gap        (count_gap),
        .count_nak_retry  (count_nak_retry),
        .count_read_order (count_read_order)
    );

    always #0.5 clk = ~clk;

    // Summary builders
    function automatic [63:0] data_summary(input [9:0] k, input [7:0] opcode, input [23:0] psn, input [7:0] syndrome);
        data_summary = {1'b0, 1'b1, k, opcode, psn, 6'd0, 2'd0, 4'd0, syndrome};
    endfunction

    function automatic [63:0] read_summary(input [9:0] k, input [23:0] psn, input [22:0] length);
        read_summary = {1'b1, k, psn, 6'd0, length};
    endfunction

    function automatic [63:0] untracked_summary(input [9:0] k, input [23:0] psn);
        untracked_summary = {1'b0, 1'b0, k, SEND_ONLY, psn, 6'd5, 2'd0, 4'd1, 8'd0};
    endfunction

    function automatic [63:0] loss_summary(input [23:0] lost);
        loss_summary = {1'b0, 1'b0, 10'd0, 8'd0, lost, 6'd0, 2'd2, 4'd9, 8'd0};
    endfunction

    // Lane drivers
    // Bit 64 of a queued item marks an idle cycle.
    reg [64:0] send_queue [2][$];
    reg [63:0] accepted [2][$];
    reg [1:0]  valid_seen = 2'b00;
    reg [1:0]  ready_seen = 2'b00;
    integer    ready_low_cycles [2];

    task automatic send(input integer lane, input [63:0] summary);
        send_queue[lane].push_back({1'b0, summary});
    endtask

    task automatic idle(input integer lane, input integer cycles);
        repeat (cycles) send_queue[lane].push_back({1'b1, 64'd0});
    endtask

    // Reference table
    typedef struct {
        bit [23:0] expected;
        bit [23:0] unacknowledged;
        bit [7:0]  retries;
        bit [2:0]  mtu;
        bit        expected_known;
        bit        unacknowledged_known;
        bit        response_open;
    } entry_t;

    typedef struct {
        integer    operation;
        bit [10:0] entry;
        bit [23:0] psn;
        bit [22:0] length;
        bit        quiet;
    } update_t;

    entry_t    table_entries [bit [10:0]];
    bit [2:0]  cleared_mtu = 3'd0;
    update_t   expect_flag [2][$];
    integer    errors = 0;
    integer    flags_seen = 0;
    integer    duplicates_seen = 0;
    integer    gaps_seen = 0;
    integer    retries_seen = 0;
    integer    read_orders_seen = 0;
    integer    discarded_seen = 0;
    integer    untracked_seen = 0;
    integer    cycle = 0;
    bit        clear_seen = 1'b0;
    integer    flag_cycle [2][$];
    integer    restart_count [2] = '{0, 0};
    integer    loss_count [2] = '{0, 0};
    bit [1:0]  generation_seen = 2'b00;
    bit [1:0]  owed_seen = 2'b00;

    function automatic update_t decode(input integer lane, input [63:0] summary);
        update_t u;
        bit [7:0] opcode;
        bit [7:0] syndrome;
        u.operation = OP_NONE;
        u.length = 23'd0;
        u.quiet = 1'b0;
        if (summary[63]) begin
            u.operation = OP_READ;
            u.entry = {~lane[0], summary[62:53]};
            u.psn = summary[52:29];
            u.length = summary[22:0];
            return u;
        end
        opcode = summary[51:44];
        syndrome = summary[7:0];
        u.psn = summary[43:20];
        u.entry = {~lane[0], summary[61:52]};
        if (!summary[62] || summary[13:12] != 2'd0 || opcode[7:5] != 3'b000) begin
            return u;
        end
        case (opcode[4:0])
            5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07, 5'h08, 5'h09,
            5'h0A, 5'h0B, 5'h13, 5'h14, 5'h16, 5'h17: u.operation = OP_REQUEST;
            5'h0D: u.operation = OP_FIRST;
            5'h0E: u.operation = OP_MIDDLE;
            5'h0F: u.operation = OP_LAST;
            5'h10: u.operation = OP_ONLY;
            5'h11, 5'h12: begin
                if (syndrome[7:5] == 3'b000) begin
                    u.operation = OP_ACK;
                end else if (syndrome[7:5] == 3'b001 || syndrome == 8'h60) begin
                    u.operation = OP_NAK;
                end
            end
            default: u.operation = OP_NONE;
        endcase
        return u;
    endfunction

    function automatic entry_t lookup(input [10:0] index);
        entry_t e;
        if (table_entries.exists(index)) begin
            return table_entries[index];
        end
        e.expected = 0;
        e.unacknowledged = 0;
        e.retries = 0;
        e.mtu = cleared_mtu;
        e.expected_known = 0;
        e.unacknowledged_known = 0;
        e.response_open = 0;
        return e;
    endfunction

    // Circular PSN order, with a window of 2^23
    function automatic bit behind(input [23:0] psn, input [23:0] reference);
        bit [23:0] difference = psn - reference;
        return difference[23];
    endfunction

    task automatic reference_check(input update_t u, output bit [3:0] flags, output bit [7:0] retries);
        entry_t e = lookup(u.entry);
        bit [23:0] count;
        bit taken;
        flags = 4'd0;
        taken = !e.unacknowledged_known || !behind(u.psn, e.unacknowledged);
        case (u.operation)
            OP_REQUEST, OP_READ: begin
                count = (u.operation == OP_READ) ? ({1'b0, u.length >> ((e.mtu > 3'd4) ? 3'd4 : e.mtu)} + 24'd1) : 24'd1;
                if (!e.expected_known || u.psn == e.expected) begin
                    e.expected = u.psn + count;
                end else if (!behind(u.psn, e.expected)) begin
                    flags[1] = 1'b1;
                    e.expected = u.psn + count;
                end else begin
                    flags[0] = 1'b1;
                end
                e.expected_known = 1;
            end
            OP_ACK, OP_NAK: begin
                if (u.operation == OP_NAK) begin
                    flags[2] = 1'b1;
                    e.retries = (e.retries == 8'hFF) ? e.retries : e.retries + 8'd1;
                end
                if (taken) begin
                    e.unacknowledged = (u.operation == OP_NAK) ? u.psn : u.psn + 24'd1;
                    e.unacknowledged_known = 1;
                    e.response_open = 0;
                end
            end
            default: begin
                if (taken && e.unacknowledged_known) begin
                    if (u.operation == OP_FIRST || u.operation == OP_ONLY) begin
                        flags[3] = e.response_open;
                    end else begin
                        flags[3] = !(e.response_open && u.psn == e.unacknowledged);
                    end
                end
                if (taken) begin
                    e.unacknowledged = u.psn + 24'd1;
                    e.unacknowledged_known = 1;
                    e.response_open = (u.operation == OP_FIRST || u.operation == OP_MIDDLE);
                end
            end
        endcase
        if (u.quiet) begin
            flags = flags & 4'b0100;
        end
        table_entries[u.entry] = e;
        retries = e.retries;
    endtask

    // Restart one side's entries, keeping their path-MTU codes
    task automatic reference_restart(input bit side);
        foreach (table_entries[index]) begin
            if (index[10] == side) begin
                entry_t e = lookup(index);
                bit [2:0] code = e.mtu;
                table_entries.delete(index);
                e = lookup(index);
                e.mtu = code;
                table_entries[index] = e;
            end
        end
        restart_count[side]++;
    endtask

    // Operations that take effect in the table in admission order
    task automatic apply_markers(input integer lane);
        while (expect_flag[lane].size() > 0
               && (expect_flag[lane][0].operation == OP_RESTART || expect_flag[lane][0].operation == OP_COMMAND)) begin
            update_t m = expect_flag[lane].pop_front();
            if (m.operation == OP_RESTART) begin
                reference_restart(m.entry[10]);
            end else begin
                entry_t e = lookup(m.entry);
                e.mtu = m.length[2:0];
                table_entries[m.entry] = e;
            end
        end
    endtask

    // Monitor, sampling in the middle of each cycle. clearing_late is the
    // checker's clear state one cycle late, which is the state in which a
    // summary passed on in this cycle left E1.
    bit clear_busy_seen = 1'b0;
    bit clearing_late = 1'b0;
    bit [2:0] clear_code = 3'd0;

    always @(posedge clk) begin
        clearing_late <= dut.clearing;
        if (dut.clear_start) begin
            clear_code <= mtu_default;
        end
    end

    always @(negedge clk) begin
        bit [63:0] summary;
        bit [3:0] expected_flags;
        bit [3:0] actual_flags;
        bit [7:0] expected_retries;
        update_t u;
        cycle = cycle + 1;

        // The table is empty once a clear ends, before anything enters
        if (clear_busy_seen && !clearing_late) begin
            table_entries.delete();
            cleared_mtu = clear_code;
            clear_seen = 1'b1;
            loss_count = '{0, 0};
        end
        clear_busy_seen = clearing_late;

        for (int lane = 0; lane < 2; lane++) begin
            // Advance the driver after a transfer
            if (valid_seen[lane] && ready_seen[lane]) begin
                accepted[lane].push_back(send_queue[lane][0][63:0]);
                void'(send_queue[lane].pop_front());
            end else if (send_queue[lane].size() > 0 && send_queue[lane][0][64]) begin
                void'(send_queue[lane].pop_front());
            end

            // Summaries passed on
            if (rst_n && acc_valid[lane]) begin
                if (accepted[lane].size() == 0) begin
                    $error("lane %0d passed on a summary that was never sent", lane);
                    errors++;
                end else begin
                    summary = accepted[lane].pop_front();
                    if (acc_data[64*lane +: 64] !== summary) begin
                        $error("lane %0d passed on %h, expected %h", lane, acc_data[64*lane +: 64], summary);
                        errors++;
                    end
                    u = decode(lane, summary);
                    u.quiet = owed_seen[lane];
                    if (u.operation == OP_NONE) begin
                        untracked_seen++;
                        if (!summary[63] && summary[13:12] == 2'd2 && !clearing_late) begin
                            loss_count[lane]++;
                        end
                    end else if (clearing_late) begin
                        discarded_seen++;
                    end else begin
                        expect_flag[lane].push_back(u);
                    end
                end
            end

            // Restarts and commands, in order with the lane's updates
            if (rst_n && dut.stage2_command[lane]) begin
                update_t m;
                m.operation = OP_COMMAND;
                m.entry = {~lane[0], dut.stage2_k[10*lane +: 10]};
                m.length = {20'd0, dut.stage2_length[23*lane +: 3]};
                expect_flag[lane].push_back(m);
            end
            if (rst_n && dut.generation[lane] != generation_seen[lane] && !clearing_late) begin
                update_t m;
                m.operation = OP_RESTART;
                m.entry = {~lane[0], 10'd0};
                if (loss_count[lane] == 0 && !owed_seen[lane]) begin
                    $error("side %0d restarted without a loss on lane %0d", 1 - lane, lane);
                    errors++;
                end
                loss_count[lane] = 0;
                expect_flag[lane].push_back(m);
            end
            apply_markers(lane);

            // Check results
            if (rst_n && flag_valid[lane]) begin
                if (expect_flag[lane].size() == 0) begin
                    $error("lane %0d gave a check result for no update", lane);
                    errors++;
                end else begin
                    u = expect_flag[lane].pop_front();
                    reference_check(u, expected_flags, expected_retries);
                    actual_flags = {flag_read_order[lane], flag_nak_retry[lane], flag_gap[lane], flag_duplicate[lane]};
                    if (actual_flags !== expected_flags || flag_k[10*lane +: 10] !== u.entry[9:0] || flag_lane[lane] !== lane[0]
                        || flag_retries[8*lane +: 8] !== expected_retries) begin
                        $error("lane %0d entry (%0d, %0d) PSN %0d: flags %b k %0d retries %0d, expected %b k %0d retries %0d",
                               lane, u.entry[10], u.entry[9:0], u.psn, actual_flags, flag_k[10*lane +: 10], flag_retries[8*lane +: 8],
                               expected_flags, u.entry[9:0], expected_retries);
                        errors++;
                    end
                    flags_seen++;
                    flag_cycle[lane].push_back(cycle);
                    apply_markers(lane);
                    duplicates_seen += expected_flags[0];
                    gaps_seen += expected_flags[1];
                    retries_seen += expected_flags[2];
                    read_orders_seen += expected_flags[3];
                end
            end
        end

        generation_seen = dut.generation;
        owed_seen = dut.owed;

        // Present the next summary
        for (int lane = 0; lane < 2; lane++) begin
            if (rst_n && send_queue[lane].size() > 0 && !send_queue[lane][0][64]) begin
                lane_valid[lane] = 1'b1;
                lane_data[64*lane +: 64] = send_queue[lane][0][63:0];
            end else begin
                lane_valid[lane] = 1'b0;
                lane_data[64*lane +: 64] = 64'd0;
            end
            valid_seen[lane] = lane_valid[lane];
            ready_seen[lane] = lane_ready[lane];
            if (rst_n && lane_valid[lane] && !lane_ready[lane]) begin
                ready_low_cycles[lane]++;
            end
        end
    end

    // Bank clock gates
    // A bank whose ce_in is high at an edge must see that edge on its own
    // clock pin, so its gate must be open. The gated clock is looked at
    // 100 ps after the edge, when it has risen or stayed low.
    integer gate_accesses = 0;
    integer gate_misses = 0;
    integer gate_open_edges = 0;
    integer bank_edges = 0;

    for (genvar bank = 0; bank < 8; bank++) begin : g_gate_check
        always @(posedge clk) begin
            bit access;
            access = dut.g_bank[bank].u_bank.u_ram.ce_in === 1'b1;
            #0.1;
            if (cycle > 0) begin
                bank_edges++;
                if (dut.g_bank[bank].u_bank.u_ram.clk === 1'b1) begin
                    gate_open_edges++;
                end
                if (access) begin
                    gate_accesses++;
                    if (dut.g_bank[bank].u_bank.u_ram.clk !== 1'b1) begin
                        $error("bank %0d took an access at cycle %0d with its clock gate closed", bank, cycle);
                        gate_misses++;
                        errors++;
                    end
                end
            end
        end
    end

    // Count the enable cases that the sign-off workloads never reach
    // Each case counts at a bank access that finds its gate open. A refresh
    // pass counts when it reads all 1,024 entries of its side, and a
    // restart when row 0 follows the last entry of a pass at once.
    wire [7:0] bank_ce;
    wire [7:0] bank_clock;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_view
        assign bank_ce[bank] = dut.g_bank[bank].u_bank.u_ram.ce_in;
        assign bank_clock[bank] = dut.g_bank[bank].u_bank.u_ram.clk;
    end

    integer      mtu_reads = 0;
    integer      skid_reads = 0;
    integer      refresh_reads = 0;
    integer      next_row_reads = 0;
    integer      restart_reads = 0;
    integer      full_passes = 0;
    integer      clear_writes = 0;
    integer      case_misses = 0;
    bit [1023:0] rows_read [2];
    bit [1:0]    from_skid = 2'b00;
    bit [1:0]    refresh_before = 2'b00;
    bit [9:0]    row_before [2];
    bit [1:0]    restart_armed = 2'b00;

    // Take ce_in as sampled at the edge, because a call to a task that
    // waits may start after the edge's updates.
    task automatic count_access(input bit ce_at_edge, input [2:0] bank, input string name, inout integer count);
        if (ce_at_edge !== 1'b1) begin
            $error("%s at cycle %0d found bank %0d without ce_in", name, cycle, bank);
            case_misses++;
            errors++;
        end
        #0.1;
        if (bank_clock[bank] === 1'b1) begin
            count++;
        end
    endtask

    for (genvar slot = 0; slot < 2; slot++) begin : g_case_count
        always @(posedge clk) begin
            bit        traffic;
            bit        lane_read;
            bit        extra_read;
            bit        command;
            bit        skid_entry;
            bit        armed;
            bit [9:0]  lane_k;
            bit [9:0]  extra_k;
            bit        lane_ce;
            bit        extra_ce;
            traffic    = (dut.e1_valid != 2'b00) || (lane_valid != 2'b00);
            lane_read  = dut.u_arbiter.lane_read[slot];
            extra_read = dut.extra_grant[slot];
            command    = dut.extra_command[slot];
            lane_k     = dut.e1_k[10 * slot +: 10];
            extra_k    = dut.extra_k[10 * slot +: 10];
            skid_entry = from_skid[slot];
            armed      = dut.g_restart[slot].u_restart.start;
            lane_ce    = bank_ce[lane_k[2:0]];
            extra_ce   = bank_ce[extra_k[2:0]];
            if (dut.g_lane[slot].u_lane.e1_free) begin
                from_skid[slot] = dut.g_lane[slot].u_lane.skid_valid;
            end
            if (!rst_n || cycle == 0) begin
                refresh_before[slot] = 1'b0;
            end else if (extra_read && !command) begin
                if (extra_k == 10'd0) begin
                    rows_read[slot] = '0;
                end
                rows_read[slot][extra_k] = 1'b1;
                if (extra_k == 10'd0 && restart_armed[slot]) begin
                    count_access(extra_ce, extra_k[2:0], "refresh restart", restart_reads);
                end
                if (refresh_before[slot] && extra_k == row_before[slot] + 10'd1) begin
                    count_access(extra_ce, extra_k[2:0], "refresh next row", next_row_reads);
                end else begin
                    count_access(extra_ce, extra_k[2:0], "refresh", refresh_reads);
                end
                if (extra_k == 10'd1023 && &rows_read[slot]) begin
                    full_passes++;
                end
                restart_armed[slot] = (extra_k == 10'd1023) && armed;
                refresh_before[slot] = 1'b1;
                row_before[slot] = extra_k;
            end else begin
                refresh_before[slot] = 1'b0;
                if (extra_read && command && traffic) begin
                    count_access(extra_ce, extra_k[2:0], "MTU command", mtu_reads);
                end
                if (lane_read && skid_entry) begin
                    count_access(lane_ce, lane_k[2:0], "skid entry", skid_reads);
                end
            end
        end
    end

    always @(posedge clk) begin
        bit       clear_ce;
        bit [2:0] clear_bank;
        clear_bank = dut.clear_row[2:0];
        clear_ce = bank_ce[clear_bank];
        if (rst_n && dut.clear_active && ((dut.e1_valid != 2'b00) || (lane_valid != 2'b00))) begin
            count_access(clear_ce, clear_bank, "clear", clear_writes);
        end
    end

    // Test helpers
    task automatic wait_cycles(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic drain(input integer limit);
        integer waited = 0;
        while ((send_queue[0].size() > 0 || send_queue[1].size() > 0
                || expect_flag[0].size() > 0 || expect_flag[1].size() > 0
                || accepted[0].size() > 0 || accepted[1].size() > 0) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $error("traffic did not drain within %0d cycles", limit);
            errors++;
        end
        wait_cycles(4);
    endtask

    task automatic clear_table();
        @(negedge clk);
        clear_request = 1'b1;
        @(negedge clk);
        clear_request = 1'b0;
        wait_cycles(2);
        while (clear_busy) @(negedge clk);
        wait_cycles(2);
        mark_flags();
    endtask

    task automatic set_mtu(input [9:0] k, input bit side, input [2:0] code);
        @(negedge clk);
        mtu_write = 1'b1;
        mtu_k = k;
        mtu_side = side;
        mtu_code = code;
        @(negedge clk);
        mtu_write = 1'b0;
        wait_cycles(8);
    endtask

    task automatic expect_count(input string name, input [31:0] actual, input integer expected);
        if (actual !== expected) begin
            $error("%s counter %0d, expected %0d", name, actual, expected);
            errors++;
        end
    endtask

    task automatic check_counters();
        expect_count("updates", count_updates, flags_seen);
        expect_count("discarded", count_discarded, discarded_seen);
        expect_count("untracked", count_untracked, untracked_seen);
        expect_count("duplicate", count_duplicate, duplicates_seen);
        expect_count("gap", count_gap, gaps_seen);
        expect_count("NAK retry", count_nak_retry, retries_seen);
        expect_count("read order", count_read_order, read_orders_seen);
    endtask

    // Flags counted from the start of a test
    integer duplicates_base = 0;
    integer gaps_base = 0;
    integer retries_base = 0;
    integer read_orders_base = 0;

    task automatic mark_flags();
        duplicates_base = duplicates_seen;
        gaps_base = gaps_seen;
        retries_base = retries_seen;
        read_orders_base = read_orders_seen;
    endtask

    task automatic expect_flags_seen(input string name, input integer duplicates, input integer gaps, input integer retries, input integer orders);
        integer new_duplicates = duplicates_seen - duplicates_base;
        integer new_gaps = gaps_seen - gaps_base;
        integer new_retries = retries_seen - retries_base;
        integer new_orders = read_orders_seen - read_orders_base;
        if (new_duplicates != duplicates || new_gaps != gaps || new_retries != retries || new_orders != orders) begin
            $error("%s: %0d duplicate, %0d gap, %0d NAK retry, %0d read order flags, expected %0d, %0d, %0d, %0d",
                   name, new_duplicates, new_gaps, new_retries, new_orders, duplicates, gaps, retries, orders);
            errors++;
        end
    endtask

    // Tests
    task automatic test_reset();
        $display("test reset: reset in mid-traffic, then a summary in the first cycle after it");
        for (int i = 0; i < 40; i++) begin
            send(0, data_summary(10'd7, SEND_ONLY, 24'd1000 + i, 8'd0));
            send(1, data_summary(10'd9, SEND_ONLY, 24'd50 + i, 8'd0));
        end
        wait_cycles(12);
        rst_n = 1'b0;
        @(negedge clk);
        if (lane_ready !== 2'b00) begin
            $error("lane_ready is %b in reset", lane_ready);
            errors++;
        end
        wait_cycles(3);
        send_queue[0].delete();
        send_queue[1].delete();
        accepted[0].delete();
        accepted[1].delete();
        expect_flag[0].delete();
        expect_flag[1].delete();
        lane_valid = 2'b00;
        valid_seen = 2'b00;
        send(0, data_summary(10'd7, SEND_ONLY, 24'd5000, 8'd0));
        rst_n = 1'b1;
        @(negedge clk);
        if (!clear_busy) begin
            $error("no clear after reset");
            errors++;
        end
        flags_seen = 0;
        duplicates_seen = 0;
        gaps_seen = 0;
        retries_seen = 0;
        read_orders_seen = 0;
        discarded_seen = 0;
        untracked_seen = 0;
        mark_flags();
        drain(400);
        while (clear_busy) @(negedge clk);
        wait_cycles(4);
        send(0, data_summary(10'd7, SEND_ONLY, 24'd5001, 8'd0));
        drain(50);
        expect_flags_seen("reset", 0, 0, 0, 0);
    endtask

    task automatic test_stream();
        integer first_cycle;
        integer last_cycle;
        integer flags_before;
        real rate;
        $display("test stream: one entry on lane 0, one summary a cycle for 2,000 cycles");
        clear_table();
        ready_low_cycles[0] = 0;
        flags_before = flags_seen;
        flag_cycle[0].delete();
        for (int i = 0; i < 2000; i++) begin
            send(0, data_summary(10'd21, WRITE_ONLY, 24'hFFFC00 + i, 8'd0));
        end
        drain(2100);
        first_cycle = flag_cycle[0][0];
        last_cycle = flag_cycle[0][flag_cycle[0].size() - 1];
        rate = real'(flags_seen - flags_before) / real'(last_cycle - first_cycle + 1);
        $display("stream: %0d updates in %0d cycles, %0.3f a cycle, lane_ready low for %0d cycles",
                 flags_seen - flags_before, last_cycle - first_cycle + 1, rate, ready_low_cycles[0]);
        if (flags_seen - flags_before != 2000 || rate < 0.999 || ready_low_cycles[0] != 0) begin
            $error("the one-entry stream did not run at one update a cycle");
            errors++;
        end
        expect_flags_seen("stream", 0, 0, 0, 0);
    endtask

    task automatic test_two_banks();
        integer first_cycle;
        integer last_cycle;
        integer flags_before;
        real rate;
        $display("test two_banks: both lanes a summary a cycle, reads and write-backs in different banks");
        // Lane 0 walks banks 0 to 3 and lane 1 banks 4 to 7, so each
        // write-back lands one bank ahead of that cycle's read.
        clear_table();
        flags_before = flags_seen;
        flag_cycle[0].delete();
        flag_cycle[1].delete();
        for (int i = 0; i < 500; i++) begin
            send(0, data_summary({7'((i / 4) % 2), 3'(i % 4)}, SEND_ONLY, 24'd10 + 24'(i / 8), 8'd0));
            send(1, data_summary({7'((i / 4) % 2), 3'(4 + i % 4)}, SEND_ONLY, 24'd90 + 24'(i / 8), 8'd0));
        end
        drain(700);
        first_cycle = flag_cycle[0][0];
        last_cycle = flag_cycle[1][flag_cycle[1].size() - 1];
        rate = real'(flags_seen - flags_before) / real'(last_cycle - first_cycle + 1);
        $display("two_banks: %0d updates in %0d cycles, %0.3f a cycle", flags_seen - flags_before, last_cycle - first_cycle + 1, rate);
        if (rate < 1.99) begin
            $error("two lanes on different banks ran below two updates a cycle");
            errors++;
        end
        expect_flags_seen("two_banks", 0, 0, 0, 0);
    endtask

    task automatic test_spacing();
        $display("test spacing: two updates to one entry one to four cycles apart, and one index on both lanes");
        clear_table();
        for (int spacing = 1; spacing <= 4; spacing++) begin
            send(0, data_summary(10'd5, SEND_ONLY, 24'd100 + 24'(2 * spacing), 8'd0));
            for (int other = 1; other < spacing; other++) begin
                send(0, data_summary(10'd100 + 10'(4 * spacing + other), SEND_ONLY, 24'd0, 8'd0));
            end
            send(0, data_summary(10'd5, SEND_ONLY, 24'd101 + 24'(2 * spacing), 8'd0));
            idle(0, 6);
        end
        drain(200);
        for (int spacing = 1; spacing <= 4; spacing++) begin
            send(0, data_summary(10'd13, SEND_ONLY, 24'd300 + 24'(2 * spacing), 8'd0));
            idle(1, spacing);
            send(1, data_summary(10'd13, ACKNOWLEDGE, 24'd300 + 24'(2 * spacing), SYNDROME_ACK));
            idle(0, spacing);
            send(0, data_summary(10'd13, SEND_ONLY, 24'd301 + 24'(2 * spacing), 8'd0));
            idle(0, 6);
            idle(1, 6);
        end
        drain(200);
        expect_flags_seen("spacing", 0, 0, 0, 0);
    endtask

    task automatic test_one_bank();
        $display("test one_bank: both lanes on one bank, to one index and to two rows");
        clear_table();
        for (int i = 0; i < 30; i++) begin
            send(0, data_summary(10'd3, SEND_ONLY, 24'd20 + i, 8'd0));
            send(1, data_summary(10'd3, ACKNOWLEDGE, 24'd20 + i, SYNDROME_ACK));
        end
        for (int i = 0; i < 30; i++) begin
            send(0, data_summary(10'd11, SEND_ONLY, 24'd400 + i, 8'd0));
            send(1, data_summary(10'd19, SEND_ONLY, 24'd700 + i, 8'd0));
        end
        drain(400);
        expect_flags_seen("one_bank", 0, 0, 0, 0);
    endtask

    task automatic test_nak_retry();
        $display("test nak_retry: NAK sequence error and RNR NAK, then the resends");
        clear_table();
        send(0, data_summary(10'd40, SEND_ONLY, 24'd100, 8'd0));
        send(0, data_summary(10'd40, SEND_ONLY, 24'd101, 8'd0));
        send(0, data_summary(10'd40, SEND_ONLY, 24'd102, 8'd0));
        idle(1, 4);
        send(1, data_summary(10'd40, ACKNOWLEDGE, 24'd101, SYNDROME_SEQUENCE));
        idle(0, 8);
        send(0, data_summary(10'd40, SEND_ONLY, 24'd101, 8'd0));
        send(0, data_summary(10'd40, SEND_ONLY, 24'd102, 8'd0));
        send(0, data_summary(10'd40, SEND_ONLY, 24'd103, 8'd0));
        drain(100);
        expect_flags_seen("nak_retry", 2, 0, 1, 0);
        send(1, data_summary(10'd41, SEND_ONLY, 24'd7, 8'd0));
        idle(0, 4);
        send(0, data_summary(10'd41, ACKNOWLEDGE, 24'd7, SYNDROME_RNR));
        idle(1, 8);
        send(1, data_summary(10'd41, SEND_ONLY, 24'd7, 8'd0));
        send(1, data_summary(10'd41, SEND_ONLY, 24'd7, 8'd0));
        drain(100);
        expect_flags_seen("nak_retry", 4, 0, 2, 0);
    endtask

    task automatic test_reads();
        $display("test reads: read requests with their response counts, in and out of order");
        // Lane 0's read requests reach side 1's entry, which holds the code
        clear_table();
        set_mtu(10'd60, 1'b1, 3'd2);
        send(0, read_summary(10'd60, 24'd500, 23'd11));
        idle(1, 5);
        send(1, data_summary(10'd60, READ_FIRST, 24'd500, SYNDROME_ACK));
        send(1, data_summary(10'd60, READ_MIDDLE, 24'd501, 8'd0));
        send(1, data_summary(10'd60, READ_LAST, 24'd502, SYNDROME_ACK));
        idle(0, 10);
        send(0, data_summary(10'd60, SEND_ONLY, 24'd503, 8'd0));
        drain(100);
        expect_flags_seen("reads", 0, 0, 0, 0);
        send(0, read_summary(10'd60, 24'd504, 23'd15));
        send(0, read_summary(10'd60, 24'd508, 23'd0));
        idle(1, 5);
        send(1, data_summary(10'd60, READ_FIRST, 24'd504, SYNDROME_ACK));
        send(1, data_summary(10'd60, READ_LAST, 24'd507, SYNDROME_ACK));
        send(1, data_summary(10'd60, READ_ONLY, 24'd508, SYNDROME_ACK));
        send(1, data_summary(10'd60, READ_MIDDLE, 24'd505, 8'd0));
        send(1, data_summary(10'd60, READ_FIRST, 24'd520, SYNDROME_ACK));
        send(1, data_summary(10'd60, READ_ONLY, 24'd530, SYNDROME_ACK));
        drain(100);
        expect_flags_seen("reads", 0, 0, 0, 2);
    endtask

    task automatic test_untracked_and_loss();
        integer restarts_before;
        $display("test loss: untracked summaries, a fatal NAK and a loss summary");
        clear_table();
        clear_seen = 1'b0;
        send(0, data_summary(10'd70, SEND_ONLY, 24'd1, 8'd0));
        send(0, untracked_summary(10'd70, 24'd2));
        send(1, data_summary(10'd70, ACKNOWLEDGE, 24'd1, SYNDROME_FATAL));
        send(0, data_summary(10'd70, SEND_ONLY, 24'd3, 8'd0));
        drain(100);
        expect_flags_seen("loss", 0, 1, 0, 0);

        // Lane 1 loses summaries of a read stream to entry (0, 72), whose
        // code is not the default, while lane 0 streams to (1, 71)
        set_mtu(10'd72, 1'b0, 3'd2);
        restarts_before = restart_count[0];
        for (int i = 0; i < 60; i++) begin
            send(0, data_summary(10'd71, SEND_ONLY, 24'd40 + i, 8'd0));
            send(1, read_summary(10'd72, 24'd90 + 24'(4 * i) + ((i > 20) ? 24'd400 : 24'd0), 23'd12));
            if (i == 20) begin
                send(1, loss_summary(24'd17));
            end
        end
        drain(600);
        if (clear_seen || restart_count[0] != restarts_before + 1 || restart_count[1] != 0) begin
            $error("a loss on lane 1 did not restart side 0 alone without a clear");
            errors++;
        end
        expect_flags_seen("loss", 0, 1, 0, 0);
    endtask

    task automatic test_owed_restart();
        $display("test owed: a second loss on one lane while its refresh pass runs");
        clear_table();
        for (int i = 0; i < 40; i++) begin
            send(1, data_summary(10'd73, SEND_ONLY, 24'd10 + i, 8'd0));
        end
        send(1, loss_summary(24'd1));
        for (int i = 0; i < 40; i++) begin
            send(1, data_summary(10'd73, SEND_ONLY, 24'd300 + i, 8'd0));
        end
        send(1, loss_summary(24'd1));
        for (int i = 0; i < 40; i++) begin
            send(1, data_summary(10'd73, SEND_ONLY, 24'd700 + 24'(3 * i), 8'd0));
        end
        drain(400);
        if (!dut.owed[1]) begin
            $error("the second loss during the refresh pass was not owed");
            errors++;
        end
        while (dut.owed[1]) @(negedge clk);
        send(1, data_summary(10'd73, SEND_ONLY, 24'd5000, 8'd0));
        send(1, data_summary(10'd73, SEND_ONLY, 24'd5002, 8'd0));
        drain(100);
        while (dut.refresh_valid[1]) @(negedge clk);
        expect_flags_seen("owed", 0, 1, 0, 0);
    endtask

    task automatic test_clear_while_streaming();
        integer discarded_before;
        $display("test clear_streaming: a clear while both lanes stream, then the first packet to each entry");
        clear_table();
        clear_seen = 1'b0;
        discarded_before = discarded_seen;
        for (int i = 0; i < 600; i++) begin
            send(0, data_summary(10'(i % 8), SEND_ONLY, 24'd1000 + 24'(i / 8), 8'd0));
            send(1, data_summary(10'(i % 8), ACKNOWLEDGE, 24'd1000 + 24'(i / 8), SYNDROME_ACK));
        end
        wait_cycles(100);
        clear_request = 1'b1;
        @(negedge clk);
        clear_request = 1'b0;
        drain(1500);
        $display("clear_streaming: %0d summaries discarded", discarded_seen - discarded_before);
        if (!clear_seen || discarded_seen == discarded_before) begin
            $error("the clear discarded nothing");
            errors++;
        end
        expect_flags_seen("clear_streaming", 0, 0, 0, 0);
    endtask

    task automatic test_nak_after_clear();
        $display("test nak_after_clear: a clear between a NAK and its resends");
        clear_table();
        send(0, data_summary(10'd80, SEND_ONLY, 24'd0, 8'd0));
        send(0, data_summary(10'd80, SEND_ONLY, 24'd1, 8'd0));
        idle(1, 4);
        send(1, data_summary(10'd80, ACKNOWLEDGE, 24'd0, SYNDROME_SEQUENCE));
        drain(100);
        clear_table();
        send(0, data_summary(10'd80, SEND_ONLY, 24'd2, 8'd0));
        send(0, data_summary(10'd80, SEND_ONLY, 24'd0, 8'd0));
        send(0, data_summary(10'd80, SEND_ONLY, 24'd1, 8'd0));
        drain(100);
        expect_flags_seen("nak_after_clear", 2, 0, 0, 0);
    endtask

    task automatic test_two_streams();
        $display("test two_streams: one entry on each lane, one summary a cycle, with MTU commands to both");
        clear_table();
        ready_low_cycles[0] = 0;
        ready_low_cycles[1] = 0;
        for (int i = 0; i < 600; i++) begin
            send(0, data_summary(10'd9, SEND_ONLY, 24'd1000 + i, 8'd0));
            send(1, data_summary(10'd13, SEND_ONLY, 24'd5000 + i, 8'd0));
        end
        wait_cycles(100);
        set_mtu(10'd9, 1'b1, 3'd3);
        set_mtu(10'd13, 1'b0, 3'd4);
        wait_cycles(30);
        set_mtu(10'd9, 1'b1, 3'd1);
        set_mtu(10'd13, 1'b0, 3'd2);
        drain(1000);
        $display("two_streams: lane_ready low for %0d and %0d cycles", ready_low_cycles[0], ready_low_cycles[1]);
        if (ready_low_cycles[0] > 8 || ready_low_cycles[1] > 8) begin
            $error("a command held a one-entry stream for more than its own cycle");
            errors++;
        end
        expect_flags_seen("two_streams", 0, 0, 0, 0);
    endtask

    task automatic test_mtu_clear();
        $display("test mtu_clear: MTU commands and an MTU_DEFAULT change during a clear");
        mtu_default = 3'd1;
        clear_table();
        @(negedge clk);
        clear_request = 1'b1;
        @(negedge clk);
        clear_request = 1'b0;
        wait_cycles(20);
        mtu_default = 3'd4;
        set_mtu(10'd100, 1'b1, 3'd3);
        set_mtu(10'd101, 1'b1, 3'd2);
        while (dut.clearing) @(negedge clk);
        while (dut.command_valid) begin
            @(negedge clk);
            if (!clear_busy) begin
                $error("clear_busy fell while an MTU command waited");
                errors++;
            end
        end
        while (clear_busy) @(negedge clk);
        wait_cycles(2);

        // (1, 100) keeps the code of the clear, 1, and (1, 101) gets 2
        send(0, read_summary(10'd100, 24'd10, 23'd7));
        send(0, data_summary(10'd100, SEND_ONLY, 24'd14, 8'd0));
        send(0, read_summary(10'd101, 24'd20, 23'd7));
        send(0, data_summary(10'd101, SEND_ONLY, 24'd22, 8'd0));
        send(0, read_summary(10'd102, 24'd30, 23'd7));
        send(0, data_summary(10'd102, SEND_ONLY, 24'd34, 8'd0));
        drain(100);
        expect_flags_seen("mtu_clear", 0, 0, 0, 0);
        mtu_default = 3'd0;
    endtask

    task automatic test_layout_g_read();
        integer untracked_before;
        $display("test layout_g_read: a read request in layout G is untracked");
        clear_table();
        untracked_before = untracked_seen;
        send(0, data_summary(10'd110, SEND_ONLY, 24'd50, 8'd0));
        send(0, data_summary(10'd110, 8'h0C, 24'd51, 8'd0));
        send(0, data_summary(10'd110, SEND_ONLY, 24'd51, 8'd0));
        drain(100);
        if (untracked_seen != untracked_before + 1) begin
            $error("a layout G read request was tracked");
            errors++;
        end
        expect_flags_seen("layout_g_read", 0, 0, 0, 0);
    endtask

    task automatic test_read_miss();
        $display("test read_miss: the response to a later read arrives first");
        clear_table();
        send(1, data_summary(10'd120, ACKNOWLEDGE, 24'd9, SYNDROME_ACK));
        send(1, data_summary(10'd120, READ_ONLY, 24'd13, SYNDROME_ACK));
        send(1, data_summary(10'd120, READ_FIRST, 24'd10, SYNDROME_ACK));
        send(1, data_summary(10'd120, READ_MIDDLE, 24'd11, 8'd0));
        send(1, data_summary(10'd120, READ_LAST, 24'd12, SYNDROME_ACK));
        drain(100);
        expect_flags_seen("read_miss", 0, 0, 0, 0);
    endtask

    task automatic test_stream_against_reads();
        integer longest;
        integer sent_cycle [$];
        integer span;
        $display("test starve: lane 0 streams one entry while lane 1 reads other rows of that bank");
        clear_table();
        flag_cycle[0].delete();
        flag_cycle[1].delete();
        for (int i = 0; i < 300; i++) begin
            send(0, data_summary(10'd4, SEND_ONLY, 24'd10 + i, 8'd0));
        end
        wait_cycles(10);
        for (int i = 0; i < 20; i++) begin
            send(1, data_summary(10'd12 + 10'(8 * i), SEND_ONLY, 24'd0, 8'd0));
            sent_cycle.push_back(cycle);
            wait_cycles(10);
        end
        drain(600);
        longest = 0;
        for (int i = 0; i < 20; i++) begin
            if (flag_cycle[1][i] - sent_cycle[i] > longest) begin
                longest = flag_cycle[1][i] - sent_cycle[i];
            end
        end
        span = flag_cycle[0][flag_cycle[0].size() - 1] - flag_cycle[0][0] + 1;
        $display("starve: longest lane 1 latency %0d cycles, lane 0 took %0d cycles for 300 updates", longest, span);
        if (flag_cycle[1].size() != 20 || longest > 9) begin
            $error("lane 1 waited too long behind lane 0's stream");
            errors++;
        end

        // Lane 0 gives up its bank once for each of lane 1's 20 updates and
        // skips its read whenever lane 1 writes back.
        if (span > 322) begin
            $error("lane 0's stream lost more than one cycle for each of lane 1's updates");
            errors++;
        end
        expect_flags_seen("starve", 0, 0, 0, 0);
    endtask

    task automatic test_alternate();
        integer longest;
        integer span;
        integer sent_cycle [$];
        $display("test alternate: lane 0 returns to one entry every other cycle while lane 1 reads that bank");
        clear_table();
        flag_cycle[0].delete();
        flag_cycle[1].delete();
        for (int i = 0; i < 300; i++) begin
            send(0, data_summary((i % 2 == 0) ? 10'd4 : 10'd2, SEND_ONLY, 24'd10 + 24'(i / 2), 8'd0));
        end
        wait_cycles(10);
        for (int i = 0; i < 20; i++) begin
            send(1, data_summary(10'd12 + 10'(8 * i), SEND_ONLY, 24'd0, 8'd0));
            sent_cycle.push_back(cycle);
            wait_cycles(10);
        end
        drain(600);
        longest = 0;
        for (int i = 0; i < 20; i++) begin
            if (flag_cycle[1][i] - sent_cycle[i] > longest) begin
                longest = flag_cycle[1][i] - sent_cycle[i];
            end
        end
        span = flag_cycle[0][flag_cycle[0].size() - 1] - flag_cycle[0][0] + 1;
        $display("alternate: longest lane 1 latency %0d cycles, lane 0 took %0d cycles for 300 updates", longest, span);

        // Every write-back of entry 4 but the last is overwritten two cycles
        // later, so lane 1 finds bank 4 free in the cycles between, and
        // lane 0 loses one cycle for each of lane 1's 20 updates.
        if (flag_cycle[1].size() != 20 || longest > 6 || span > 322) begin
            $error("a write-back that a younger update overwrites took its bank");
            errors++;
        end
        expect_flags_seen("alternate", 0, 0, 0, 0);
    endtask

    task automatic test_mtu_during_stream();
        $display("test mtu_stream: an MTU write to an entry while its lane streams to it");
        // Lane 0 owns side 1 and streams to (1, 90), so the command meets
        // the stream on slot 0
        clear_table();
        for (int i = 0; i < 100; i++) begin
            send(0, data_summary(10'd90, SEND_ONLY, 24'd200 + i, 8'd0));
        end
        wait_cycles(20);
        set_mtu(10'd90, 1'b1, 3'd3);
        drain(300);
        send(0, read_summary(10'd90, 24'd300, 23'd40));
        send(0, data_summary(10'd90, SEND_ONLY, 24'd306, 8'd0));
        drain(100);
        expect_flags_seen("mtu_stream", 0, 0, 0, 0);
    endtask

    task automatic test_random(input integer rounds);
        integer lane;
        integer k;
        integer pick;
        bit [23:0] psn [2][4];
        $display("test random: %0d summaries on both lanes to four entries in two banks", rounds);
        mtu_default = 3'($urandom_range(4));
        clear_table();
        for (int side = 0; side < 2; side++) begin
            for (int i = 0; i < 4; i++) begin
                psn[side][i] = $urandom;
            end
        end
        for (int i = 0; i < rounds; i++) begin
            lane = $urandom_range(1);
            k = $urandom_range(3);
            pick = $urandom_range(99);
            if (pick < 45) begin
                send(lane, data_summary(10'(k * 4), SEND_ONLY, psn[lane][k] + 24'($urandom_range(2)) - 24'd1, 8'd0));
                psn[lane][k] = psn[lane][k] + 24'd1;
            end else if (pick < 55) begin
                send(lane, read_summary(10'(k * 4), psn[lane][k], (23'd2 << mtu_default) + 23'($urandom_range((1 << mtu_default) - 1))));
                psn[lane][k] = psn[lane][k] + 24'd3;
            end else if (pick < 70) begin
                send(lane, data_summary(10'(k * 4), ACKNOWLEDGE, psn[1 - lane][k] - 24'($urandom_range(3)), SYNDROME_ACK));
            end else if (pick < 75) begin
                send(lane, data_summary(10'(k * 4), ACKNOWLEDGE, psn[1 - lane][k] - 24'($urandom_range(3)), SYNDROME_SEQUENCE));
            end else if (pick < 90) begin
                send(lane, data_summary(10'(k * 4), 8'(READ_FIRST + $urandom_range(3)), psn[1 - lane][k] - 24'($urandom_range(3)), SYNDROME_ACK));
            end else if (pick < 95) begin
                idle(lane, $urandom_range(3));
            end else if (pick < 97) begin
                send(lane, untracked_summary(10'(k), 24'd0));
            end else if (pick == 97 && $urandom_range(39) == 0) begin
                send(lane, loss_summary(24'd1));
            end else begin
                send(lane, data_summary(10'(k * 4 + 1), SEND_ONLY, 24'd0, 8'd0));
            end
            if (send_queue[0].size() > 20 || send_queue[1].size() > 20) begin
                wait_cycles(10);
            end
        end
        drain(rounds * 2 + 2000);
        $display("random: %0d checks, %0d duplicate, %0d gap, %0d NAK retry, %0d read order, %0d discarded",
                 flags_seen, duplicates_seen, gaps_seen, retries_seen, read_orders_seen, discarded_seen);
    endtask

    // Watchdog
    initial begin
        #2000000;
        $error("watchdog: the test did not finish");
        $display("TEST FAIL");
        $finish;
    end

    initial begin
        ready_low_cycles[0] = 0;
        ready_low_cycles[1] = 0;
        wait_cycles(5);
        rst_n = 1'b1;
        while (clear_busy || cycle < 10) @(negedge clk);
        wait_cycles(2);

        test_reset();
        test_stream();
        test_two_banks();
        test_spacing();
        test_one_bank();
        test_nak_retry();
        test_reads();
        test_untracked_and_loss();
        test_owed_restart();
        test_clear_while_streaming();
        test_nak_after_clear();
        test_stream_against_reads();
        test_alternate();
        // Leave out the MTU commands under traffic with +no_mtu_traffic,
        // which must fail the case count
        if (!$test$plusargs("no_mtu_traffic")) begin
            test_mtu_during_stream();
            test_two_streams();
        end
        test_mtu_clear();
        test_layout_g_read();
        test_read_miss();
        test_random(40000);
        wait_cycles(10);
        check_counters();
        $display("gates: %0d bank accesses, %0d with the gate closed, gates open at %0d of %0d bank edges",
                 gate_accesses, gate_misses, gate_open_edges, bank_edges);
        if (gate_accesses == 0) begin
            $error("no bank access was seen by the clock gate check");
            errors++;
        end
        $display("cases: %0d MTU command reads under traffic, %0d skid entry reads, %0d refresh reads at the next row and %0d others, %0d restarts at row 0, %0d full passes, %0d clear writes under traffic",
                 mtu_reads, skid_reads, next_row_reads, refresh_reads, restart_reads, full_passes, clear_writes);
        if (mtu_reads == 0 || skid_reads == 0 || next_row_reads == 0 || refresh_reads == 0 || restart_reads == 0
            || full_passes == 0 || clear_writes == 0) begin
            $error("a gate enable case never occurred with its gate open");
            errors++;
        end

        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("%0d errors", errors);
            $display("TEST FAIL");
        end
        $finish;
    end

endmodule
