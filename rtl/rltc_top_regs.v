// Top register block

`include "rltc_defs.vh"

module rltc_top_regs (
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_ack,
    output reg  [3:0]   port_req,
    output reg          port_write,
    output reg  [11:0]  port_addr,
    output reg  [31:0]  port_wdata,
    input  wire [127:0] port_rdata,
    input  wire [3:0]   port_ack,
    input  wire [3:0]   prt_rst_n_pins,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    output reg  [1:0]   clear_request,
    input  wire [1:0]   clear_busy,
    output reg  [5:0]   mtu_default,
    output reg  [1:0]   mtu_write,
    output reg  [9:0]   mtu_k,
    output reg          mtu_side,
    output reg  [2:0]   mtu_code,
    output reg          sequencer_arm,
    output wire [191:0] match_config,
    output wire [191:0] action_config,
    input  wire [2:0]   sequencer_state,
    input  wire         sequencer_armed,
    input  wire [3:0]   summary_seen,
    input  wire [447:0] link_counts,
    input  wire [31:0]  records_written,
    input  wire [31:0]  records_dropped
);

    localparam [31:0] ID_VALUE = 32'h524C_5443;
    localparam [4:0]  CORE_WAIT_LIMIT = 5'd24;
    localparam [4:0]  CORE_RESET_GRACE = 5'd4;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT_CORE = 2'd1;
    localparam [1:0] WAIT_PORT = 2'd2;
    localparam [1:0] RELEASE = 2'd3;

    // Core register offsets
    localparam [5:0] CONTROL = 6'h01;
    localparam [5:0] MTU_DEFAULT = 6'h03;
    localparam [5:0] MTU_WRITE = 6'h04;
    localparam [5:0] SEQ_STATUS = 6'h05;

    // Sample the register port
    reg        request_in;
    reg        write_in;
    reg [15:0] address_in;
    reg [31:0] wdata_in;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request_in <= 1'b0;
        end else begin
            request_in <= reg_req;
        end
        write_in <= reg_write;
        address_in <= reg_addr;
        wdata_in <= reg_wdata;
    end

    // Synchronize other domains' state
    wire       core_out_of_reset;
    wire [3:0] prt_out_of_reset;
    wire [1:0] clear_busy_sync;

    rltc_sync #(.WIDTH(1)) u_core_reset_state (
        .clk (reg_clk),
        .d   (core_rst_n),
        .q   (core_out_of_reset)
    );

    rltc_sync #(.WIDTH(4)) u_prt_reset_state (
        .clk (reg_clk),
        .d   (prt_rst_n_pins),
        .q   (prt_out_of_reset)
    );

    rltc_sync #(.WIDTH(2)) u_clear_busy_state (
        .clk (reg_clk),
        .d   (clear_busy),
        .q   (clear_busy_sync)
    );

    // Decode the address
    wire [3:0]  block = address_in[15:12];
    wire [11:0] offset = address_in[11:0];
    wire [5:0]  low = offset[5:0];
    wire        in_top = (block == 4'd0);
    wire        in_port = (block >= 4'd1) && (block <= 4'd4);
    wire        top_page = in_top && (offset[11:6] == 6'd0);
    wire        read_id = top_page && (low == 6'h00);
    wire        at_status = top_page && (low == 6'h02);
    wire        core_control = (low == CONTROL) || (low == MTU_DEFAULT) || (low == MTU_WRITE) || (low == SEQ_STATUS);
    wire        core_sequencer = (low[5:4] == 2'b01);
    wire        core_counter = (low[5:4] == 2'b10) && (low[2:0] != 3'd7);
    wire        core_summary = (low[5:3] == 3'b110) && (low[2:0] <= 3'd5);
    wire        at_core = top_page && (core_control || core_sequencer || core_counter || core_summary);
    wire [1:0]  port_number = block[1:0] - 2'd1;

    // Status
    reg         dropped_access;
    wire [31:0] status_value = {15'd0, dropped_access, 6'd0, clear_busy_sync, ~prt_out_of_reset, 3'd0, ~core_out_of_reset};
    wire [31:0] local_value = read_id ? ID_VALUE : (at_status ? status_value : 32'd0);

    // Serve one access at a time
    reg  [1:0]  access_state;
    reg  [4:0]  wait_cycles;
    reg  [1:0]  port_index;
    reg         core_request;
    reg         core_write;
    reg  [5:0]  core_address;
    reg  [31:0] core_wdata;
    reg         core_tag;
    wire        core_ack_sync;
    wire        core_tag_sync;
    reg  [31:0] core_rdata;

    wire        core_answered = core_request && core_ack_sync && (core_tag_sync == core_tag);
    // An access that finds the core domain in reset waits a few cycles, so
    // that one made just after the reset ends is not dropped while the
    // synchronizer catches up. A reset seen after the core was seen running
    // drops the access at once.
    reg         core_seen;
    wire        reset_persists = !core_out_of_reset && (core_seen || (wait_cycles == CORE_RESET_GRACE));
    wire        core_lost = reset_persists || (wait_cycles == CORE_WAIT_LIMIT);
    wire        port_answered = port_ack[port_index];
    wire [31:0] port_value = port_rdata[32*port_index +: 32];

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            access_state <= IDLE;
            reg_ack <= 1'b0;
            port_req <= 4'd0;
            core_request <= 1'b0;
            core_tag <= 1'b0;
            dropped_access <= 1'b0;
        end else begin
            case (access_state)
                IDLE: begin
                    if (request_in) begin
                        if (in_port) begin
                            port_index <= port_number;
                            port_req[port_number] <= 1'b1;
                            port_write <= write_in;
                            port_addr <= offset;
                            port_wdata <= wdata_in;
                            access_state <= WAIT_PORT;
                        end else if (at_core) begin
                            core_write <= write_in;
                            core_address <= low;
                            core_wdata <= wdata_in;
                            core_tag <= !core_tag;
                            core_seen <= core_out_of_reset;
                            wait_cycles <= 5'd0;
                            access_state <= WAIT_CORE;
                        end else begin
                            reg_rdata <= write_in ? 32'd0 : local_value;
                            reg_ack <= 1'b1;
                            if (write_in && at_status && wdata_in[16]) begin
                                dropped_access <= 1'b0;
                            end
                            access_state <= RELEASE;
                        end
                    end
                end
                WAIT_CORE: begin
                    wait_cycles <= wait_cycles + 5'd1;
                    if (core_answered) begin
                        core_request <= 1'b0;
                        reg_rdata <= core_write ? 32'd0 : core_rdata;
                        reg_ack <= 1'b1;
                        access_state <= RELEASE;
                    end else if (core_lost) begin
                        core_request <= 1'b0;
                        reg_rdata <= core_write ? 32'd0 : `REG_DROPPED_VALUE;
                        reg_ack <= 1'b1;
                        dropped_access <= 1'b1;
                        access_state <= RELEASE;
                    end else if (core_out_of_reset) begin
                        core_seen <= 1'b1;
                        if (!core_request && !core_ack_sync) begin
                            core_request <= 1'b1;
                        end
                    end
                end
                WAIT_PORT: begin
                    if (port_answered) begin
                        port_req <= 4'd0;
                        reg_rdata <= port_write ? 32'd0 : port_value;
                        reg_ack <= 1'b1;
                        access_state <= RELEASE;
                    end
                end
                default: begin
                    reg_ack <= 1'b0;
                    if (!request_in) begin
                        access_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Answer on the core side
    // The address, data and tag are held from the request's rise until the
    // acknowledge is seen, so the core side reads them without synchronizers.
    wire core_request_sync;
    reg  core_acknowledge;
    reg  core_tag_return;

    rltc_sync #(.WIDTH(1)) u_request_sync (
        .clk (core_clk),
        .d   (core_request),
        .q   (core_request_sync)
    );

    rltc_sync #(.WIDTH(2)) u_acknowledge_sync (
        .clk (reg_clk),
        .d   ({core_tag_return, core_acknowledge}),
        .q   ({core_tag_sync, core_ack_sync})
    );

    // Hold the read data in reset, because an acknowledge cut short by the
    // reset can still reach the register side and take the data.
    wire core_access = core_rst_n && core_request_sync && !core_acknowledge;
    wire core_store = core_access && core_write;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_acknowledge <= 1'b0;
            core_tag_return <= 1'b0;
        end else begin
            core_acknowledge <= core_request_sync;
            if (core_access) begin
                core_tag_return <= core_tag;
            end
        end
    end

    // Write the control, MTU and status registers
    reg        configuration_ignored;
    reg        mtu_link;
    wire [1:0] mtu_link_select = core_wdata[20] ? 2'b10 : 2'b01;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            clear_request <= 2'd0;
            sequencer_arm <= 1'b0;
            mtu_default <= 6'd0;
            mtu_write <= 2'd0;
            mtu_link <= 1'b0;
            mtu_k <= 10'd0;
            mtu_side <= 1'b0;
            mtu_code <= 3'd0;
            configuration_ignored <= 1'b0;
        end else begin
            clear_request <= {2{core_store && (core_address == CONTROL)}} & core_wdata[1:0];
            mtu_write <= {2{core_store && (core_address == MTU_WRITE)}} & mtu_link_select;
            if (core_store && (core_address == CONTROL)) begin
                sequencer_arm <= core_wdata[8];
            end
            if (core_store && (core_address == MTU_DEFAULT)) begin
                mtu_default <= {core_wdata[6:4], core_wdata[2:0]};
            end
            if (core_store && (core_address == MTU_WRITE)) begin
                mtu_link <= core_wdata[20];
                mtu_k <= core_wdata[13:4];
                mtu_side <= core_wdata[16];
                mtu_code <= core_wdata[2:0];
            end
            if (core_store && (core_address[5:4] == 2'b01) && sequencer_arm) begin
                configuration_ignored <= 1'b1;
            end else if (core_store && (core_address == SEQ_STATUS) && core_wdata[8]) begin
                configuration_ignored <= 1'b0;
            end
        end
    end


    // Hold the sequencer configuration
    // Writes are taken only while the sequencer is disarmed, so the armed
    // sequencer never sees a half-written state.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_configuration
            wire        configuration_clk;
            wire [23:0] packed_value;
            reg  [23:0] value;

            rltc_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (!core_rst_n || (core_store && (core_address == 6'h10 + index) && !sequencer_arm)),
                .test_enable (scan_en),
                .gated_clk   (configuration_clk)
            );

            always @(posedge configuration_clk) begin
                if (!core_rst_n) begin
                    value <= 24'd0;
                end else begin
                    value <= packed_value;
                end
            end

            if (index % 2 == 0) begin : g_match
                assign packed_value = {core_wdata[27:24], core_wdata[19:0]};
                assign match_config[24*(index/2) +: 24] = value;
            end else begin : g_action
                assign packed_value = {core_wdata[27:24], core_wdata[20], core_wdata[18:0]};
                assign action_config[24*(index/2) +: 24] = value;
            end
        end
    endgenerate

    // Count summaries per port
    // Each carries between 16-bit halves through a registered all-ones flag
    // of the low half to keep the carry short.
    reg [127:0] summary_counts;
    reg [3:0]   summary_low_full;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_summary_count
            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    summary_counts[32*port +: 32] <= 32'd0;
                    summary_low_full[port] <= 1'b0;
                end else if (summary_seen[port]) begin
                    summary_counts[32*port +: 16] <= summary_counts[32*port +: 16] + 16'd1;
                    summary_low_full[port] <= summary_counts[32*port +: 16] == 16'hFFFE;
                    if (summary_low_full[port]) begin
                        summary_counts[32*port+16 +: 16] <= summary_counts[32*port+16 +: 16] + 16'd1;
                    end
                end
            end
        end
    endgenerate

    // Gather the counters
    // A read takes the counter's value in the core domain, and the read
    // data register holds it stable until the register side has taken it.
    wire [639:0] counter_values = {records_written, records_dropped, summary_counts, link_counts};

    // Select the core read data
    wire [31:0] control_value = {23'd0, sequencer_arm, 8'd0};
    wire [31:0] mtu_default_value = {25'd0, mtu_default[5:3], 1'b0, mtu_default[2:0]};
    wire [31:0] mtu_write_value = {11'd0, mtu_link, 3'd0, mtu_side, 2'd0, mtu_k, 1'd0, mtu_code};
    wire [31:0] sequencer_status_value = {23'd0, configuration_ignored, 3'd0, sequencer_armed, 1'b0, sequencer_state};
    wire [23:0] match_value = match_config[24*core_address[3:1] +: 24];
    wire [23:0] action_value = action_config[24*core_address[3:1] +: 24];
    wire [31:0] match_word = {4'd0, match_value[23:20], 4'd0, match_value[19:0]};
    wire [31:0] action_word = {4'd0, action_value[23:20], 3'd0, action_value[19], 1'b0, action_value[18:0]};
    wire [31:0] configuration_word = core_address[0] ? action_word : match_word;
    wire [4:0]  counter_index = core_address[4] ? 5'd14 + {2'd0, core_address[2:0]} : (core_address[3] ? 5'd7 : 5'd0) + {2'd0, core_address[2:0]};
    wire        counter_valid = core_address[4] ? (core_address[2:0] <= 3'd5) : (core_address[2:0] != 3'd7);
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (core_address[5:4])
            2'b00: begin
                if (core_address == CONTROL) begin
                    read_value = control_value;
                end else if (core_address == MTU_DEFAULT) begin
                    read_value = mtu_default_value;
                end else if (core_address == MTU_WRITE) begin
                    read_value = mtu_write_value;
                end else if (core_address == SEQ_STATUS) begin
                    read_value = sequencer_status_value;
                end
            end
            2'b01: begin
                read_value = configuration_word;
            end
            default: begin
                if (counter_valid) begin
                    read_value = counter_values[32*counter_index +: 32];
                end
            end
        endcase
    end

    always @(posedge core_clk) begin
        if (core_access) begin
            core_rdata <= read_value;
        end
    end

endmodule
