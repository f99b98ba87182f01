// Queue-pair checker counters

module rltc_qp_counters (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  updates,
    input  wire [1:0]  discarded,
    input  wire [1:0]  untracked,
    input  wire [1:0]  duplicate,
    input  wire [1:0]  gap,
    input  wire [1:0]  nak_retry,
    input  wire [1:0]  read_order,

    output wire [31:0] count_updates,
    output wire [31:0] count_discarded,
    output wire [31:0] count_untracked,
    output wire [31:0] count_duplicate,
    output wire [31:0] count_gap,
    output wire [31:0] count_nak_retry,
    output wire [31:0] count_read_order
);

    // Register the events, then add up to two a cycle, saturating
    reg  [13:0] events;
    wire [13:0] events_in = {read_order, nak_retry, gap, duplicate, untracked, discarded, updates};
    wire [223:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            events <= 14'd0;
        end else begin
            events <= events_in;
        end
    end

    // Count up by one or two, saturating. The low byte counts directly.
    // The upper bits take a copy of themselves plus one that is made a
    // cycle ahead, which is safe because the low byte wraps at most once
    // in 128 cycles.
    genvar counter;
    generate
        for (counter = 0; counter < 7; counter = counter + 1) begin : g_count
            reg  [7:0]  low;
            reg  [23:0] high;
            reg  [23:0] high_next;
            reg         high_full;
            reg         saturated;
            wire [1:0]  step = {events[2*counter] & events[2*counter+1], events[2*counter] ^ events[2*counter+1]};
            wire [8:0]  low_sum = {1'b0, low} + {7'd0, step};

            always @(posedge clk) begin
                if (!rst_n) begin
                    low <= 8'd0;
                    high <= 24'd0;
                    high_next <= 24'd1;
                    high_full <= 1'b0;
                    saturated <= 1'b0;
                end else if (!saturated) begin
                    high_next <= high + 24'd1;
                    high_full <= &high;
                    if (low_sum[8] && high_full) begin
                        saturated <= 1'b1;
                        low <= 8'hFF;
                    end else begin
                        low <= low_sum[7:0];
                    end
                    if (low_sum[8] && !high_full) begin
                        high <= high_next;
                    end
                end
            end

            assign count[32*counter +: 32] = {high, low};
        end
    endgenerate

    assign count_updates = count[31:0];
    assign count_discarded = count[63:32];
    assign count_untracked = count[95:64];
    assign count_duplicate = count[127:96];
    assign count_gap = count[159:128];
    assign count_nak_retry = count[191:160];
    assign count_read_order = count[223:192];

endmodule
