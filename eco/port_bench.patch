--- a/tb/rltc_port_tb.sv
+++ b/tb/rltc_port_tb.sv
@@ -9,7 +9,8 @@
     localparam MAX_WRITES = 64;
     localparam MAX_CHECKS = 64;
     localparam MAX_EXPORTS = 1024;
-    localparam META_ENTRIES = 20;
+    localparam META_ENTRIES = 21;
+    localparam MAX_TIMED = 128;
 
     // Meta entries
     localparam META_WORDS = 0;
@@ -32,10 +33,12 @@
     localparam META_REPEAT_WORDS = 17;
     localparam META_REPEAT_ENTRIES = 18;
     localparam META_REPEAT_COUNT = 19;
+    localparam META_TIMED = 20;
 
     localparam FLAG_LOSSY = 1;
     localparam FLAG_FIGURE = 2;
     localparam FLAG_BACKPRESSURE = 4;
+    localparam FLAG_BASE_ORDER = 8;
 
     localparam RESET_PRT = 1;
     localparam RESET_CORE = 2;
@@ -44,6 +47,22 @@
     localparam ENTRY_OPTIONAL = 1;
     localparam ENTRY_LOOSE = 2;
     localparam ENTRY_FLOAT = 4;
+    localparam ENTRY_BOUNDARY = 8;
+    localparam ENTRY_DROPPED = 16;
+
+    localparam TIMED_FIGURE = 1;
+    localparam TIMED_HELD = 2;
+    localparam TIMED_PENDING = 4;
+
+    // A register write reaches the port domain's bus in the prt_clk cycle
+    // that starts at the third prt_clk edge after the slice raises its
+    // request, two reg_clk edges after the edge that first samples reg_req.
+    // The new QP_BASE is in place from the fourth edge on, and a summary
+    // leaves W2 seven cycles after the word in which its packet ends was
+    // driven.
+    localparam SLICE_REG_EDGES = 2;
+    localparam SLICE_PRT_EDGES = 4;
+    localparam WORD_TO_OFFER = 7;
 
     localparam CHECK_RANGE = 0;
     localparam CHECK_LOSS = 1;
@@ -156,6 +175,8 @@
     reg [87:0] checks [0:MAX_CHECKS-1];
     reg [31:0] exports [0:MAX_EXPORTS-1];
     reg [31:0] meta [0:META_ENTRIES-1];
+    reg [239:0] timed [0:MAX_TIMED-1];
+    integer timed_count = 0;
     reg matched [0:MAX_SUMMARIES-1];
     reg bad_word [0:MAX_WORDS-1];
     integer word_count = 0;
@@ -218,17 +239,120 @@
     endfunction
 
     function automatic bit entry_optional(input integer index);
-        return (expected[index][112 +: 16] & ENTRY_OPTIONAL) != 0;
+        return (expected[index][112 +: 8] & ENTRY_OPTIONAL) != 0;
+    endfunction
+
+    function automatic bit entry_dropped(input integer index);
+        return (expected[index][112 +: 8] & ENTRY_DROPPED) != 0;
+    endfunction
+
+    function automatic bit entry_boundary(input integer index);
+        return (expected[index][112 +: 8] & ENTRY_BOUNDARY) != 0;
+    endfunction
+
+    function automatic integer entry_epoch(input integer index);
+        return expected[index][120 +: 8];
     endfunction
 
-    // A loose entry defines only the layout, kind and error class
+    // Step over the summaries that the model drops, counting them by base
+    integer drops_old = 0;
+    integer drops_new = 0;
+    integer base_epoch = 0;
+    task automatic skip_dropped();
+        while (pointer < normal_count && entry_dropped(pointer)) begin
+            if (entry_epoch(pointer) == base_epoch) begin
+                drops_old = drops_old + 1;
+            end else begin
+                drops_new = drops_new + 1;
+            end
+            pointer = pointer + 1;
+        end
+    endtask
+
+    // A loose entry defines only the layout, kind and error class. In a
+    // lossy run the count of a QP_BASE write's loss summary is left open.
     function automatic bit entry_matches(input integer index, input [63:0] value);
-        if ((expected[index][112 +: 16] & ENTRY_LOOSE) != 0) begin
+        if ((expected[index][112 +: 8] & ENTRY_LOOSE) != 0) begin
             return value[63] == expected[index][63] && value[13:8] == expected[index][13:8];
         end
+        if (entry_boundary(index) && (flags & FLAG_LOSSY) != 0) begin
+            return value[63:44] == expected[index][63:44] && value[19:0] == expected[index][19:0];
+        end
         return value == expected[index][63:0];
     endfunction
 
+    // QP_BASE writes at a fixed cycle: where each loss summary falls
+    integer boundaries_seen = 0;
+    integer offsets_hit [0:2][0:4];
+    integer figure_drops_max = -1;
+    integer figure_writes = 0;
+    initial begin
+        for (int group = 0; group < 3; group = group + 1) begin
+            for (int offset = 0; offset < 5; offset = offset + 1) begin
+                offsets_hit[group][offset] = 0;
+            end
+        end
+    end
+
+    task automatic take_boundary(input integer count);
+        integer write;
+        integer offset;
+        integer target;
+        integer group;
+        bit old_base;
+        string setting;
+        reg [7:0] kind;
+        write = boundaries_seen - 1;
+        boundaries_seen = boundaries_seen + 1;
+        if ((flags & FLAG_BASE_ORDER) == 0 || write < 0) begin
+            return;
+        end
+        if (write >= timed_count) begin
+            fail($sformatf("loss summary of a QP_BASE write at entry %0d, but only %0d writes were planned", pointer,
+                           timed_count));
+            return;
+        end
+        kind = timed[write][239:232];
+        offset = timed[write][231:224];
+        target = timed[write][31:0];
+        if (pointer != timed[write][63:32]) begin
+            fail($sformatf("write %0d: loss summary at entry %0d, planned at %0d", write, pointer,
+                           timed[write][63:32]));
+        end
+
+        // the summary placed at the offset keeps the old base from offset 2
+        // on, and is dropped or written on its own side of the loss summary
+        if (offset <= 4) begin
+            old_base = entry_epoch(target) < entry_epoch(pointer);
+            if (old_base != (offset >= 2) || (!entry_dropped(target) && old_base != (target < pointer))) begin
+                fail($sformatf("write %0d at offset %0d: loss summary at entry %0d, target summary at %0d of base %0d",
+                               write, offset, pointer, target, entry_epoch(target)));
+            end else begin
+                group = (kind & TIMED_PENDING) != 0 ? 2 : ((kind & TIMED_HELD) != 0 ? 1 : 0);
+                offsets_hit[group][offset] = offsets_hit[group][offset] + 1;
+            end
+        end
+        if ((kind & TIMED_FIGURE) != 0) begin
+            figure_writes = figure_writes + 1;
+            if (drops_new > figure_drops_max) begin
+                figure_drops_max = drops_new;
+            end
+        end
+        setting = offset <= 4 ? $sformatf("offset %0d", offset) : "link rate";
+        if ((kind & TIMED_HELD) != 0) begin
+            setting = {setting, ", buffer above half"};
+        end
+        if ((kind & TIMED_PENDING) != 0) begin
+            setting = {setting, ", loss pending"};
+        end
+        if (offset <= 4) begin
+            setting = {setting, $sformatf(", target entry %0d %0s", target,
+                                          entry_dropped(target) ? "dropped" : (target < pointer ? "before" : "after"))};
+        end
+        $display("  write %0d (%0s): loss summary of %0d at entry %0d, %0d of the old base and %0d of the new dropped",
+                 write, setting, count, pointer, drops_old, drops_new);
+    endtask
+
     // Compare one received summary
     task automatic take_summary(input [63:0] value);
         integer index;
@@ -249,13 +373,32 @@
                 loss_since_counters = loss_since_counters + count;
                 loss_since_core = loss_since_core + count;
                 $display("  loss summary of %0d after a reset", count);
-            end else if (pointer < normal_count && is_loss(entry_value(pointer))) begin
+                return;
+            end
+            skip_dropped();
+            if (pointer < normal_count && is_loss(entry_value(pointer))) begin
                 if (!entry_matches(pointer, value)) begin
                     fail($sformatf("summary %0d: got %s, expected %s", pointer, describe(value),
                                    describe(entry_value(pointer))));
                 end
+                if ((flags & FLAG_BASE_ORDER) != 0 && count != drops_old + drops_new) begin
+                    fail($sformatf("summary %0d: loss summary of %0d, but the model dropped %0d summaries before it",
+                                   pointer, count, drops_old + drops_new));
+                end
+                if (entry_boundary(pointer)) begin
+                    take_boundary(count);
+                    base_epoch = entry_epoch(pointer);
+                end
+                drops_old = 0;
+                drops_new = 0;
                 matched[pointer] = 1'b1;
                 pointer = pointer + 1;
+                loss_total = loss_total + count;
+                loss_since_counters = loss_since_counters + count;
+                loss_since_core = loss_since_core + count;
+                if (entry_boundary(pointer - 1) && (flags & FLAG_LOSSY) != 0) begin
+                    pending_loss = pending_loss + count;
+                end
             end else if ((flags & FLAG_LOSSY) != 0) begin
                 if (count == 0) begin
                     fail("loss summary with a count of zero");
@@ -319,8 +462,13 @@
         end
 
         // in order, skipping optional entries
+        skip_dropped();
         while (pointer < normal_count) begin
             if (entry_matches(pointer, value)) begin
+                if ((flags & FLAG_BASE_ORDER) != 0 && entry_epoch(pointer) != base_epoch) begin
+                    fail($sformatf("summary %0d carries base %0d, but the last write's loss summary opened base %0d",
+                                   pointer, entry_epoch(pointer), base_epoch));
+                end
                 matched[pointer] = 1'b1;
                 pointer = pointer + 1;
                 return;
@@ -354,10 +502,16 @@
     integer request_hold = 0;
     task automatic reg_access(input bit write, input [11:0] address, input [31:0] data,
                               output [31:0] result);
+        @(posedge reg_clk);
+        reg_access_now(write, address, data, result);
+    endtask
+
+    // The same, raising reg_req at once
+    task automatic reg_access_now(input bit write, input [11:0] address, input [31:0] data,
+                                  output [31:0] result);
         integer cycles;
         reg acknowledged;
 
-        @(posedge reg_clk);
         reg_req <= 1'b1;
         reg_write <= write;
         reg_addr <= address;
@@ -441,9 +595,45 @@
         end
     endtask
 
+    // Simulation time in ps. The real is taken into a variable first,
+    // because Verilator 5.046 casts $realtime to an integer inside a longint
+    // cast (7.5 ns gave 7,001 ps).
+    function automatic longint time_ps();
+        real stamp;
+        stamp = $realtime;
+        return longint'(stamp * 1000.0);
+    endfunction
+
+    // Port clock edges, counted from the first, with the time of the last
+    // one and the period between the last two, in ps
+    integer prt_edges = 0;
+    longint prt_edge_ps = 0;
+    longint prt_period_ps = 0;
+    always @(posedge prt_clk) begin
+        prt_edges <= prt_edges + 1;
+        prt_period_ps <= time_ps() - prt_edge_ps;
+        prt_edge_ps <= time_ps();
+    end
+
+    // Port clock edges up to a later time, from the bench's own clock
+    function automatic integer prt_edges_by(input longint time_ps);
+        return prt_edges + integer'((time_ps - prt_edge_ps) / prt_period_ps);
+    endfunction
+
+    // A timed write holds the traffic before its hold word until the edge
+    // that the write's timing asks for
+    integer timed_next = 0;
+    integer timed_release_edge = 0;
+    integer timed_fed_edge = 0;
+    wire timed_hold = timed_next < timed_count && word_index == timed[timed_next][223:192];
+
     // PCS words
     always @(posedge prt_clk) begin
-        if (traffic_go && !traffic_done && !traffic_hold) begin
+        if (traffic_go && !traffic_done && !traffic_hold && (!timed_hold || prt_edges + 1 == timed_release_edge)) begin
+            if (timed_hold) begin
+                timed_fed_edge <= prt_edges + 1;
+                timed_next <= timed_next + 1;
+            end
             pcs_data <= words[word_index][255:0];
             pcs_sop <= words[word_index][263:256];
             pcs_eop <= words[word_index][271:264];
@@ -465,6 +655,7 @@
     end
 
     // Core cycles and sum_ready
+    reg ready_hold = 1'b0;
     integer stall_first = 0;
     integer stall_last = 0;
     always @(posedge core_clk) begin
@@ -472,7 +663,9 @@
         if (traffic_go) begin
             traffic_core_cycle <= traffic_core_cycle + 1;
         end
-        if ((flags & FLAG_BACKPRESSURE) != 0 && traffic_go) begin
+        if (ready_hold) begin
+            sum_ready <= 1'b0;
+        end else if ((flags & FLAG_BACKPRESSURE) != 0 && traffic_go) begin
             if (traffic_core_cycle >= stall_first && traffic_core_cycle < stall_last) begin
                 sum_ready <= 1'b0;
             end else begin
@@ -705,7 +898,7 @@
     reg case_ok = 1'b0;
     task automatic load_case();
         integer index;
-        prefix = {"tests/cases/port_", test_name, "_"};
+        prefix = {"build/eco1/src/tests/cases/port_", test_name, "_"};
         for (index = 0; index < META_ENTRIES; index = index + 1) begin
             meta[index] = 32'hFFFF_FFFF;
         end
@@ -756,6 +949,19 @@
         if (export_count > 0) begin
             $readmemh({prefix, "exports.hex"}, exports, 0, export_count - 1);
         end
+        timed_count = meta[META_TIMED];
+        if (timed_count < 0 || timed_count >= MAX_TIMED) begin
+            $display("ERROR: case %s has %0d timed writes, out of range", test_name, timed_count);
+            return;
+        end
+        for (index = 0; index < MAX_TIMED; index = index + 1) begin
+            timed[index] = {240{1'b0}};
+        end
+        $readmemh({prefix, "timed.hex"}, timed, 0, timed_count);
+        if (timed[timed_count] !== {240{1'b1}}) begin
+            $display("ERROR: case %s timed writes are incomplete", test_name);
+            return;
+        end
         // Unused high bits of a word, a register write or an export are 0
         // in the files, so a file that was not read keeps its filler.
         if (words[word_count - 1][287:281] !== 7'd0 || expected[summary_count - 1] === {128{1'b1}}
@@ -854,7 +1060,7 @@
         end
         missing = 0;
         for (index = pointer; index < normal_count; index = index + 1) begin
-            if (!entry_optional(index)) begin
+            if (!entry_optional(index) && !entry_dropped(index)) begin
                 missing = missing + 1;
             end
         end
@@ -1060,7 +1266,9 @@
         reg_read(REG_ID, identity);
 
         // port domain held in reset, with a write as the last port access
-        // before it, so that nothing may repeat that write after the reset
+        // before it, so that nothing may repeat that write after the reset.
+        // Its own loss summary can come before or after the reset's.
+        resync_pending = 1'b1;
         reg_write_word(REG_QP_BASE, meta[META_QP_BASE]);
         @(negedge prt_clk);
         prt_rst_n = 1'b0;
@@ -1155,6 +1363,109 @@
         $display("  snapshot in mid-traffic held, %0d data packets", first[4]);
     endtask
 
+    // QP_BASE writes at a fixed cycle. The bench holds the traffic at the
+    // write's hold word, picks the reg_clk edge that samples the request,
+    // works out from its own clocks the prt_clk edge at which the new base
+    // takes effect, and lets the traffic go on so that the write's model
+    // cycle meets that edge. The request rises on a falling reg_clk edge,
+    // because a request raised at a rising edge is seen at that same edge
+    // in Verilator, half a cycle earlier than the register slice expects.
+    integer timed_done = 0;
+    task automatic timed_writes();
+        integer write;
+        integer lead;
+        integer request_edges;
+        integer base_edge;
+        integer release_edge;
+        integer planned_edges;
+        longint now_ps;
+        longint request_ps;
+        longint reg_period_ps;
+        reg [31:0] ignored;
+        for (write = 0; write < timed_count; write = write + 1) begin
+            wait (timed_next == write && word_index == timed[write][223:192]);
+            @(posedge reg_clk);
+            now_ps = time_ps();
+            @(posedge reg_clk);
+            reg_period_ps = time_ps() - now_ps;
+            now_ps = now_ps + reg_period_ps;
+
+            // choose the first sampling edge that leaves time to drive the hold word
+            lead = timed[write][191:160] - timed[write][223:192] + WORD_TO_OFFER;
+            request_edges = 0;
+            do begin
+                request_edges = request_edges + 1;
+                request_ps = now_ps + request_edges * reg_period_ps - reg_period_ps / 2;
+                base_edge = prt_edges_by(request_ps + reg_period_ps / 2 + SLICE_REG_EDGES * reg_period_ps)
+                          + SLICE_PRT_EDGES;
+                release_edge = base_edge - lead;
+            end while (release_edge < prt_edges + 2);
+            planned_edges = prt_edges_by(request_ps);
+            timed_release_edge = release_edge;
+            repeat (request_edges - 1) @(posedge reg_clk);
+            @(negedge reg_clk);
+
+            // write at this edge
+            if (time_ps() != request_ps || prt_edges != planned_edges) begin
+                fail($sformatf("write %0d: request at %0d ps after %0d prt_clk edges, planned at %0d ps after %0d",
+                               write, time_ps(), prt_edges, request_ps, planned_edges));
+            end
+            reg_access_now(1'b1, REG_QP_BASE, timed[write][159:128], ignored);
+            if (timed_fed_edge != release_edge) begin
+                fail($sformatf("write %0d: word %0d driven at edge %0d, planned at %0d", write,
+                               timed[write][223:192], timed_fed_edge, release_edge));
+            end
+            timed_done = timed_done + 1;
+        end
+    endtask
+
+    // Hold sum_ready low over the writes that ask for a buffer above half full
+    task automatic ready_holds();
+        integer write;
+        for (write = 0; write < timed_count; write = write + 1) begin
+            if (timed[write][127:96] != 0) begin
+                wait (word_index >= timed[write][127:96]);
+                ready_hold = 1'b1;
+                wait (word_index >= timed[write][95:64]);
+                ready_hold = 1'b0;
+            end
+        end
+    endtask
+
+    // Every offset in each group, and the drops of one write at link rate
+    task automatic check_timed();
+        integer group;
+        integer offset;
+        string names [0:2];
+        names[0] = "no loss pending";
+        names[1] = "buffer above half";
+        names[2] = "loss pending";
+        if (timed_done != timed_count) begin
+            fail($sformatf("%0d of %0d QP_BASE writes made", timed_done, timed_count));
+        end
+        if (boundaries_seen != timed_count + 1) begin
+            fail($sformatf("%0d loss summaries of QP_BASE writes for %0d writes", boundaries_seen, timed_count + 1));
+        end
+        $display("  %0d QP_BASE writes at a fixed cycle, each with its loss summary", timed_done);
+        if ((flags & FLAG_BASE_ORDER) == 0) begin
+            return;
+        end
+        for (group = 0; group < 3; group = group + 1) begin
+            for (offset = 0; offset < 5; offset = offset + 1) begin
+                if (offsets_hit[group][offset] == 0) begin
+                    fail($sformatf("no write at offset %0d with %s", offset, names[group]));
+                end
+            end
+            $display("  offsets 0 to 4 with %s: %0d %0d %0d %0d %0d writes", names[group], offsets_hit[group][0],
+                     offsets_hit[group][1], offsets_hit[group][2], offsets_hit[group][3], offsets_hit[group][4]);
+        end
+        if (figure_writes == 0) begin
+            fail("no write at link rate");
+        end
+        $display("  %0d writes in link-rate traffic", figure_writes);
+        $display("FIGURE qp_base_drops_max %0d", figure_drops_max);
+    endtask
+
     // Run sequences beside the traffic
     reg reset_sequence_done = 1'b0;
     reg pause_sequence_done = 1'b0;
@@ -1174,6 +1485,15 @@
         end
         pause_sequence_done = 1'b1;
     end
+    initial begin
+        wait (traffic_go);
+        if (timed_count > 0) begin
+            fork
+                ready_holds();
+            join_none
+            timed_writes();
+        end
+    end
 
     // A snapshot and a clear written together take the counts first
     task automatic check_clear();
@@ -1288,7 +1608,7 @@
         @(posedge prt_clk);
         traffic_go <= 1'b1;
         $display("traffic starts");
-        wait (traffic_done && reset_sequence_done && pause_sequence_done);
+        wait (traffic_done && reset_sequence_done && pause_sequence_done && timed_done == timed_count);
         $display("traffic done at word %0d", word_index);
         drain();
 
@@ -1302,6 +1622,9 @@
         if ((flags & FLAG_FIGURE) != 0) begin
             report_figure();
         end
+        if (timed_count > 0) begin
+            check_timed();
+        end
         if (reported > 20) begin
             $display("%0d more errors not shown", reported - 20);
         end
--- a/tests/gen_port_cases.py
+++ b/tests/gen_port_cases.py
@@ -46,6 +46,16 @@
 FLAG_LOSSY = 0x1
 FLAG_FIGURE = 0x2
 FLAG_BACKPRESSURE = 0x4
+FLAG_BASE_ORDER = 0x8
+
+# Expected-summary flag of a summary that the writer drops
+ENTRY_DROPPED = 0x10
+
+# QP_BASE writes at a fixed cycle: flags
+TIMED_FIGURE = 0x1
+TIMED_HELD = 0x2
+TIMED_PENDING = 0x4
+NO_OFFSET = 0xFF
 
 # Bench reset kinds
 RESET_NONE = 0
@@ -258,6 +268,7 @@
         self.config = config
         self.flags = flags
         self.writes = [(REG_QP_BASE, config.qp_base)] + filter_writes(config.filter_list())
+        self.configured_base = config.qp_base
         self.checks = []
         self.meta = {}
         self.prt_reset = None
@@ -267,6 +278,8 @@
         self.delineation_slack = 0
         self.tail_words = []
         self.tail_count = 1
+        self.timed = []
+        self.above_half = []
 
     def build(self):
         base = self.traffic.words()
@@ -274,7 +287,17 @@
         imports, alive = import_events(self.traffic.events)
         model = pm.PortModel(self.config, imports, alive)
         model.model_queue = not self.flags & FLAG_LOSSY
+
+        # The configuration's QP_BASE write sends a loss summary ahead of the traffic
+        model.write_qp_base(self.config.qp_base, -CONFIG_LEAD)
+        for write in self.timed:
+            model.write_qp_base(write.value, write.cycle)
+        for first, last in self.above_half:
+            model.buffer_above_half(first, last)
+        holds = set(write.hold_word for write in self.timed)
         for index, word in enumerate(self.words):
+            if index in holds and (model.occupancy or model.loss_pending or model.offered_now):
+                raise ValueError("the writer is busy at hold word %d" % index)
             if self.prt_reset and index == self.prt_reset[0]:
                 model.reset_prt_state(self.prt_reset[1])
                 model.reset_counters()
@@ -286,9 +309,18 @@
             model.word(word, index)
         for first, last in self.optional:
             model.mark_optional(first, last)
+        model.finish(len(self.words) + 64)
         self.model = model
         loss = pm.Summary(pm.layout_g(0, 0, 0, 0, 0, pm.KIND_LOSS, 0, 0), 0, 0)
-        self.summaries = [loss] + model.summaries
+        if model.model_queue and self.flags & FLAG_BASE_ORDER:
+            # Dropped summaries stay in the stream, so that the bench can count them
+            for summary, fate in model.stream:
+                if fate == "dropped":
+                    summary.flags |= ENTRY_DROPPED
+            self.summaries = [loss] + [summary for summary, _ in model.stream]
+        else:
+            self.summaries = [loss] + model.summaries
+        self.place_timed()
         self.floats = []
         for summary in model.floating:
             if self.prt_reset and summary.first_word >= self.prt_reset[0] > summary.first_word - 400:
@@ -302,6 +334,31 @@
         if self.tail_count > 1:
             self.fold_tail(len(base))
 
+    def place_timed(self):
+        """Entry of each timed write's loss summary and of the summary it is placed around."""
+        boundaries = [index for index, summary in enumerate(self.summaries)
+                      if summary.flags & pm.FLAG_BOUNDARY]
+        if self.timed and len(boundaries) != len(self.timed) + 1:
+            raise ValueError("%d write loss summaries for %d writes" % (len(boundaries), len(self.timed) + 1))
+        for write, boundary in zip(self.timed, boundaries[1:]):
+            write.boundary = boundary
+            write.target_entry = 0xFFFFFFFF
+            if write.target_word is not None:
+                write.target = next(summary for summary in self.model.offered
+                                    if summary.last_word == write.target_word
+                                    and (summary.value >> 63 or (summary.value >> 12) & 3 == pm.KIND_DATA))
+                write.target_entry = next(index for index, summary in enumerate(self.summaries)
+                                          if summary is write.target)
+                old = write.target.base_epoch < self.summaries[boundary].base_epoch
+                if old != (write.offset >= 2):
+                    raise ValueError("summary at offset %d has the wrong base" % write.offset)
+            if write.ready_low:
+                held = [summary for summary in self.summaries
+                        if write.ready_low <= summary.last_word <= write.ready_high
+                        and not summary.flags & ENTRY_DROPPED]
+                if len(held) > HELD_MOST:
+                    raise ValueError("%d summaries written while sum_ready is low" % len(held))
+
     def fold_tail(self, base_count):
         """Keep one period of a repeated tail, which the bench repeats again.
 
@@ -367,8 +424,11 @@
         fc_packets = self.model.flow_control_packets
         self.checks.append((CHECK_RANGE, REG_FLOW_CONTROL_PACKETS, fc_packets, fc_packets))
         if not self.flags & FLAG_LOSSY and not self.prt_reset and not self.meta.get("reset_kind"):
-            written = len(self.summaries) + len(self.floats)
+            written = len([summary for summary in self.summaries if not summary.flags & ENTRY_DROPPED])
+            written += len(self.floats)
             self.checks.append((CHECK_RANGE, REG_SUMMARIES_WRITTEN, written, written))
+            dropped = self.model.errors[pm.ERR_LOSS]
+            self.checks.append((CHECK_RANGE, REG_ERRORS + pm.ERR_LOSS, dropped, dropped))
         for index in range(self.config.filter_count):
             self.checks.append((CHECK_RANGE, REG_HITS + index, hits_low[index], hits_high[index]))
         final = {REG_QP_BASE: self.config.qp_base}
@@ -391,7 +451,7 @@
         with open(prefix + "summaries.hex", "w") as out:
             out.write(header)
             for summary in self.summaries + self.floats:
-                value = (summary.flags << 112) | (summary.first_word << 88)
+                value = ((summary.base_epoch & 0xFF) << 120) | (summary.flags << 112) | (summary.first_word << 88)
                 value |= (summary.last_word << 64) | summary.value
                 out.write("%032x\n" % value)
 
@@ -413,6 +473,14 @@
                 out.write("%02x%04x%08x%08x\n" % (kind, address, low & 0xFFFFFFFF,
                                                    high & 0xFFFFFFFF))
 
+        with open(prefix + "timed.hex", "w") as out:
+            out.write(header)
+            for write in self.timed:
+                out.write("%02x%02x%08x%08x%08x%08x%08x%08x%08x\n" % (
+                    write.flags, write.offset, write.hold_word, write.cycle, write.value,
+                    write.ready_low, write.ready_high, write.boundary, write.target_entry))
+            out.write("%02x%02x%08x%08x%08x%08x%08x%08x%08x\n" % ((0xFF, 0xFF) + (0xFFFFFFFF,) * 7))
+
         possible = {}
         for vl, fccl, _ in self.model.exports:
             possible.setdefault(vl, []).append(fccl)
@@ -445,11 +513,12 @@
             self.meta.get("stall_cycle", 0),
             self.meta.get("stall_length", 0),
             self.meta.get("seed", 1),
-            self.config.qp_base,
+            self.configured_base,
             len(self.floats),
             self.meta.get("repeat_words", 0),
             self.meta.get("repeat_entries", 0),
             self.meta.get("repeat_count", 1),
+            len(self.timed),
         ]
         with open(prefix + "meta.hex", "w") as out:
             out.write(header)
@@ -469,6 +538,9 @@
 # A summary leaves the writer this many port cycles after its packet's last word
 SUMMARY_DELAY = 6
 
+# Model cycles between the configuration's QP_BASE write and the first word
+CONFIG_LEAD = 16
+
 
 def config_with(qp_base, filters=None):
     config = pm.Config(qp_base=qp_base, credit_summaries=CREDIT_SUMMARIES)
@@ -1041,6 +1113,11 @@
     traffic.packer.align()
 
 
+# QP_BASE write after the port reset of run reset_prt
+RESET_WRITE_WORD = 2600
+RESET_WRITE_BASE = 0x000200
+
+
 def case_reset(kind, name, seed):
     words = 4096
     reset_cycle = 1800
@@ -1069,7 +1146,17 @@
     traffic.blocks = [0] * 16
     traffic.partner_limit = [None] * 16
     drop_events(traffic, start - 2 * HANDSHAKE_CYCLES, end)
+    reset_traffic(traffic, RESET_WRITE_WORD)
+
+    # a QP_BASE write in traffic after the reset, whose loss summary follows
+    # the reset's own
+    traffic.packer.idle(8 * 24)
+    hold = traffic.cycle()
+    reset_traffic(traffic, hold + 24)
+    cycle = traffic.cycle() + 3
+    traffic.qp_base = RESET_WRITE_BASE
     reset_traffic(traffic, words)
+    case.timed.append(TimedWrite(RESET_WRITE_BASE, cycle, hold))
     case.prt_reset = (reset_cycle, release)
     case.optional = [(start - 60, start)]
     case.counter_reset_cycle = reset_cycle
@@ -1102,6 +1189,157 @@
     return case
 
 
+class TimedWrite:
+    """A QP_BASE write whose new base the bench places at a given model cycle."""
+
+    def __init__(self, value, cycle, hold_word, offset=NO_OFFSET, flags=0):
+        self.value = value
+        self.cycle = cycle
+        self.hold_word = hold_word
+        self.offset = offset
+        self.flags = flags
+        self.target = None
+        self.ready_low = 0
+        self.ready_high = 0
+        self.target_word = None
+        self.boundary = 0
+        self.target_entry = 0xFFFFFFFF
+
+
+# Summaries written while sum_ready is low: enough to pass half of the
+# crossing buffer with two entries in its read side, and never enough to
+# fill it, which the model does not follow
+HELD_FILL = 38
+HELD_MOST = 60
+
+# Bases that the qp_base run writes in turn, the same value twice among them
+QP_BASES = (0x000400, 0x000C00, 0x000C00, 0x7FFE00, 0x000000, 0xFFFF80, 0x012345)
+
+
+def case_qp_base():
+    config = config_with(QP_BASES[0])
+    traffic = Traffic(112, qp_base=QP_BASES[0], paced=False)
+    case = Case("qp_base", traffic, config, FLAG_BASE_ORDER)
+    rng = traffic.rng
+    packer = traffic.packer
+    state = {"index": 0}
+
+    def next_base():
+        state["index"] += 1
+        return QP_BASES[state["index"] % len(QP_BASES)]
+
+    def idle_words(count):
+        packer.align()
+        packer.idle(8 * count)
+
+    def data_at(word, base):
+        """A minimum packet in lanes 0 to 6 of a word, tracked under base."""
+        idle_words(0)
+        while traffic.cycle() < word:
+            packer.idle(8)
+        if traffic.cycle() != word:
+            raise ValueError("word %d is taken" % word)
+        destqp = (base + rng.randrange(1024)) % (1 << 24)
+        before = len(case.traffic.packer.starts)
+        traffic.data(min_packet(traffic, destqp, vl=rng.randrange(8)))
+        return before
+
+    def overflow_at(word):
+        """Three flow-control packets with LPCRC errors end in one word, so one summary drops."""
+        idle_words(0)
+        while traffic.cycle() < word:
+            packer.idle(8)
+        for vl in range(3):
+            traffic.flow_control(vl, lpcrc_xor=0x0100 << vl)
+
+    def link_rate(words, vls=range(8)):
+        traffic.paced = True
+        end = traffic.cycle() + words
+        while traffic.cycle() < end:
+            if rng.random() < 0.06:
+                traffic.flow_control(rng.randrange(8))
+            else:
+                traffic.data(random_packet(traffic, vls=vls, small=True))
+        traffic.paced = False
+
+    def timed(value, cycle, hold, **fields):
+        write = TimedWrite(value, cycle, hold, **fields)
+        case.timed.append(write)
+        return write
+
+    def scenario(offset, held=False, overflow=None):
+        idle_words(24)
+        fill_end = None
+        ready_low = 0
+        if held:
+            ready_low = traffic.cycle()
+            for _ in range(HELD_FILL):
+                data_at(traffic.cycle(), traffic.qp_base)
+                idle_words(1)
+            fill_end = traffic.cycle()
+            idle_words(16)
+        hold = traffic.cycle()
+        link_rate(24)
+        idle_words(2)
+        old = traffic.qp_base
+        new = next_base()
+        cycle = traffic.cycle() + 4
+        # pins at cycle + 1 (last of the old base) and cycle + 2 (first of
+        # the new), and the target at cycle + 3 - offset
+        target_word = cycle + 3 - offset
+        slots = {cycle + 1: old, cycle + 2: new, target_word: old if offset >= 2 else new}
+        if overflow is not None:
+            slots.pop(cycle + overflow, None)
+        plan = sorted(set(slots) | ({cycle + overflow} if overflow is not None else set()))
+        for word in plan:
+            if overflow is not None and word == cycle + overflow:
+                overflow_at(word)
+            else:
+                data_at(word, slots[word])
+        traffic.qp_base = new
+        for _ in range(6):
+            data_at(traffic.cycle() + rng.randrange(1, 3), new)
+        link_rate(16)
+        flags = (TIMED_HELD if held else 0) | (TIMED_PENDING if overflow is not None else 0)
+        write = timed(new, cycle, hold, offset=offset, flags=flags)
+        write.target_word = target_word
+        idle_words(24)
+        if held:
+            write.ready_low = ready_low
+            write.ready_high = traffic.cycle()
+            case.above_half.append((fill_end, write.ready_high + 40))
+            idle_words(64)
+
+    # every offset with no loss pending, with the buffer above half full,
+    # and with a loss pending from an overflow 3 or 2 cycles before the
+    # write, and 1 before to 1 after where that word is free
+    for offset in range(5):
+        scenario(offset)
+    for offset in range(5):
+        scenario(offset, held=True)
+    for overflow in (-3, -2, -1, 0, 1):
+        for offset in range(5):
+            if 3 - offset != overflow:
+                scenario(offset, overflow=overflow)
+    for offset in range(5):
+        scenario(offset, held=True, overflow=-2)
+
+    # writes at random cycles in link-rate traffic, for the drops per write
+    for _ in range(40):
+        idle_words(24)
+        hold = traffic.cycle()
+        link_rate(24 + rng.randrange(8))
+        cycle = traffic.cycle() + rng.randrange(8)
+        new = next_base()
+        link_rate(cycle - traffic.cycle() + 2)
+        traffic.qp_base = new
+        link_rate(30)
+        timed(new, cycle, hold, flags=TIMED_FIGURE)
+    idle_words(24)
+
+    return case
+
+
 BUILDERS = {
     "workload": case_workload,
     "minpkt": case_minpkt,
@@ -1114,6 +1352,7 @@
     "credit": case_credit,
     "errors": case_errors,
     "backpressure": case_backpressure,
+    "qp_base": case_qp_base,
 }
 
 
