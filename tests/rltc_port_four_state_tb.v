// Port partition four-state testbench

`timescale 1ns / 1ps

module rltc_port_four_state_tb;

    localparam CAPACITY = 16384;
    localparam EXPECTED_CAPACITY = 4096;
    localparam PARTNER_DELAY = 3;

    // Clocks
    reg prt_clk = 1'b0;
    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg partner_clk = 1'b0;

    always #0.470588 prt_clk = ~prt_clk;
    always #0.5 core_clk = ~core_clk;
    always #2.5 reg_clk = ~reg_clk;

    initial begin
        #0.213;
        forever #0.46955 partner_clk = ~partner_clk;
    end

    // Partition ports
    reg          prt_rst_n = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg  [255:0] pcs_data = {256{1'bx}};
    reg          pcs_valid = 1'b0;
    reg  [7:0]   pcs_sop = 8'hxx;
    reg  [7:0]   pcs_eop = 8'hxx;
    reg  [7:0]   pcs_link = 8'hxx;
    wire         sum_valid;
    wire [63:0]  sum_data;
    reg          sum_ready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         fc_out_alive;
    wire         fc_out_req;
    wire [3:0]   fc_out_vl;
    wire [11:0]  fc_out_fccl;
    wire         fc_in_ack;
    reg          fc_out_ack = 1'b0;
    reg          fc_in_alive = 1'b0;
    wire [7:0]   scan_out;

    rltc_port dut (
        .prt_clk      (prt_clk),
        .prt_rst_n    (prt_rst_n),
        .pcs_data     (pcs_data),
        .pcs_valid    (pcs_valid),
        .pcs_sop      (pcs_sop),
        .pcs_eop      (pcs_eop),
        .pcs_link     (pcs_link),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .sum_valid    (sum_valid),
        .sum_data     (sum_data),
        .sum_ready    (sum_ready),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack),
        .fc_out_alive (fc_out_alive),
        .fc_out_req   (fc_out_req),
        .fc_out_vl    (fc_out_vl),
        .fc_out_fccl  (fc_out_fccl),
        .fc_in_ack    (fc_in_ack),
        .fc_out_ack   (fc_out_ack),
        .fc_in_alive  (fc_in_alive),
        .fc_in_req    (1'b0),
        .fc_in_vl     (4'd0),
        .fc_in_fccl   (12'd0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Partner acknowledge
    reg [PARTNER_DELAY-1:0] request_delay = {PARTNER_DELAY{1'b0}};

    always @(posedge partner_clk) begin
        request_delay <= {request_delay[PARTNER_DELAY-2:0], fc_out_req};
        fc_out_ack <= request_delay[PARTNER_DELAY-1];
    end

    // Control outputs
    wire [12:0] control = {sum_valid, reg_ack, fc_out_alive, fc_out_req, fc_in_ack, scan_out};
    reg checking = 1'b0;
    integer unknown_count = 0;
    integer sample_count = 0;

    // sample every 100 ps, between the edges as well as on them
    always #0.1 begin
        if (checking) begin
            sample_count = sample_count + 1;
            if (^control === 1'bx) begin
                if (unknown_count < 10) begin
                    $display("ERROR at %0.1f ns: control outputs unknown: sum_valid=%b reg_ack=%b fc_out_alive=%b fc_out_req=%b fc_in_ack=%b scan_out=%b",
                             $realtime, sum_valid, reg_ack, fc_out_alive, fc_out_req, fc_in_ack, scan_out);
                end
                unknown_count = unknown_count + 1;
            end
        end
    end

    // Register access
    task reg_access(input write, input [11:0] address, input [31:0] data, output [31:0] result);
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
                $display("ERROR: register %03h gave no acknowledge", address);
                unknown_count = unknown_count + 1;
            end
            repeat (2) @(posedge reg_clk);
        end
    endtask

    // PCS words of the workload case
    reg [287:0] words [0:CAPACITY-1];
    integer word_index = 0;

    // Idle words
    // The RTL runs drive unknown data while pcs_valid is low. The netlist
    // runs drive random data instead (+idle_random), because synthesis folds
    // the CRC start mask into XOR terms, where an unknown idle word stays
    // unknown although it cannot change the result.
    reg idle_random = 1'b0;

    initial begin
        idle_random = $test$plusargs("idle_random");
        if (idle_random) begin
            pcs_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            pcs_sop = $urandom;
            pcs_eop = $urandom;
            pcs_link = $urandom;
        end
    end
    reg traffic_on = 1'b0;
    integer words_played = 0;

    always @(posedge prt_clk) begin
        if (traffic_on && word_index < words_played) begin
            pcs_data <= words[word_index][255:0];
            pcs_sop <= words[word_index][263:256];
            pcs_eop <= words[word_index][271:264];
            pcs_link <= words[word_index][279:272];
            pcs_valid <= words[word_index][280];
            word_index <= word_index + 1;
        end else if (idle_random) begin
            pcs_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            pcs_sop <= $urandom;
            pcs_eop <= $urandom;
            pcs_link <= $urandom;
            pcs_valid <= 1'b0;
        end else begin
            pcs_data <= {256{1'bx}};
            pcs_sop <= 8'hxx;
            pcs_eop <= 8'hxx;
            pcs_link <= 8'hxx;
            pcs_valid <= 1'b0;
        end
    end

    // Expected summaries
    // The reference model ran on the same words with this bench's settings,
    // no filter enabled and no partner limit, so every bit is compared and
    // the filter hits must be zero.
    reg [63:0] expected [0:EXPECTED_CAPACITY-1];
    reg [31:0] expected_meta [0:2];
    integer expected_count = 0;
    integer summaries = 0;
    integer mismatches = 0;

    // compare each summary taken
    always @(posedge core_clk) begin
        if (sum_valid === 1'b1 && sum_ready) begin
            if (summaries >= expected_count) begin
                if (mismatches < 10) begin
                    $display("ERROR at %0.1f ns: summary %0d is %h, beyond the %0d expected",
                             $realtime, summaries + 1, sum_data, expected_count);
                end
                mismatches = mismatches + 1;
            end else if (sum_data !== expected[summaries]) begin
                if (mismatches < 10) begin
                    $display("ERROR at %0.1f ns: summary %0d is %h, expected %h",
                             $realtime, summaries + 1, sum_data, expected[summaries]);
                end
                mismatches = mismatches + 1;
            end
            summaries = summaries + 1;
        end
    end

    // Run
    reg [31:0] result;
    reg [31:0] meta [0:20];
    string prefix;
    string expected_prefix;

    initial begin
        if (!$value$plusargs("case=%s", prefix)) begin
            prefix = "tests/cases/port_workload_";
        end
        if (!$value$plusargs("expected=%s", expected_prefix)) begin
            expected_prefix = "tests/cases/four_state_port_";
        end
        expected_meta[0] = 32'd0;
        $readmemh({expected_prefix, "meta.hex"}, expected_meta);
        words_played = expected_meta[0];
        expected_count = expected_meta[2];
        if (expected_meta[1] != 1 || expected_count == 0 || expected_count > EXPECTED_CAPACITY) begin
            $display("ERROR: %smeta.hex gives %0d streams and %0d summaries, one stream of 1 to %0d needed",
                     expected_prefix, expected_meta[1], expected_count, EXPECTED_CAPACITY);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        $readmemh({expected_prefix, "summaries.hex"}, expected, 0, expected_count - 1);
        $display("%0d summaries expected from %ssummaries.hex", expected_count, expected_prefix);
        meta[0] = 32'd0;
        $readmemh({prefix, "meta.hex"}, meta);
        if (words_played == 0 || meta[0] < words_played || meta[0] > CAPACITY) begin
            $display("ERROR: %smeta.hex gives %0d words, %0d to %0d needed", prefix, meta[0], words_played, CAPACITY);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        $readmemh({prefix, "words.hex"}, words, 0, meta[0] - 1);

        // hold every reset until it has acted in its domain
        repeat (6) @(posedge reg_clk);
        checking = 1'b1;
        $display("%0.1f ns: resets held, checking control outputs", $realtime);
        repeat (6) @(posedge reg_clk);
        prt_rst_n = 1'b1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        fc_in_alive = 1'b1;
        $display("%0.1f ns: resets released", $realtime);
        repeat (12) @(posedge reg_clk);

        // registers
        reg_access(1'b0, 12'h000, 32'd0, result);
        $display("%0.1f ns: ID reads %08h", $realtime, result);
        reg_access(1'b1, 12'h003, 32'h0000_0400, result);
        reg_access(1'b0, 12'h003, 32'd0, result);
        $display("%0.1f ns: QP_BASE reads %08h", $realtime, result);

        // traffic
        traffic_on = 1'b1;
        $display("%0.1f ns: %0d words from %swords.hex", $realtime, words_played, prefix);
        wait (word_index == words_played);
        repeat (400) @(posedge core_clk);
        reg_access(1'b1, 12'h001, 32'h0000_0001, result);
        reg_access(1'b0, 12'h050, 32'd0, result);
        $display("%0.1f ns: %0d summaries taken, data packet count %0d", $realtime, summaries, result);

        // port reset alone, then core reset alone
        prt_rst_n = 1'b0;
        repeat (16) @(posedge prt_clk);
        prt_rst_n = 1'b1;
        repeat (200) @(posedge prt_clk);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (200) @(posedge core_clk);
        reg_access(1'b0, 12'h002, 32'd0, result);
        $display("%0.1f ns: STATUS reads %08h after the port and core resets", $realtime, result);

        $display("%0d samples, %0d unknown", sample_count, unknown_count);
        $display("%0d summaries taken, %0d expected, %0d differ", summaries, expected_count, mismatches);
        if (summaries != expected_count) begin
            $display("ERROR: %0d summaries taken, %0d expected", summaries, expected_count);
        end
        if (unknown_count == 0 && mismatches == 0 && summaries == expected_count) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule
