// Clock mux

// The select is static in each mode (scan_mode), so no glitch-free
// switching is needed.
module rltc_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    assign clk_out = select_test ? clk_test : clk_func;

endmodule
