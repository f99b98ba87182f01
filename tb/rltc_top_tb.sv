// Rosendale-LTC top testbench

`timescale 1ns/1ps

module rltc_top_tb;

    // Command codes of the run's command file
    localparam logic [7:0] CMD_END = 8'h00;
    localparam logic [7:0] CMD_WAIT_NS = 8'h01;
    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ = 8'h03;
    localparam logic [7:0] CMD_RESET = 8'h05;
    localparam logic [7:0] CMD_PLAY = 8'h06;
    localparam logic [7:0] CMD_WAIT_PLAY = 8'h07;
    localparam logic [7:0] CMD_WAIT_RECORDS = 8'h08;
    localparam logic [7:0] CMD_READY = 8'h09;
    localparam logic [7:0] CMD_RATE = 8'h0B;
    localparam logic [7:0] CMD_FIGURE = 8'h0C;
    localparam logic [7:0] CMD_RESET_LATER = 8'h0D;
    localparam logic [7:0] CMD_ALLOW_DROPS = 8'h0E;
    localparam logic [7:0] CMD_READ_DROPS = 8'h0F;
    localparam logic [7:0] CMD_WAIT_REG = 8'h11;
    localparam logic [7:0] CMD_CHECK_TRIG = 8'h12;
    localparam logic [7:0] CMD_READ_SAVE = 8'h13;
    localparam logic [7:0] CMD_READ_DELTA = 8'h14;
    localparam logic [7:0] CMD_CHECK_RECORDS = 8'h15;
    localparam logic [7:0] CMD_STEP = 8'h16;
    localparam logic [7:0] CMD_POLL = 8'h17;
    localparam logic [7:0] CMD_TRIG_LOG = 8'h18;
    localparam logic [7:0] CMD_LATENCY = 8'h19;
    localparam logic [7:0] CMD_TRIG_AT = 8'h1A;
    localparam logic [7:0] CMD_READ_RANGE = 8'h1B;
    localparam logic [7:0] CMD_ALIGN = 8'h1C;
    localparam logic [7:0] CMD_READ_SAME = 8'h1D;
    localparam logic [7:0] CMD_HEADER = 8'h7F;

    localparam logic [31:0] HEADER_MAGIC = 32'h524C_5443;
    localparam int COMMANDS = 2048;
    localparam int WORDS = 12288;
    localparam int RECORDS = 4096;
    localparam int STREAMS = 32;
    localparam int TRIG_EVENTS = 256;
    localparam int ACCESS_LIMIT = 64;
    localparam int RESET_CYCLES = 4;
    localparam longint RECORD_LATENCY = 5;
    localparam logic [31:0] DROPPED_VALUE = 32'hDEAD_0000;
    localparam real WATCHDOG_NS = 400000.0;

    // Clocks
    real port_period_ns;
    logic core_clk;
    logic reg_clk;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("period_ns=%f", port_period_ns)) begin
            port_period_ns = 0.941176;
        end
    end

    initial begin
        core_clk = 1'b0;
        #0.05;
        forever #0.5 core_clk = ~core_clk;
    end

    initial begin
        reg_clk = 1'b0;
        #1.3;
        forever #2.5 reg_clk = ~reg_clk;
    end

    // Resets
    logic [3:0] prt_rst_n;
    logic core_rst_n;
    logic reg_rst_n;

    // Register port
    logic reg_req;
    logic reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire reg_ack;

    // Event output
    wire evt_valid;
    wire [127:0] evt_data;
    logic evt_ready;
    wire [3:0] trig_out;
    wire [7:0] scan_out;

    rltc_top dut (
        .pcs0_data(feeder[0].data),
        .pcs0_valid(feeder[0].valid),
        .pcs0_sop(feeder[0].sop),
        .pcs0_eop(feeder[0].eop),
        .pcs0_link(feeder[0].link),
        .prt_clk0(feeder[0].clk),
        .prt_rst_n0(prt_rst_n[0]),
        .pcs1_data(feeder[1].data),
        .pcs1_valid(feeder[1].valid),
        .pcs1_sop(feeder[1].sop),
        .pcs1_eop(feeder[1].eop),
        .pcs1_link(feeder[1].link),
        .prt_clk1(feeder[1].clk),
        .prt_rst_n1(prt_rst_n[1]),
        .pcs2_data(feeder[2].data),
        .pcs2_valid(feeder[2].valid),
        .pcs2_sop(feeder[2].sop),
        .pcs2_eop(feeder[2].eop),
        .pcs2_link(feeder[2].link),
        .prt_clk2(feeder[2].clk),
        .prt_rst_n2(prt_rst_n[2]),
        .pcs3_data(feeder[3].data),
        .pcs3_valid(feeder[3].valid),
        .pcs3_sop(feeder[3].sop),
        .pcs3_eop(feeder[3].eop),
        .pcs3_link(feeder[3].link),
        .prt_clk3(feeder[3].clk),
        .prt_rst_n3(prt_rst_n[3]),
        .evt_valid(evt_valid),
        .evt_data(evt_data),
        .evt_ready(evt_ready),
        .trig_out(trig_out),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack(reg_ack),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
    );

    // Run files
    string test_name;
    logic [119:0] commands [COMMANDS];
    logic [263:0] expected [RECORDS];

    int errors;
    int step_number;
    logic verbose;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("[%0t] ERROR %s: %s", $time, test_name, message);
    endtask

    // Load the run's files
    initial begin
        errors = 0;
        step_number = 0;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $readmemh({"tests/cases/top_", test_name, "_commands.hex"}, commands);
        $readmemh({"tests/cases/top_", test_name, "_records.hex"}, expected);
    end

    // PCS feeders
    // Each port runs its own clock, out of phase with the others and with
    // core_clk. Bits 283:282 of a stream entry mark a PCS word (0), the end of
    // the stream (1), a pause until the next play command (2), or a run of
    // invalid words whose length is in bits 31:0 (3). With bit 281 set, a 3
    // instead plays the bits 63:32 entries before it again until they have
    // been played bits 31:0 times, and takes one invalid word on each pass.
    localparam real PORT_PHASE_NS [4] = '{0.11, 0.37, 0.23, 0.61};
    localparam real PORT_SKEW_NS [4] = '{0.0, 0.0005, 0.0, -0.0005};
    logic [3:0] play_request;
    real port_rise_ns [4];

    for (genvar port = 0; port < 4; port++) begin : feeder
        logic clk;
        logic [283:0] words [WORDS];
        logic [255:0] data;
        logic valid;
        logic [7:0] sop;
        logic [7:0] eop;
        logic [7:0] link;
        logic busy;
        logic ended;
        logic seen;
        int index;
        int idle_count;
        int pass_count;
        string name;

        initial begin
            if (!$value$plusargs("test=%s", name)) begin
                name = "workload";
            end
            $readmemh({"tests/cases/top_", name, $sformatf("_port%0d.hex", port)}, words);
        end

        initial begin
            clk = 1'b0;
            port_rise_ns[port] = 0.0;
            #(PORT_PHASE_NS[port]);
            forever #(port_period_ns / 2.0 + PORT_SKEW_NS[port]) clk = ~clk;
        end

        always @(posedge clk) begin
            port_rise_ns[port] = $realtime;
        end

        initial begin
            index = 1;
            idle_count = 0;
            pass_count = 0;
            busy = 1'b0;
            ended = 1'b0;
            seen = 1'b0;
            valid = 1'b0;
            sop = 8'h00;
            eop = 8'h00;
            link = 8'h00;
            data = 256'd0;
        end

        always @(posedge clk) begin
            valid <= 1'b0;
            sop <= 8'h00;
            eop <= 8'h00;
            link <= 8'h00;
            data <= 256'd0;
            if (busy) begin
                if (words[index][283:282] == 2'b01) begin
                    busy <= 1'b0;
                    ended <= 1'b1;
                end else if (words[index][283:282] == 2'b10) begin
                    busy <= 1'b0;
                    index <= index + 1;
                end else if (words[index][283:281] == 3'b111) begin
                    if (pass_count + 1 >= int'(words[index][31:0])) begin
                        pass_count <= 0;
                        index <= index + 1;
                    end else begin
                        pass_count <= pass_count + 1;
                        index <= index - int'(words[index][63:32]);
                    end
                end else if (words[index][283:282] == 2'b11) begin
                    if (idle_count + 1 >= int'(words[index][31:0])) begin
                        idle_count <= 0;
                        index <= index + 1;
                    end else begin
                        idle_count <= idle_count + 1;
                    end
                end else begin
                    valid <= words[index][280];
                    sop <= words[index][279:272];
                    eop <= words[index][271:264];
                    link <= words[index][263:256];
                    data <= words[index][255:0];
                    index <= index + 1;
                end
            end else if (play_request[port] != seen) begin
                seen <= play_request[port];
                busy <= !ended;
            end
        end
    end

    wire [3:0] play_busy = {feeder[3].busy, feeder[2].busy, feeder[1].busy, feeder[0].busy};
    wire [3:0] play_seen = {feeder[3].seen, feeder[2].seen, feeder[1].seen, feeder[0].seen};
    wire [3:0] file_ok = {feeder[3].words[0] === {4'b0010, 248'd0, HEADER_MAGIC},
                          feeder[2].words[0] === {4'b0010, 248'd0, HEADER_MAGIC},
                          feeder[1].words[0] === {4'b0010, 248'd0, HEADER_MAGIC},
                          feeder[0].words[0] === {4'b0010, 248'd0, HEADER_MAGIC}};

    // Event records
    // A received record must match the head of one expected stream. With drops
    // allowed, it may match a later record of a stream, and the records passed
    // over are counted as dropped.
    logic [1:0] ready_mode;
    logic [7:0] ready_threshold;
    logic [15:0] ready_lfsr;
    logic allow_drops;
    int stream_head [STREAMS];
    int records_received;
    int records_skipped;
    int records_expected;
    longint core_cycles;

    function automatic logic [7:0] expected_stream(input int index);
        return expected[index][263:256];
    endfunction

    function automatic logic record_matches(input int index, input logic [127:0] record);
        logic [127:0] mask;
        logic [127:0] value;
        mask = expected[index][255:128];
        value = expected[index][127:0];
        return ((record ^ value) & mask) == 128'd0;
    endfunction

    function automatic int next_of_stream(input int stream, input int from);
        int index;
        index = from;
        while (index < records_expected && expected_stream(index) != 8'(stream)) begin
            index = index + 1;
        end
        return index;
    endfunction

    task automatic take_record(input logic [127:0] record);
        int found;
        int index;
        int passed;
        found = -1;
        for (int stream = 0; stream < STREAMS && found < 0; stream++) begin
            index = stream_head[stream];
            passed = 0;
            while (index < records_expected && found < 0) begin
                if (record_matches(index, record)) begin
                    found = stream;
                    stream_head[stream] = next_of_stream(stream, index + 1);
                    records_skipped = records_skipped + passed;
                end else if (allow_drops) begin
                    passed = passed + 1;
                    index = next_of_stream(stream, index + 1);
                end else begin
                    index = records_expected;
                end
            end
        end
        records_received = records_received + 1;
        if (found < 0) begin
            fail($sformatf("unexpected record %032h (record %0d)", record, records_received));
        end
    endtask

    initial begin
        ready_mode = 2'd0;
        ready_threshold = 8'd0;
        ready_lfsr = 16'hACE1;
        allow_drops = 1'b0;
        records_received = 0;
        records_skipped = 0;
        records_expected = 0;
        core_cycles = 0;
        evt_ready = 1'b1;
    end

    // Count core cycles as the record timestamp does. Cycle 0 begins at the
    // second rising edge with core_rst_n high, so a value sampled at the n-th
    // such edge was driven in cycle n - 3.
    longint high_edges;
    longint record_stamp [RECORDS];
    longint record_latency_min;
    logic exact_latency;

    initial begin
        high_edges = 0;
        record_latency_min = 1000000;
        exact_latency = 1'b0;
    end

    task automatic check_stamp(input logic [127:0] record);
        longint stamp;
        longint latency;
        stamp = longint'(record[127:80]);
        latency = high_edges + 1 - 3 - stamp;
        if (records_received < RECORDS) begin
            record_stamp[records_received] = stamp;
        end
        if (latency < record_latency_min) begin
            record_latency_min = latency;
        end
        if (latency < RECORD_LATENCY || (exact_latency && latency != RECORD_LATENCY)) begin
            fail($sformatf("record with timestamp %0d left in cycle %0d", stamp, stamp + latency));
        end
    endtask

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
        high_edges <= core_rst_n ? high_edges + 1 : 0;
        if (high_edges >= 2 && evt_valid && evt_ready) begin
            check_stamp(evt_data);
            take_record(evt_data);
        end
        ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
            2'd0: evt_ready <= 1'b1;
            2'd1: evt_ready <= (ready_lfsr[7:0] < ready_threshold);
            default: evt_ready <= 1'b0;
        endcase
    end

    // Trigger output log, in the cycles of the record timestamp
    logic [3:0] trig_value [TRIG_EVENTS];
    longint trig_cycle [TRIG_EVENTS];
    int trig_events;
    logic [3:0] trig_last;

    initial begin
        trig_events = 0;
        trig_last = 4'd0;
    end

    always @(posedge core_clk) begin
        if (high_edges >= 2 && trig_out !== trig_last) begin
            if (trig_events < TRIG_EVENTS) begin
                trig_value[trig_events] <= trig_out;
                trig_cycle[trig_events] <= high_edges + 1 - 3;
            end
            trig_events <= trig_events + 1;
            trig_last <= trig_out;
        end
    end

    // Register port
    logic [31:0] saved [32];

    // Latency counts the rising edges from the first one that samples
    // reg_req high to the one that raises reg_ack. The port is driven and
    // sampled at falling edges, so seeing reg_ack at the n-th falling edge
    // is a latency of n - 1.
    task automatic reg_access(input logic write, input logic [15:0] addr,
                              input logic [31:0] wdata, input int bound,
                              output logic [31:0] rdata);
        int cycles;
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles = cycles + 1;
        end while (reg_ack !== 1'b1 && cycles <= ACCESS_LIMIT + 2);
        rdata = reg_rdata;
        if (verbose) begin
            $display("[%0t] %s: %s 0x%04h data %08h in %0d cycles", $time, test_name,
                     write ? "write" : "read", addr, write ? wdata : rdata, cycles - 1);
        end
        reg_req <= 1'b0;
        reg_write <= 1'b0;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no acknowledge for %s of 0x%04h within %0d reg_clk cycles",
                           write ? "write" : "read", addr, ACCESS_LIMIT));
        end else if (cycles - 1 > bound) begin
            fail($sformatf("%s of 0x%04h took %0d reg_clk cycles, bound %0d",
                           write ? "write" : "read", addr, cycles - 1, bound));
        end
        @(negedge reg_clk);
    endtask

    task automatic set_reset(input int domain, input logic level);
        case (domain)
            0, 1, 2, 3: prt_rst_n[domain] <= level;
            4: core_rst_n <= level;
            default: reg_rst_n <= level;
        endcase
    endtask

    task automatic reset_later(input int domain, input logic level, input int cycles);
        fork
            begin
                repeat (cycles) @(negedge reg_clk);
                set_reset(domain, level);
            end
        join_none
    endtask

    // Wait for a condition in core cycles, failing on time-out
    task automatic wait_records(input int count, input int timeout_ns);
        longint limit;
        limit = core_cycles + longint'(timeout_ns);
        while (records_received + records_skipped < count && core_cycles < limit) begin
            @(posedge core_clk);
        end
        if (records_received + records_skipped < count) begin
            fail($sformatf("%0d records after %0d ns, expected %0d",
                           records_received + records_skipped, timeout_ns, count));
        end
    endtask

    task automatic wait_play(input int timeout_ns);
        longint limit;
        limit = core_cycles + longint'(timeout_ns);
        while ((play_busy != 4'b0000 || play_request != play_seen) && core_cycles < limit) begin
            @(posedge core_clk);
        end
        if (play_busy != 4'b0000 || play_request != play_seen) begin
            fail($sformatf("PCS streams still busy after %0d ns", timeout_ns));
        end
    endtask

    // Poll a register until a masked value appears
    task automatic poll(input logic [15:0] addr, input logic [31:0] value,
                        input logic [31:0] mask, input int attempts, input int bound);
        logic [31:0] rdata;
        int attempt;
        attempt = 0;
        do begin
            reg_access(1'b0, addr, 32'd0, bound, rdata);
            attempt = attempt + 1;
        end while (((rdata ^ value) & mask) !== 32'd0 && attempt < attempts);
        if (((rdata ^ value) & mask) !== 32'd0) begin
            fail($sformatf("register 0x%04h reads %08h after %0d polls, expected %08h under mask %08h",
                           addr, rdata, attempt, value, mask));
        end
    endtask

    function automatic string domain_name(input int domain);
        case (domain)
            0, 1, 2, 3: return $sformatf("prt_rst_n%0d", domain);
            4: return "core_rst_n";
            default: return "reg_rst_n";
        endcase
    endfunction

    // Check that every expected record before index upto has arrived
    task automatic check_records(input int upto);
        for (int stream = 0; stream < STREAMS; stream++) begin
            if (stream_head[stream] < upto) begin
                fail($sformatf("record %0d of stream %0d not received: %032h",
                               stream_head[stream], stream, expected[stream_head[stream]][127:0]));
            end
        end
    endtask

    // Command interpreter
    // Commands act at falling edges of reg_clk, away from the rising edge
    // that samples the register port and the reset pins. A drive at the
    // rising edge is taken in that same cycle by RTL but in the next by a
    // netlist with input buffers.
    real rate_sum [2];
    real rate;
    logic [1:0] rate_used;

    initial begin
        logic [119:0] command;
        logic [7:0] op;
        logic [15:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        logic [31:0] rdata;
        longint start_cycle;
        longint end_cycle;
        int index;
        logic done;

        rate_sum[0] = 0.0;
        rate_sum[1] = 0.0;
        rate_used = 2'b00;
        prt_rst_n = 4'b0000;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 16'd0;
        reg_wdata = 32'd0;
        play_request = 4'b0000;
        for (int slot = 0; slot < 32; slot++) begin
            saved[slot] = 32'd0;
        end
        #0.01;

        // Check the files and find the expected records
        command = commands[0];
        if (command[119:112] !== CMD_HEADER || command[95:64] !== HEADER_MAGIC) begin
            fail("command file missing or not generated for this bench");
        end else begin
            records_expected = int'(command[63:32]);
            for (int stream = 0; stream < STREAMS; stream++) begin
                stream_head[stream] = next_of_stream(stream, 0);
            end
            if (expected[records_expected][263:256] !== 8'hFF) begin
                fail("expected-record file does not end where the command file says");
            end
        end
        for (int port = 0; port < 4; port++) begin
            if (!file_ok[port]) begin
                fail($sformatf("PCS stream file of port %0d missing", port));
            end
        end
        $display("[%0t] %s: %0d commands, %0d expected records", $time, test_name,
                 int'(command[111:96]), records_expected);
        if (errors != 0) begin
            $display("BENCH FAIL");
            $finish;
        end

        // Hold the resets over several edges of every clock
        // Each reset synchronizer must sample its pin low, or a run from a
        // random start state never resets the register domain.
        index = 1;
        done = 1'b0;
        repeat (RESET_CYCLES) @(negedge reg_clk);
        while (!done && index < COMMANDS) begin
            command = commands[index];
            op = command[119:112];
            a = command[111:96];
            b = command[95:64];
            c = command[63:32];
            d = command[31:0];
            index = index + 1;
            case (op)
                CMD_END: begin
                    done = 1'b1;
                end
                CMD_STEP: begin
                    step_number = int'(a);
                    $display("[%0t] %s: step %0d", $time, test_name, step_number);
                end
                CMD_WAIT_NS: begin
                    #(real'(b));
                    @(negedge reg_clk);
                end
                CMD_WAIT_REG: begin
                    repeat (int'(b)) @(negedge reg_clk);
                end
                CMD_WRITE: begin
                    reg_access(1'b1, a, b, int'(d[15:8]), rdata);
                end
                CMD_READ: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    if (d[0] && rdata === DROPPED_VALUE) begin
                        $display("[%0t] %s: read of 0x%04h dropped", $time, test_name, a);
                    end else if (((rdata ^ b) & c) !== 32'd0) begin
                        fail($sformatf("register 0x%04h reads %08h, expected %08h under mask %08h",
                                       a, rdata, b, c));
                    end
                end
                CMD_READ_RANGE: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    if (rdata < b || rdata > c) begin
                        fail($sformatf("register 0x%04h reads %0d, expected %0d to %0d", a, rdata, b, c));
                    end
                end
                CMD_READ_SAVE: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    saved[b[4:0]] = rdata;
                end
                CMD_READ_DELTA: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    if (rdata - saved[b[4:0]] !== c) begin
                        fail($sformatf("register 0x%04h advanced by %0d, expected %0d",
                                       a, rdata - saved[b[4:0]], c));
                    end
                end
                CMD_READ_SAME: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    if (rdata !== saved[b[4:0]]) begin
                        fail($sformatf("register 0x%04h reads %0d, %0d in the reference",
                                       a, rdata, saved[b[4:0]]));
                    end
                end
                CMD_ALIGN: begin
                    while ($realtime - port_rise_ns[a[1:0]] < real'(b) / 1000.0
                           || $realtime - port_rise_ns[a[1:0]] >= real'(c) / 1000.0) begin
                        @(negedge reg_clk);
                    end
                end
                CMD_POLL: begin
                    poll(a, b, c, int'(d[7:0]), int'(d[15:8]));
                end
                CMD_RESET: begin
                    $display("[%0t] %s: %s %s", $time, test_name, domain_name(int'(a)),
                             b[0] ? "released" : "asserted");
                    set_reset(int'(a), b[0]);
                    @(negedge reg_clk);
                end
                CMD_RESET_LATER: begin
                    reset_later(int'(a), b[0], int'(c));
                end
                CMD_PLAY: begin
                    play_request = play_request ^ a[3:0];
                end
                CMD_WAIT_PLAY: begin
                    wait_play(int'(c));
                    @(negedge reg_clk);
                end
                CMD_WAIT_RECORDS: begin
                    wait_records(int'(b), int'(c));
                    @(negedge reg_clk);
                end
                CMD_CHECK_RECORDS: begin
                    check_records(int'(b));
                end
                CMD_READY: begin
                    ready_mode = a[1:0];
                    ready_threshold = b[7:0];
                end
                CMD_ALLOW_DROPS: begin
                    allow_drops = a[0];
                end
                CMD_READ_DROPS: begin
                    reg_access(1'b0, a, 32'd0, int'(d[15:8]), rdata);
                    if (rdata != 32'(records_skipped)) begin
                        fail($sformatf("drop counter 0x%04h reads %0d, %0d records were not received",
                                       a, rdata, records_skipped));
                    end
                end
                CMD_CHECK_TRIG: begin
                    if (trig_out !== b[3:0]) begin
                        fail($sformatf("trig_out is %h, expected %h", trig_out, b[3:0]));
                    end
                end
                CMD_TRIG_LOG: begin
                    if (trig_events != int'(b)) begin
                        fail($sformatf("trig_out changed %0d times, expected %0d", trig_events, b));
                    end
                end
                CMD_TRIG_AT: begin
                    if (trig_events <= int'(a) || records_received <= int'(b)) begin
                        fail($sformatf("trig_out change %0d or record %0d missing", a, b));
                    end else if (trig_value[a] !== c[3:0]) begin
                        fail($sformatf("trig_out change %0d is to %h, expected %h", a, trig_value[a], c[3:0]));
                    end else if (trig_cycle[a] != record_stamp[b] + 3) begin
                        fail($sformatf("trig_out changed to %h in cycle %0d, record %0d has timestamp %0d",
                                       c[3:0], trig_cycle[a], b, record_stamp[b]));
                    end
                end
                CMD_RATE: begin
                    start_cycle = record_stamp[a[15:8]];
                    end_cycle = record_stamp[a[7:0]];
                    if (records_received <= int'(a[15:8]) || records_received <= int'(a[7:0])
                        || end_cycle <= start_cycle) begin
                        fail($sformatf("no rate window between records %0d and %0d", a[15:8], a[7:0]));
                    end else begin
                        rate = real'(b) / real'(end_cycle - start_cycle);
                        $display("[%0t] %s: %0d summaries in %0d core cycles, %0.4f a cycle", $time,
                                 test_name, b, end_cycle - start_cycle, rate);
                        rate_sum[d[16]] = rate_sum[d[16]] + rate;
                        rate_used[d[16]] = 1'b1;
                        if (d[15:0] != 16'd0 && rate * 1000.0 < real'(d[15:0])) begin
                            fail($sformatf("rate %0.4f below %0.3f", rate, real'(d[15:0]) / 1000.0));
                        end
                    end
                end
                CMD_LATENCY: begin
                    exact_latency = a[0];
                end
                CMD_FIGURE: begin
                    if (rate_used[0]) begin
                        $display("[%0t] %s: link 0 takes %0.4f updates a cycle", $time, test_name, rate_sum[0]);
                    end
                    if (rate_used[1]) begin
                        $display("[%0t] %s: link 1 takes %0.4f updates a cycle", $time, test_name, rate_sum[1]);
                    end
                    if (!rate_used[0] && !rate_used[1]) begin
                        fail("no rate was measured for the figure");
                    end else if (rate_used[0] && (!rate_used[1] || rate_sum[0] <= rate_sum[1])) begin
                        $display("FIGURE qp_updates_per_cycle %0.4f", rate_sum[0]);
                    end else begin
                        $display("FIGURE qp_updates_per_cycle %0.4f", rate_sum[1]);
                    end
                end
                default: begin
                    fail($sformatf("unknown command %02h at %0d", op, index - 1));
                    done = 1'b1;
                end
            endcase
        end

        check_records(records_expected);
        if (errors == 0) begin
            $display("[%0t] %s: %0d records received, %0d dropped, shortest record latency %0d cycles",
                     $time, test_name, records_received, records_skipped, record_latency_min);
            $display("BENCH PASS");
        end else begin
            $display("[%0t] %s: %0d errors", $time, test_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("[%0t] ERROR %s: watchdog expired at step %0d", $time, test_name, step_number);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
