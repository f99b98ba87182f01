// PCS input stage

module rltc_pcs_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] pcs_data,
    input  wire         pcs_valid,
    input  wire [7:0]   pcs_sop,
    input  wire [7:0]   pcs_eop,
    input  wire [7:0]   pcs_link,
    output reg  [255:0] p0_data,
    output reg          p0_valid,
    output reg  [7:0]   p0_sop,
    output reg  [7:0]   p0_eop,
    output reg  [7:0]   p0_link
);

    // Register the word beside the pins
    always @(posedge clk) begin
        if (!rst_n)
            p0_valid <= 1'b0;
        else
            p0_valid <= pcs_valid;
        p0_data <= pcs_data;
        p0_sop <= pcs_sop;
        p0_eop <= pcs_eop;
        p0_link <= pcs_link;
    end

endmodule
