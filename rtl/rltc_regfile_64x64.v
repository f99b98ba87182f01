// Crossing buffer register file

module rltc_regfile_64x64 (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_clk,
    input  wire        read_gate_enable,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        test_enable
);

    // Each clock pin costs the same energy at every edge, enabled or not,
    // so both clocks are gated. The read gate takes a superset of the read
    // enable, which must cover every read.
    wire write_gated_clock;
    wire read_gated_clock;

    rltc_clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_gated_clock)
    );

    rltc_clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_gate_enable),
        .test_enable (test_enable),
        .gated_clk   (read_gated_clock)
    );

    fakeregfile_64x64 u_macro (
        .wclk      (write_gated_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_gated_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
