// Top four-state testbench

`timescale 1ns / 1ps

module rltc_top_four_state_tb;

    localparam CAPACITY = 16384;
    localparam EXPECTED_CAPACITY = 4096;
    localparam META = 20;

    // Clocks
    reg [3:0] prt_clk = 4'b0000;
    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;

    initial begin
        #0.111;
        forever #0.470588 prt_clk[0] = ~prt_clk[0];
    end

    initial begin
        #0.237;
        forever #0.47041 prt_clk[1] = ~prt_clk[1];
    end

    initial begin
        #0.305;
        forever #0.47077 prt_clk[2] = ~prt_clk[2];
    end

    initial begin
        #0.419;
        forever #0.47033 prt_clk[3] = ~prt_clk[3];
    end

    always #0.5 core_clk = ~core_clk;
    always #2.5 reg_clk = ~reg_clk;

    // Top ports
    reg  [3:0]   prt_rst_n = 4'b0000;
    reg          core_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    wire         evt_valid;
    wire [127:0] evt_data;
    reg          evt_ready = 1'b1;
    wire [3:0]   trig_out;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_addr = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire [7:0]   scan_out;

    rltc_top dut (
        .prt_clk0   (prt_clk[0]),
        .prt_rst_n0 (prt_rst_n[0]),
        .pcs0_data  (lane[0].data),
        .pcs0_valid (lane[0].valid),
        .pcs0_sop   (lane[0].sop),
        .pcs0_eop   (lane[0].eop),
        .pcs0_link  (lane[0].link),
        .prt_clk1   (prt_clk[1]),
        .prt_rst_n1 (prt_rst_n[1]),
        .pcs1_data  (lane[1].data),
        .pcs1_valid (lane[1].valid),
        .pcs1_sop   (lane[1].sop),
        .pcs1_eop   (lane[1].eop),
        .pcs1_link  (lane[1].link),
        .prt_clk2   (prt_clk[2]),
        .prt_rst_n2 (prt_rst_n[2]),
        .pcs2_data  (lane[2].data),
        .pcs2_valid (lane[2].valid),
        .pcs2_sop   (lane[2].sop),
        .pcs2_eop   (lane[2].eop),
        .pcs2_link  (lane[2].link),
        .prt_clk3   (prt_clk[3]),
        .prt_rst_n3 (prt_rst_n[3]),
        .pcs3_data  (lane[3].data),
        .pcs3_valid (lane[3].valid),
        .pcs3_sop   (lane[3].sop),
        .pcs3_eop   (lane[3].eop),
        .pcs3_link  (lane[3].link),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_ready  (evt_ready),
        .trig_out   (trig_out),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .reg_ack    (reg_ack),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // Control outputs of the top and of each partition
    // The checkers' ready flags are taken at the partitions' pins, which the
    // RTL and the routed netlist both have.
    wire [3:0] sum_ready = {dut.u_port3.sum_ready, dut.u_port2.sum_ready, dut.u_port1.sum_ready, dut.u_port0.sum_ready};
    wire [16:0] top_control = {evt_valid, trig_out, reg_ack, scan_out, sum_ready};
    wire [51:0] port_control = {
        dut.u_port3.sum_valid, dut.u_port3.reg_ack, dut.u_port3.fc_out_alive, dut.u_port3.fc_out_req, dut.u_port3.fc_in_ack,
        dut.u_port3.scan_out,
        dut.u_port2.sum_valid, dut.u_port2.reg_ack, dut.u_port2.fc_out_alive, dut.u_port2.fc_out_req, dut.u_port2.fc_in_ack,
        dut.u_port2.scan_out,
        dut.u_port1.sum_valid, dut.u_port1.reg_ack, dut.u_port1.fc_out_alive, dut.u_port1.fc_out_req, dut.u_port1.fc_in_ack,
        dut.u_port1.scan_out,
        dut.u_port0.sum_valid, dut.u_port0.reg_ack, dut.u_port0.fc_out_alive, dut.u_port0.fc_out_req, dut.u_port0.fc_in_ack,
        dut.u_port0.scan_out
    };
    reg checking = 1'b0;
    integer unknown_count = 0;
    integer sample_count = 0;

    // sample every 100 ps, between the edges as well as on them
    always #0.1 begin
        if (checking) begin
            sample_count = sample_count + 1;
            if (^{top_control, port_control} === 1'bx) begin
                if (unknown_count < 10) begin
                    $display("ERROR at %0.1f ns: control outputs unknown: evt_valid=%b trig_out=%b reg_ack=%b scan_out=%b sum_ready=%b partitions=%b",
                             $realtime, evt_valid, trig_out, reg_ack, scan_out, sum_ready, port_control);
                end
                unknown_count = unknown_count + 1;
            end
        end
    end

    // Register access
    task reg_access(input write, input [15:0] address, input [31:0] data, output [31:0] result);
        integer cycles;
        begin
            @(posedge reg_clk);
            reg_req <= 1'b1;
            reg_write <= write;
            reg_addr <= address;
            reg_wdata <= data;
            cycles = 0;
            @(posedge reg_clk);
            while (reg_ack !== 1'b1 && cycles < 64) begin
                @(posedge reg_clk);
                cycles = cycles + 1;
            end
            result = reg_rdata;
            reg_req <= 1'b0;
            reg_write <= 1'b0;
            if (reg_ack !== 1'b1) begin
                $display("ERROR: register %04h gave no acknowledge", address);
                unknown_count = unknown_count + 1;
            end
            repeat (2) @(posedge reg_clk);
        end
    endtask

    // PCS words of the partition's workload case
    reg [287:0] words [0:CAPACITY-1];

    // Idle words
    // The RTL runs drive unknown data while pcs_valid is low. The netlist
    // runs drive random data instead (+idle_random), because synthesis folds
    // the CRC start mask into XOR terms, where an unknown idle word stays
    // unknown although it cannot change the result.
    reg idle_random = 1'b0;
    reg traffic_on = 1'b0;
    integer words_played = 0;
    integer records = 0;
    integer port_index;

    initial begin
        idle_random = $test$plusargs("idle_random");
    end

    // Drive every port with the same words, each on its own clock
    genvar port_lane;
    generate
        for (port_lane = 0; port_lane < 4; port_lane = port_lane + 1) begin : lane
            reg [255:0] data = {256{1'bx}};
            reg         valid = 1'b0;
            reg [7:0]   sop = 8'hxx;
            reg [7:0]   eop = 8'hxx;
            reg [7:0]   link = 8'hxx;
            integer     word_index = 0;

            initial begin
                if ($test$plusargs("idle_random")) begin
                    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                    sop = $urandom;
                    eop = $urandom;
                    link = $urandom;
                end
            end

            always @(posedge prt_clk[port_lane]) begin
                if (traffic_on && word_index < words_played) begin
                    data <= words[word_index][255:0];
                    sop <= words[word_index][263:256];
                    eop <= words[word_index][271:264];
                    link <= words[word_index][279:272];
                    valid <= words[word_index][280];
                    word_index <= word_index + 1;
                end else if (idle_random) begin
                    data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                    sop <= $urandom;
                    eop <= $urandom;
                    link <= $urandom;
                    valid <= 1'b0;
                end else begin
                    data <= {256{1'bx}};
                    sop <= 8'hxx;
                    eop <= 8'hxx;
                    link <= 8'hxx;
                    valid <= 1'b0;
                end
            end
        end
    endgenerate

    // Expected summaries of each partition
    // The reference model ran on the same words with this bench's settings,
    // QP_BASE 0x400, no filter enabled and no credit limit, so every bit of a
    // summary is compared. The credit summaries are left out of the streams,
    // because each partition takes its limits from its partner's flow-control
    // packets at a time that the bench does not fix. They are counted apart
    // and added to the expected untracked counts, and each one is checked for
    // unknown bits, its fixed fields and an over-limit relation between its
    // blocks and its limit, but not against a model.
    reg [63:0] expected [0:EXPECTED_CAPACITY-1];
    reg [31:0] expected_meta [0:META-1];
    integer expected_first [0:3];
    integer expected_count [0:3];
    integer taken [0:3];
    integer credit [0:3];
    integer mismatches = 0;
    integer summaries = 0;
    wire [3:0] summary_valid = {dut.u_port3.sum_valid, dut.u_port2.sum_valid, dut.u_port1.sum_valid, dut.u_port0.sum_valid};
    wire [255:0] summary_data = {dut.u_port3.sum_data, dut.u_port2.sum_data, dut.u_port1.sum_data, dut.u_port0.sum_data};
    reg [63:0] summary;
    reg [11:0] credit_room;
    integer position;

    initial begin
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            taken[port_index] = 0;
            credit[port_index] = 0;
            expected_first[port_index] = 0;
            expected_count[port_index] = 0;
        end
    end

    reg [7:0] trigger_seen = 8'd0;

    always @(posedge core_clk) begin
        if (evt_valid === 1'b1 && evt_ready) begin
            records = records + 1;
        end
        if (^trig_out !== 1'bx && trig_out != 4'd0 && trig_out <= 4'd8) begin
            trigger_seen[trig_out - 4'd1] = 1'b1;
        end

        // compare each summary taken, in its partition's order
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            if (summary_valid[port_index] === 1'b1 && sum_ready[port_index] === 1'b1) begin
                summary = summary_data[64 * port_index +: 64];
                position = taken[port_index] - credit[port_index];
                if (summary[63] === 1'b0 && summary[13:12] === 2'd1 && summary[11:8] === 4'd5) begin
                    // Which credit summaries come depends on the partner's
                    // timing, but each one must be fully known, carry a
                    // credit-checked VL and the fixed fields of its format,
                    // and report blocks over its limit.
                    credit_room = summary[31:20] - summary[43:32];
                    if (^summary === 1'bx || summary[62:48] !== 15'd0 || summary[47:44] === 4'd15
                            || summary[19:14] !== 6'd0 || summary[7:0] !== 8'd0
                            || credit_room === 12'd0 || credit_room[11] !== 1'b0) begin
                        if (mismatches < 10) begin
                            $display("ERROR at %0.1f ns: port %0d credit summary %0d is %h, not a credit error of VL 0 to 14 with blocks 1 to 2047 over the limit",
                                     $realtime, port_index, credit[port_index] + 1, summary);
                        end
                        mismatches = mismatches + 1;
                    end
                    credit[port_index] = credit[port_index] + 1;
                end else if (position >= expected_count[port_index]) begin
                    if (mismatches < 10) begin
                        $display("ERROR at %0.1f ns: port %0d summary %0d is %h, beyond the %0d expected",
                                 $realtime, port_index, position + 1, summary, expected_count[port_index]);
                    end
                    mismatches = mismatches + 1;
                end else if (summary !== expected[expected_first[port_index] + position]) begin
                    if (mismatches < 10) begin
                        $display("ERROR at %0.1f ns: port %0d summary %0d is %h, expected %h",
                                 $realtime, port_index, position + 1, summary,
                                 expected[expected_first[port_index] + position]);
                    end
                    mismatches = mismatches + 1;
                end
                taken[port_index] = taken[port_index] + 1;
                summaries = summaries + 1;
            end
        end
    end

    // Compare a register with its expected value
    task check_register(input [15:0] address, input [31:0] value, input [31:0] result);
        begin
            if (result !== value) begin
                $display("ERROR: register %04h reads %0d, expected %0d", address, result, value);
                mismatches = mismatches + 1;
            end
        end
    endtask

    // Run
    reg [31:0] result;
    reg [31:0] meta [0:20];
    integer port;
    integer state;
    integer counter;
    integer expected_total;
    integer expected_value;

    initial begin
        expected_meta[0] = 32'd0;
        $readmemh("tests/cases/four_state_top_meta.hex", expected_meta);
        words_played = expected_meta[0];
        expected_total = 0;
        for (port = 0; port < 4; port = port + 1) begin
            expected_first[port] = expected_total;
            expected_count[port] = expected_meta[2 + port];
            expected_total = expected_total + expected_count[port];
        end
        if (expected_meta[1] != 4 || expected_total == 0 || expected_total > EXPECTED_CAPACITY) begin
            $display("ERROR: four_state_top_meta.hex gives %0d streams and %0d summaries, four of at most %0d in all needed",
                     expected_meta[1], expected_total, EXPECTED_CAPACITY);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        $readmemh("tests/cases/four_state_top_summaries.hex", expected, 0, expected_total - 1);
        $display("%0d, %0d, %0d and %0d summaries expected from four_state_top_summaries.hex",
                 expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
        meta[0] = 32'd0;
        $readmemh("tests/cases/port_workload_meta.hex", meta);
        if (words_played == 0 || meta[0] < words_played || meta[0] > CAPACITY) begin
            $display("ERROR: port_workload_meta.hex gives %0d words, %0d to %0d needed", meta[0], words_played, CAPACITY);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        $readmemh("tests/cases/port_workload_words.hex", words, 0, meta[0] - 1);

        // hold every reset until it has acted in its domain
        repeat (6) @(posedge reg_clk);
        checking = 1'b1;
        $display("%0.1f ns: resets held, checking control outputs", $realtime);
        repeat (6) @(posedge reg_clk);
        prt_rst_n = 4'b1111;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("%0.1f ns: resets released", $realtime);
        repeat (12) @(posedge reg_clk);

        // registers of the top and of each partition
        reg_access(1'b0, 16'h0000, 32'd0, result);
        $display("%0.1f ns: top ID reads %08h", $realtime, result);
        for (port = 0; port < 4; port = port + 1) begin
            reg_access(1'b0, 16'h1000 * (port + 1), 32'd0, result);
            $display("%0.1f ns: port %0d ID reads %08h", $realtime, port, result);
            reg_access(1'b1, 16'h1003 + 16'h1000 * port, 32'h0000_0400, result);
        end

        // program the sequencer
        // Every state counts a few events of any kind from every port and
        // then moves on with a record, so that all eight states, their
        // trigger values and the record FIFO are used.
        for (state = 0; state < 8; state = state + 1) begin
            reg_access(1'b1, 16'h0010 + 2 * state, 32'h0F0F_FFFF, result);
            reg_access(1'b1, 16'h0011 + 2 * state,
                       ((state + 1) << 24) | (1 << 20) | (((state + 1) % 8) << 16) | (4 + state), result);
        end
        reg_access(1'b1, 16'h0001, 32'h0000_0100, result);
        reg_access(1'b0, 16'h0005, 32'd0, result);
        $display("%0.1f ns: sequencer armed, SEQ_STATUS reads %08h", $realtime, result);

        // traffic on every port, with the records held back at first
        // The FIFO fills while evt_ready is low, so records are dropped.
        @(posedge core_clk);
        evt_ready <= 1'b0;
        traffic_on = 1'b1;
        $display("%0.1f ns: %0d words on every port", $realtime, words_played);
        repeat (300) @(posedge core_clk);
        evt_ready <= 1'b1;
        wait (lane[0].word_index == words_played && lane[1].word_index == words_played
              && lane[2].word_index == words_played && lane[3].word_index == words_played);

        // wait out the credit windows of the last packets
        repeat (600) @(posedge core_clk);
        $display("%0.1f ns: %0d summaries taken by the checkers, %0d event records, trigger values seen %08b",
                 $realtime, summaries, records, trigger_seen);
        $display("%0.1f ns: summaries by port %0d, %0d, %0d, %0d, of which credit summaries %0d, %0d, %0d, %0d",
                 $realtime, taken[0], taken[1], taken[2], taken[3], credit[0], credit[1], credit[2], credit[3]);

        // link counters and summaries of each port
        for (counter = 0; counter < 14; counter = counter + 1) begin
            expected_value = expected_meta[6 + counter];
            if (counter % 7 == 2) begin
                expected_value = expected_value + credit[2 * (counter / 7)] + credit[2 * (counter / 7) + 1];
            end
            reg_access(1'b0, 16'h0020 + 8 * (counter / 7) + counter % 7, 32'd0, result);
            check_register(16'h0020 + 8 * (counter / 7) + counter % 7, expected_value, result);
        end
        for (port = 0; port < 4; port = port + 1) begin
            reg_access(1'b0, 16'h0030 + port, 32'd0, result);
            check_register(16'h0030 + port, taken[port], result);
        end
        $display("%0.1f ns: link counters and port summary counts read", $realtime);
        reg_access(1'b0, 16'h0035, 32'd0, result);
        $display("%0.1f ns: %0d records written", $realtime, result);
        reg_access(1'b0, 16'h0034, 32'd0, result);
        $display("%0.1f ns: %0d records dropped", $realtime, result);

        // each domain's reset alone, with an access after each
        prt_rst_n[0] = 1'b0;
        repeat (16) @(posedge prt_clk[0]);
        prt_rst_n[0] = 1'b1;
        repeat (100) @(posedge prt_clk[0]);
        reg_access(1'b0, 16'h1002, 32'd0, result);
        $display("%0.1f ns: port 0 STATUS reads %08h after its port reset", $realtime, result);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (100) @(posedge core_clk);
        reg_access(1'b0, 16'h0000, 32'd0, result);
        $display("%0.1f ns: top ID reads %08h after the core reset", $realtime, result);
        reg_access(1'b0, 16'h0005, 32'd0, result);
        $display("%0.1f ns: SEQ_STATUS reads %08h after the core reset", $realtime, result);
        reg_rst_n = 1'b0;
        repeat (8) @(posedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (8) @(posedge reg_clk);
        reg_access(1'b0, 16'h1000, 32'd0, result);
        $display("%0.1f ns: port 0 ID reads %08h after the register reset", $realtime, result);

        $display("%0d samples, %0d unknown", sample_count, unknown_count);
        for (port = 0; port < 4; port = port + 1) begin
            $display("port %0d: %0d summaries taken, %0d of them credit summaries, %0d expected besides",
                     port, taken[port], credit[port], expected_count[port]);
            if (taken[port] - credit[port] != expected_count[port]) begin
                $display("ERROR: port %0d gave %0d summaries besides its credit summaries, %0d expected",
                         port, taken[port] - credit[port], expected_count[port]);
                mismatches = mismatches + 1;
            end
        end
        $display("%0d differences from the expected summaries and counters", mismatches);
        if (unknown_count == 0 && mismatches == 0 && records > 0 && trigger_seen == 8'hff) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule
