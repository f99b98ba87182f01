// Event record FIFO and output

module rltc_event_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         record_valid,
    input  wire [127:0] record_data,
    output reg          evt_valid,
    output reg  [127:0] evt_data,
    input  wire         evt_ready,
    output reg  [31:0]  records_written,
    output reg  [31:0]  records_dropped
);

    localparam DEPTH = 16;
    localparam DROP_MARK = 66;

    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    reg       drop_pending;

    wire empty = write_pointer == read_pointer;
    wire full = (write_pointer[3:0] == read_pointer[3:0]) && (write_pointer[4] != read_pointer[4]);
    wire store = record_valid && !full;
    wire drop = record_valid && full;
    wire load_output = !empty && (!evt_valid || evt_ready);

    // Mark the first record stored after a drop
    wire [127:0] stored_record = record_data | ({127'd0, drop_pending} << DROP_MARK);

    // Store the records
    wire [127:0] entry_data [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] data;

            rltc_clock_gate u_gate (
                .clk         (clk),
                .enable      (store && (write_pointer[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= stored_record;
            end

            assign entry_data[entry] = data;
        end
    endgenerate

    // Move the pointers and count
    // The counts carry between 16-bit halves through a registered all-ones
    // flag of the low half to keep the carry short.
    reg written_low_full;
    reg dropped_low_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            drop_pending <= 1'b0;
            records_written <= 32'd0;
            records_dropped <= 32'd0;
            written_low_full <= 1'b0;
            dropped_low_full <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 5'd1;
                records_written[15:0] <= records_written[15:0] + 16'd1;
                written_low_full <= records_written[15:0] == 16'hFFFE;
            end
            if (store && written_low_full) begin
                records_written[31:16] <= records_written[31:16] + 16'd1;
            end
            if (load_output) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (drop) begin
                records_dropped[15:0] <= records_dropped[15:0] + 16'd1;
                dropped_low_full <= records_dropped[15:0] == 16'hFFFE;
            end
            if (drop && dropped_low_full) begin
                records_dropped[31:16] <= records_dropped[31:16] + 16'd1;
            end
            if (drop) begin
                drop_pending <= 1'b1;
            end else if (store) begin
                drop_pending <= 1'b0;
            end
        end
    end

    // Load the output register
    wire output_clk;

    rltc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        evt_data <= entry_data[read_pointer[3:0]];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
        end else if (load_output) begin
            evt_valid <= 1'b1;
        end else if (evt_ready) begin
            evt_valid <= 1'b0;
        end
    end

endmodule
