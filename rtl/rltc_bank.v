// Queue-pair table bank

module rltc_bank (
    input  wire        clk,
    input  wire        clock_enable,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire bank_clk;

    // Gate the bank clock
    // No bank is on a scan chain, so the test enable is tied off.
    rltc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clk   (bank_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (bank_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
