// Single-port 256x64 SRAM model

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:255];

    // A write replaces the row, where the kit's model ORs into it
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Only a read cycle gives defined data. The Liberty times rd_out from
    // every rising edge, so a write or an idle cycle leaves it unknown.
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
