// CRC slot tracking

module rltc_crc_track #(
    parameter SLOT = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] data_lane,
    input  wire [7:0] d_slot,
    input  wire [7:0] d_first,
    input  wire [7:0] d_last,
    input  wire       d_abort,
    input  wire [7:0] global_header,
    output reg        global_route,
    output reg  [7:0] icrc_enable,
    output reg  [7:0] vcrc_enable,
    output reg        active,
    output reg        start,
    output reg        ending,
    output reg  [2:0] end_lane
);

    // Pick this slot's lanes
    wire [7:0] member = data_lane & (SLOT ? d_slot : ~d_slot);
    wire       starting = |(member & d_first);
    wire       ending_here = |(member & d_last);
    wire [7:0] last_lane = member & d_last;

    // Encode the position of the last lane
    wire [2:0] last_position = {|last_lane[7:4], |(last_lane & 8'b11001100), |(last_lane & 8'b10101010)};

    // Hold the packet state between words
    reg live;

    always @(posedge clk) begin
        if (!rst_n) begin
            live <= 1'b0;
            ending <= 1'b0;
        end else begin
            live <= (live | starting) & ~ending_here & ~d_abort;
            ending <= ending_here & (live | starting) & ~d_abort;
        end
    end

    // Keep the GRH flag and the lane controls out of reset, because only a live packet's result depends on them
    always @(posedge clk) begin
        if (starting)
            global_route <= |(member & d_first & global_header);
        active <= |member;
        start <= starting;
        end_lane <= last_position;
        icrc_enable <= member & ~d_last;
        vcrc_enable <= member;
    end

endmodule
