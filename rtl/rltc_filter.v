// Header match filter

module rltc_filter #(
    parameter INDEX = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         bus_write,
    input  wire [11:0]  bus_address,
    input  wire [31:0]  bus_wdata,
    output reg  [31:0]  bus_rdata,

    input  wire [1:0]   key_valid,
    input  wire [127:0] key,
    input  wire         snapshot,
    input  wire         clear,

    output reg  [1:0]   hit
);

    localparam [11:0] VALUE_LOW  = 12'h010 + 4 * INDEX;
    localparam [11:0] VALUE_HIGH = 12'h011 + 4 * INDEX;
    localparam [11:0] MASK_LOW   = 12'h012 + 4 * INDEX;
    localparam [11:0] MASK_HIGH  = 12'h013 + 4 * INDEX;
    localparam [11:0] CONTROL    = 12'h030 + INDEX;
    localparam [11:0] COUNT      = 12'h040 + INDEX;

    // configuration registers, each on its own gated clock
    reg  [31:0] value_low;
    reg  [31:0] value_high;
    reg  [31:0] mask_low;
    reg  [31:0] mask_high;
    reg         enable;
    wire [3:0]  config_clock;
    wire [3:0]  config_load;

    assign config_load[0] = bus_write & (bus_address == VALUE_LOW);
    assign config_load[1] = bus_write & (bus_address == VALUE_HIGH);
    assign config_load[2] = bus_write & (bus_address == MASK_LOW);
    assign config_load[3] = bus_write & (bus_address == MASK_HIGH);

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_config_gate
            rltc_clock_gate u_gate (
                .clk         (clk),
                .enable      (config_load[group] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (config_clock[group])
            );
        end
    endgenerate

    always @(posedge config_clock[0]) begin
        value_low <= rst_n ? bus_wdata : 32'd0;
    end

    always @(posedge config_clock[1]) begin
        value_high <= rst_n ? bus_wdata : 32'd0;
    end

    always @(posedge config_clock[2]) begin
        mask_low <= rst_n ? bus_wdata : 32'd0;
    end

    always @(posedge config_clock[3]) begin
        mask_high <= rst_n ? bus_wdata : 32'd0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (bus_write & (bus_address == CONTROL)) begin
            enable <= bus_wdata[0];
        end
    end

    // match each data packet's key
    wire [63:0] value = {value_high, value_low};
    wire [63:0] mask  = {mask_high, mask_low};
    reg  [1:0]  match;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            match[slot] = key_valid[slot] & enable & (((key[64 * slot +: 64] ^ value) & mask) == 64'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hit <= 2'd0;
        end else begin
            hit <= match;
        end
    end

    // saturating hit count and its snapshot
    reg  [31:0] count;
    reg  [31:0] count_snapshot;
    wire [32:0] count_sum = {1'b0, count} + {31'd0, hit[0]} + {31'd0, hit[1]};
    wire        snapshot_clock;

    // The count changes only on a hit, a clear or a reset, and its clock
    // is gated with exactly that.
    wire count_load = ~rst_n | clear | (|hit);
    wire count_clock;

    rltc_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (test_enable),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock) begin
        if (!rst_n | clear) begin
            count <= 32'd0;
        end else begin
            count <= count_sum[32] ? 32'hFFFF_FFFF : count_sum[31:0];
        end
    end

    rltc_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (snapshot | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        count_snapshot <= rst_n ? count : 32'd0;
    end

    // register reads
    always @(*) begin
        case (bus_address)
            VALUE_LOW:  bus_rdata = value_low;
            VALUE_HIGH: bus_rdata = value_high;
            MASK_LOW:   bus_rdata = mask_low;
            MASK_HIGH:  bus_rdata = mask_high;
            CONTROL:    bus_rdata = {31'd0, enable};
            COUNT:      bus_rdata = count_snapshot;
            default:    bus_rdata = 32'd0;
        endcase
    end

endmodule
