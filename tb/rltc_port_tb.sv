// Port partition testbench

module rltc_port_tb;

    // Case file sizes
    localparam MAX_WORDS = 196608;
    localparam MAX_SUMMARIES = 139264;
    localparam MAX_EVENTS = 256;
    localparam MAX_WRITES = 64;
    localparam MAX_CHECKS = 64;
    localparam MAX_EXPORTS = 1024;
    localparam META_ENTRIES = 21;
    localparam MAX_TIMED = 128;

    // Meta entries
    localparam META_WORDS = 0;
    localparam META_SUMMARIES = 1;
    localparam META_EVENTS = 2;
    localparam META_WRITES = 3;
    localparam META_CHECKS = 4;
    localparam META_EXPORTS = 5;
    localparam META_FLAGS = 6;
    localparam META_RESET_KIND = 7;
    localparam META_RESET_CYCLE = 8;
    localparam META_RESET_LENGTH = 9;
    localparam META_PAUSE_WORD = 10;
    localparam META_READY_PERCENT = 11;
    localparam META_STALL_CYCLE = 12;
    localparam META_STALL_LENGTH = 13;
    localparam META_SEED = 14;
    localparam META_QP_BASE = 15;
    localparam META_FLOATS = 16;
    localparam META_REPEAT_WORDS = 17;
    localparam META_REPEAT_ENTRIES = 18;
    localparam META_REPEAT_COUNT = 19;
    localparam META_TIMED = 20;

    localparam FLAG_LOSSY = 1;
    localparam FLAG_FIGURE = 2;
    localparam FLAG_BACKPRESSURE = 4;
    localparam FLAG_BASE_ORDER = 8;

    localparam RESET_PRT = 1;
    localparam RESET_CORE = 2;
    localparam RESET_REG = 3;

    localparam ENTRY_OPTIONAL = 1;
    localparam ENTRY_LOOSE = 2;
    localparam ENTRY_FLOAT = 4;
    localparam ENTRY_BOUNDARY = 8;
    localparam ENTRY_DROPPED = 16;

    localparam TIMED_FIGURE = 1;
    localparam TIMED_HELD = 2;
    localparam TIMED_PENDING = 4;

    // A register write reaches the port domain's bus in the prt_clk cycle
    // that starts at the third prt_clk edge after the slice raises its
    // request, two reg_clk edges after the edge that first samples reg_req.
    // The new QP_BASE is in place from the fourth edge on, and a summary
    // leaves W2 seven cycles after the word in which its packet ends was
    // driven.
    localparam SLICE_REG_EDGES = 2;
    localparam SLICE_PRT_EDGES = 4;
    localparam WORD_TO_OFFER = 7;

    localparam CHECK_RANGE = 0;
    localparam CHECK_LOSS = 1;
    localparam CHECK_ANSWERS = 2;
    localparam CHECK_LOSS_CORE = 3;

    localparam EVENT_IMPORT = 0;
    localparam EVENT_ALIVE_LOW = 1;
    localparam EVENT_ALIVE_HIGH = 2;

    // Partition registers
    localparam [11:0] REG_ID = 12'h000;
    localparam [11:0] REG_CONTROL = 12'h001;
    localparam [11:0] REG_STATUS = 12'h002;
    localparam [11:0] REG_QP_BASE = 12'h003;
    localparam [11:0] REG_FILTER = 12'h010;
    localparam [11:0] REG_ERRORS = 12'h050;
    localparam [11:0] REG_LOSS = 12'h060;
    localparam [31:0] DROPPED = 32'hDEAD_0000;
    localparam ACK_BOUND = 28;

    // Handshakes of the bench partner fail beyond this many of its cycles
    localparam HANDSHAKE_LIMIT = 44;

    // Clocks
    real prt_half = 0.470588;
    real core_half = 0.5;
    real reg_half = 2.5;
    real partner_half = 0.46955;
    real period_ns = 0.941176;
    reg prt_clk = 1'b0;
    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg partner_clk = 1'b0;
    reg clocks_on = 1'b0;

    // Partition ports
    reg prt_rst_n = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg [255:0] pcs_data = 256'd0;
    reg pcs_valid = 1'b0;
    reg [7:0] pcs_sop = 8'd0;
    reg [7:0] pcs_eop = 8'd0;
    reg [7:0] pcs_link = 8'd0;
    wire sum_valid;
    wire [63:0] sum_data;
    reg sum_ready = 1'b1;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [11:0] reg_addr = 12'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire reg_ack;
    wire fc_out_alive;
    wire fc_out_req;
    wire [3:0] fc_out_vl;
    wire [11:0] fc_out_fccl;
    wire fc_in_ack;
    reg fc_out_ack = 1'b0;
    reg fc_in_alive = 1'b0;
    reg fc_in_req = 1'b0;
    reg [3:0] fc_in_vl = 4'd0;
    reg [11:0] fc_in_fccl = 12'd0;
    wire [7:0] scan_out;

    rltc_port dut (
        .prt_clk(prt_clk),
        .prt_rst_n(prt_rst_n),
        .pcs_data(pcs_data),
        .pcs_valid(pcs_valid),
        .pcs_sop(pcs_sop),
        .pcs_eop(pcs_eop),
        .pcs_link(pcs_link),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .sum_valid(sum_valid),
        .sum_data(sum_data),
        .sum_ready(sum_ready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack(reg_ack),
        .fc_out_alive(fc_out_alive),
        .fc_out_req(fc_out_req),
        .fc_out_vl(fc_out_vl),
        .fc_out_fccl(fc_out_fccl),
        .fc_in_ack(fc_in_ack),
        .fc_out_ack(fc_out_ack),
        .fc_in_alive(fc_in_alive),
        .fc_in_req(fc_in_req),
        .fc_in_vl(fc_in_vl),
        .fc_in_fccl(fc_in_fccl),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Case data
    string test_name = "workload";
    string prefix = "";
    reg [287:0] words [0:MAX_WORDS-1];
    reg [127:0] expected [0:MAX_SUMMARIES-1];
    reg [63:0] events [0:MAX_EVENTS-1];
    reg [47:0] writes [0:MAX_WRITES-1];
    reg [87:0] checks [0:MAX_CHECKS-1];
    reg [31:0] exports [0:MAX_EXPORTS-1];
    reg [31:0] meta [0:META_ENTRIES-1];
    reg [239:0] timed [0:MAX_TIMED-1];
    integer timed_count = 0;
    reg matched [0:MAX_SUMMARIES-1];
    reg bad_word [0:MAX_WORDS-1];
    integer word_count = 0;
    integer summary_count = 0;
    integer normal_count = 0;
    integer event_count = 0;
    integer write_count = 0;
    integer check_count = 0;
    integer export_count = 0;
    integer flags = 0;

    // Run state
    integer errors = 0;
    integer reported = 0;
    reg monitors_on = 1'b0;
    reg traffic_go = 1'b0;
    reg traffic_done = 1'b0;
    reg traffic_hold = 1'b0;
    reg pause_done = 1'b0;
    integer word_index = 0;
    integer core_cycle = 0;
    integer traffic_core_cycle = 0;
    integer last_summary_cycle = 0;

    // Summary compare state
    integer pointer = 0;
    integer received = 0;
    integer pending_loss = 0;
    integer loss_total = 0;
    integer loss_since_counters = 0;
    integer loss_since_core = 0;
    integer longest_access = 0;
    reg resync_pending = 1'b0;
    reg resync_search = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (reported < 20) begin
            $display("ERROR at %0t ns: %s", $time, message);
        end
        reported = reported + 1;
    endtask

    function automatic string describe(input [63:0] value);
        if (value[63]) begin
            return $sformatf("%016h (R k=%0d psn=%06h hits=%02h length=%0d)", value,
                             value[62:53], value[52:29], value[28:23], value[22:0]);
        end
        return $sformatf("%016h (G tracked=%0d k=%0d opcode=%02h psn=%06h hits=%02h kind=%0d error=%0d syndrome=%02h)",
                         value, value[62], value[61:52], value[51:44], value[43:20],
                         value[19:14], value[13:12], value[11:8], value[7:0]);
    endfunction

    function automatic bit is_loss(input [63:0] value);
        return !value[63] && value[13:12] == 2'd2;
    endfunction

    function automatic [63:0] entry_value(input integer index);
        return expected[index][63:0];
    endfunction

    function automatic bit entry_optional(input integer index);
        return (expected[index][112 +: 8] & ENTRY_OPTIONAL) != 0;
    endfunction

    function automatic bit entry_dropped(input integer index);
        return (expected[index][112 +: 8] & ENTRY_DROPPED) != 0;
    endfunction

    function automatic bit entry_boundary(input integer index);
        return (expected[index][112 +: 8] & ENTRY_BOUNDARY) != 0;
    endfunction

    function automatic integer entry_epoch(input integer index);
        return expected[index][120 +: 8];
    endfunction

    // Step over the summaries that the model drops, counting them by base
    integer drops_old = 0;
    integer drops_new = 0;
    integer base_epoch = 0;
    task automatic skip_dropped();
        while (pointer < normal_count && entry_dropped(pointer)) begin
            if (entry_epoch(pointer) == base_epoch) begin
                drops_old = drops_old + 1;
            end else begin
                drops_new = drops_new + 1;
            end
            pointer = pointer + 1;
        end
    endtask

    // A loose entry defines only the layout, kind and error class. In a
    // lossy run the count of a QP_BASE write's loss summary is left open.
    function automatic bit entry_matches(input integer index, input [63:0] value);
        if ((expected[index][112 +: 8] & ENTRY_LOOSE) != 0) begin
            return value[63] == expected[index][63] && value[13:8] == expected[index][13:8];
        end
        if (entry_boundary(index) && (flags & FLAG_LOSSY) != 0) begin
            return value[63:44] == expected[index][63:44] && value[19:0] == expected[index][19:0];
        end
        return value == expected[index][63:0];
    endfunction

    // QP_BASE writes at a fixed cycle: where each loss summary falls
    integer boundaries_seen = 0;
    integer offsets_hit [0:2][0:4];
    integer figure_drops_max = -1;
    integer figure_writes = 0;
    initial begin
        for (int group = 0; group < 3; group = group + 1) begin
            for (int offset = 0; offset < 5; offset = offset + 1) begin
                offsets_hit[group][offset] = 0;
            end
        end
    end

    task automatic take_boundary(input integer count);
        integer write;
        integer offset;
        integer target;
        integer group;
        bit old_base;
        string setting;
        reg [7:0] kind;
        write = boundaries_seen - 1;
        boundaries_seen = boundaries_seen + 1;
        if ((flags & FLAG_BASE_ORDER) == 0 || write < 0) begin
            return;
        end
        if (write >= timed_count) begin
            fail($sformatf("loss summary of a QP_BASE write at entry %0d, but only %0d writes were planned", pointer,
                           timed_count));
            return;
        end
        kind = timed[write][239:232];
        offset = timed[write][231:224];
        target = timed[write][31:0];
        if (pointer != timed[write][63:32]) begin
            fail($sformatf("write %0d: loss summary at entry %0d, planned at %0d", write, pointer,
                           timed[write][63:32]));
        end

        // the summary placed at the offset keeps the old base from offset 2
        // on, and is dropped or written on its own side of the loss summary
        if (offset <= 4) begin
            old_base = entry_epoch(target) < entry_epoch(pointer);
            if (old_base != (offset >= 2) || (!entry_dropped(target) && old_base != (target < pointer))) begin
                fail($sformatf("write %0d at offset %0d: loss summary at entry %0d, target summary at %0d of base %0d",
                               write, offset, pointer, target, entry_epoch(target)));
            end else begin
                group = (kind & TIMED_PENDING) != 0 ? 2 : ((kind & TIMED_HELD) != 0 ? 1 : 0);
                offsets_hit[group][offset] = offsets_hit[group][offset] + 1;
            end
        end
        if ((kind & TIMED_FIGURE) != 0) begin
            figure_writes = figure_writes + 1;
            if (drops_new > figure_drops_max) begin
                figure_drops_max = drops_new;
            end
        end
        setting = offset <= 4 ? $sformatf("offset %0d", offset) : "link rate";
        if ((kind & TIMED_HELD) != 0) begin
            setting = {setting, ", buffer above half"};
        end
        if ((kind & TIMED_PENDING) != 0) begin
            setting = {setting, ", loss pending"};
        end
        if (offset <= 4) begin
            setting = {setting, $sformatf(", target entry %0d %0s", target,
                                          entry_dropped(target) ? "dropped" : (target < pointer ? "before" : "after"))};
        end
        $display("  write %0d (%0s): loss summary of %0d at entry %0d, %0d of the old base and %0d of the new dropped",
                 write, setting, count, pointer, drops_old, drops_new);
    endtask

    // Compare one received summary
    task automatic take_summary(input [63:0] value);
        integer index;
        integer skipped;
        integer count;
        bit found;

        received = received + 1;
        count = value[43:20];

        // loss summaries
        if (is_loss(value)) begin
            if (resync_pending || resync_search) begin
                resync_pending = 1'b0;
                resync_search = 1'b1;
                pending_loss = pending_loss + count;
                loss_total = loss_total + count;
                loss_since_counters = loss_since_counters + count;
                loss_since_core = loss_since_core + count;
                $display("  loss summary of %0d after a reset", count);
                return;
            end
            skip_dropped();
            if (pointer < normal_count && is_loss(entry_value(pointer))) begin
                if (!entry_matches(pointer, value)) begin
                    fail($sformatf("summary %0d: got %s, expected %s", pointer, describe(value),
                                   describe(entry_value(pointer))));
                end
                if ((flags & FLAG_BASE_ORDER) != 0 && count != drops_old + drops_new) begin
                    fail($sformatf("summary %0d: loss summary of %0d, but the model dropped %0d summaries before it",
                                   pointer, count, drops_old + drops_new));
                end
                if (entry_boundary(pointer)) begin
                    take_boundary(count);
                    base_epoch = entry_epoch(pointer);
                end
                drops_old = 0;
                drops_new = 0;
                matched[pointer] = 1'b1;
                pointer = pointer + 1;
                loss_total = loss_total + count;
                loss_since_counters = loss_since_counters + count;
                loss_since_core = loss_since_core + count;
                if (entry_boundary(pointer - 1) && (flags & FLAG_LOSSY) != 0) begin
                    pending_loss = pending_loss + count;
                end
            end else if ((flags & FLAG_LOSSY) != 0) begin
                if (count == 0) begin
                    fail("loss summary with a count of zero");
                end
                pending_loss = pending_loss + count;
                loss_total = loss_total + count;
                loss_since_counters = loss_since_counters + count;
                loss_since_core = loss_since_core + count;
            end else begin
                fail($sformatf("unexpected loss summary %s before entry %0d", describe(value), pointer));
            end
            return;
        end

        // credit summaries, which may come anywhere in their own range
        for (index = normal_count; index < summary_count; index = index + 1) begin
            if (!matched[index] && entry_matches(index, value) && pointer >= expected[index][111:88]
                    && pointer <= expected[index][87:64]) begin
                matched[index] = 1'b1;
                return;
            end
        end

        // first summary after a reset and its loss summary
        if (resync_search) begin
            index = pointer;
            found = 1'b0;
            while (index < normal_count && !found) begin
                if (entry_matches(index, value)) begin
                    found = 1'b1;
                end else if (entry_optional(index)) begin
                    index = index + 1;
                end else begin
                    break;
                end
            end
            resync_search = 1'b0;
            if (!found) begin
                fail($sformatf("after the reset: got %s, expected %s or a later optional entry",
                               describe(value), describe(entry_value(pointer))));
                pointer = pointer + 1;
            end else begin
                skipped = index - pointer;
                if (skipped < pending_loss) begin
                    fail($sformatf("after the reset %0d summaries are missing but %0d were reported lost",
                                   skipped, pending_loss));
                end
                $display("  resumed at entry %0d after %0d skipped, %0d reported lost", index, skipped,
                         pending_loss);
                matched[index] = 1'b1;
                pointer = index + 1;
            end
            pending_loss = 0;
            return;
        end

        // losses reported since the last summary
        if (pending_loss > 0) begin
            pointer = pointer + pending_loss;
            pending_loss = 0;
        end

        // in order, skipping optional entries
        skip_dropped();
        while (pointer < normal_count) begin
            if (entry_matches(pointer, value)) begin
                if ((flags & FLAG_BASE_ORDER) != 0 && entry_epoch(pointer) != base_epoch) begin
                    fail($sformatf("summary %0d carries base %0d, but the last write's loss summary opened base %0d",
                                   pointer, entry_epoch(pointer), base_epoch));
                end
                matched[pointer] = 1'b1;
                pointer = pointer + 1;
                return;
            end
            if (entry_optional(pointer)) begin
                pointer = pointer + 1;
                continue;
            end
            break;
        end
        if (pointer >= normal_count) begin
            fail($sformatf("summary %s after the last expected one", describe(value)));
            return;
        end
        fail($sformatf("summary %0d: got %s, expected %s", pointer, describe(value),
                       describe(entry_value(pointer))));

        // carry on from a nearby entry that matches, else keep this one
        for (index = pointer + 1; index < normal_count && index <= pointer + 8; index = index + 1) begin
            if (entry_matches(index, value)) begin
                $display("  entries %0d to %0d are missing", pointer, index - 1);
                matched[index] = 1'b1;
                pointer = index + 1;
                return;
            end
        end
    endtask

    // Register access, with the acknowledge bound. A slow controller keeps
    // reg_req high for request_hold more cycles after the acknowledge.
    integer request_hold = 0;
    task automatic reg_access(input bit write, input [11:0] address, input [31:0] data,
                              output [31:0] result);
        @(posedge reg_clk);
        reg_access_now(write, address, data, result);
    endtask

    // The same, raising reg_req at once
    task automatic reg_access_now(input bit write, input [11:0] address, input [31:0] data,
                                  output [31:0] result);
        integer cycles;
        reg acknowledged;

        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles = cycles + 1;
        end while (!reg_ack && cycles < 64);
        result = reg_rdata;
        acknowledged = reg_ack;
        repeat (request_hold) begin
            @(posedge reg_clk);
            if (reg_ack) begin
                fail($sformatf("register %03h: acknowledge longer than one cycle while reg_req is held", address));
            end
        end
        reg_req <= 1'b0;
        reg_write <= 1'b0;
        if (cycles > longest_access) begin
            longest_access = cycles;
        end
        if (!acknowledged) begin
            fail($sformatf("register %03h: no acknowledge in 64 cycles", address));
        end else if (cycles > ACK_BOUND) begin
            fail($sformatf("register %03h: acknowledge after %0d cycles", address, cycles));
        end
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles = cycles + 1;
        end while (reg_ack && cycles < 8);
        if (reg_ack) begin
            fail($sformatf("register %03h: acknowledge stays high", address));
        end
    endtask

    task automatic reg_read(input [11:0] address, output [31:0] result);
        reg_access(1'b0, address, 32'd0, result);
    endtask

    task automatic reg_write_word(input [11:0] address, input [31:0] data);
        reg [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] value, input string what);
        reg [31:0] result;
        reg_read(address, result);
        if (result !== value) begin
            fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, result, value));
        end
    endtask

    task automatic expect_bits(input [11:0] address, input [31:0] mask, input [31:0] value,
                               input string what);
        reg [31:0] result;
        reg_read(address, result);
        if ((result & mask) !== value) begin
            fail($sformatf("%s: register %03h read %08h, expected %08h under mask %08h", what, address,
                           result, value, mask));
        end
    endtask

    // Program qp_base and the filters
    task automatic program_config(input bit retry);
        integer index;
        integer attempt;
        reg [31:0] result;
        for (index = 0; index < write_count; index = index + 1) begin
            attempt = 0;
            do begin
                reg_write_word(writes[index][43:32], writes[index][31:0]);
                reg_read(writes[index][43:32], result);
                attempt = attempt + 1;
            end while (retry && result !== writes[index][31:0] && attempt < 8);
            if (result !== writes[index][31:0]) begin
                fail($sformatf("register %03h reads back %08h after writing %08h", writes[index][43:32],
                               result, writes[index][31:0]));
            end
        end
    endtask

    // Simulation time in ps. The real is taken into a variable first,
    // because Verilator 5.046 casts $realtime to an integer inside a longint
    // cast (7.5 ns gave 7,001 ps).
    function automatic longint time_ps();
        real stamp;
        stamp = $realtime;
        return longint'(stamp * 1000.0);
    endfunction

    // Port clock edges, counted from the first, with the time of the last
    // one and the period between the last two, in ps
    integer prt_edges = 0;
    longint prt_edge_ps = 0;
    longint prt_period_ps = 0;
    always @(posedge prt_clk) begin
        prt_edges <= prt_edges + 1;
        prt_period_ps <= time_ps() - prt_edge_ps;
        prt_edge_ps <= time_ps();
    end

    // Port clock edges up to a later time, from the bench's own clock
    function automatic integer prt_edges_by(input longint time_ps);
        return prt_edges + integer'((time_ps - prt_edge_ps) / prt_period_ps);
    endfunction

    // A timed write holds the traffic before its hold word until the edge
    // that the write's timing asks for
    integer timed_next = 0;
    integer timed_release_edge = 0;
    integer timed_fed_edge = 0;
    wire timed_hold = timed_next < timed_count && word_index == timed[timed_next][223:192];

    // PCS words
    always @(posedge prt_clk) begin
        if (traffic_go && !traffic_done && !traffic_hold && (!timed_hold || prt_edges + 1 == timed_release_edge)) begin
            if (timed_hold) begin
                timed_fed_edge <= prt_edges + 1;
                timed_next <= timed_next + 1;
            end
            pcs_data <= words[word_index][255:0];
            pcs_sop <= words[word_index][263:256];
            pcs_eop <= words[word_index][271:264];
            pcs_link <= words[word_index][279:272];
            pcs_valid <= words[word_index][280];
            if (word_index + 1 >= word_count) begin
                traffic_done <= 1'b1;
            end
            if (word_index + 1 == meta[META_PAUSE_WORD] && !pause_done) begin
                traffic_hold <= 1'b1;
            end
            word_index <= word_index + 1;
        end else begin
            pcs_valid <= 1'b0;
            pcs_sop <= 8'd0;
            pcs_eop <= 8'd0;
            pcs_link <= 8'd0;
        end
    end

    // Core cycles and sum_ready
    reg ready_hold = 1'b0;
    integer stall_first = 0;
    integer stall_last = 0;
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (traffic_go) begin
            traffic_core_cycle <= traffic_core_cycle + 1;
        end
        if (ready_hold) begin
            sum_ready <= 1'b0;
        end else if ((flags & FLAG_BACKPRESSURE) != 0 && traffic_go) begin
            if (traffic_core_cycle >= stall_first && traffic_core_cycle < stall_last) begin
                sum_ready <= 1'b0;
            end else begin
                sum_ready <= ($urandom % 100) < meta[META_READY_PERCENT];
            end
        end else begin
            sum_ready <= 1'b1;
        end
    end

    // Summary monitor and the valid/ready rule
    reg held_valid = 1'b0;
    reg [63:0] held_data = 64'd0;
    always @(posedge core_clk) begin
        if (monitors_on && core_rst_n) begin
            if (held_valid && !(sum_valid && sum_data == held_data)) begin
                fail("sum_valid or sum_data changed while sum_ready was low");
            end
            if (sum_valid && sum_ready) begin
                take_summary(sum_data);
                last_summary_cycle = core_cycle;
            end
            held_valid <= sum_valid && !sum_ready;
            held_data <= sum_data;
        end else begin
            held_valid <= 1'b0;
        end
    end

    // Outputs of a domain in reset stay low
    integer prt_reset_cycles = 0;
    integer core_reset_cycles = 0;
    integer reg_reset_cycles = 0;
    always @(posedge prt_clk) begin
        prt_reset_cycles <= prt_rst_n ? 0 : prt_reset_cycles + 1;
        if (monitors_on && prt_reset_cycles > 4 && (fc_out_alive || fc_out_req || fc_in_ack)) begin
            fail("fc_out_alive, fc_out_req or fc_in_ack high while the port domain is in reset");
        end
    end
    always @(posedge core_clk) begin
        core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
        if (monitors_on && core_reset_cycles > 4 && sum_valid) begin
            fail("sum_valid high while the core domain is in reset");
        end
    end
    always @(posedge reg_clk) begin
        reg_reset_cycles <= reg_rst_n ? 0 : reg_reset_cycles + 1;
        if (monitors_on && reg_reset_cycles > 3 && reg_ack) begin
            fail("reg_ack high while the register domain is in reset");
        end
    end

    // Export handshake rules, seen on the port clock. The port may drop its
    // request without an acknowledge once it has seen fc_in_alive fall, so
    // that rule waits until fc_in_alive has been high for eight cycles.
    reg previous_req = 1'b0;
    reg previous_ack = 1'b0;
    reg [15:0] previous_export = 16'd0;
    reg [7:0] partner_alive_history = 8'd0;
    always @(posedge prt_clk) begin
        if (monitors_on && prt_rst_n && prt_reset_cycles == 0 && fc_out_alive) begin
            if (previous_req && !previous_ack && fc_out_req && {fc_out_vl, fc_out_fccl} != previous_export) begin
                fail("fc_out_vl or fc_out_fccl changed before the acknowledge");
            end
            if (previous_req && !previous_ack && !fc_out_req && partner_alive_history == 8'hFF) begin
                fail("fc_out_req fell before the acknowledge");
            end
        end
        previous_req <= fc_out_req;
        previous_ack <= fc_out_ack;
        previous_export <= {fc_out_vl, fc_out_fccl};
        partner_alive_history <= {partner_alive_history[6:0], fc_in_alive};
    end

    // Take this port's exports as its partner
    reg [1:0] out_req_sync = 2'd0;
    reg [1:0] out_alive_sync = 2'd0;
    reg [1:0] in_ack_sync = 2'd0;
    reg [11:0] captured [0:15];
    reg captured_valid [0:15];
    integer capture_count = 0;
    integer vl_index;
    initial begin
        for (vl_index = 0; vl_index < 16; vl_index = vl_index + 1) begin
            captured[vl_index] = 12'd0;
            captured_valid[vl_index] = 1'b0;
        end
    end

    function automatic bit export_allowed(input [3:0] vl, input [11:0] fccl);
        integer index;
        for (index = 0; index < export_count; index = index + 1) begin
            if (exports[index][23:16] == {4'd0, vl} && exports[index][11:0] == fccl) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(posedge partner_clk) begin
        out_req_sync <= {out_req_sync[0], fc_out_req};
        out_alive_sync <= {out_alive_sync[0], fc_out_alive};
        in_ack_sync <= {in_ack_sync[0], fc_in_ack};
        if (!out_alive_sync[1] || !fc_in_alive) begin
            fc_out_ack <= 1'b0;
            for (int vl = 0; vl < 16; vl = vl + 1) begin
                captured_valid[vl] <= 1'b0;
            end
        end else if (out_req_sync[1] && !fc_out_ack) begin
            fc_out_ack <= 1'b1;
            captured[fc_out_vl] <= fc_out_fccl;
            captured_valid[fc_out_vl] <= 1'b1;
            capture_count <= capture_count + 1;
            if (monitors_on && !export_allowed(fc_out_vl, fc_out_fccl)) begin
                fail($sformatf("exported VL %0d FCCL %03h was never received on that VL", fc_out_vl,
                               fc_out_fccl));
            end
        end else if (!out_req_sync[1] && fc_out_ack) begin
            fc_out_ack <= 1'b0;
        end
    end

    // Send the partner's credit limits to this port
    integer event_index = 0;
    integer handshake_cycles = 0;
    integer import_state = 0;
    integer imports_sent = 0;
    always @(posedge partner_clk) begin
        case (import_state)
            0: begin
                if (traffic_go && event_index < event_count - 1
                        && events[event_index][63:32] <= word_index) begin
                    case (events[event_index][31:24])
                        EVENT_IMPORT: begin
                            if (out_alive_sync[1] && fc_in_alive) begin
                                fc_in_vl <= events[event_index][19:16];
                                fc_in_fccl <= events[event_index][11:0];
                                fc_in_req <= 1'b1;
                                handshake_cycles <= 0;
                                import_state <= 1;
                            end else begin
                                fail($sformatf("import %0d due while the port is not alive", event_index));
                                event_index <= event_index + 1;
                            end
                        end
                        EVENT_ALIVE_LOW: begin
                            fc_in_alive <= 1'b0;
                            event_index <= event_index + 1;
                        end
                        default: begin
                            fc_in_alive <= 1'b1;
                            event_index <= event_index + 1;
                        end
                    endcase
                end
            end
            1: begin
                handshake_cycles <= handshake_cycles + 1;
                if (!out_alive_sync[1]) begin
                    fc_in_req <= 1'b0;
                    import_state <= 0;
                    event_index <= event_index + 1;
                end else if (in_ack_sync[1]) begin
                    fc_in_req <= 1'b0;
                    import_state <= 2;
                end
            end
            default: begin
                handshake_cycles <= handshake_cycles + 1;
                if (!in_ack_sync[1] || !out_alive_sync[1]) begin
                    import_state <= 0;
                    event_index <= event_index + 1;
                    imports_sent <= imports_sent + 1;
                end
            end
        endcase
        if (import_state != 0 && handshake_cycles > HANDSHAKE_LIMIT) begin
            fail($sformatf("import %0d handshake not finished in %0d cycles", event_index, HANDSHAKE_LIMIT));
            fc_in_req <= 1'b0;
            import_state <= 0;
            event_index <= event_index + 1;
        end
    end

    // Repeat the last words and their summaries as the case asks
    function automatic bit repeat_tail();
        integer period;
        integer entries;
        integer copies;
        integer first_word;
        integer first_entry;
        integer copy;
        integer index;
        integer target;
        reg [127:0] entry;
        period = meta[META_REPEAT_WORDS];
        entries = meta[META_REPEAT_ENTRIES];
        copies = meta[META_REPEAT_COUNT];
        if (copies == 1) begin
            return 1'b1;
        end
        if (copies < 1 || period < 1 || period > word_count || entries > normal_count || meta[META_FLOATS] != 0
                || word_count + period * (copies - 1) > MAX_WORDS
                || summary_count + entries * (copies - 1) > MAX_SUMMARIES) begin
            $display("ERROR: case %s repeats %0d words %0d times, out of range", test_name, period, copies);
            return 1'b0;
        end
        first_word = word_count - period;
        first_entry = normal_count - entries;
        for (copy = 1; copy < copies; copy = copy + 1) begin
            for (index = 0; index < period; index = index + 1) begin
                words[first_word + copy * period + index] = words[first_word + index];
            end
            for (index = 0; index < entries; index = index + 1) begin
                entry = expected[first_entry + index];
                entry[111:88] = entry[111:88] + copy * period;
                entry[87:64] = entry[87:64] + copy * period;
                target = first_entry + copy * entries + index;
                expected[target] = entry;
            end
        end
        word_count = word_count + period * (copies - 1);
        normal_count = normal_count + entries * (copies - 1);
        summary_count = summary_count + entries * (copies - 1);
        $display("case %s: last %0d words and %0d summaries repeated %0d times", test_name, period, entries, copies);
        return 1'b1;
    endfunction

    // Load the case
    reg case_ok = 1'b0;
    task automatic load_case();
        integer index;
        prefix = {"tests/cases/port_", test_name, "_"};
        for (index = 0; index < META_ENTRIES; index = index + 1) begin
            meta[index] = 32'hFFFF_FFFF;
        end
        $readmemh({prefix, "meta.hex"}, meta);
        word_count = meta[META_WORDS];
        summary_count = meta[META_SUMMARIES];
        event_count = meta[META_EVENTS];
        write_count = meta[META_WRITES];
        check_count = meta[META_CHECKS];
        export_count = meta[META_EXPORTS];
        flags = meta[META_FLAGS];
        normal_count = summary_count - meta[META_FLOATS];
        if (word_count <= 0 || word_count > MAX_WORDS || summary_count <= 0 || summary_count > MAX_SUMMARIES
                || event_count <= 0 || event_count > MAX_EVENTS || write_count > MAX_WRITES
                || check_count > MAX_CHECKS || export_count > MAX_EXPORTS || meta[META_FLOATS] > summary_count) begin
            $display("ERROR: case %s is missing or out of range", test_name);
            return;
        end
        for (index = 0; index < MAX_WORDS; index = index + 1) begin
            words[index] = {288{1'b1}};
            bad_word[index] = 1'b0;
        end
        for (index = 0; index < MAX_WRITES; index = index + 1) begin
            writes[index] = {48{1'b1}};
        end
        for (index = 0; index < MAX_SUMMARIES; index = index + 1) begin
            expected[index] = {128{1'b1}};
            matched[index] = 1'b0;
        end
        for (index = 0; index < MAX_EVENTS; index = index + 1) begin
            events[index] = {64{1'b1}};
        end
        for (index = 0; index < MAX_CHECKS; index = index + 1) begin
            checks[index] = {88{1'b1}};
        end
        for (index = 0; index < MAX_EXPORTS; index = index + 1) begin
            exports[index] = {32{1'b1}};
        end
        $readmemh({prefix, "words.hex"}, words, 0, word_count - 1);
        $readmemh({prefix, "summaries.hex"}, expected, 0, summary_count - 1);
        $readmemh({prefix, "events.hex"}, events, 0, event_count - 1);
        if (write_count > 0) begin
            $readmemh({prefix, "config.hex"}, writes, 0, write_count - 1);
        end
        if (check_count > 0) begin
            $readmemh({prefix, "checks.hex"}, checks, 0, check_count - 1);
        end
        if (export_count > 0) begin
            $readmemh({prefix, "exports.hex"}, exports, 0, export_count - 1);
        end
        timed_count = meta[META_TIMED];
        if (timed_count < 0 || timed_count >= MAX_TIMED) begin
            $display("ERROR: case %s has %0d timed writes, out of range", test_name, timed_count);
            return;
        end
        for (index = 0; index < MAX_TIMED; index = index + 1) begin
            timed[index] = {240{1'b0}};
        end
        $readmemh({prefix, "timed.hex"}, timed, 0, timed_count);
        if (timed[timed_count] !== {240{1'b1}}) begin
            $display("ERROR: case %s timed writes are incomplete", test_name);
            return;
        end
        // Unused high bits of a word, a register write or an export are 0
        // in the files, so a file that was not read keeps its filler.
        if (words[word_count - 1][287:281] !== 7'd0 || expected[summary_count - 1] === {128{1'b1}}
                || events[event_count - 1][63:32] !== 32'hFFFF_FFFF
                || (write_count > 0 && writes[write_count - 1][47:44] !== 4'd0)
                || (check_count > 0 && checks[check_count - 1] === {88{1'b1}})
                || (export_count > 0 && exports[export_count - 1] === {32{1'b1}})) begin
            $display("ERROR: case %s files are incomplete", test_name);
            return;
        end
        if (!repeat_tail()) begin
            return;
        end
        case_ok = 1'b1;
        stall_first = meta[META_STALL_CYCLE];
        stall_last = meta[META_STALL_CYCLE] + meta[META_STALL_LENGTH];
        $display("case %s: %0d words, %0d summaries, %0d events, %0d register writes, %0d checks",
                 test_name, word_count, summary_count, event_count - 1, write_count, check_count);
    endtask

    // End-of-run register checks
    task automatic check_registers();
        integer index;
        reg [31:0] result;
        reg [7:0] kind;
        reg [11:0] address;
        reg [31:0] low;
        reg [31:0] high;
        reg_write_word(REG_CONTROL, 32'h1);
        for (index = 0; index < check_count; index = index + 1) begin
            kind = checks[index][87:80];
            address = checks[index][75:64];
            low = checks[index][63:32];
            high = checks[index][31:0];
            reg_read(address, result);
            case (kind)
                CHECK_RANGE: begin
                    if (result < low || result > high) begin
                        fail($sformatf("register %03h reads %0d, expected %0d to %0d", address, result, low, high));
                    end
                end
                CHECK_LOSS: begin
                    if (result != loss_since_counters) begin
                        fail($sformatf("register %03h reads %0d, but %0d summaries were reported lost",
                                       address, result, loss_since_counters));
                    end
                end
                CHECK_LOSS_CORE: begin
                    if (result != loss_since_core) begin
                        fail($sformatf("register %03h reads %0d, but loss summaries since the core reset add up to %0d",
                                       address, result, loss_since_core));
                    end
                end
                default: begin
                    if (result == DROPPED) begin
                        fail($sformatf("register %03h did not answer", address));
                    end
                end
            endcase
        end
        $display("  %0d register checks done, longest access %0d cycles", check_count, longest_access);
    endtask

    // Exports at the end
    task automatic check_exports();
        integer index;
        integer vl;
        reg final_seen [0:15];
        for (vl = 0; vl < 16; vl = vl + 1) begin
            final_seen[vl] = 1'b0;
        end
        for (index = 0; index < export_count; index = index + 1) begin
            if (exports[index][24]) begin
                vl = exports[index][19:16];
                final_seen[vl] = 1'b1;
                if (!captured_valid[vl] || captured[vl] != exports[index][11:0]) begin
                    fail($sformatf("VL %0d: last exported FCCL %03h (valid %0d), expected %03h", vl,
                                   captured[vl], captured_valid[vl], exports[index][11:0]));
                end
            end
        end
        for (vl = 0; vl < 16; vl = vl + 1) begin
            if (!final_seen[vl] && captured_valid[vl]) begin
                fail($sformatf("VL %0d: FCCL %03h exported, none expected", vl, captured[vl]));
            end
        end
        $display("  %0d exports captured, last values checked", capture_count);
    endtask

    // Remaining expected summaries at the end
    task automatic check_tail();
        integer index;
        integer missing;
        if (resync_pending) begin
            fail("no loss summary after the reset");
        end
        missing = 0;
        for (index = pointer; index < normal_count; index = index + 1) begin
            if (!entry_optional(index) && !entry_dropped(index)) begin
                missing = missing + 1;
            end
        end
        for (index = normal_count; index < summary_count; index = index + 1) begin
            if (!matched[index]) begin
                fail($sformatf("credit summary %s never arrived between entries %0d and %0d",
                               describe(entry_value(index)), expected[index][111:88], expected[index][87:64]));
            end
        end
        if (missing != pending_loss) begin
            fail($sformatf("%0d expected summaries never arrived, %0d reported lost at the end (entry %0d: %s)",
                           missing, pending_loss, pointer, describe(entry_value(pointer))));
        end
        $display("  %0d summaries received, %0d expected entries, %0d reported lost", received, summary_count,
                 loss_total);
    endtask

    // Throughput of the workload
    task automatic report_figure();
        integer index;
        integer word;
        integer good;
        for (index = 0; index < normal_count; index = index + 1) begin
            if (!matched[index] && !is_loss(entry_value(index))) begin
                for (word = expected[index][111:88]; word <= expected[index][87:64]; word = word + 1) begin
                    bad_word[word] = 1'b1;
                end
            end
        end
        good = 0;
        for (word = 0; word < word_count; word = word + 1) begin
            if (!bad_word[word] && words[word][280]) begin
                good = good + 1;
            end
        end
        $display("FIGURE words_per_cycle %0.4f", good * 1.0 / word_count);
    endtask

    // Wait until the summaries stop
    task automatic drain();
        integer quiet;
        quiet = 0;
        while (quiet < 1500) begin
            @(posedge core_clk);
            if (core_cycle - last_summary_cycle > 8 && pointer >= normal_count) begin
                quiet = quiet + 100;
            end else if (core_cycle - last_summary_cycle > 1500) begin
                quiet = 1500;
            end
        end
        repeat (400) @(posedge prt_clk);
    endtask

    // Reset of one domain in mid-traffic, then an access in the first cycle after it
    task automatic reset_in_traffic();
        integer kind;
        reg [31:0] result;
        kind = meta[META_RESET_KIND];
        wait (word_index >= meta[META_RESET_CYCLE]);
        if (kind == RESET_PRT) begin
            $display("  prt_rst_n asserted at word %0d", word_index);
            @(negedge prt_clk);
            prt_rst_n = 1'b0;
            resync_pending = 1'b1;
            repeat (meta[META_RESET_LENGTH]) @(posedge prt_clk);
            @(negedge reg_clk);
            prt_rst_n = 1'b1;
            reg_read(REG_QP_BASE, result);
            if (result !== DROPPED && result !== meta[META_QP_BASE]) begin
                fail($sformatf("qp_base read %08h in the first cycle after the port reset", result));
            end
            $display("  first access after prt_rst_n: %08h", result);
            loss_since_counters = 0;
        end else if (kind == RESET_CORE) begin
            $display("  core_rst_n asserted at word %0d", word_index);
            @(negedge core_clk);
            core_rst_n = 1'b0;
            loss_since_core = 0;
            resync_pending = 1'b1;
            repeat (meta[META_RESET_LENGTH]) @(posedge core_clk);
            @(negedge reg_clk);
            core_rst_n = 1'b1;
            reg_read(REG_LOSS, result);
            $display("  first access after core_rst_n: %08h", result);
        end else if (kind == RESET_REG) begin
            $display("  reg_rst_n asserted at word %0d", word_index);
            @(negedge reg_clk);
            reg_rst_n = 1'b0;
            repeat (meta[META_RESET_LENGTH]) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
            reg_read(REG_QP_BASE, result);
            if (result !== meta[META_QP_BASE]) begin
                fail($sformatf("qp_base read %08h in the first cycle after the register reset", result));
            end
            $display("  first access after reg_rst_n: %08h", result);
            expect_bits(REG_STATUS, 32'h0000_0100, 32'h0, "status after the register reset");
        end
    endtask

    // Assert a reset some time after the next register clock edge
    integer reset_request = 0;
    integer reset_delay_ps = 0;
    initial begin
        forever begin
            wait (reset_request != 0);
            @(posedge reg_clk);
            #(reset_delay_ps * 1ps);
            if (reset_request == RESET_PRT) begin
                prt_rst_n = 1'b0;
            end else begin
                core_rst_n = 1'b0;
                loss_since_core = 0;
            end
            reset_request = 0;
        end
    end

    // An access whose domain goes into reset while it waits. The delay
    // counts from the edge that raises reg_req, and a reset that comes
    // before it holds the domain for the whole access, which must drop.
    task automatic access_meets_reset(input bit port_domain, input [11:0] address, input integer delay_ps);
        reg [31:0] result;
        reg [31:0] status;
        reg_write_word(REG_STATUS, 32'h0000_0100);
        reset_delay_ps = delay_ps + 5000;
        reset_request = port_domain ? RESET_PRT : RESET_CORE;
        @(posedge reg_clk);
        reg_read(address, result);
        reg_read(REG_STATUS, status);
        if (result === DROPPED && !status[8]) begin
            fail($sformatf("register %03h returned the dropped value without the status bit", address));
        end
        if (result !== DROPPED && status[8]) begin
            fail($sformatf("register %03h answered %08h but the dropped bit is set", address, result));
        end
        if (delay_ps < 0 && result !== DROPPED) begin
            fail($sformatf("register %03h answered %08h with its domain in reset from the start", address, result));
        end
        $display("  access to %03h with reset %0d ps after the request: %08h", address, delay_ps, result);
        repeat (4) @(posedge reg_clk);
        @(posedge reg_clk);
        if (port_domain) begin
            prt_rst_n <= 1'b1;
        end else begin
            core_rst_n <= 1'b1;
        end
        repeat (12) @(posedge reg_clk);
    endtask

    // Stop the port clock some time after the next register clock edge
    integer clock_stop_request = 0;
    integer clock_stop_delay_ps = 0;
    initial begin
        forever begin
            wait (clock_stop_request != 0);
            @(posedge reg_clk);
            #(clock_stop_delay_ps * 1ps);
            prt_clock_stop = 1'b1;
            clock_stop_request = 0;
        end
    end

    // An access whose port clock stops while it waits, one made while the
    // clock stands, which cannot be answered in time, and one after the
    // clock has returned
    task automatic access_meets_clock_stop(input integer delay_ps);
        reg [31:0] result;
        reg [31:0] status;
        reg_write_word(REG_STATUS, 32'h0000_0100);
        clock_stop_delay_ps = delay_ps + 5000;
        clock_stop_request = 1;
        @(posedge reg_clk);
        reg_read(REG_QP_BASE, result);
        reg_read(REG_STATUS, status);
        if (result !== DROPPED && result !== meta[META_QP_BASE]) begin
            fail($sformatf("qp_base read %08h with the port clock stopping", result));
        end
        if ((result === DROPPED) !== (status[8] === 1'b1)) begin
            fail($sformatf("qp_base read %08h but the dropped bit is %0d", result, status[8]));
        end
        $display("  access to %03h with the port clock stopping %0d ps after the request: %08h", REG_QP_BASE,
                 delay_ps, result);
        reg_write_word(REG_STATUS, 32'h0000_0100);
        expect_read(REG_QP_BASE, DROPPED, "port clock stopped");
        expect_bits(REG_STATUS, 32'h0000_0103, 32'h0000_0100, "status with the port clock stopped");
        prt_clock_stop = 1'b0;
        repeat (12) @(posedge reg_clk);
        reg_write_word(REG_STATUS, 32'h0000_0100);
        expect_read(REG_QP_BASE, meta[META_QP_BASE], "first access after the port clock returns");
        expect_bits(REG_STATUS, 32'h0000_0103, 32'h0, "status after the port clock returns");
    endtask

    // Accesses to domains held in reset
    task automatic domain_resets();
        reg [31:0] identity;
        reg [31:0] result;
        integer delay;
        integer index;
        wait (traffic_hold);
        repeat (800) @(posedge core_clk);
        $display("  traffic paused at word %0d", word_index);
        reg_read(REG_ID, identity);

        // port domain held in reset, with a write as the last port access
        // before it, so that nothing may repeat that write after the reset.
        // Its own loss summary can come before or after the reset's.
        resync_pending = 1'b1;
        reg_write_word(REG_QP_BASE, meta[META_QP_BASE]);
        @(negedge prt_clk);
        prt_rst_n = 1'b0;
        resync_pending = 1'b1;
        repeat (8) @(posedge reg_clk);
        expect_read(REG_QP_BASE, DROPPED, "port domain in reset");
        expect_bits(REG_STATUS, 32'h0000_0101, 32'h0000_0101, "status with the port domain in reset");
        expect_read(REG_ID, identity, "identity with the port domain in reset");
        reg_write_word(REG_STATUS, 32'h0000_0100);
        expect_bits(REG_STATUS, 32'h0000_0101, 32'h0000_0001, "status after clearing the dropped bit");
        reg_write_word(REG_QP_BASE, 32'h0000_0077);
        expect_bits(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "status after a dropped write");
        @(negedge reg_clk);
        prt_rst_n = 1'b1;
        reg_read(REG_QP_BASE, result);
        if (result !== DROPPED && result !== 32'd0) begin
            fail($sformatf("qp_base read %08h in the first cycle after the port reset", result));
        end
        $display("  first access after prt_rst_n: %08h", result);
        repeat (12) @(posedge reg_clk);
        expect_bits(REG_STATUS, 32'h0000_0001, 32'h0, "status after the port reset");
        for (index = 0; index < write_count; index = index + 1) begin
            expect_read(writes[index][43:32], 32'd0, "reset value after the port reset");
        end

        // port domain reset while an access waits
        for (delay = -5000; delay <= 30000; delay = delay + 2500) begin
            access_meets_reset(1'b1, REG_FILTER, delay);
        end

        // core domain held in reset
        @(negedge core_clk);
        core_rst_n = 1'b0;
        loss_since_core = 0;
        repeat (8) @(posedge reg_clk);
        expect_read(REG_LOSS, DROPPED, "core domain in reset");
        expect_bits(REG_STATUS, 32'h0000_0102, 32'h0000_0102, "status with the core domain in reset");
        expect_read(REG_ID, identity, "identity with the core domain in reset");
        @(negedge reg_clk);
        core_rst_n = 1'b1;
        reg_read(REG_LOSS, result);
        $display("  first access after core_rst_n: %08h", result);
        repeat (12) @(posedge reg_clk);
        expect_bits(REG_STATUS, 32'h0000_0002, 32'h0, "status after the core reset");

        // core domain reset while an access waits
        for (delay = -5000; delay <= 30000; delay = delay + 2500) begin
            access_meets_reset(1'b0, REG_LOSS, delay);
        end

        // restore the configuration that the port reset cleared
        repeat (20) @(posedge reg_clk);
        program_config(1'b1);
        reg_write_word(REG_STATUS, 32'h0000_0100);
        loss_since_counters = 0;

        // port clock stopped while an access waits, with a slow controller
        request_hold = 2;
        for (delay = 0; delay <= 30000; delay = delay + 2500) begin
            access_meets_clock_stop(delay);
        end
        request_hold = 0;
        $display("  traffic resumes");
        pause_done = 1'b1;
        traffic_hold = 1'b0;
    endtask

    // A snapshot must hold while the counts go on
    task automatic snapshot_holds();
        integer index;
        reg [31:0] first [0:7];
        reg [31:0] second;
        reg [11:0] address;
        wait (word_index >= word_count / 2);
        reg_write_word(REG_CONTROL, 32'h1);
        for (index = 0; index < 8; index = index + 1) begin
            address = (index < 4) ? 12'h040 + index[11:0] : REG_ERRORS + index[11:0] - 12'd4;
            reg_read(address, first[index]);
        end
        repeat (100) @(posedge reg_clk);
        for (index = 0; index < 8; index = index + 1) begin
            address = (index < 4) ? 12'h040 + index[11:0] : REG_ERRORS + index[11:0] - 12'd4;
            reg_read(address, second);
            if (second != first[index]) begin
                fail($sformatf("register %03h read %0d and then %0d with no snapshot between", address,
                               first[index], second));
            end
        end
        if (first[4] == 0) begin
            fail("no data packet counted by the snapshot in mid-traffic");
        end
        $display("  snapshot in mid-traffic held, %0d data packets", first[4]);
    endtask

    // QP_BASE writes at a fixed cycle. The bench holds the traffic at the
    // write's hold word, picks the reg_clk edge that samples the request,
    // works out from its own clocks the prt_clk edge at which the new base
    // takes effect, and lets the traffic go on so that the write's model
    // cycle meets that edge. The request rises on a falling reg_clk edge,
    // because a request raised at a rising edge is seen at that same edge
    // in Verilator, half a cycle earlier than the register slice expects.
    integer timed_done = 0;
    task automatic timed_writes();
        integer write;
        integer lead;
        integer request_edges;
        integer base_edge;
        integer release_edge;
        integer planned_edges;
        longint now_ps;
        longint request_ps;
        longint reg_period_ps;
        reg [31:0] ignored;
        for (write = 0; write < timed_count; write = write + 1) begin
            wait (timed_next == write && word_index == timed[write][223:192]);
            @(posedge reg_clk);
            now_ps = time_ps();
            @(posedge reg_clk);
            reg_period_ps = time_ps() - now_ps;
            now_ps = now_ps + reg_period_ps;

            // choose the first sampling edge that leaves time to drive the hold word
            lead = timed[write][191:160] - timed[write][223:192] + WORD_TO_OFFER;
            request_edges = 0;
            do begin
                request_edges = request_edges + 1;
                request_ps = now_ps + request_edges * reg_period_ps - reg_period_ps / 2;
                base_edge = prt_edges_by(request_ps + reg_period_ps / 2 + SLICE_REG_EDGES * reg_period_ps)
                          + SLICE_PRT_EDGES;
                release_edge = base_edge - lead;
            end while (release_edge < prt_edges + 2);
            planned_edges = prt_edges_by(request_ps);
            timed_release_edge = release_edge;
            repeat (request_edges - 1) @(posedge reg_clk);
            @(negedge reg_clk);

            // write at this edge
            if (time_ps() != request_ps || prt_edges != planned_edges) begin
                fail($sformatf("write %0d: request at %0d ps after %0d prt_clk edges, planned at %0d ps after %0d",
                               write, time_ps(), prt_edges, request_ps, planned_edges));
            end
            reg_access_now(1'b1, REG_QP_BASE, timed[write][159:128], ignored);
            if (timed_fed_edge != release_edge) begin
                fail($sformatf("write %0d: word %0d driven at edge %0d, planned at %0d", write,
                               timed[write][223:192], timed_fed_edge, release_edge));
            end
            timed_done = timed_done + 1;
        end
    endtask

    // Hold sum_ready low over the writes that ask for a buffer above half full
    task automatic ready_holds();
        integer write;
        for (write = 0; write < timed_count; write = write + 1) begin
            if (timed[write][127:96] != 0) begin
                wait (word_index >= timed[write][127:96]);
                ready_hold = 1'b1;
                wait (word_index >= timed[write][95:64]);
                ready_hold = 1'b0;
            end
        end
    endtask

    // Every offset in each group, and the drops of one write at link rate
    task automatic check_timed();
        integer group;
        integer offset;
        string names [0:2];
        names[0] = "no loss pending";
        names[1] = "buffer above half";
        names[2] = "loss pending";
        if (timed_done != timed_count) begin
            fail($sformatf("%0d of %0d QP_BASE writes made", timed_done, timed_count));
        end
        if (boundaries_seen != timed_count + 1) begin
            fail($sformatf("%0d loss summaries of QP_BASE writes for %0d writes", boundaries_seen, timed_count + 1));
        end
        $display("  %0d QP_BASE writes at a fixed cycle, each with its loss summary", timed_done);
        if ((flags & FLAG_BASE_ORDER) == 0) begin
            return;
        end
        for (group = 0; group < 3; group = group + 1) begin
            for (offset = 0; offset < 5; offset = offset + 1) begin
                if (offsets_hit[group][offset] == 0) begin
                    fail($sformatf("no write at offset %0d with %s", offset, names[group]));
                end
            end
            $display("  offsets 0 to 4 with %s: %0d %0d %0d %0d %0d writes", names[group], offsets_hit[group][0],
                     offsets_hit[group][1], offsets_hit[group][2], offsets_hit[group][3], offsets_hit[group][4]);
        end
        if (figure_writes == 0) begin
            fail("no write at link rate");
        end
        $display("  %0d writes in link-rate traffic", figure_writes);
        $display("FIGURE qp_base_drops_max %0d", figure_drops_max);
    endtask

    // Run sequences beside the traffic
    reg reset_sequence_done = 1'b0;
    reg pause_sequence_done = 1'b0;
    initial begin
        wait (traffic_go);
        if (meta[META_RESET_KIND] != 0) begin
            reset_in_traffic();
        end else if ((flags & FLAG_FIGURE) != 0) begin
            snapshot_holds();
        end
        reset_sequence_done = 1'b1;
    end
    initial begin
        wait (traffic_go);
        if (meta[META_PAUSE_WORD] != 0) begin
            domain_resets();
        end
        pause_sequence_done = 1'b1;
    end
    initial begin
        wait (traffic_go);
        if (timed_count > 0) begin
            fork
                ready_holds();
            join_none
            timed_writes();
        end
    end

    // A snapshot and a clear written together take the counts first
    task automatic check_clear();
        integer index;
        reg [31:0] result;
        reg [11:0] address;
        reg_write_word(REG_CONTROL, 32'h3);
        for (index = 0; index < check_count; index = index + 1) begin
            address = checks[index][75:64];
            if (checks[index][87:80] == CHECK_RANGE && address >= 12'h040 && address < 12'h060) begin
                reg_read(address, result);
                if (result < checks[index][63:32] || result > checks[index][31:0]) begin
                    fail($sformatf("register %03h reads %0d from the snapshot taken with a clear", address, result));
                end
            end
        end
        reg_read(REG_LOSS, result);
        if (result != loss_since_core) begin
            fail($sformatf("loss count reads %0d from the snapshot taken with a clear, %0d expected", result,
                           loss_since_core));
        end
        reg_write_word(REG_CONTROL, 32'h1);
        for (index = 0; index < 12; index = index + 1) begin
            reg_read(REG_ERRORS + index[11:0], result);
            if (result != 0) begin
                fail($sformatf("counter %03h reads %0d after a clear", REG_ERRORS + index[11:0], result));
            end
        end
        for (index = 0; index < 4; index = index + 1) begin
            reg_read(12'h040 + index[11:0], result);
            if (result != 0) begin
                fail($sformatf("hit count %0d reads %0d after a clear", index, result));
            end
        end
        reg_read(REG_LOSS, result);
        if (result != 0) begin
            fail($sformatf("loss count reads %0d after a clear", result));
        end
        $display("  snapshot with a clear, then counters clear");
    endtask

    // Watchdog
    initial begin
        #(400us);
        $display("ERROR: watchdog at %0t ns", $time);
        $display("BENCH FAIL");
        $finish;
    end

    // Clock generators, the port clock stopping low while prt_clock_stop is set
    reg prt_clock_stop = 1'b0;
    initial begin
        wait (clocks_on);
        forever begin
            #(prt_half * 1ns);
            if (!prt_clock_stop || prt_clk) begin
                prt_clk = ~prt_clk;
            end
        end
    end
    initial begin
        wait (clocks_on);
        forever #(core_half * 1ns) core_clk = ~core_clk;
    end
    initial begin
        wait (clocks_on);
        forever #(reg_half * 1ns) reg_clk = ~reg_clk;
    end
    initial begin
        wait (clocks_on);
        #(0.213ns);
        forever #(partner_half * 1ns) partner_clk = ~partner_clk;
    end

    // Run
    initial begin
        reg [31:0] result;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            prt_half = period_ns / 2.0;
        end
        $display("run %s, prt_clk %0.6f ns, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, prt_half * 2.0,
                 core_half * 2.0, reg_half * 2.0);
        load_case();
        if (!case_ok) begin
            $display("BENCH FAIL");
            $finish;
        end
        result = $urandom(meta[META_SEED]);
        clocks_on = 1'b1;

        // reset all three domains
        repeat (12) @(posedge reg_clk);
        monitors_on = 1'b1;
        prt_rst_n = 1'b1;
        core_rst_n = 1'b1;
        @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        fc_in_alive <= 1'b1;
        repeat (12) @(posedge reg_clk);
        $display("reset done");

        // configuration
        program_config(1'b0);
        reg_write_word(REG_STATUS, 32'h0000_0100);
        expect_bits(REG_STATUS, 32'h0000_0103, 32'h0, "status before traffic");
        $display("configuration written");

        // traffic and the run's own sequence
        @(posedge prt_clk);
        traffic_go <= 1'b1;
        $display("traffic starts");
        wait (traffic_done && reset_sequence_done && pause_sequence_done && timed_done == timed_count);
        $display("traffic done at word %0d", word_index);
        drain();

        // results
        check_tail();
        check_registers();
        check_exports();
        if (test_name == "errors" || test_name == "backpressure") begin
            check_clear();
        end
        if ((flags & FLAG_FIGURE) != 0) begin
            report_figure();
        end
        if (timed_count > 0) begin
            check_timed();
        end
        if (reported > 20) begin
            $display("%0d more errors not shown", reported - 20);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
