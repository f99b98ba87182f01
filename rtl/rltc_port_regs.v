// Partition register slice

`include "rltc_defs.vh"

module rltc_port_regs #(
    parameter FILTER_COUNT = 4
) (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,

    input  wire        prt_clk,
    input  wire        prt_rst_n,
    input  wire        prt_reset_pin,
    output wire        bus_write,
    output reg  [11:0] bus_address,
    output reg  [31:0] bus_wdata,
    input  wire [31:0] bus_rdata,
    output wire        prt_snapshot,
    output wire        prt_clear,
    output reg  [23:0] qp_base,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_reset_pin,
    input  wire [31:0] core_loss_count,
    output wire        core_snapshot,
    output wire        core_clear,

    input  wire        test_enable
);

    localparam [31:0] IDENTITY = 32'h524C_0100 | FILTER_COUNT;
    localparam [4:0]  ACCESS_LIMIT = 5'd24;

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] DECODE    = 3'd1;
    localparam [2:0] WAIT_IDLE = 3'd2;
    localparam [2:0] WAIT_ACK  = 3'd3;
    localparam [2:0] WAIT_DROP = 3'd4;

    // access registers, held from request to acknowledge
    reg  [2:0]  state;
    reg  [11:0] address;
    reg         write;
    reg  [31:0] wdata;
    reg  [4:0]  timer;
    reg         target_core;
    reg         prt_request;
    reg         core_request;
    reg         dropped;
    reg         snapshot_toggle;
    reg         clear_toggle;

    // domain states seen from reg_clk
    reg        prt_active;
    reg        core_active;
    wire [5:0] domain_sync;

    always @(posedge prt_clk) begin
        prt_active <= prt_rst_n;
    end

    always @(posedge core_clk) begin
        core_active <= core_rst_n;
    end

    wire prt_acknowledge_async;
    wire core_acknowledge_async;

    rltc_sync #(.WIDTH(6)) u_sync_domains (
        .clk (reg_clk),
        .d   ({prt_reset_pin, prt_active, prt_acknowledge_async, core_reset_pin, core_active, core_acknowledge_async}),
        .q   (domain_sync)
    );

    wire prt_in_reset     = ~(domain_sync[5] & domain_sync[4]);
    wire prt_acknowledge  = domain_sync[3];
    wire core_in_reset    = ~(domain_sync[2] & domain_sync[1]);
    wire core_acknowledge = domain_sync[0];

    // address decode
    wire is_local = (address < 12'h003);
    wire is_prt   = (address == 12'h003)
                  | ((address >= 12'h010) & (address < 12'h010 + 4 * FILTER_COUNT))
                  | ((address >= 12'h030) & (address < 12'h030 + FILTER_COUNT))
                  | ((address >= 12'h040) & (address < 12'h040 + FILTER_COUNT))
                  | ((address >= 12'h050) & (address < 12'h05C));
    wire is_core  = (address == 12'h060);

    wire target_in_reset    = target_core ? core_in_reset : prt_in_reset;
    wire target_acknowledge = target_core ? core_acknowledge : prt_acknowledge;
    wire timed_out          = (timer == ACCESS_LIMIT);

    reg  [31:0] local_rdata;
    wire [31:0] prt_rdata_async;
    wire [31:0] core_rdata_async;

    always @(*) begin
        case (address[1:0])
            2'd0:    local_rdata = IDENTITY;
            2'd2:    local_rdata = {23'd0, dropped, 6'd0, core_in_reset, prt_in_reset};
            default: local_rdata = 32'd0;
        endcase
    end

    // access sequence
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            state           <= IDLE;
            reg_ack         <= 1'b0;
            reg_rdata       <= 32'd0;
            prt_request     <= 1'b0;
            core_request    <= 1'b0;
            dropped         <= 1'b0;
            timer           <= 5'd0;
        end else begin
            reg_ack <= 1'b0;
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        address <= reg_addr;
                        write   <= reg_write;
                        wdata   <= reg_wdata;
                        state   <= DECODE;
                    end
                end

                DECODE: begin
                    timer       <= 5'd1;
                    target_core <= is_core;
                    if (is_local) begin
                        reg_rdata <= write ? 32'd0 : local_rdata;
                        reg_ack   <= 1'b1;
                        state     <= WAIT_DROP;
                        if (write & (address[1:0] == 2'd2) & wdata[8]) begin
                            dropped <= 1'b0;
                        end
                    end else if ((is_prt & prt_in_reset) | (is_core & core_in_reset)) begin
                        reg_rdata <= `REG_DROPPED_VALUE;
                        reg_ack   <= 1'b1;
                        dropped   <= 1'b1;
                        state     <= WAIT_DROP;
                    end else if (is_prt | is_core) begin
                        state <= WAIT_IDLE;
                    end else begin
                        reg_rdata <= 32'd0;
                        reg_ack   <= 1'b1;
                        state     <= WAIT_DROP;
                    end
                end

                WAIT_IDLE: begin
                    timer <= timer + 5'd1;
                    if (target_in_reset | timed_out) begin
                        reg_rdata <= `REG_DROPPED_VALUE;
                        reg_ack   <= 1'b1;
                        dropped   <= 1'b1;
                        state     <= WAIT_DROP;
                    end else if (!target_acknowledge) begin
                        prt_request  <= ~target_core;
                        core_request <= target_core;
                        state        <= WAIT_ACK;
                    end
                end

                WAIT_ACK: begin
                    timer <= timer + 5'd1;
                    if (target_in_reset | timed_out) begin
                        prt_request  <= 1'b0;
                        core_request <= 1'b0;
                        reg_rdata    <= `REG_DROPPED_VALUE;
                        reg_ack      <= 1'b1;
                        dropped      <= 1'b1;
                        state        <= WAIT_DROP;
                    end else if (target_acknowledge) begin
                        prt_request  <= 1'b0;
                        core_request <= 1'b0;
                        reg_rdata    <= write ? 32'd0 : (target_core ? core_rdata_async : prt_rdata_async);
                        reg_ack      <= 1'b1;
                        state        <= WAIT_DROP;
                    end
                end

                default: begin
                    if (!reg_req) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Commands cross as toggles. The toggles reset one cycle after the
    // reg domain's active flag falls, and the other domains ignore the
    // toggles while that flag is low, so that a reset of the reg domain
    // alone sends no snapshot or clear.
    reg reg_active;

    always @(posedge reg_clk) begin
        reg_active <= reg_rst_n;
    end

    // A clear written together with a snapshot toggles one reg_clk cycle
    // later, so that the snapshot takes the counts before the clear.
    reg clear_pending;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            clear_pending <= 1'b0;
            if (!reg_active) begin
                snapshot_toggle <= 1'b0;
                clear_toggle    <= 1'b0;
            end
        end else begin
            clear_pending <= (state == DECODE) & is_local & write & (address[1:0] == 2'd1) & wdata[1];
            if ((state == DECODE) & is_local & write & (address[1:0] == 2'd1)) begin
                snapshot_toggle <= snapshot_toggle ^ wdata[0];
            end
            if (clear_pending) begin
                clear_toggle <= ~clear_toggle;
            end
        end
    end

    // take the access on the request's rise (prt side)
    wire [3:0] prt_sync;
    reg        prt_request_previous;
    reg        prt_stage;
    reg        prt_write;
    reg        prt_acknowledge_reg;
    reg [31:0] prt_rdata;
    reg        prt_snapshot_previous;
    reg        prt_clear_previous;

    rltc_sync #(.WIDTH(4)) u_sync_prt (
        .clk (prt_clk),
        .d   ({reg_active, prt_request, snapshot_toggle, clear_toggle}),
        .q   (prt_sync)
    );

    // The previous request resets to 1, so a request that is still high
    // when the domain leaves reset is not taken.
    always @(posedge prt_clk) begin
        if (!prt_rst_n) begin
            prt_request_previous  <= 1'b1;
            prt_stage             <= 1'b0;
            prt_acknowledge_reg   <= 1'b0;
        end else begin
            prt_request_previous  <= prt_sync[2];
            prt_stage             <= prt_sync[2] & ~prt_request_previous;
            if (!prt_sync[2]) begin
                prt_acknowledge_reg <= 1'b0;
            end else if (prt_stage) begin
                prt_acknowledge_reg <= 1'b1;
            end
        end
    end

    always @(posedge prt_clk) begin
        prt_snapshot_previous <= prt_sync[1];
        prt_clear_previous    <= prt_sync[0];
    end

    // gate the bus and read data registers
    wire prt_take = prt_sync[2] & ~prt_request_previous;
    wire bus_clock;
    wire prt_rdata_clock;

    rltc_clock_gate u_gate_bus (
        .clk         (prt_clk),
        .enable      (prt_take),
        .test_enable (test_enable),
        .gated_clk   (bus_clock)
    );

    rltc_clock_gate u_gate_prt_rdata (
        .clk         (prt_clk),
        .enable      (prt_stage),
        .test_enable (test_enable),
        .gated_clk   (prt_rdata_clock)
    );

    always @(posedge bus_clock) begin
        bus_address <= address;
        bus_wdata   <= wdata;
        prt_write   <= write;
    end

    always @(posedge prt_rdata_clock) begin
        prt_rdata <= (bus_address == 12'h003) ? {8'd0, qp_base} : bus_rdata;
    end

    // qp_base, the one configuration register of the slice
    wire qp_base_clock;

    rltc_clock_gate u_gate_qp_base (
        .clk         (prt_clk),
        .enable      ((bus_write & (bus_address == 12'h003)) | ~prt_rst_n),
        .test_enable (test_enable),
        .gated_clk   (qp_base_clock)
    );

    always @(posedge qp_base_clock) begin
        qp_base <= prt_rst_n ? bus_wdata[23:0] : 24'd0;
    end

    assign bus_write             = prt_stage & prt_write;
    assign prt_snapshot          = prt_rst_n & prt_sync[3] & (prt_sync[1] != prt_snapshot_previous);
    assign prt_clear             = prt_rst_n & prt_sync[3] & (prt_sync[0] != prt_clear_previous);
    assign prt_acknowledge_async = prt_acknowledge_reg;
    assign prt_rdata_async       = prt_rdata;

    // answer the one core register
    wire [3:0] core_sync;
    reg        core_request_previous;
    reg        core_acknowledge_reg;
    reg [31:0] core_rdata;
    reg        core_snapshot_previous;
    reg        core_clear_previous;

    rltc_sync #(.WIDTH(4)) u_sync_core (
        .clk (core_clk),
        .d   ({reg_active, core_request, snapshot_toggle, clear_toggle}),
        .q   (core_sync)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_request_previous  <= 1'b1;
            core_acknowledge_reg   <= 1'b0;
        end else begin
            core_request_previous  <= core_sync[2];
            if (!core_sync[2]) begin
                core_acknowledge_reg <= 1'b0;
            end else if (~core_request_previous) begin
                core_acknowledge_reg <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        core_snapshot_previous <= core_sync[1];
        core_clear_previous    <= core_sync[0];
    end

    // gate the core read data
    wire core_take = core_sync[2] & ~core_request_previous;
    wire core_rdata_clock;

    rltc_clock_gate u_gate_core_rdata (
        .clk         (core_clk),
        .enable      (core_take),
        .test_enable (test_enable),
        .gated_clk   (core_rdata_clock)
    );

    always @(posedge core_rdata_clock) begin
        core_rdata <= core_loss_count;
    end

    assign core_snapshot          = core_rst_n & core_sync[3] & (core_sync[1] != core_snapshot_previous);
    assign core_clear             = core_rst_n & core_sync[3] & (core_sync[0] != core_clear_previous);
    assign core_acknowledge_async = core_acknowledge_reg;
    assign core_rdata_async       = core_rdata;

endmodule
