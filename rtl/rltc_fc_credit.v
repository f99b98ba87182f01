// Held credit check

module rltc_fc_credit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [1:0]   over_limit,
    input  wire [7:0]   over_vl,
    input  wire [23:0]  over_blocks,
    input  wire [5:0]   over_position,

    input  wire [179:0] limit,
    input  wire [14:0]  limit_valid,

    output reg          credit_error,
    output reg  [3:0]   credit_vl,
    output reg  [11:0]  credit_limit,
    output reg  [11:0]  credit_blocks
);

    // The window is counted in ticks of 64 cycles and ends after the fifth
    // tick, so a held result waits between 257 and 320 cycles.
    localparam TICK_BITS    = 6;
    localparam WINDOW_TICKS = 3'd5;

    reg [TICK_BITS-1:0] tick_count;
    wire                tick = &tick_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_count <= {TICK_BITS{1'b0}};
        end else begin
            tick_count <= tick_count + 1'b1;
        end
    end

    // new over-limit results per VL, the younger packet first
    reg [14:0]  arriving;
    reg [179:0] arriving_blocks;
    integer     vl;
    integer     slot;

    always @(*) begin
        arriving        = 15'd0;
        arriving_blocks = 180'd0;
        for (vl = 0; vl < 15; vl = vl + 1) begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (over_limit[slot] & (over_vl[4 * slot +: 4] == vl[3:0])) begin
                    if (~arriving[vl] | (over_position[3 * slot +: 3] > over_position[3 * (1 - slot) +: 3])) begin
                        arriving_blocks[12 * vl +: 12] = over_blocks[12 * slot +: 12];
                    end
                    arriving[vl] = 1'b1;
                end
            end
        end
    end

    // One held result per VL. A VL that already holds one ignores further
    // over-limit packets until its window ends.
    reg [14:0]  pending;
    reg [179:0] required;
    reg [44:0]  age;
    wire [14:0] expired;

    genvar lane_vl;
    generate
        for (lane_vl = 0; lane_vl < 15; lane_vl = lane_vl + 1) begin : g_expired
            assign expired[lane_vl] = pending[lane_vl] & (age[3 * lane_vl +: 3] == WINDOW_TICKS);
        end
    endgenerate

    // service the lowest expired VL
    reg  [3:0]  service_vl;
    reg         service;
    integer     search;

    always @(*) begin
        service    = 1'b0;
        service_vl = 4'd0;
        for (search = 14; search >= 0; search = search - 1) begin
            if (expired[search]) begin
                service    = 1'b1;
                service_vl = search[3:0];
            end
        end
    end

    // take the expired result out, then compare it in the next cycle
    reg        picked;
    reg [3:0]  picked_vl;
    reg [11:0] picked_required;

    always @(posedge clk) begin
        if (!rst_n) begin
            picked <= 1'b0;
        end else begin
            picked <= service;
        end
    end

    always @(posedge clk) begin
        picked_vl       <= service_vl;
        picked_required <= required[12 * service_vl +: 12];
    end

    wire [11:0] picked_limit  = limit[12 * picked_vl +: 12];
    wire        picked_valid  = limit_valid[picked_vl];
    wire [11:0] required_room = picked_limit - picked_required;
    wire        required_over = required_room[11] & (required_room[10:0] != 11'd0);

    // The held results load in reset, when a result is taken out or
    // arrives, and when a tick ages a window that has not ended. A result
    // only leaves a VL whose window has ended, so that term needs no VL.
    wire held_load = ~rst_n | service | (|(~pending & arriving)) | (tick & (|(pending & ~expired)));
    wire held_clock;

    rltc_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (held_load),
        .test_enable (test_enable),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            if (!rst_n) begin
                pending[vl]      <= 1'b0;
                age[3 * vl +: 3] <= 3'd0;
            end else if (service & (service_vl == vl[3:0])) begin
                pending[vl] <= 1'b0;
            end else if (~pending[vl]) begin
                if (arriving[vl]) begin
                    pending[vl]             <= 1'b1;
                    required[12 * vl +: 12] <= arriving_blocks[12 * vl +: 12];
                    age[3 * vl +: 3]        <= 3'd0;
                end
            end else if (tick & (age[3 * vl +: 3] != WINDOW_TICKS)) begin
                age[3 * vl +: 3] <= age[3 * vl +: 3] + 3'd1;
            end
        end
    end

    // report a limit that is still exceeded at the end of the window
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_error <= 1'b0;
        end else begin
            credit_error <= picked & picked_valid & required_over;
        end
    end

    always @(posedge clk) begin
        credit_vl     <= picked_vl;
        credit_limit  <= picked_limit;
        credit_blocks <= picked_required;
    end

endmodule
