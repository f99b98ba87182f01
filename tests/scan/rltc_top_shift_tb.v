// Top scan shift testbench

`timescale 1ns/1ps

module rltc_top_shift_tb;

    reg clk = 1'b0;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    // Run reg_clk at 10 ns with the port and core clocks stopped
    always #5 clk = ~clk;

    rltc_top dut (
        .prt_clk0   (1'b0),
        .prt_rst_n0 (1'b0),
        .pcs0_data  (256'd0),
        .pcs0_valid (1'b0),
        .pcs0_sop   (8'd0),
        .pcs0_eop   (8'd0),
        .pcs0_link  (8'd0),
        .prt_clk1   (1'b0),
        .prt_rst_n1 (1'b0),
        .pcs1_data  (256'd0),
        .pcs1_valid (1'b0),
        .pcs1_sop   (8'd0),
        .pcs1_eop   (8'd0),
        .pcs1_link  (8'd0),
        .prt_clk2   (1'b0),
        .prt_rst_n2 (1'b0),
        .pcs2_data  (256'd0),
        .pcs2_valid (1'b0),
        .pcs2_sop   (8'd0),
        .pcs2_eop   (8'd0),
        .pcs2_link  (8'd0),
        .prt_clk3   (1'b0),
        .prt_rst_n3 (1'b0),
        .pcs3_data  (256'd0),
        .pcs3_valid (1'b0),
        .pcs3_sop   (8'd0),
        .pcs3_eop   (8'd0),
        .pcs3_link  (8'd0),
        .core_clk   (1'b0),
        .core_rst_n (1'b0),
        .evt_valid  (),
        .evt_data   (),
        .evt_ready  (1'b0),
        .trig_out   (),
        .reg_clk    (clk),
        .reg_rst_n  (1'b0),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_rdata  (),
        .reg_ack    (),
        .scan_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_shift_check u_check (
        .clk      (clk),
        .scan_out (scan_out),
        .scan_in  (scan_in)
    );

endmodule
