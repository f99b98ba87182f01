// Scan shift checker

`timescale 1ns/1ps

module scan_shift_check #(
    parameter CHAINS = 8,
    parameter COMPARED = 256,
    parameter HISTORY = 16384
) (
    input  wire              clk,
    input  wire [CHAINS-1:0] scan_out,
    output reg  [CHAINS-1:0] scan_in
);

    integer lengths [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    reg [31:0] pattern [0:CHAINS-1];
    reg [CHAINS-1:0] driven [0:HISTORY-1];
    reg [CHAINS-1:0] next_bits;
    reg expected;
    integer length;
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer errors;

    initial begin
        scan_in = {CHAINS{1'b0}};
        errors = 0;
        longest = 0;

        // read the chain lengths
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
                $display("scan: FAIL, no +length%0d given", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            lengths[chain] = length;
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            first_error[chain] = -1;
            pattern[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        cycles = longest + COMPARED;
        if (cycles > HISTORY) begin
            $display("scan: FAIL, %0d cycles exceed the history of %0d", cycles, HISTORY);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        $display("scan: shifting %0d cycles through %0d chains, the longest of %0d flops", cycles, CHAINS, longest);
        $fflush();

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);

            // Compare the output with the bit driven one chain length ago
            // Every SDFHx1 inverts, so a chain of odd length returns the
            // pattern inverted.
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    expected = driven[cycle - lengths[chain]][chain] ^ lengths[chain][0];
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (first_error[chain] < 0) begin
                            first_error[chain] = cycle;
                            $display("scan: FAIL, wrong bit on chain %0d at cycle %0d: expected %b, got %b",
                                chain, cycle, expected, scan_out[chain]);
                        end
                    end
                end
            end

            // drive the next pseudo-random bits
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
                next_bits[chain] = pattern[chain][0];
            end
            driven[cycle] = next_bits;
            scan_in = next_bits;

            if (cycle % 1000 == 0) begin
                $display("scan: cycle %0d of %0d, %0d wrong bits so far", cycle, cycles, errors);
                $fflush();
            end
        end

        // report each chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d, %0d flops, %0d bits compared, %0s", chain, lengths[chain],
                cycles - lengths[chain], first_error[chain] < 0 ? "right" : "wrong");
        end
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("scan: %0d wrong bits", errors);
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
