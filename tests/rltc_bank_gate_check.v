// Bank clock gate check

`timescale 1ns / 1ps

module rltc_bank_gate_check;

    integer accesses = 0;
    integer misses = 0;
    integer open_edges = 0;
    integer edges = 0;

    // Count a miss against the four-state bench's verdict
    task report_miss(input integer link, input integer bank, input access, input bank_clk);
        begin
            if (misses < 10) begin
                $display("ERROR at %0.1f ns: link %0d bank %0d: ce_in %b at the edge and its clock %b after it, an access with its clock gate closed",
                         $realtime, link, bank, access, bank_clk);
            end
            misses = misses + 1;
            rltc_top_four_state_tb.mismatches = rltc_top_four_state_tb.mismatches + 1;
        end
    endtask

    // Check every bank at each edge of its free clock
    // An access (ce_in high) must find the gate open, so the bank's own
    // clock pin must be high 100 ps after the edge.
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg access0;
            reg access1;

            always @(posedge rltc_top_four_state_tb.dut.u_qp_checker0.g_bank[bank].u_bank.clk) begin
                access0 = rltc_top_four_state_tb.dut.u_qp_checker0.g_bank[bank].u_bank.u_ram.ce_in;
                #0.1;
                if (rltc_top_four_state_tb.dut.u_qp_checker0.rst_n === 1'b1) begin
                    edges = edges + 1;
                    if (rltc_top_four_state_tb.dut.u_qp_checker0.g_bank[bank].u_bank.u_ram.clk === 1'b1) begin
                        open_edges = open_edges + 1;
                    end
                    if (access0 !== 1'b0) begin
                        accesses = accesses + 1;
                        if (access0 !== 1'b1 || rltc_top_four_state_tb.dut.u_qp_checker0.g_bank[bank].u_bank.u_ram.clk !== 1'b1) begin
                            report_miss(0, bank, access0, rltc_top_four_state_tb.dut.u_qp_checker0.g_bank[bank].u_bank.u_ram.clk);
                        end
                    end
                end
            end

            always @(posedge rltc_top_four_state_tb.dut.u_qp_checker1.g_bank[bank].u_bank.clk) begin
                access1 = rltc_top_four_state_tb.dut.u_qp_checker1.g_bank[bank].u_bank.u_ram.ce_in;
                #0.1;
                if (rltc_top_four_state_tb.dut.u_qp_checker1.rst_n === 1'b1) begin
                    edges = edges + 1;
                    if (rltc_top_four_state_tb.dut.u_qp_checker1.g_bank[bank].u_bank.u_ram.clk === 1'b1) begin
                        open_edges = open_edges + 1;
                    end
                    if (access1 !== 1'b0) begin
                        accesses = accesses + 1;
                        if (access1 !== 1'b1 || rltc_top_four_state_tb.dut.u_qp_checker1.g_bank[bank].u_bank.u_ram.clk !== 1'b1) begin
                            report_miss(1, bank, access1, rltc_top_four_state_tb.dut.u_qp_checker1.g_bank[bank].u_bank.u_ram.clk);
                        end
                    end
                end
            end
        end
    endgenerate

    // Report the counts when the bench ends
    final begin
        $display("bank gates: %0d accesses, %0d misses, gates open at %0d of %0d bank edges",
                 accesses, misses, open_edges, edges);
    end

endmodule
