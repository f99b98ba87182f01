// Clock gate cell model, ICGx1_ASAP7_75t_R

// The enable latch is open while CLK is low, as the Liberty's statetable
// gives, so an unknown enable shows on GCLK only while CLK is high.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // latch the enable
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
