// Top register block unit test

`timescale 1ns/1ps

module rltc_top_regs_tb;

    localparam [31:0] DROPPED = 32'hDEAD_0000;
    localparam integer CORE_BOUND = 26;

    reg          reg_clk = 1'b0;
    reg          core_clock_source = 1'b0;
    reg          core_clock_run = 1'b1;
    wire         core_clk = core_clock_source & core_clock_run;
    reg          reg_rst_n = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_addr = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire [3:0]   port_req;
    wire         port_write;
    wire [11:0]  port_addr;
    wire [31:0]  port_wdata;
    reg  [127:0] port_rdata = 128'd0;
    reg  [3:0]   port_ack = 4'd0;
    reg  [3:0]   prt_rst_n_pins = 4'b1111;
    wire [1:0]   clear_request;
    reg  [1:0]   clear_busy = 2'b00;
    wire [5:0]   mtu_default;
    wire [1:0]   mtu_write;
    wire [9:0]   mtu_k;
    wire         mtu_side;
    wire [2:0]   mtu_code;
    wire         sequencer_arm;
    wire [191:0] match_config;
    wire [191:0] action_config;
    reg  [2:0]   sequencer_state = 3'd5;
    reg          sequencer_armed = 1'b0;
    reg  [3:0]   summary_seen = 4'd0;
    reg  [447:0] link_counts;
    reg  [31:0]  records_written = 32'h0BAD_F00D;
    reg  [31:0]  records_dropped = 32'h0000_0123;

    rltc_top_regs dut (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .port_req        (port_req),
        .port_write      (port_write),
        .port_addr       (port_addr),
        .port_wdata      (port_wdata),
        .port_rdata      (port_rdata),
        .port_ack        (port_ack),
        .prt_rst_n_pins  (prt_rst_n_pins),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (1'b0),
        .clear_request   (clear_request),
        .clear_busy      (clear_busy),
        .mtu_default     (mtu_default),
        .mtu_write       (mtu_write),
        .mtu_k           (mtu_k),
        .mtu_side        (mtu_side),
        .mtu_code        (mtu_code),
        .sequencer_arm   (sequencer_arm),
        .match_config    (match_config),
        .action_config   (action_config),
        .sequencer_state (sequencer_state),
        .sequencer_armed (sequencer_armed),
        .summary_seen    (summary_seen),
        .link_counts     (link_counts),
        .records_written (records_written),
        .records_dropped (records_dropped)
    );

    // Clocks: 200 MHz register clock, core clock 0.3% fast so that its phase drifts
    always #2.5 reg_clk = !reg_clk;

    initial begin
        #0.37;
        forever #0.4985 core_clock_source = !core_clock_source;
    end

    integer errors = 0;

    task automatic fail(input string message);
        $display("FAIL t=%0t %s", $time, message);
        errors = errors + 1;
    endtask

    // Partition responders
    integer port_delay [0:3];
    integer port_accesses [0:3];
    reg [11:0] port_last_addr [0:3];
    reg [31:0] port_last_wdata [0:3];
    reg        port_last_write [0:3];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_partition
            integer waited = 0;
            reg     busy = 1'b0;
            reg     done = 1'b0;

            always @(posedge reg_clk) begin
                port_ack[port] <= 1'b0;
                if (!reg_rst_n) begin
                    busy <= 1'b0;
                    done <= 1'b0;
                end else if (port_req[port] && !busy && !done) begin
                    busy <= 1'b1;
                    waited = 0;
                    port_last_addr[port] <= port_addr;
                    port_last_wdata[port] <= port_wdata;
                    port_last_write[port] <= port_write;
                end else if (busy) begin
                    if (!port_req[port]) begin
                        fail("partition request fell previous_value its acknowledge");
                    end
                    if (port_addr !== port_last_addr[port] || port_write !== port_last_write[port]) begin
                        fail("partition address changed while waiting");
                    end
                    waited = waited + 1;
                    if (waited >= port_delay[port]) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        port_ack[port] <= 1'b1;
                        port_rdata[32*port +: 32] <= {4'(port), 4'h0, 12'h0, port_last_addr[port]} ^ 32'h5A00_0000;
                        port_accesses[port] = port_accesses[port] + 1;
                    end
                end else if (done && !port_req[port]) begin
                    done <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge reg_clk) begin
        if ((port_req & (port_req - 4'd1)) != 4'd0) begin
            fail("two partition requests at once");
        end
    end

    // Core side monitors
    integer clear_pulses [0:1];
    integer mtu_pulses [0:1];
    reg     previous_clear_request = 1'b0;
    reg [1:0] previous_mtu_write = 2'b00;
    reg [1:0] arm_history = 2'b00;

    always @(posedge core_clk) begin
        if (clear_request[0]) clear_pulses[0] = clear_pulses[0] + 1;
        if (clear_request[1]) clear_pulses[1] = clear_pulses[1] + 1;
        if (mtu_write[0]) mtu_pulses[0] = mtu_pulses[0] + 1;
        if (mtu_write[1]) mtu_pulses[1] = mtu_pulses[1] + 1;
        if ((clear_request != 2'b00) && previous_clear_request) begin
            fail("clear request longer than one core cycle");
        end
        if ((mtu_write & previous_mtu_write) != 2'b00) begin
            fail("MTU write longer than one core cycle");
        end
        previous_clear_request <= (clear_request != 2'b00);
        previous_mtu_write <= mtu_write;
        arm_history <= {arm_history[0], sequencer_arm};
        sequencer_armed <= arm_history[1];
    end

    // One register access
    // The controller holds reg_req for up to three cycles after the
    // acknowledge, and every acknowledge is counted against the accesses.
    reg [31:0] read_data;
    integer    latency;
    integer    completed = 0;
    integer    acknowledges = 0;
    integer    hold_cycles = 0;

    task automatic access(input reg write, input [15:0] address, input [31:0] data);
        integer cycles;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        cycles = 0;
        forever begin
            @(posedge reg_clk);
            #0.1;
            if (reg_ack) begin
                break;
            end
            cycles = cycles + 1;
            if (cycles > 200) begin
                fail($sformatf("no acknowledge for address %h", address));
                break;
            end
        end
        latency = cycles;
        read_data = reg_rdata;
        completed = completed + 1;
        repeat (hold_cycles) begin
            @(posedge reg_clk);
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        @(posedge reg_clk);
        #0.1;
        if (reg_ack) begin
            fail("acknowledge longer than one cycle");
        end
        if (acknowledges != completed) begin
            fail("acknowledge without a new access");
            acknowledges = completed;
        end
        hold_cycles = $urandom_range(0, 3);
    endtask

    always @(posedge reg_clk) begin
        #0.1;
        if (reg_ack) begin
            acknowledges = acknowledges + 1;
        end
    end

    task automatic expect_read(input [15:0] address, input [31:0] expected, input integer bound);
        access(1'b0, address, 32'd0);
        if (read_data !== expected) begin
            fail($sformatf("read %h returned %h, expected %h", address, read_data, expected));
        end
        if (latency > bound) begin
            fail($sformatf("read %h took %0d cycles, bound %0d", address, latency, bound));
        end
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data);
        access(1'b1, address, data);
        if (read_data !== 32'd0) begin
            fail("write returned read data");
        end
    endtask

    function automatic [31:0] link_count(input integer index);
        return 32'h1000_0000 * (index + 1) + 32'h0001_0111 * index;
    endfunction

    function automatic [31:0] partition_value(input integer number, input [11:0] address);
        return {4'(number), 4'h0, 12'h0, address} ^ 32'h5A00_0000;
    endfunction

    integer index;
    integer number;
    integer round;
    integer normal;
    integer dropped;
    integer minimum;
    integer maximum;
    reg [31:0] value;
    reg [31:0] previous_value;
    reg [15:0] address;
    integer    summaries [0:3];
    realtime   second_start;
    realtime   restart_time;
    realtime   reset_time;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            port_delay[index] = 2 + index;
            port_accesses[index] = 0;
            summaries[index] = 0;
        end
        clear_pulses[0] = 0;
        clear_pulses[1] = 0;
        mtu_pulses[0] = 0;
        mtu_pulses[1] = 0;
        for (index = 0; index < 14; index = index + 1) begin
            link_counts[32*index +: 32] = link_count(index);
        end

        $display("regs: reset both domains");
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) @(negedge reg_clk);

        $display("regs: register domain and unmapped addresses");
        expect_read(16'h0000, 32'h524C_5443, 1);
        expect_read(16'h0002, 32'h0000_0000, 1);
        expect_read(16'h0006, 32'h0000_0000, 1);
        expect_read(16'h0040, 32'h0000_0000, 1);
        expect_read(16'h0027, 32'h0000_0000, 1);
        expect_read(16'h0036, 32'h0000_0000, 1);
        expect_read(16'h0FFF, 32'h0000_0000, 1);
        for (index = 5; index < 16; index = index + 1) begin
            write_register({4'(index), 12'h001}, 32'hFFFF_FFFF);
            expect_read({4'(index), 12'h001}, 32'h0000_0000, 1);
        end
        write_register(16'h0000, 32'hFFFF_FFFF);
        expect_read(16'h0000, 32'h524C_5443, 1);
        prt_rst_n_pins = 4'b0101;
        clear_busy = 2'b10;
        repeat (3) @(negedge reg_clk);
        expect_read(16'h0002, 32'h0000_02A0, 1);
        prt_rst_n_pins = 4'b1111;
        clear_busy = 2'b00;
        repeat (3) @(negedge reg_clk);

        $display("regs: core registers");
        minimum = 1000;
        maximum = 0;
        write_register(16'h0003, 32'h0000_0053);
        expect_read(16'h0003, 32'h0000_0053, CORE_BOUND);
        if (mtu_default !== 6'b101_011) fail("MTU default not applied");
        write_register(16'h0003, 32'hFFFF_FFFF);
        expect_read(16'h0003, 32'h0000_0077, CORE_BOUND);
        for (round = 0; round < 40; round = round + 1) begin
            value = $urandom;
            write_register(16'h0003, value);
            minimum = (latency < minimum) ? latency : minimum;
            maximum = (latency > maximum) ? latency : maximum;
            expect_read(16'h0003, value & 32'h0000_0077, CORE_BOUND);
            minimum = (latency < minimum) ? latency : minimum;
            maximum = (latency > maximum) ? latency : maximum;
        end
        $display("regs: core access latency %0d to %0d cycles", minimum, maximum);

        $display("regs: MTU write command");
        write_register(16'h0004, 32'h0011_3A75);
        if (mtu_pulses[1] !== 1 || mtu_pulses[0] !== 0) fail("MTU write pulse on the wrong link");
        if (mtu_k !== 10'h3A7 || mtu_side !== 1'b1 || mtu_code !== 3'd5) fail("MTU write fields");
        expect_read(16'h0004, 32'h0011_3A75, CORE_BOUND);
        write_register(16'h0004, 32'hFFEE_C012);
        if (mtu_pulses[0] !== 1 || mtu_pulses[1] !== 1) fail("MTU write pulse on the wrong link");
        expect_read(16'h0004, 32'h0000_0012, CORE_BOUND);

        $display("regs: clear commands");
        write_register(16'h0001, 32'h0000_0001);
        write_register(16'h0001, 32'h0000_0002);
        write_register(16'h0001, 32'h0000_0003);
        write_register(16'h0001, 32'h0000_0000);
        if (clear_pulses[0] !== 2 || clear_pulses[1] !== 2) fail($sformatf("clear pulses %0d %0d", clear_pulses[0], clear_pulses[1]));
        expect_read(16'h0001, 32'h0000_0000, CORE_BOUND);

        $display("regs: sequencer configuration");
        for (index = 0; index < 16; index = index + 1) begin
            write_register(16'h0010 + 16'(index), 32'hFFFF_FFFF - 32'(index));
        end
        for (index = 0; index < 16; index = index + 1) begin
            value = 32'hFFFF_FFFF - 32'(index);
            value = (index % 2 == 0) ? (value & 32'h0F0F_FFFF) : (value & 32'h0F17_FFFF);
            expect_read(16'h0010 + 16'(index), value, CORE_BOUND);
        end
        if (match_config[23:0] !== 24'hFF_FFFF || action_config[24*7 +: 24] !== 24'hFF_FFF0) begin
            fail($sformatf("configuration outputs %h %h", match_config[23:0], action_config[24*7 +: 24]));
        end
        for (index = 0; index < 16; index = index + 1) begin
            write_register(16'h0010 + 16'(index), 32'h0000_0100 * index + index);
        end
        expect_read(16'h0011, 32'h0000_0101, CORE_BOUND);
        expect_read(16'h001E, 32'h0000_0E0E, CORE_BOUND);

        $display("regs: configuration write while armed");
        write_register(16'h0001, 32'h0000_0100);
        expect_read(16'h0001, 32'h0000_0100, CORE_BOUND);
        expect_read(16'h0005, 32'h0000_0015, CORE_BOUND);
        write_register(16'h0012, 32'h0ABC_DEF1);
        expect_read(16'h0012, 32'h0000_0202, CORE_BOUND);
        expect_read(16'h0005, 32'h0000_0115, CORE_BOUND);
        write_register(16'h0005, 32'h0000_0100);
        expect_read(16'h0005, 32'h0000_0015, CORE_BOUND);
        write_register(16'h0001, 32'h0000_0000);
        repeat (2) @(negedge reg_clk);
        expect_read(16'h0005, 32'h0000_0005, CORE_BOUND);
        write_register(16'h0012, 32'h0ABC_DEF1);
        expect_read(16'h0012, 32'h0A0C_DEF1, CORE_BOUND);

        $display("regs: counters");
        for (index = 0; index < 7; index = index + 1) begin
            expect_read(16'h0020 + 16'(index), link_count(index), CORE_BOUND);
            expect_read(16'h0028 + 16'(index), link_count(7 + index), CORE_BOUND);
        end
        expect_read(16'h0034, 32'h0000_0123, CORE_BOUND);
        expect_read(16'h0035, 32'h0BAD_F00D, CORE_BOUND);
        for (round = 0; round < 300; round = round + 1) begin
            @(negedge core_clk);
            summary_seen = 4'($urandom);
            for (index = 0; index < 4; index = index + 1) begin
                summaries[index] = summaries[index] + summary_seen[index];
            end
        end
        @(negedge core_clk);
        summary_seen = 4'd0;
        for (index = 0; index < 4; index = index + 1) begin
            expect_read(16'h0030 + 16'(index), 32'(summaries[index]), CORE_BOUND);
        end
        $display("regs: summary counts past 16 bits");
        while (summaries[0] < 32'h0000_FFF8) begin
            @(negedge core_clk);
            summary_seen = 4'b1111;
            for (index = 0; index < 4; index = index + 1) begin
                summaries[index] = summaries[index] + 1;
            end
        end
        @(negedge core_clk);
        summary_seen = 4'd0;
        expect_read(16'h0030, 32'h0000_FFF8, CORE_BOUND);
        for (round = 0; round < 70000; round = round + 1) begin
            @(negedge core_clk);
            summary_seen = (round % 3 == 0) ? 4'b0111 : 4'b1101;
            for (index = 0; index < 4; index = index + 1) begin
                summaries[index] = summaries[index] + summary_seen[index];
            end
        end
        @(negedge core_clk);
        summary_seen = 4'd0;
        for (index = 0; index < 4; index = index + 1) begin
            expect_read(16'h0030 + 16'(index), 32'(summaries[index]), CORE_BOUND);
        end

        $display("regs: partition forwarding");
        for (round = 0; round < 40; round = round + 1) begin
            number = $urandom_range(3);
            port_delay[number] = $urandom_range(1, 12);
            address = {4'(number + 1), 12'($urandom)};
            value = $urandom;
            access(1'b1, address, value);
            if (port_last_write[number] !== 1'b1 || port_last_addr[number] !== address[11:0] || port_last_wdata[number] !== value) begin
                fail("forwarded write fields");
            end
            if (latency > port_delay[number] + 3) begin
                fail($sformatf("forwarded write took %0d cycles for a partition delay of %0d", latency, port_delay[number]));
            end
            expect_read(address, partition_value(number, address[11:0]), port_delay[number] + 3);
        end
        port_delay[2] = 32;
        expect_read(16'h3ABC, partition_value(2, 12'hABC), 35);
        $display("regs: partition at a delay of 32 answered after %0d cycles", latency);
        port_delay[2] = 4;

        $display("regs: core_rst_n held low");
        write_register(16'h0003, 32'h0000_0012);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        expect_read(16'h0002, 32'h0000_0001, 1);
        expect_read(16'h0003, DROPPED, CORE_BOUND);
        $display("regs: dropped read completed after %0d cycles", latency);
        expect_read(16'h0002, 32'h0001_0001, 1);
        write_register(16'h0000, 32'hFFFF_FFFF);
        write_register(16'h0006, 32'hFFFF_FFFF);
        write_register(16'h7002, 32'hFFFF_FFFF);
        expect_read(16'h0002, 32'h0001_0001, 1);
        write_register(16'h0003, 32'h0000_0077);
        expect_read(16'h0000, 32'h524C_5443, 1);
        expect_read(16'h2123, partition_value(1, 12'h123), port_delay[1] + 3);
        write_register(16'h0002, 32'h0001_0000);
        expect_read(16'h0002, 32'h0000_0001, 1);
        write_register(16'h0001, 32'h0000_0001);
        if (clear_pulses[0] !== 2) fail("clear issued while the core domain was in reset");

        $display("regs: access in the first cycle after the core reset ends");
        @(negedge core_clk);
        core_rst_n = 1'b1;
        access(1'b0, 16'h0003, 32'd0);
        if (read_data !== 32'd0) fail($sformatf("first access after the core reset returned %h", read_data));
        $display("regs: first access after the core reset returned %h after %0d cycles", read_data, latency);
        expect_read(16'h0002, 32'h0001_0000, 1);
        write_register(16'h0002, 32'h0001_0000);
        expect_read(16'h0002, 32'h0000_0000, 1);
        // Release the core reset while the access is being decoded
        for (round = 0; round < 20; round = round + 1) begin
            write_register(16'h0003, 32'h0000_0021);
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (4) @(negedge reg_clk);
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    @(posedge reg_req);
                    #(0.5 * round);
                    core_rst_n = 1'b1;
                end
            join
            if (read_data !== 32'h0000_0000) fail($sformatf("access as the core reset ends returned %h", read_data));
        end

        $display("regs: core reset while an access waits on a stopped core clock");
        for (round = 0; round < 6; round = round + 1) begin
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    @(posedge reg_req);
                    core_clock_run = 1'b0;
                    repeat (4 + 3 * round) @(posedge reg_clk);
                    core_rst_n = 1'b0;
                    reset_time = $realtime;
                end
            join
            if (read_data !== DROPPED) fail("read on a stopped core clock answered");
            if ($realtime - reset_time > 35.0) fail($sformatf("dropped %0.1f ns after the core reset asserted", $realtime - reset_time));
            core_clock_run = 1'b1;
            repeat (4) @(negedge reg_clk);
            core_rst_n = 1'b1;
            repeat (4) @(negedge reg_clk);
        end
        write_register(16'h0002, 32'h0001_0000);

        $display("regs: core reset asserted while accesses wait");
        normal = 0;
        dropped = 0;
        for (round = 0; round < 60; round = round + 1) begin
            write_register(16'h0003, 32'h0000_0011 * (round % 7));
            previous_value = 32'h0000_0011 * (round % 7);
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    #($urandom_range(0, 40));
                    @(negedge core_clk);
                    core_rst_n = 1'b0;
                    repeat (30) @(negedge core_clk);
                    core_rst_n = 1'b1;
                end
            join
            if (read_data == DROPPED) begin
                dropped = dropped + 1;
            end else if (read_data == previous_value) begin
                normal = normal + 1;
            end else begin
                fail($sformatf("read during a core reset returned %h after %0d cycles, round %0d", read_data, latency, round));
            end
            if (latency > CORE_BOUND) fail($sformatf("read during a core reset took %0d cycles", latency));
            repeat (6) @(negedge reg_clk);
            write_register(16'h0002, 32'h0001_0000);
            expect_read(16'h0003, 32'h0000_0000, CORE_BOUND);
        end
        $display("regs: %0d answered, %0d dropped", normal, dropped);
        if (normal == 0 || dropped == 0) fail("reset timing did not reach both outcomes");

        $display("regs: core clock stopped");
        write_register(16'h0003, 32'h0000_0044);
        fork
            access(1'b0, 16'h0003, 32'd0);
            begin
                @(negedge core_clk);
                core_clock_run = 1'b0;
            end
        join
        if (read_data !== DROPPED) fail("read with the core clock stopped");
        $display("regs: read with the core clock stopped completed after %0d cycles", latency);
        if (latency != CORE_BOUND) fail("timeout bound");
        core_clock_run = 1'b1;
        expect_read(16'h0003, 32'h0000_0044, CORE_BOUND);
        // Two registers with different values, so that a late answer to an
        // abandoned read shows as the wrong value in the next one.
        normal = 0;
        dropped = 0;
        for (round = 0; round < 400; round = round + 1) begin
            value = 32'($urandom) & 32'h0000_0077;
            write_register(16'h0003, value);
            write_register(16'h0010, 32'h0003_0000 | value);
            fork
                begin
                    access(1'b0, 16'h0003, 32'd0);
                    if (read_data !== DROPPED && read_data !== value) fail($sformatf("read around a clock stop returned %h, expected %h", read_data, value));
                    second_start = $realtime;
                    access(1'b0, 16'h0010, 32'd0);
                    if (read_data === DROPPED) begin
                        dropped = dropped + 1;
                        if (restart_time < second_start) fail("read dropped with the core clock running");
                    end else if (read_data === (32'h0003_0000 | value)) begin
                        normal = normal + 1;
                    end else begin
                        fail($sformatf("read after a clock stop returned %h", read_data));
                    end
                end
                begin
                    #($urandom_range(50, 130) * 0.1);
                    core_clock_run = 1'b0;
                    #($urandom_range(1100, 1600) * 0.1);
                    core_clock_run = 1'b1;
                    restart_time = $realtime;
                end
            join
            repeat (3) @(negedge reg_clk);
            expect_read(16'h0003, value, CORE_BOUND);
        end
        $display("regs: after a clock stop, %0d next reads answered and %0d dropped", normal, dropped);

        // Freeze the core between the request's synchronizer and the access,
        // let the first read time out, and restart the core clock just before
        // the second read takes its address. The late answer to the first
        // read then reaches the second read, which must not take it.
        $display("regs: late answer to an abandoned read");
        for (round = 0; round < 25; round = round + 1) begin
            write_register(16'h0003, 32'h0000_0011);
            write_register(16'h0010, 32'h0003_0022);
            hold_cycles = 0;
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    @(posedge dut.core_request_sync);
                    @(negedge core_clk);
                    core_clock_run = 1'b0;
                end
            join
            if (read_data !== DROPPED) fail("first read answered with the core clock stopped");
            hold_cycles = 0;
            fork
                access(1'b0, 16'h0010, 32'd0);
                begin
                    @(posedge reg_req);
                    #(5.0 + 0.1 * round);
                    core_clock_run = 1'b1;
                end
            join
            if (read_data !== 32'h0003_0022) fail($sformatf("second read returned %h with a restart %0d00 ps after its request", read_data, 50 + round));
        end

        // Do the same, but freeze the core again right after the late answer,
        // so that it stays up while the second read waits.
        $display("regs: late answer that stays up");
        for (round = 0; round < 25; round = round + 1) begin
            hold_cycles = 0;
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    @(posedge dut.core_request_sync);
                    @(negedge core_clk);
                    core_clock_run = 1'b0;
                end
            join
            if (read_data !== DROPPED) fail("first read answered with the core clock stopped");
            hold_cycles = 0;
            fork
                access(1'b0, 16'h0010, 32'd0);
                begin
                    @(posedge reg_req);
                    #(5.0 + 0.1 * round);
                    core_clock_run = 1'b1;
                    @(posedge core_clk);
                    @(negedge core_clk);
                    core_clock_run = 1'b0;
                end
            join
            if (read_data !== DROPPED && read_data !== 32'h0003_0022) fail($sformatf("second read returned %h with the late answer up", read_data));
            core_clock_run = 1'b1;
            repeat (4) @(negedge reg_clk);
        end

        // Freeze the core with its acknowledge high, so that the next read
        // starts while the acknowledge of the last one is still up.
        $display("regs: read while the last acknowledge is still high");
        for (round = 0; round < 10; round = round + 1) begin
            hold_cycles = 0;
            fork
                access(1'b0, 16'h0003, 32'd0);
                begin
                    @(posedge dut.core_acknowledge);
                    @(negedge core_clk);
                    core_clock_run = 1'b0;
                end
            join
            if (read_data !== 32'h0000_0011) fail("read before the freeze");
            fork
                access(1'b0, 16'h0010, 32'd0);
                begin
                    @(posedge reg_req);
                    repeat (3 + round) @(posedge reg_clk);
                    core_clock_run = 1'b1;
                end
            join
            if (read_data !== 32'h0003_0022) fail($sformatf("read after the freeze returned %h", read_data));
        end
        value = 32'h0000_0011;

        $display("regs: register reset in mid-access and the first cycle after it");
        fork
            access(1'b0, 16'h4001, 32'd0);
            begin
                @(posedge port_req[3]);
                @(negedge reg_clk);
                reg_rst_n = 1'b0;
                repeat (3) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join
        if (read_data !== partition_value(3, 12'h001)) fail("access held through a register reset");
        expect_read(16'h0003, value, CORE_BOUND);
        expect_read(16'h0002, 32'h0000_0000, 1);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        expect_read(16'h0000, 32'h524C_5443, 3);

        repeat (10) @(negedge reg_clk);
        $display("regs: partitions served %0d %0d %0d %0d accesses", port_accesses[0], port_accesses[1], port_accesses[2], port_accesses[3]);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
