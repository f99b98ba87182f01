// Header extractor unit testbench

`timescale 1ns / 1ps

module rltc_header_extract_tb;

    localparam integer MAX_WORDS = 4096;
    localparam integer MAX_REPORTS = 20;
    localparam integer SLOT_BITS = 220;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.47 clk = ~clk;

    // P1 bus, driven from the model's delineation
    reg  [255:0] d_data;
    reg          d_valid;
    reg  [15:0]  d_kind;
    reg  [7:0]   d_slot;
    reg  [47:0]  d_index;
    reg  [7:0]   d_first;
    reg  [7:0]   d_last;
    reg  [1:0]   d_abort;

    wire [1:0]   hx_done;
    wire         hx_order;
    wire [7:0]   hx_vl;
    wire [7:0]   hx_sl;
    wire [3:0]   hx_lnh;
    wire [31:0]  hx_dlid;
    wire [31:0]  hx_slid;
    wire [21:0]  hx_pktlen;
    wire [15:0]  hx_opcode;
    wire [31:0]  hx_pkey;
    wire [47:0]  hx_destqp;
    wire [1:0]   hx_ackreq;
    wire [47:0]  hx_psn;
    wire [3:0]   hx_padcnt;
    wire [1:0]   hx_aeth_valid;
    wire [15:0]  hx_syndrome;
    wire [47:0]  hx_msn;
    wire [1:0]   hx_reth_valid;
    wire [63:0]  hx_dmalen;
    wire [1:0]   hx_len_ok;
    wire [1:0]   hx_header_ok;

    rltc_header_extract u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .d_valid(d_valid),
        .d_data(d_data),
        .d_kind(d_kind),
        .d_slot(d_slot),
        .d_index(d_index),
        .d_first(d_first),
        .d_last(d_last),
        .d_abort(d_abort),
        .hx_done(hx_done),
        .hx_order(hx_order),
        .hx_vl(hx_vl),
        .hx_sl(hx_sl),
        .hx_lnh(hx_lnh),
        .hx_dlid(hx_dlid),
        .hx_slid(hx_slid),
        .hx_pktlen(hx_pktlen),
        .hx_opcode(hx_opcode),
        .hx_pkey(hx_pkey),
        .hx_destqp(hx_destqp),
        .hx_ackreq(hx_ackreq),
        .hx_psn(hx_psn),
        .hx_padcnt(hx_padcnt),
        .hx_aeth_valid(hx_aeth_valid),
        .hx_syndrome(hx_syndrome),
        .hx_msn(hx_msn),
        .hx_reth_valid(hx_reth_valid),
        .hx_dmalen(hx_dmalen),
        .hx_len_ok(hx_len_ok),
        .hx_header_ok(hx_header_ok)
    );

    // Header lane gate checks
    // A lane loads whenever its index is picked, and a load that changes it
    // must find the lane's clock gate open.
    for (genvar slot = 0; slot < 2; slot++) begin : g_gates
        for (genvar lane_group = 0; lane_group < 5; lane_group++) begin : g_lane
            localparam string NAME = (lane_group == 0) ? "LRH1" : (lane_group == 1) ? "BTH0"
                                   : (lane_group == 2) ? "BTH1" : (lane_group == 3) ? "BTH2" : "AETH";
            reg [7:0]  pick;
            reg [31:0] held;
            reg [31:0] next;

            always @(*) begin
                case (lane_group)
                    0: begin pick = u_dut.gen_slot[slot].u_slot.pick_lrh1; held = u_dut.gen_slot[slot].u_slot.lrh1; end
                    1: begin pick = u_dut.gen_slot[slot].u_slot.pick_bth0; held = u_dut.gen_slot[slot].u_slot.bth0; end
                    2: begin pick = u_dut.gen_slot[slot].u_slot.pick_bth1; held = u_dut.gen_slot[slot].u_slot.bth1; end
                    3: begin pick = u_dut.gen_slot[slot].u_slot.pick_bth2; held = u_dut.gen_slot[slot].u_slot.bth2; end
                    default: begin pick = u_dut.gen_slot[slot].u_slot.pick_aeth; held = u_dut.gen_slot[slot].u_slot.aeth; end
                endcase
                next = 32'd0;
                for (int lane = 0; lane < 8; lane++) begin
                    next = next | ({32{pick[lane]}} & d_data[32 * lane +: 32]);
                end
            end

            rltc_gate_check #(.GROUP($sformatf("slot %0d %0s lane", slot, NAME))) u_check (
                .clk       (clk),
                .change    ((pick != 8'd0) && (next !== held)),
                .gated_clk (u_dut.gen_slot[slot].u_slot.lane_clock[lane_group])
            );
        end
    end

    // Pack one slot's results as the vectors do
    function automatic [SLOT_BITS-1:0] slot_record(input integer slot, input [3:0] check);
        slot_record = {check, hx_vl[4 * slot +: 4], hx_sl[4 * slot +: 4], 2'b00, hx_lnh[2 * slot +: 2],
                       hx_dlid[16 * slot +: 16], hx_slid[16 * slot +: 16], 1'b0, hx_pktlen[11 * slot +: 11],
                       hx_opcode[8 * slot +: 8], hx_pkey[16 * slot +: 16], hx_destqp[24 * slot +: 24],
                       3'b000, hx_ackreq[slot], hx_psn[24 * slot +: 24], 2'b00, hx_padcnt[2 * slot +: 2],
                       3'b000, hx_aeth_valid[slot], hx_syndrome[8 * slot +: 8], hx_msn[24 * slot +: 24],
                       3'b000, hx_reth_valid[slot], hx_dmalen[32 * slot +: 32], 3'b000, hx_len_ok[slot],
                       3'b000, hx_header_ok[slot]};
    endfunction

    // Vectors
    reg [283:0] stimulus [0:MAX_WORDS-1];
    reg [99:0]  bus [0:MAX_WORDS-1];
    reg [447:0] expected [0:MAX_WORDS-1];
    string      vectors;
    integer     failures = 0;
    integer     total_packets = 0;
    integer     gate_failures = 0;

    string cases [0:9] = '{"back_to_back", "two_data", "four_fc", "straddle", "grh", "invalid",
                           "header_checks", "errors", "random", "reset"};

    // Compare the P4 results with the model
    task automatic check_word(input string name, input integer number, inout integer packets);
        reg [447:0]         want;
        reg [SLOT_BITS-1:0] want_slot;
        reg [SLOT_BITS-1:0] got_slot;
        reg                 mismatch;
        reg                 slot_mismatch;
        integer             slot;
        begin
            want = expected[number];
            mismatch = 1'b0;
            if (hx_done !== want[1:0] || hx_order !== want[4])
                mismatch = 1'b1;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                want_slot = want[8 + SLOT_BITS * slot +: SLOT_BITS];
                got_slot = slot_record(slot, want_slot[SLOT_BITS-1 -: 4]);
                slot_mismatch = 1'b0;
                if (want[slot]) begin
                    packets = packets + 1;
                    if (want_slot[SLOT_BITS-1 -: 4] == 4'd1 && got_slot !== want_slot)
                        slot_mismatch = 1'b1;
                    if (hx_len_ok[slot] !== want_slot[4]) begin
                        slot_mismatch = 1'b1;
                        if (failures < MAX_REPORTS)
                            $display("ERROR: %s word %0d slot %0d: length check %b, want %b, PktLen %0d",
                                     name, number, slot, hx_len_ok[slot], want_slot[4],
                                     hx_pktlen[11 * slot +: 11]);
                    end
                end
                mismatch = mismatch | slot_mismatch;
                if (slot_mismatch && failures < MAX_REPORTS) begin
                    $display("  %s word %0d slot %0d: got  %h", name, number, slot, got_slot);
                    $display("  %s word %0d slot %0d: want %h", name, number, slot, want_slot);
                end
            end
            if (mismatch) begin
                if (failures < MAX_REPORTS)
                    $display("  %s word %0d: got done %b order %b, want done %b order %b",
                             name, number, hx_done, hx_order, want[1:0], want[4]);
                failures = failures + 1;
            end
        end
    endtask

    // Drive one word onto the P1 bus, with noise where the bus is undefined
    task automatic drive_word(input integer number);
        reg [99:0] word;
        integer    lane;
        begin
            word = bus[number];
            d_valid = word[96];
            d_data = stimulus[number][255:0];
            d_kind = word[95:80];
            d_first = word[23:16];
            d_last = word[15:8];
            d_abort = word[5:4];
            for (lane = 0; lane < 8; lane = lane + 1) begin
                d_slot[lane] = (d_kind[2 * lane +: 2] == 2'd1) ? word[72 + lane] : $urandom;
                d_index[6 * lane +: 6] = (d_kind[2 * lane +: 2] != 2'd0) ? word[24 + 6 * lane +: 6] : $urandom;
            end
        end
    endtask

    // Run one case from reset. A stimulus word marked 2 holds the reset for
    // one cycle instead. The P1 bus runs two words behind the pins, so the
    // reset comes here while the bus shows the word two ahead of the mark.
    task automatic run_case(input string name);
        integer words;
        integer cycle;
        integer packets;
        integer earlier;
        begin
            for (words = 0; words < MAX_WORDS; words = words + 1)
                stimulus[words] = {284{1'b1}};
            $readmemh({vectors, "/unit_frontend_", name, "_in.hex"}, stimulus);
            $readmemh({vectors, "/unit_frontend_", name, "_p1.hex"}, bus);
            $readmemh({vectors, "/unit_frontend_", name, "_hx.hex"}, expected);
            words = 0;
            while (words < MAX_WORDS && stimulus[words][283:280] != 4'hf)
                words = words + 1;
            if (words == 0) begin
                $display("  %s: no vectors read", name);
                failures = failures + 1;
            end
            earlier = failures;
            packets = 0;
            rst_n = 1'b0;
            d_valid = 1'b0;
            d_kind = 16'd0;
            d_first = 8'd0;
            d_last = 8'd0;
            d_abort = 2'b00;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            for (cycle = 0; cycle < words + 3; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle >= 3)
                    check_word(name, cycle - 3, packets);
                rst_n = (cycle + 2 >= words) || (stimulus[cycle + 2][283:280] != 4'h2);
                if (cycle < words) begin
                    drive_word(cycle);
                end else begin
                    d_valid = 1'b0;
                    d_kind = 16'd0;
                    d_first = 8'd0;
                    d_last = 8'd0;
                    d_abort = 2'b00;
                end
            end
            total_packets = total_packets + packets;
            $display("header extract %s: %0d words, %0d packets, %0d mismatches",
                     name, words, packets, failures - earlier);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        foreach (cases[number])
            run_case(cases[number]);
        gate_failures = rltc_gate_check_pkg::report("header extract");
        if (failures != 0 || gate_failures != 0) begin
            $display("header extract: FAIL, %0d mismatching words, %0d gate check failures", failures, gate_failures);
            $display("UNIT FAIL");
            $fatal(1);
        end
        $display("header extract: PASS, %0d packets", total_packets);
        $display("UNIT PASS");
        $finish;
    end

    // Stop a hung run
    initial begin
        #1000000;
        $display("header extract: FAIL, watchdog");
        $display("UNIT FAIL");
        $fatal(1);
    end

endmodule
