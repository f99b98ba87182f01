// Partition scan shift testbench

`timescale 1ns/1ps

module rltc_port_shift_tb;

    reg clk = 1'b0;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    // Clock every domain from one 10 ns clock, as reg_clk does in shift
    always #5 clk = ~clk;

    rltc_port dut (
        .prt_clk     (clk),
        .prt_rst_n   (1'b0),
        .pcs_data    (256'd0),
        .pcs_valid   (1'b0),
        .pcs_sop     (8'd0),
        .pcs_eop     (8'd0),
        .pcs_link    (8'd0),
        .core_clk    (clk),
        .core_rst_n  (1'b0),
        .sum_valid   (),
        .sum_data    (),
        .sum_ready   (1'b0),
        .reg_clk     (clk),
        .reg_rst_n   (1'b0),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_rdata   (),
        .reg_ack     (),
        .fc_out_alive(),
        .fc_out_req  (),
        .fc_out_vl   (),
        .fc_out_fccl (),
        .fc_in_ack   (),
        .fc_out_ack  (1'b0),
        .fc_in_alive (1'b0),
        .fc_in_req   (1'b0),
        .fc_in_vl    (4'd0),
        .fc_in_fccl  (12'd0),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_shift_check u_check (
        .clk      (clk),
        .scan_out (scan_out),
        .scan_in  (scan_in)
    );

endmodule
