// Summary crossing buffer

`include "rltc_defs.vh"

module rltc_crossing_buffer (
    input  wire        prt_clk,
    input  wire        prt_rst_n,
    input  wire        write_valid,
    input  wire [63:0] write_data,
    output wire        write_ready,
    output wire        write_held,
    output reg         write_half_empty,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        sum_valid,
    output wire [63:0] sum_data,
    input  wire        sum_ready,
    input  wire        loss_snapshot,
    input  wire        loss_clear,
    output wire [31:0] loss_count_snapshot,

    input  wire        test_enable
);

    // Reset handshakes between the two sides. Each side raises its request
    // in reset and keeps it until the other side acknowledges, so that a
    // short reset on one side still empties both.
    reg        prt_request;
    reg        prt_acknowledge;
    reg        prt_held;
    reg        core_request;
    reg        core_acknowledge;
    reg        core_held;
    wire [1:0] core_handshake_at_prt;
    wire [1:0] prt_handshake_at_core;

    rltc_sync #(.WIDTH(2)) u_sync_core_handshake (
        .clk (prt_clk),
        .d   ({core_request, core_acknowledge}),
        .q   (core_handshake_at_prt)
    );

    rltc_sync #(.WIDTH(2)) u_sync_prt_handshake (
        .clk (core_clk),
        .d   ({prt_request, prt_acknowledge}),
        .q   (prt_handshake_at_core)
    );

    wire core_request_at_prt     = core_handshake_at_prt[1];
    wire core_acknowledge_at_prt = core_handshake_at_prt[0];
    wire prt_request_at_core     = prt_handshake_at_core[1];
    wire prt_acknowledge_at_core = prt_handshake_at_core[0];

    // prt side of the reset handshake
    always @(posedge prt_clk) begin
        if (!prt_rst_n) begin
            prt_request     <= 1'b1;
            prt_acknowledge <= 1'b0;
            prt_held        <= 1'b1;
        end else begin
            if (core_acknowledge_at_prt) begin
                prt_request <= 1'b0;
            end
            prt_acknowledge <= core_request_at_prt;
            prt_held        <= prt_request | prt_acknowledge | core_request_at_prt | core_acknowledge_at_prt;
        end
    end

    // core side of the reset handshake
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_request     <= 1'b1;
            core_acknowledge <= 1'b0;
            core_held        <= 1'b1;
        end else begin
            if (prt_acknowledge_at_core) begin
                core_request <= 1'b0;
            end
            core_acknowledge <= prt_request_at_core;
            core_held        <= core_request | core_acknowledge | prt_request_at_core | prt_acknowledge_at_core;
        end
    end

    // Each side stops in the cycle its own reset is seen, a cycle before
    // its held flag rises.
    wire prt_stop  = prt_held | ~prt_rst_n;
    wire core_stop = core_held | ~core_rst_n;

    // A stopped side clears its pointer only once the other side's
    // handshake shows that side held. The clear is a jump of several bits,
    // and the other side must not read it while it still runs: the pointer
    // and the handshake cross in synchronizers of their own, and nothing
    // orders their arrival. The other side is then released no sooner than
    // two of its own edges after the jump leaves, as its handshake bit falls
    // through its synchronizer and its held flag a cycle behind.
    wire prt_clear  = prt_stop & (core_request_at_prt | core_acknowledge_at_prt);
    wire core_clear = core_stop & (prt_request_at_core | prt_acknowledge_at_core);

    // Gray pointers
    reg  [6:0] write_pointer;
    reg  [6:0] write_pointer_gray;
    reg  [6:0] read_pointer;
    reg  [6:0] read_pointer_gray;
    wire [6:0] read_pointer_at_prt;
    wire [6:0] write_pointer_at_core;

    rltc_sync #(.WIDTH(7)) u_sync_read_pointer (
        .clk (prt_clk),
        .d   (read_pointer_gray),
        .q   (read_pointer_at_prt)
    );

    rltc_sync #(.WIDTH(7)) u_sync_write_pointer (
        .clk (core_clk),
        .d   (write_pointer_gray),
        .q   (write_pointer_at_core)
    );

    // write side
    wire       full         = (write_pointer_gray == {~read_pointer_at_prt[6:5], read_pointer_at_prt[4:0]});
    wire       write_enable = write_valid & ~full & ~prt_stop;
    wire [6:0] write_next   = write_pointer + 7'd1;

    assign write_ready = ~full & ~prt_stop;
    assign write_held  = prt_stop;

    // half empty, for the writer's restart after a loss
    reg [6:0] read_pointer_binary;
    integer   bit_index;

    always @(*) begin
        read_pointer_binary[6] = read_pointer_at_prt[6];
        for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
            read_pointer_binary[bit_index] = read_pointer_binary[bit_index + 1] ^ read_pointer_at_prt[bit_index];
        end
    end

    wire [6:0] used = write_pointer - read_pointer_binary;

    always @(posedge prt_clk) begin
        write_half_empty <= ~prt_stop & (used <= 7'd32);
    end

    always @(posedge prt_clk) begin
        if (prt_clear) begin
            write_pointer      <= 7'd0;
            write_pointer_gray <= 7'd0;
        end else if (write_enable) begin
            write_pointer      <= write_next;
            write_pointer_gray <= write_next ^ (write_next >> 1);
        end
    end

    // read side with a skid register behind the macro output
    reg        output_valid;
    reg [63:0] output_data;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        read_pending;
    wire [63:0] read_data;

    wire       empty     = (read_pointer_gray == write_pointer_at_core);
    wire       consume   = output_valid & sum_ready;
    wire [1:0] occupancy = {1'b0, output_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
    wire       room      = (occupancy < 2'd2) | ((occupancy == 2'd2) & consume);
    wire [6:0] read_next = read_pointer + 7'd1;

    // The read clock gate leaves out room, which depends on sum_ready and
    // comes too late for the gate. Its enable is therefore a superset of
    // the read enable, equal to it while sum_ready is high.
    wire       read_gate_enable = ~empty & ~core_stop;
    wire       read_enable      = read_gate_enable & room;

    always @(posedge core_clk) begin
        read_pending <= read_enable;
        if (core_clear) begin
            read_pointer      <= 7'd0;
            read_pointer_gray <= 7'd0;
        end else if (read_enable) begin
            read_pointer      <= read_next;
            read_pointer_gray <= read_next ^ (read_next >> 1);
        end
    end

    always @(posedge core_clk) begin
        if (core_stop) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (~output_valid | consume) begin
            if (skid_valid) begin
                output_valid <= 1'b1;
                output_data  <= skid_data;
                skid_valid   <= read_pending;
                if (read_pending) begin
                    skid_data <= read_data;
                end
            end else begin
                output_valid <= read_pending;
                if (read_pending) begin
                    output_data <= read_data;
                end
            end
        end else if (read_pending) begin
            skid_valid <= 1'b1;
            skid_data  <= read_data;
        end
    end

    assign sum_valid = output_valid;
    assign sum_data  = output_data;

    rltc_regfile_64x64 u_regfile (
        .write_clk        (prt_clk),
        .write_enable     (write_enable),
        .write_address    (write_pointer[5:0]),
        .write_data       (write_data),
        .read_clk         (core_clk),
        .read_gate_enable (read_gate_enable),
        .read_enable      (read_enable),
        .read_address     (read_pointer[5:0]),
        .read_data        (read_data),
        .test_enable      (test_enable)
    );

    // add up the loss summaries that leave, a cycle after they leave
    reg         loss_left;
    reg  [23:0] loss_left_count;
    reg  [31:0] loss_count;
    reg  [31:0] loss_snapshot_value;
    wire [32:0] loss_sum = {1'b0, loss_count} + {9'd0, loss_left_count};
    wire        snapshot_clock;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            loss_left <= 1'b0;
        end else begin
            loss_left <= consume & ~output_data[`SUM_LAYOUT_BIT] & (output_data[`SUMG_KIND] == `KIND_LOSS);
        end
    end

    always @(posedge core_clk) begin
        loss_left_count <= output_data[`SUMG_PSN];
    end

    wire loss_count_clock;

    rltc_clock_gate u_gate_loss_count (
        .clk         (core_clk),
        .enable      (~core_rst_n | loss_clear | loss_left),
        .test_enable (test_enable),
        .gated_clk   (loss_count_clock)
    );

    always @(posedge loss_count_clock) begin
        if (!core_rst_n | loss_clear) begin
            loss_count <= 32'd0;
        end else begin
            loss_count <= loss_sum[32] ? 32'hFFFF_FFFF : loss_sum[31:0];
        end
    end

    rltc_clock_gate u_gate_loss_snapshot (
        .clk         (core_clk),
        .enable      (loss_snapshot | ~core_rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        if (!core_rst_n) begin
            loss_snapshot_value <= 32'd0;
        end else begin
            loss_snapshot_value <= loss_count;
        end
    end

    assign loss_count_snapshot = loss_snapshot_value;

endmodule
