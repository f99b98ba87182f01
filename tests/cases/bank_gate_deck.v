// Bank clock gate choices

module bank_gate_deck (
    input  wire clk,
    input  wire enable,
    output wire icgx1_bufx4f,
    output wire icgx1_bufx6f,
    output wire icgx2_bufx12f,
    output wire icgx4,
    output wire icgx8dc
);

    wire gated_x1_4;
    wire gated_x1_6;
    wire gated_x2_12;

    // Drive one output through each choice
    // Each output stands for a bank's clock pin, which the script loads.
    ICGx1_ASAP7_75t_R u_icgx1_bufx4f (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_x1_4));
    BUFx4f_ASAP7_75t_R u_bufx4f (.A(gated_x1_4), .Y(icgx1_bufx4f));

    ICGx1_ASAP7_75t_R u_icgx1_bufx6f (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_x1_6));
    BUFx6f_ASAP7_75t_R u_bufx6f (.A(gated_x1_6), .Y(icgx1_bufx6f));

    ICGx2_ASAP7_75t_R u_icgx2_bufx12f (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_x2_12));
    BUFx12f_ASAP7_75t_R u_bufx12f (.A(gated_x2_12), .Y(icgx2_bufx12f));

    ICGx4_ASAP7_75t_R u_icgx4 (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(icgx4));

    ICGx8DC_ASAP7_75t_R u_icgx8dc (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(icgx8dc));

endmodule
