// Delineator unit testbench

`timescale 1ns / 1ps

module rltc_delineator_tb;

    localparam integer MAX_WORDS = 4096;
    localparam integer MAX_REPORTS = 20;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.47 clk = ~clk;

    // Device under test, behind the input stage
    reg  [255:0] pcs_data;
    reg          pcs_valid;
    reg  [7:0]   pcs_sop;
    reg  [7:0]   pcs_eop;
    reg  [7:0]   pcs_link;
    wire [255:0] p0_data;
    wire         p0_valid;
    wire [7:0]   p0_sop;
    wire [7:0]   p0_eop;
    wire [7:0]   p0_link;
    wire         d_valid;
    wire [255:0] d_data;
    wire [15:0]  d_kind;
    wire [7:0]   d_slot;
    wire [47:0]  d_index;
    wire [7:0]   d_first;
    wire [7:0]   d_last;
    wire [1:0]   d_abort;
    wire         d_err_delineation;

    rltc_pcs_stage u_pcs (
        .clk(clk),
        .rst_n(rst_n),
        .pcs_data(pcs_data),
        .pcs_valid(pcs_valid),
        .pcs_sop(pcs_sop),
        .pcs_eop(pcs_eop),
        .pcs_link(pcs_link),
        .p0_data(p0_data),
        .p0_valid(p0_valid),
        .p0_sop(p0_sop),
        .p0_eop(p0_eop),
        .p0_link(p0_link)
    );

    rltc_delineator u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .p0_data(p0_data),
        .p0_valid(p0_valid),
        .p0_sop(p0_sop),
        .p0_eop(p0_eop),
        .p0_link(p0_link),
        .d_valid(d_valid),
        .d_data(d_data),
        .d_kind(d_kind),
        .d_slot(d_slot),
        .d_index(d_index),
        .d_first(d_first),
        .d_last(d_last),
        .d_abort(d_abort),
        .d_err_delineation(d_err_delineation)
    );

    // Vectors
    reg [283:0] stimulus [0:MAX_WORDS-1];
    reg [99:0]  expected [0:MAX_WORDS-1];
    string      vectors;
    integer     failures = 0;
    integer     total_words = 0;

    string cases [0:9] = '{"back_to_back", "two_data", "four_fc", "straddle", "grh", "invalid",
                           "header_checks", "errors", "random", "reset"};

    // Compare one P1 word with the model
    task automatic check_word(input string name, input integer number);
        reg [99:0]  want;
        reg [255:0] data;
        reg         mismatch;
        integer     lane;
        begin
            want = expected[number];
            data = stimulus[number][255:0];
            mismatch = 1'b0;
            if (d_valid !== want[96])
                mismatch = 1'b1;
            if (d_kind !== want[95:80] || d_first !== want[23:16] || d_last !== want[15:8])
                mismatch = 1'b1;
            if (d_abort !== want[5:4] || d_err_delineation !== want[0])
                mismatch = 1'b1;
            if (want[96] && d_data !== data)
                mismatch = 1'b1;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (want[80 + 2 * lane +: 2] != 2'd0 && d_index[6 * lane +: 6] !== want[24 + 6 * lane +: 6])
                    mismatch = 1'b1;
                if (want[80 + 2 * lane +: 2] == 2'd1 && d_slot[lane] !== want[72 + lane])
                    mismatch = 1'b1;
            end
            if (mismatch) begin
                failures = failures + 1;
                if (failures <= MAX_REPORTS) begin
                    $display("  %s word %0d: got valid %b kind %h slot %h index %h first %h last %h abort %b err %b",
                             name, number, d_valid, d_kind, d_slot, d_index, d_first, d_last, d_abort,
                             d_err_delineation);
                    $display("  %s word %0d: want valid %b kind %h slot %h index %h first %h last %h abort %b err %b",
                             name, number, want[96], want[95:80], want[79:72], want[71:24], want[23:16],
                             want[15:8], want[5:4], want[0]);
                end
            end
        end
    endtask

    // Run one case from reset. A stimulus word marked 2 holds the reset for
    // one cycle instead, while the PCS sends a valid word of junk.
    task automatic run_case(input string name);
        integer words;
        integer cycle;
        integer earlier;
        integer errors;
        integer aborts;
        begin
            for (words = 0; words < MAX_WORDS; words = words + 1)
                stimulus[words] = {284{1'b1}};
            $readmemh({vectors, "/unit_frontend_", name, "_in.hex"}, stimulus);
            $readmemh({vectors, "/unit_frontend_", name, "_p1.hex"}, expected);
            words = 0;
            while (words < MAX_WORDS && stimulus[words][283:280] != 4'hf)
                words = words + 1;
            if (words == 0) begin
                $display("  %s: no vectors read", name);
                failures = failures + 1;
            end
            earlier = failures;
            errors = 0;
            aborts = 0;
            rst_n = 1'b0;
            pcs_valid = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            for (cycle = 0; cycle < words + 2; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle >= 2) begin
                    check_word(name, cycle - 2);
                    errors = errors + d_err_delineation;
                    aborts = aborts + d_abort[0] + d_abort[1];
                end
                rst_n = (cycle >= words) || (stimulus[cycle][283:280] != 4'h2);
                if (cycle < words) begin
                    pcs_valid = stimulus[cycle][283:280] != 4'h0;
                    pcs_sop = stimulus[cycle][279:272];
                    pcs_eop = stimulus[cycle][271:264];
                    pcs_link = stimulus[cycle][263:256];
                    pcs_data = stimulus[cycle][255:0];
                end else begin
                    pcs_valid = 1'b0;
                end
            end
            total_words = total_words + words;
            $display("delineator %s: %0d words, %0d error words, %0d aborts, %0d mismatches",
                     name, words, errors, aborts, failures - earlier);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        foreach (cases[number])
            run_case(cases[number]);
        if (failures != 0) begin
            $display("delineator: FAIL, %0d mismatching words of %0d", failures, total_words);
            $fatal(1);
        end
        $display("delineator: PASS, %0d words", total_words);
        $finish;
    end

    // Stop a hung run
    initial begin
        #1000000;
        $display("delineator: FAIL, watchdog");
        $fatal(1);
    end

endmodule
