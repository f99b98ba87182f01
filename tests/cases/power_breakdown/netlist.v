// Planted netlist of the power breakdown test
module power_case (clk,
    din,
    dout);
 input clk;
 input din;
 output [1:0] dout;

 wire _00_;
 wire _01_;
 wire _02_;
 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire clknet_1_1_clk;
 wire \u_alpha.count[0] ;
 wire \u_alpha.count[1] ;
 wire \u_beta.gated_clk ;
 wire \u_beta.hold[0] ;
 wire [1:0] \u_beta.read_data ;

 DFFx1_CASE \u_alpha.count[0]$_DFF_P_  (.CLK(clknet_1_0_clk),
    .D(_01_),
    .QN(\u_alpha.count[0] ));
 DFFx1_CASE \u_alpha.count[1]$_DFF_P_  (.CLK(clknet_1_0_clk),
    .D(_00_),
    .QN(\u_alpha.count[1] ));
 DFFx1_CASE \u_beta.hold[0]$_DFFE_PP_  (.CLK(\u_beta.gated_clk ),
    .D(_01_),
    .QN(\u_beta.hold[0] ));
 INVx1_CASE _10_ (.A(\u_alpha.count[0] ),
    .Y(_00_));
 INVx1_CASE _11_ (.A(din),
    .Y(_01_));
 TIELOx1_CASE _12_ (.L(_02_));
 BUFx4_CASE clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_CASE clkbuf_1_0_clk (.A(clknet_0_clk),
    .Y(clknet_1_0_clk));
 BUFx4_CASE clkbuf_1_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_1_clk));
 INVx1_CASE clkload0 (.A(clknet_1_0_clk));
 ICGx1_CASE \u_beta.u_gate  (.CLK(clknet_1_1_clk),
    .ENA(\u_alpha.count[1] ),
    .SE(_02_),
    .GCLK(\u_beta.gated_clk ));
 ram_case \u_beta.u_ram  (.clk(clknet_1_1_clk),
    .ce_in(\u_alpha.count[1] ),
    .we_in(\u_beta.hold[0] ),
    .addr_in({\u_alpha.count[1] ,
    \u_alpha.count[0] }),
    .rd_out({\u_beta.read_data[1] ,
    \u_beta.read_data[0] }));
 BUFx4_CASE output1 (.A(\u_beta.read_data[0] ),
    .Y(dout[0]));
 BUFx4_CASE output2 (.A(\u_beta.read_data[1] ),
    .Y(dout[1]));
endmodule
