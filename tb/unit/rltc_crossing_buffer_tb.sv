// Crossing buffer unit test

`timescale 1ps/1ps
`include "rltc_defs.vh"

module rltc_crossing_buffer_tb;

    // unrelated clocks, the core side slower than the port side
    reg prt_clk  = 1'b0;
    reg core_clk = 1'b0;
    integer core_half = 500;

    always #470 prt_clk = ~prt_clk;

    initial begin
        #137;
        forever #(core_half) core_clk = ~core_clk;
    end

    reg prt_rst_n  = 1'b0;
    reg core_rst_n = 1'b0;

    // writer inputs: untracked data packets whose PSN numbers them
    reg  [1:0]  offer = 2'b00;
    reg  [47:0] psn_pair;
    reg  [23:0] next_psn = 24'd0;
    reg         sum_ready = 1'b1;
    reg         test_enable = 1'b0;
    reg         loss_snapshot = 1'b0;
    reg         loss_clear = 1'b0;
    reg         loss_commands = 1'b0;
    reg         traffic = 1'b0;
    reg         two_a_word = 1'b0;
    integer     break_check = 0;

    wire        write_valid;
    wire [63:0] write_data;
    wire        write_ready;
    wire        write_held;
    wire        write_half_empty;
    wire [47:0] count_increment;
    wire        sum_valid;
    wire [63:0] sum_data;
    wire [31:0] loss_count_snapshot;

    rltc_summary_writer u_writer (
        .clk               (prt_clk),
        .rst_n             (prt_rst_n),
        .qp_base           (24'd0),
        .qp_base_write     (1'b0),
        .hx_done           (offer),
        .crc_done          (offer),
        .crc_icrc_ok       (2'b11),
        .crc_vcrc_ok       (2'b11),
        .hx_len_ok         (2'b11),
        .hx_header_ok      (2'b11),
        .hx_opcode         (16'h6464),
        .hx_destqp         (48'h800000_800000),
        .hx_psn            (psn_pair),
        .hx_aeth_valid     (2'b00),
        .hx_syndrome       (16'd0),
        .hx_reth_valid     (2'b00),
        .hx_dmalen         (64'd0),
        .data_abort        (2'b00),
        .filter_hits       (12'd0),
        .fc_valid          (4'd0),
        .fc_lpcrc_error    (4'd0),
        .fc_fctbs_error    (4'd0),
        .fc_word           (128'd0),
        .fc_position       (12'd0),
        .data_position     ({3'd7, 3'd2}),
        .delineation_error (1'b0),
        .credit_error      (1'b0),
        .credit_vl         (4'd0),
        .credit_limit      (12'd0),
        .credit_blocks     (12'd0),
        .write_valid       (write_valid),
        .write_data        (write_data),
        .write_ready       (write_ready),
        .write_held        (write_held),
        .write_half_empty  (write_half_empty),
        .count_increment   (count_increment)
    );

    rltc_crossing_buffer u_buffer (
        .prt_clk             (prt_clk),
        .prt_rst_n           (prt_rst_n),
        .write_valid         (write_valid),
        .write_data          (write_data),
        .write_ready         (write_ready),
        .write_held          (write_held),
        .write_half_empty    (write_half_empty),
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .sum_valid           (sum_valid),
        .sum_data            (sum_data),
        .sum_ready           (sum_ready),
        .loss_snapshot       (loss_snapshot),
        .loss_clear          (loss_clear),
        .loss_count_snapshot (loss_count_snapshot),
        .test_enable         (test_enable)
    );

    // offer one or two packets a word while traffic runs
    always @(posedge prt_clk) begin
        if (traffic & prt_rst_n) begin
            if (two_a_word & next_psn[0]) begin
                offer    <= 2'b11;
                psn_pair <= {next_psn + 24'd1, next_psn};
                next_psn <= next_psn + 24'd2;
            end else begin
                offer    <= 2'b01;
                psn_pair <= {24'd0, next_psn};
                next_psn <= next_psn + 24'd1;
            end
        end else begin
            offer <= 2'b00;
        end
    end

    // Every gap in the PSN sequence must be announced by a loss summary
    // with that count. After a reset the summaries that were inside the
    // buffer are lost without a count, so only the first summary is checked.
    integer errors = 0;
    integer received = 0;
    integer losses = 0;
    integer lost_total = 0;
    reg     expect_loss = 1'b1;
    reg     after_reset = 1'b1;
    reg     have_last = 1'b0;
    reg [23:0] last_psn;
    reg [23:0] announced = 24'd0;
    reg [23:0] expected;

    reg     held_previous = 1'b1;
    reg     judge = 1'b0;
    integer reset_edges = 0;

    always @(posedge core_clk) begin
        if (held_previous) begin
            expect_loss = 1'b1;
            after_reset = 1'b1;
            announced   = 24'd0;
        end
        if (judge & sum_valid & sum_ready) begin
            if (sum_data[`SUMG_KIND] == `KIND_LOSS) begin
                losses = losses + 1;
                lost_total = lost_total + sum_data[`SUMG_PSN];
                announced = announced + sum_data[`SUMG_PSN];
                expect_loss = 1'b0;
            end else begin
                received = received + 1;
                if (expect_loss) begin
                    $display("ERROR: data summary PSN %0d where a loss summary was due", sum_data[`SUMG_PSN]);
                    errors = errors + 1;
                    expect_loss = 1'b0;
                end
                expected = last_psn + 24'd1 + announced + break_check[23:0];
                if (have_last & ~after_reset & (sum_data[`SUMG_PSN] != expected)) begin
                    $display("ERROR: PSN %0d, expected %0d (announced loss %0d)", sum_data[`SUMG_PSN], expected, announced);
                    errors = errors + 1;
                end
                if (have_last & after_reset & (sum_data[`SUMG_PSN] < last_psn + 24'd1 + announced)) begin
                    $display("ERROR: PSN %0d after reset is older than the loss allows", sum_data[`SUMG_PSN]);
                    errors = errors + 1;
                end
                last_psn    = sum_data[`SUMG_PSN];
                have_last   = 1'b1;
                announced   = 24'd0;
                after_reset = 1'b0;
            end
        end
    end

    // no valid output while the core side is held in reset

    always @(posedge core_clk) begin
        if (judge & held_previous & sum_valid) begin
            $display("ERROR: sum_valid high while the core side is in reset");
            errors = errors + 1;
        end
        held_previous <= u_buffer.core_held;
        if (!core_rst_n) begin
            reset_edges = reset_edges + 1;
            judge <= (reset_edges > 2);
        end
    end

    // Every read and write must find its clock gate open. Sample each
    // enable at the clock edge and check the gated clock 1 ps later, when
    // the gate has passed the edge. The enables come from registers, so
    // they still hold their values from before the edge.
    reg     read_at_edge;
    reg     write_at_edge;
    integer gate_errors = 0;
    integer read_edges = 0;
    integer gated_read_edges = 0;

    always @(posedge core_clk) begin
        read_at_edge = u_buffer.u_regfile.read_enable;
        #1;
        read_edges = read_edges + 1;
        if (u_buffer.u_regfile.read_gated_clock === 1'b1) begin
            gated_read_edges = gated_read_edges + 1;
        end
        if (read_at_edge & (u_buffer.u_regfile.read_gated_clock !== 1'b1)) begin
            if (gate_errors < 10) begin
                $display("ERROR: read clock gate closed at a read, %0t", $time);
            end
            gate_errors = gate_errors + 1;
            errors = errors + 1;
        end
    end

    always @(posedge prt_clk) begin
        write_at_edge = u_buffer.u_regfile.write_enable;
        #1;
        if (write_at_edge & (u_buffer.u_regfile.write_gated_clock !== 1'b1)) begin
            if (gate_errors < 10) begin
                $display("ERROR: write clock gate closed at a write, %0t", $time);
            end
            gate_errors = gate_errors + 1;
            errors = errors + 1;
        end
    end

    // Loss count snapshots and clears at random core cycles, traffic or not
    integer snapshots = 0;
    integer clears = 0;
    integer clears_in_traffic = 0;
    integer nonzero_snapshots = 0;

    always @(negedge core_clk) begin
        loss_snapshot = loss_commands && ($urandom % 16 == 0);
        loss_clear    = loss_commands && ($urandom % 64 == 0);
    end

    // Reference loss count from the summaries taken at the pins
    // A loss summary taken at one edge adds its count at the next, where a
    // clear or a core reset wins over it.
    reg [31:0] loss_reference = 32'd0;
    reg        test_enable_seen = 1'b0;
    reg [31:0] snapshot_reference = 32'd0;
    reg        loss_waiting = 1'b0;
    reg [23:0] loss_waiting_count;
    reg [32:0] loss_reference_sum;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            snapshot_reference = 32'd0;
        end else if (loss_snapshot) begin
            snapshot_reference = loss_reference;
            snapshots = snapshots + !test_enable_seen;
            nonzero_snapshots = nonzero_snapshots + (!test_enable_seen && loss_reference != 32'd0);
        end
        if (!core_rst_n || loss_clear) begin
            loss_reference = 32'd0;
        end else if (loss_waiting) begin
            loss_reference_sum = {1'b0, loss_reference} + {9'd0, loss_waiting_count};
            loss_reference = loss_reference_sum[32] ? 32'hFFFF_FFFF : loss_reference_sum[31:0];
        end
        if (core_rst_n && loss_clear) begin
            clears = clears + 1;
            clears_in_traffic = clears_in_traffic + traffic;
        end
        loss_waiting = core_rst_n && sum_valid && sum_ready && !sum_data[`SUM_LAYOUT_BIT]
                     && (sum_data[`SUMG_KIND] == `KIND_LOSS);
        loss_waiting_count = sum_data[`SUMG_PSN];
    end

    // Follow the design while the test enable holds the gates open.
    // The loss count and its snapshot have no hold of their own, because
    // their gates alone hold them, so they then load at every edge.
    integer snapshot_errors = 0;

    always @(posedge core_clk) begin
        test_enable_seen <= test_enable;
    end

    always @(negedge core_clk) begin
        if (test_enable_seen) begin
            loss_reference = u_buffer.loss_count;
            snapshot_reference = u_buffer.loss_snapshot_value;
        end else if (loss_count_snapshot !== snapshot_reference) begin
            if (snapshot_errors < 10) begin
                $display("ERROR: loss count snapshot %0d, expected %0d, %0t", loss_count_snapshot, snapshot_reference, $time);
            end
            snapshot_errors = snapshot_errors + 1;
            errors = errors + 1;
        end
    end

    // Register gate checks of the loss count and its snapshot
    wire [32:0] loss_sum = {1'b0, u_buffer.loss_count} + {9'd0, u_buffer.loss_left_count};
    wire [31:0] loss_count_next = (!core_rst_n || loss_clear) ? 32'd0
                                : !u_buffer.loss_left ? u_buffer.loss_count
                                : loss_sum[32] ? 32'hFFFF_FFFF : loss_sum[31:0];
    wire [31:0] loss_snapshot_next = !core_rst_n ? 32'd0 : loss_snapshot ? u_buffer.loss_count : u_buffer.loss_snapshot_value;

    rltc_gate_check #(.GROUP("loss count")) u_loss_count_check (
        .clk       (core_clk),
        .change    (loss_count_next !== u_buffer.loss_count),
        .gated_clk (u_buffer.loss_count_clock)
    );

    rltc_gate_check #(.GROUP("loss count snapshot")) u_loss_snapshot_check (
        .clk       (core_clk),
        .change    (loss_snapshot_next !== u_buffer.loss_snapshot_value),
        .gated_clk (u_buffer.snapshot_clock)
    );

    // Handshake paths late against the pointer paths
    // In the reset rounds below each handshake reaches its synchronizer a
    // transport delay after it leaves, while the pointers cross at once.
    // No side may then see the other side's pointer step back or jump while
    // it still runs, and no data summary may leave while no traffic runs:
    // only the reset's loss summary may.
    integer    handshake_delay = 0;
    reg [1:0]  prt_handshake_late = 2'b00;
    reg [1:0]  core_handshake_late = 2'b00;
    reg        quiet = 1'b0;
    integer    quiet_taken = 0;
    integer    pointer_errors = 0;
    reg [6:0]  write_pointer_seen = 7'd0;
    reg [6:0]  read_pointer_seen = 7'd0;

    always @(u_buffer.prt_request, u_buffer.prt_acknowledge) begin
        prt_handshake_late <= #(handshake_delay) {u_buffer.prt_request, u_buffer.prt_acknowledge};
    end

    always @(u_buffer.core_request, u_buffer.core_acknowledge) begin
        core_handshake_late <= #(handshake_delay) {u_buffer.core_request, u_buffer.core_acknowledge};
    end

    // While the rounds run, the first flop of each handshake synchronizer
    // takes the late copy: 1 ps after each edge the bench writes into it
    // what the late copy held at that edge.
    reg       late_handshakes = 1'b0;
    reg [1:0] prt_handshake_sampled;
    reg [1:0] core_handshake_sampled;

    always @(posedge core_clk) begin
        prt_handshake_sampled = prt_handshake_late;
        #1;
        if (late_handshakes) begin
            u_buffer.u_sync_prt_handshake.stage1 = prt_handshake_sampled;
        end
    end

    always @(posedge prt_clk) begin
        core_handshake_sampled = core_handshake_late;
        #1;
        if (late_handshakes) begin
            u_buffer.u_sync_core_handshake.stage1 = core_handshake_sampled;
        end
    end

    function automatic [6:0] gray_to_binary(input [6:0] gray);
        integer index;
        begin
            gray_to_binary[6] = gray[6];
            for (index = 5; index >= 0; index = index - 1) begin
                gray_to_binary[index] = gray_to_binary[index + 1] ^ gray[index];
            end
        end
    endfunction

    // A running side may see the other pointer hold or move forward by up
    // to three entries between two of its edges, never back or further.
    function automatic pointer_step_ok(input [6:0] previous, input [6:0] seen);
        reg [6:0] step;
        begin
            step = gray_to_binary(seen) - gray_to_binary(previous);
            pointer_step_ok = (step <= 7'd3);
        end
    endfunction

    always @(posedge core_clk) begin
        if (judge & ~(u_buffer.core_held | ~core_rst_n)
                & !pointer_step_ok(write_pointer_seen, u_buffer.write_pointer_at_core)) begin
            if (pointer_errors < 10) begin
                $display("ERROR: core side running sees the write pointer go from %0d to %0d, %0t",
                         gray_to_binary(write_pointer_seen), gray_to_binary(u_buffer.write_pointer_at_core), $time);
            end
            pointer_errors = pointer_errors + 1;
            errors = errors + 1;
        end
        write_pointer_seen <= u_buffer.write_pointer_at_core;
        if (quiet & sum_valid & sum_ready & (sum_data[`SUMG_KIND] != `KIND_LOSS)) begin
            $display("ERROR: data summary PSN %0d left with no traffic in a reset round, %0t",
                     sum_data[`SUMG_PSN], $time);
            quiet_taken = quiet_taken + 1;
            errors = errors + 1;
        end
    end

    always @(posedge prt_clk) begin
        if (judge & ~(u_buffer.prt_held | ~prt_rst_n)
                & !pointer_step_ok(read_pointer_seen, u_buffer.read_pointer_at_prt)) begin
            if (pointer_errors < 10) begin
                $display("ERROR: port side running sees the read pointer go from %0d to %0d, %0t",
                         gray_to_binary(read_pointer_seen), gray_to_binary(u_buffer.read_pointer_at_prt), $time);
            end
            pointer_errors = pointer_errors + 1;
            errors = errors + 1;
        end
        read_pointer_seen <= u_buffer.read_pointer_at_prt;
    end

    // optional trace
    reg trace = 1'b0;

    always @(posedge prt_clk) begin
        if (trace & write_valid & write_ready) begin
            $display("%0t write kind %0d psn %0d held %0d", $time, write_data[`SUMG_KIND], write_data[`SUMG_PSN], write_held);
        end
    end

    always @(posedge core_clk) begin
        if (trace & sum_valid & sum_ready) begin
            $display("%0t read  kind %0d psn %0d", $time, sum_data[`SUMG_KIND], sum_data[`SUMG_PSN]);
        end
    end

    // stimulus changes on falling edges to stay clear of the sampling edges
    task automatic wait_prt(input integer cycles);
        repeat (cycles) @(negedge prt_clk);
    endtask

    task automatic wait_core(input integer cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic drain;
        traffic = 1'b0;
        @(negedge core_clk);
        sum_ready = 1'b1;
        wait_core(200);
    endtask

    // watchdog
    initial begin
        #50_000_000;
        $display("UNIT FAIL: watchdog");
        $finish;
    end

    integer start_count;
    integer round;
    integer reset_side;
    integer reset_delays [5] = '{0, 50, 150, 400, 800};
    integer idle_valid;
    integer phase_errors;

    initial begin
        trace = $test$plusargs("trace");
        if ($value$plusargs("break=%d", break_check)) begin
            $display("note: PSN check offset by %0d to show that it fails", break_check);
        end

        $display("phase: reset both sides");
        wait_prt(10);
        prt_rst_n  = 1'b1;
        core_rst_n = 1'b1;
        loss_commands = 1'b1;
        wait_prt(20);
        traffic = 1'b1;
        wait_prt(300);
        drain();
        if (losses < 1) begin
            $display("ERROR: no loss summary after the first reset");
            errors = errors + 1;
        end

        $display("phase: empty, no output without input");
        idle_valid = 0;
        repeat (100) begin
            @(posedge core_clk);
            if (sum_valid) idle_valid = idle_valid + 1;
        end
        if (idle_valid != 0) begin
            $display("ERROR: sum_valid high %0d times with the buffer empty", idle_valid);
            errors = errors + 1;
        end

        $display("phase: one summary a port cycle into a slower core side");
        start_count = lost_total;
        traffic = 1'b1;
        wait_prt(3000);
        drain();
        $display("  lost %0d of %0d offered", lost_total - start_count, 3000);
        if (lost_total == start_count) begin
            $display("ERROR: a 1.0625 to 1.0 rate ratio lost nothing");
            errors = errors + 1;
        end
        if (lost_total - start_count > 300) begin
            $display("ERROR: more than a tenth of the summaries lost at a 1.0625 to 1.0 rate ratio");
            errors = errors + 1;
        end

        $display("phase: full, sum_ready low");
        @(negedge core_clk);
        sum_ready = 1'b0;
        start_count = received;
        traffic = 1'b1;
        wait_prt(150);
        traffic = 1'b0;
        wait_prt(20);
        @(negedge core_clk);
        sum_ready = 1'b1;
        wait_core(150);
        $display("  %0d summaries passed a stalled buffer", received - start_count);
        if ((received - start_count) != 68) begin
            $display("ERROR: expected 68, the 64 entries, two in the queue, the output and the skid register");
            errors = errors + 1;
        end

        // With the test enable high the gates pass every edge, and only the
        // macro's own enables keep the entries of a full buffer.
        $display("phase: full, sum_ready low, clock gates held open by the test enable");
        test_enable = 1'b1;
        @(negedge core_clk);
        sum_ready = 1'b0;
        start_count = received;
        traffic = 1'b1;
        wait_prt(150);
        traffic = 1'b0;
        wait_prt(20);
        @(negedge core_clk);
        sum_ready = 1'b1;
        wait_core(150);
        test_enable = 1'b0;
        $display("  %0d summaries passed a stalled buffer", received - start_count);
        if ((received - start_count) != 68) begin
            $display("ERROR: expected 68 with the clock gates held open");
            errors = errors + 1;
        end

        $display("phase: two packets in some words, random sum_ready");
        two_a_word = 1'b1;
        traffic = 1'b1;
        repeat (4000) begin
            @(negedge core_clk);
            sum_ready = ($urandom % 4) != 0;
        end
        two_a_word = 1'b0;
        drain();

        $display("phase: core reset alone in traffic");
        core_half = 650;
        traffic = 1'b1;
        wait_prt(500);
        core_rst_n = 1'b0;
        wait_core(3);
        core_rst_n = 1'b1;
        wait_prt(500);
        drain();
        if (expect_loss) begin
            $display("ERROR: no summary after the core reset");
            errors = errors + 1;
        end

        $display("phase: port reset alone in traffic");
        traffic = 1'b1;
        wait_prt(500);
        prt_rst_n = 1'b0;
        wait_prt(2);
        prt_rst_n = 1'b1;
        wait_prt(500);
        drain();
        if (expect_loss) begin
            $display("ERROR: no summary after the port reset");
            errors = errors + 1;
        end

        $display("phase: both resets, overlapping, then traffic in the first cycle");
        traffic = 1'b1;
        wait_prt(300);
        prt_rst_n = 1'b0;
        wait_core(5);
        core_rst_n = 1'b0;
        wait_prt(7);
        prt_rst_n = 1'b1;
        wait_core(40);
        core_rst_n = 1'b1;
        wait_prt(400);
        drain();
        if (expect_loss) begin
            $display("ERROR: no summary after both resets");
            errors = errors + 1;
        end

        $display("phase: long core reset, summaries dropped and counted");
        core_half = 500;
        traffic = 1'b1;
        wait_prt(100);
        core_rst_n = 1'b0;
        wait_prt(400);
        if (u_writer.lost < 24'd300) begin
            $display("ERROR: only %0d summaries counted as dropped during the core reset", u_writer.lost);
            errors = errors + 1;
        end
        core_rst_n = 1'b1;
        wait_prt(300);
        drain();

        // Rounds of a few summaries, a drain and a six-cycle reset of one
        // side, with both handshakes late against the pointers
        late_handshakes = 1'b1;
        foreach (reset_delays[delay_index]) begin
            handshake_delay = reset_delays[delay_index];
            for (reset_side = 0; reset_side < 2; reset_side = reset_side + 1) begin
                $display("phase: %s resets with the handshakes %0d ps late against the pointers",
                         reset_side ? "core" : "port", handshake_delay);
                start_count = received;
                for (round = 0; round < 12; round = round + 1) begin
                    traffic = 1'b1;
                    wait_prt(3 + round % 4);
                    drain();
                    quiet = 1'b1;
                    if (reset_side) begin
                        core_rst_n = 1'b0;
                        wait_core(6);
                        core_rst_n = 1'b1;
                    end else begin
                        prt_rst_n = 1'b0;
                        wait_prt(6);
                        prt_rst_n = 1'b1;
                    end
                    wait_core(60);
                    quiet = 1'b0;
                end
                traffic = 1'b1;
                wait_prt(20);
                drain();
                $display("  %0d data summaries taken", received - start_count);
            end
        end
        late_handshakes = 1'b0;
        $display("reset rounds: %0d data summaries left with no traffic, %0d pointer steps seen out of order",
                 quiet_taken, pointer_errors);

        $display("loss count: %0d snapshots compared, %0d of them nonzero, %0d clears, %0d of them in traffic",
                 snapshots, nonzero_snapshots, clears, clears_in_traffic);
        if (nonzero_snapshots == 0 || clears_in_traffic == 0) begin
            $display("ERROR: no nonzero loss count snapshot or no clear in traffic");
            errors = errors + 1;
        end
        errors = errors + rltc_gate_check_pkg::report("crossing buffer");
        $display("received %0d data summaries, %0d loss summaries, %0d lost", received, losses, lost_total);
        $display("read clock passed %0d of %0d core edges, %0d gate errors", gated_read_edges, read_edges, gate_errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
