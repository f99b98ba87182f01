// Register slice unit test

`timescale 1ps/1ps
`include "rltc_defs.vh"

module rltc_port_regs_tb;

    reg reg_clk  = 1'b0;
    reg prt_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg prt_clock_run = 1'b1;

    always #2500 reg_clk = ~reg_clk;

    initial begin
        #123;
        forever begin
            #470;
            if (prt_clock_run) prt_clk = ~prt_clk;
        end
    end

    initial begin
        #311;
        forever #500 core_clk = ~core_clk;
    end

    reg reg_rst_n  = 1'b0;
    reg prt_rst_n  = 1'b0;
    reg core_rst_n = 1'b0;
    wire reg_reset_n;
    wire prt_reset_n;
    wire core_reset_n;

    rltc_reset_sync u_reg_reset  (.clk(reg_clk),  .rst_n_in(reg_rst_n),  .rst_n_out(reg_reset_n));
    rltc_reset_sync u_prt_reset  (.clk(prt_clk),  .rst_n_in(prt_rst_n),  .rst_n_out(prt_reset_n));
    rltc_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_reset_n));

    reg         reg_req   = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr  = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;
    wire        bus_write;
    wire [11:0] bus_address;
    wire [31:0] bus_wdata;
    wire        prt_snapshot;
    wire        prt_clear;
    wire [23:0] qp_base;
    wire        core_snapshot;
    wire        core_clear;
    reg  [31:0] core_loss_count = 32'h0000_1234;

    // prt-side registers answer with their address
    wire [31:0] bus_rdata = {20'hABC00, bus_address};

    rltc_port_regs #(
        .FILTER_COUNT (4)
    ) u_regs (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_reset_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .prt_clk         (prt_clk),
        .prt_rst_n       (prt_reset_n),
        .prt_reset_pin   (prt_rst_n),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .bus_rdata       (bus_rdata),
        .prt_snapshot    (prt_snapshot),
        .prt_clear       (prt_clear),
        .qp_base         (qp_base),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .core_reset_pin  (core_rst_n),
        .core_loss_count (core_loss_count),
        .core_snapshot   (core_snapshot),
        .core_clear      (core_clear),
        .test_enable     (1'b0)
    );

    // writes and commands seen in the other domains
    integer    prt_writes = 0;
    reg [11:0] last_write_address;
    reg [31:0] last_write_data;
    integer    prt_snapshots = 0;
    integer    prt_clears = 0;
    integer    core_snapshots = 0;
    integer    core_clears = 0;

    time last_prt_snapshot = 0;
    time last_prt_clear = 0;

    always @(posedge prt_clk) begin
        if (prt_snapshot) last_prt_snapshot = $time;
        if (prt_clear) last_prt_clear = $time;
        if (bus_write) begin
            prt_writes = prt_writes + 1;
            last_write_address = bus_address;
            last_write_data = bus_wdata;
        end
        if (prt_snapshot) prt_snapshots = prt_snapshots + 1;
        if (prt_clear) prt_clears = prt_clears + 1;
    end

    always @(posedge core_clk) begin
        if (core_snapshot) core_snapshots = core_snapshots + 1;
        if (core_clear) core_clears = core_clears + 1;
    end

    // Register gate checks
    // The bus registers load at the request's rise in the prt domain, the
    // read data a cycle later, the core read data at the request's rise in
    // the core domain, and qp_base on its write and in reset.
    wire prt_take  = u_regs.prt_sync[2] & ~u_regs.prt_request_previous;
    wire core_take = u_regs.core_sync[2] & ~u_regs.core_request_previous;
    wire [31:0] prt_rdata_next = (u_regs.bus_address == 12'h003) ? {8'd0, u_regs.qp_base} : bus_rdata;
    wire [23:0] qp_base_next = !prt_reset_n ? 24'd0
                             : (u_regs.prt_stage & u_regs.prt_write & (u_regs.bus_address == 12'h003)) ? u_regs.bus_wdata[23:0]
                             : u_regs.qp_base;

    rltc_gate_check #(.GROUP("bus registers")) u_bus_check (
        .clk       (prt_clk),
        .change    (prt_take && ({u_regs.address, u_regs.wdata, u_regs.write}
                                 !== {u_regs.bus_address, u_regs.bus_wdata, u_regs.prt_write})),
        .gated_clk (u_regs.bus_clock)
    );

    rltc_gate_check #(.GROUP("prt read data")) u_prt_rdata_check (
        .clk       (prt_clk),
        .change    (u_regs.prt_stage && (prt_rdata_next !== u_regs.prt_rdata)),
        .gated_clk (u_regs.prt_rdata_clock)
    );

    rltc_gate_check #(.GROUP("core read data")) u_core_rdata_check (
        .clk       (core_clk),
        .change    (core_take && (core_loss_count !== u_regs.core_rdata)),
        .gated_clk (u_regs.core_rdata_clock)
    );

    rltc_gate_check #(.GROUP("qp_base")) u_qp_base_check (
        .clk       (prt_clk),
        .change    (qp_base_next !== u_regs.qp_base),
        .gated_clk (u_regs.qp_base_clock)
    );

    // the acknowledge is a single cycle
    integer errors = 0;
    reg     ack_previous = 1'b0;
    reg     judge = 1'b0;

    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            judge <= 1'b1;
        end
        if (judge & reg_ack & ack_previous) begin
            $display("ERROR: reg_ack high for two cycles");
            errors = errors + 1;
        end
        ack_previous <= reg_ack;
    end

    integer worst_cycles = 0;
    integer break_check = 0;

    task automatic access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
        integer cycles;
        begin
            @(negedge reg_clk);
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = address;
            reg_wdata = data;
            cycles = 0;
            do begin
                @(posedge reg_clk);
                #1;
                cycles = cycles + 1;
            end while (!reg_ack && cycles < 100);
            read_data = reg_rdata;
            if (cycles > worst_cycles) worst_cycles = cycles;
            if (cycles > 32) begin
                $display("ERROR: access to %h took %0d cycles", address, cycles);
                errors = errors + 1;
            end
            @(negedge reg_clk);
            reg_req = 1'b0;
            @(negedge reg_clk);
        end
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] expected, input [8*40-1:0] text);
        reg [31:0] value;
        begin
            access(1'b0, address, 32'd0, value);
            if (value != expected ^ break_check[31:0]) begin
                $display("ERROR: %0s: read %h from %h, expected %h", text, value, address, expected);
                errors = errors + 1;
            end
        end
    endtask

    task automatic write(input [11:0] address, input [31:0] data);
        reg [31:0] value;
        access(1'b1, address, data, value);
    endtask

    task automatic expect_true(input condition, input [8*60-1:0] text);
        if (!condition) begin
            $display("ERROR: %0s", text);
            errors = errors + 1;
        end
    endtask

    initial begin
        #20_000_000;
        $display("UNIT FAIL: watchdog");
        $finish;
    end

    integer writes_before;
    reg [31:0] value;

    initial begin
        void'($value$plusargs("break=%d", break_check));

        $display("phase: reset, then an access in the first cycle");
        #40_000;
        prt_rst_n  = 1'b1;
        core_rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        expect_read(12'h000, 32'h524C_0104, "ID");
        expect_read(12'h002, 32'h0000_0000, "status after reset");

        $display("phase: prt and core registers");
        write(12'h003, 32'hFF12_3456);
        expect_true(qp_base == 24'h12_3456, "qp_base written");
        expect_read(12'h003, 32'h0012_3456, "qp_base");
        expect_read(12'h051, 32'hABC0_0051, "counter snapshot address");
        write(12'h010, 32'hCAFE_F00D);
        expect_true((last_write_address == 12'h010) && (last_write_data == 32'hCAFE_F00D), "filter write");
        expect_read(12'h060, 32'h0000_1234, "loss count");
        expect_read(12'h100, 32'h0000_0000, "unmapped");
        expect_read(12'h014, 32'hABC0_0014, "filter 1 value low");
        expect_read(12'h020, 32'h0000_0000, "filter 4 is absent");

        $display("phase: snapshot and clear commands");
        prt_snapshots  = 0;
        prt_clears     = 0;
        core_snapshots = 0;
        core_clears    = 0;
        write(12'h001, 32'h0000_0001);
        write(12'h001, 32'h0000_0002);
        write(12'h001, 32'h0000_0003);
        repeat (10) @(posedge reg_clk);
        $display("  commands: prt %0d %0d, core %0d %0d", prt_snapshots, prt_clears, core_snapshots, core_clears);
        expect_true((prt_snapshots == 2) && (prt_clears == 2), "prt commands once each");
        expect_true((core_snapshots == 2) && (core_clears == 2), "core commands once each");

        $display("phase: prt domain held in reset");
        prt_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        expect_read(12'h002, 32'h0000_0001, "status with prt in reset");
        writes_before = prt_writes;
        expect_read(12'h003, `REG_DROPPED_VALUE, "qp_base in reset");
        write(12'h011, 32'h1111_1111);
        expect_read(12'h002, 32'h0000_0101, "dropped bit set");
        expect_read(12'h000, 32'h524C_0104, "ID while prt in reset");
        expect_read(12'h060, 32'h0000_1234, "core while prt in reset");
        write(12'h002, 32'h0000_0100);
        expect_read(12'h002, 32'h0000_0001, "dropped bit cleared");
        write(12'h001, 32'h0000_0001);

        $display("phase: access right after the prt reset ends");
        prt_rst_n = 1'b1;
        do begin
            access(1'b0, 12'h002, 32'd0, value);
        end while (value[0]);
        expect_read(12'h003, 32'h0000_0000, "qp_base reset to zero");
        expect_true(prt_writes == writes_before, "no write reached the prt domain in reset");
        expect_true(prt_snapshots == 2, "a snapshot during reset is not replayed");

        $display("phase: core domain held in reset");
        core_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        expect_read(12'h060, `REG_DROPPED_VALUE, "loss count in reset");
        expect_read(12'h003, 32'h0000_0000, "prt while core in reset");
        expect_read(12'h002, 32'h0000_0102, "status with core in reset");
        core_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        expect_read(12'h060, 32'h0000_1234, "loss count after reset");
        write(12'h002, 32'h0000_0100);

        $display("phase: reset asserts while an access waits");
        prt_clock_run = 1'b0;
        fork
            begin
                access(1'b0, 12'h050, 32'd0, value);
            end
            begin
                repeat (6) @(posedge reg_clk);
                prt_rst_n = 1'b0;
            end
        join
        expect_true(value == `REG_DROPPED_VALUE, "dropped when the reset asserts");
        prt_rst_n = 1'b1;
        prt_clock_run = 1'b1;
        repeat (10) @(posedge reg_clk);

        $display("phase: a domain that does not answer");
        prt_clock_run = 1'b0;
        expect_read(12'h050, `REG_DROPPED_VALUE, "stopped prt clock");
        prt_clock_run = 1'b1;
        repeat (10) @(posedge reg_clk);
        expect_read(12'h050, 32'hABC0_0050, "prt answers again");

        $display("phase: reg domain reset alone, toggles high before it");
        write(12'h001, 32'h0000_0003);
        repeat (10) @(posedge reg_clk);
        prt_snapshots  = 0;
        prt_clears     = 0;
        core_snapshots = 0;
        core_clears    = 0;
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        expect_true(!reg_ack, "no acknowledge in reset");
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        expect_read(12'h002, 32'h0000_0000, "status after reg reset");
        expect_read(12'h003, 32'h0000_0000, "prt after reg reset");
        repeat (10) @(posedge reg_clk);
        expect_true((prt_snapshots == 0) && (prt_clears == 0) && (core_snapshots == 0) && (core_clears == 0),
                    "no command from a reg reset");
        write(12'h001, 32'h0000_0002);
        repeat (10) @(posedge reg_clk);
        expect_true((prt_clears == 1) && (core_clears == 1) && (prt_snapshots == 0), "clear after the reg reset");

        $display("phase: loss count changed between reads");
        for (int read_index = 0; read_index < 4; read_index++) begin
            core_loss_count = 32'h0001_0000 + read_index;
            expect_read(12'h060, 32'h0001_0000 + read_index, "changed loss count");
        end

        errors = errors + rltc_gate_check_pkg::report("register slice");
        $display("longest access %0d reg_clk cycles", worst_cycles);
        $display("FIGURE reg_access_cycles %0d", worst_cycles);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
