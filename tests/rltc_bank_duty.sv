// Bank clock duty counter

module rltc_bank_duty (
    input wire clk,
    input wire bank_clk,
    input wire enable
);

    longint edges = 0;
    longint gated_edges = 0;
    longint accesses = 0;

    // Count free edges, accesses and gated edges
    always @(posedge clk) begin
        edges++;
        if (enable === 1'b1) begin
            accesses++;
        end
    end

    always @(posedge bank_clk) begin
        gated_edges++;
    end

    // Print the counts at the end of the run
    final begin
        $display("BANK_DUTY %m %0d %0d %0d", edges, gated_edges, accesses);
    end

endmodule

// Bind a counter into every bank wrapper
bind rltc_bank rltc_bank_duty u_duty (
    .clk      (clk),
    .bank_clk (bank_clk),
    .enable   (enable)
);
