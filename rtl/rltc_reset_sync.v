// Reset synchronizer

// The scan flops have no asynchronous reset, so the reset pin is sampled
// like any other asynchronous input and the domain resets synchronously,
// two cycles after the pin falls or rises.
module rltc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
