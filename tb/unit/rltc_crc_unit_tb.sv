// CRC unit testbench

`timescale 1ns / 1ps

module rltc_crc_unit_tb;

    localparam MAX_LINES = 16384;
    localparam LINE_BITS = 372;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg d_valid = 1'b0;
    reg [255:0] d_data = 256'h0;
    reg [15:0] d_kind = 16'h0;
    reg [7:0] d_slot = 8'h0;
    reg [47:0] d_index = 48'h0;
    reg [7:0] d_first = 8'h0;
    reg [7:0] d_last = 8'h0;
    reg [1:0] d_abort = 2'b0;
    wire [1:0] crc_done;
    wire [1:0] crc_icrc_ok;
    wire [1:0] crc_vcrc_ok;

    rltc_crc_unit dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .d_valid     (d_valid),
        .d_data      (d_data),
        .d_kind      (d_kind),
        .d_slot      (d_slot),
        .d_index     (d_index),
        .d_first     (d_first),
        .d_last      (d_last),
        .d_abort     (d_abort),
        .crc_done    (crc_done),
        .crc_icrc_ok (crc_icrc_ok),
        .crc_vcrc_ok (crc_vcrc_ok)
    );

    always #0.4705 clk = ~clk;

    reg [LINE_BITS-1:0] vectors [0:MAX_LINES-1];
    reg [LINE_BITS-1:0] vector;
    reg [1:0] expected_done;
    reg [1:0] expected_icrc;
    reg [1:0] expected_vcrc;
    string path;
    integer line_count;
    integer cycle;
    integer errors;
    integer results;
    integer icrc_bad;
    integer vcrc_bad;
    integer slot;

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/unit_crc_words.hex";
        for (cycle = 0; cycle < MAX_LINES; cycle = cycle + 1)
            vectors[cycle] = {LINE_BITS{1'b0}};
        $readmemh(path, vectors);
        line_count = 0;
        while (line_count < MAX_LINES && vectors[line_count][LINE_BITS-1 -: 4] == 4'h1)
            line_count = line_count + 1;
        $display("rltc_crc_unit_tb: %0d cycles from %s", line_count, path);
        if (line_count == 0) begin
            $display("FAIL: no vectors read");
            $finish;
        end

        // Reset before the first line
        repeat (4) @(posedge clk);
        #0.1;

        errors = 0;
        results = 0;
        icrc_bad = 0;
        vcrc_bad = 0;

        // Drive one line a cycle and compare the outputs of the same line
        for (cycle = 0; cycle < line_count; cycle = cycle + 1) begin
            vector = vectors[cycle];
            rst_n = vector[364];
            d_valid = vector[360];
            d_abort = vector[357:356];
            d_first = vector[355:348];
            d_last = vector[347:340];
            d_slot = vector[339:332];
            d_kind = vector[331:316];
            d_index = vector[315:268];
            d_data = vector[267:12];
            expected_done = vector[9:8];
            expected_icrc = vector[5:4];
            expected_vcrc = vector[1:0];

            #0.2;
            if (crc_done !== expected_done || crc_icrc_ok !== expected_icrc || crc_vcrc_ok !== expected_vcrc) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("  mismatch at cycle %0d: done %b icrc %b vcrc %b, expected %b %b %b",
                             cycle, crc_done, crc_icrc_ok, crc_vcrc_ok,
                             expected_done, expected_icrc, expected_vcrc);
            end
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (expected_done[slot]) begin
                    results = results + 1;
                    if (!expected_icrc[slot])
                        icrc_bad = icrc_bad + 1;
                    if (!expected_vcrc[slot])
                        vcrc_bad = vcrc_bad + 1;
                end
            end
            if (cycle % 1000 == 999)
                $display("  cycle %0d: %0d results checked, %0d mismatches", cycle + 1, results, errors);

            @(posedge clk);
            #0.1;
        end

        $display("rltc_crc_unit_tb: %0d cycles, %0d results (%0d bad ICRC, %0d bad VCRC), %0d mismatches",
                 line_count, results, icrc_bad, vcrc_bad, errors);
        if (errors == 0 && results > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
