--- a/tb/rltc_top_tb.sv
+++ b/tb/rltc_top_tb.sv
@@ -161,8 +161,8 @@
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
-        $readmemh({"tests/cases/top_", test_name, "_commands.hex"}, commands);
-        $readmemh({"tests/cases/top_", test_name, "_records.hex"}, expected);
+        $readmemh({"build/eco1/src/tests/cases/top_", test_name, "_commands.hex"}, commands);
+        $readmemh({"build/eco1/src/tests/cases/top_", test_name, "_records.hex"}, expected);
     end
 
     // PCS feeders
@@ -197,7 +197,7 @@
             if (!$value$plusargs("test=%s", name)) begin
                 name = "workload";
             end
-            $readmemh({"tests/cases/top_", name, $sformatf("_port%0d.hex", port)}, words);
+            $readmemh({"build/eco1/src/tests/cases/top_", name, $sformatf("_port%0d.hex", port)}, words);
         end
 
         initial begin
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -350,10 +350,20 @@
         """
         self.wait_ns(3000)
 
-    def configure_ports(self, ports=range(4)):
+    def write_qp_base(self, port, value, model=True, note=""):
+        """Write QP_BASE while the port plays nothing. The loss summary that
+        the write sends restarts the side that the port's packets reach.
+        The port model takes three idle cycles for it, which the PCS stream
+        does not hold."""
+        self.write(word_of(port, tm.PORT_QP_BASE), value,
+                   note=note or "qp_base of port %d" % port)
+        if model:
+            self.model.write_qp_base(port, value, self.port_words[port])
+            self.port_words[port] += 3
+
+    def configure_ports(self, ports=range(4), model=True):
         for port in ports:
-            self.write(word_of(port, tm.PORT_QP_BASE), PORT_QP_BASE[port],
-                       note="qp_base of port %d" % port)
+            self.write_qp_base(port, PORT_QP_BASE[port], model)
             filters = self.filter_setting()
             for index, entry in enumerate(filters[:2]):
                 for word, value in enumerate((entry.value & MASK32, entry.value >> 32,
@@ -389,11 +399,13 @@
         self.model.sequencer.disarm()
 
     # Model
-    def play(self, ports, timeout_ns=None, wait=True, model=True):
+    def play(self, ports, timeout_ns=None, wait=True, model=True, writes=()):
         """Play what was queued on the ports and apply it to the model.
 
         A phase whose summaries a reset or a clear makes uncertain is played
         with model=False, and its run checks only what cannot depend on them.
+        writes lists the QP_BASE writes that the commands make while the
+        phase plays, for the model (see TopModel.phase).
         """
         segments = []
         for port in range(4):
@@ -409,7 +421,7 @@
         self.command(CMD_PLAY, ports, note="play ports %x" % ports)
         longest = max([len(segment.words) for segment in segments] + [0])
         if model:
-            self.model.phase(segments)
+            self.model.phase(segments, writes)
         else:
             self.model.skip(segments)
         if wait:
@@ -634,9 +646,10 @@
 
     run.step("release prt_rst_n2 and access port 2 in the first cycle after")
     run.reset(2, 1)
+    take_loss(run, 2)
     first_access_after_port_reset(run, 2)
     run.read(tm.REG_STATUS, 0, 0x100F1, note="nothing in reset or dropped")
-    run.configure_ports([2])
+    configure_after_reset(run, 2)
 
     run.step("hold core_rst_n low and access the core, then the register domain")
     run.write(tm.REG_MTU_DEFAULT, 0x25)
@@ -673,7 +686,8 @@
                  note="read of port 3, reset %d cycles after the request" % delay)
         run.wait_ns(30)
         run.reset(3, 1)
-        run.write(qp_base3, PORT_QP_BASE[3])
+        take_loss(run, 3)
+        run.write_qp_base(3, PORT_QP_BASE[3])
         run.read(qp_base3, PORT_QP_BASE[3])
     for port in range(4):
         run.write(word_of(port, tm.PORT_STATUS), tm.PORT_STATUS_DROPPED)
@@ -1049,7 +1063,7 @@
         run.wait_ns(100)
         run.reset(port, 1)
         first_access_after_port_reset(run, port)
-        run.configure_ports([port])
+        run.configure_ports([port], model=False)
         run.read(tm.REG_STATUS, 0, 0xF0, note="no port in reset")
     run.wait_play(6000)
     run.wait_ns(500)
@@ -1873,6 +1887,281 @@
     run.read_same(hits, 0, note="hits after the enable write")
 
 
+# QP_BASE writes at the top
+# A partition write lands after its command starts and before its
+# acknowledge, which comes within BOUND_PORT reg_clk cycles, and each write
+# ahead of it in the command list can take as long.
+REG_PERIOD_NS = 5.0
+WRITE_DELAY_NS = 100
+BASE_SHIFT = 0x40
+
+# A segment played right after a reset command starts one reg_clk cycle
+# after the reset pin rises, and the reset's loss summary reaches the
+# checker about RESET_LOSS_NS after the segment starts. It starts a refresh
+# pass of 1,024 core cycles on an idle lane, one more for each update of
+# that lane. A probe's summaries reach the checker about
+# tm.SUMMARY_LATENCY_NS after its words, and the probes around the owed
+# restart at the pass's end keep PROBE_MARGIN_NS from it.
+RESET_LOSS_NS = 11.0
+REFRESH_PASS_NS = 1024.0
+PROBE_MARGIN_NS = 20.0
+
+
+def write_window(delay_ns, writes_before=0):
+    """Cycles of a segment in which a partition write can land that starts
+    delay_ns after the segment's play command."""
+    first = int(delay_ns / tm.PORT_PERIOD_NS) - 2
+    span = (writes_before + 1) * (BOUND_PORT + 2) * REG_PERIOD_NS
+    last = int((delay_ns + span) / tm.PORT_PERIOD_NS) + 2
+    return first, last
+
+
+def idle_until(run, port, ns):
+    """Idle words up to ns after the start of the port's next segment."""
+    words = int(ns / tm.PORT_PERIOD_NS) - run.position(port)
+    if words < 0:
+        raise ValueError("%s: port %d is already past %d ns" % (run.name, port, ns))
+    run.idle_word(port, words)
+
+
+def request_to(qp, psn):
+    return ib.DataPacket(opcode=ib.RC_SEND_ONLY, destqp=qp, psn=psn)
+
+
+def response_to(qp, psn, opcode):
+    return ib.DataPacket(opcode=opcode, destqp=qp, psn=psn, syndrome=ib.SYNDROME_ACK,
+                         payload=bytes(8))
+
+
+def paced(run, port, packet, gap_words):
+    run.packers[port].align()
+    run.packers[port].put(packet)
+    run.idle_word(port, gap_words)
+
+
+def base_change_streams(run, old, new, entries):
+    """Link 0 traffic around a QP_BASE change of both ports.
+
+    Port 0 sends requests and port 1 read responses. The retired QPs
+    (old base + j) stop before the change, and their entries j belong to
+    the continuing QPs (new base + j) after it, which send in order
+    throughout. Without a restart, entry j would still hold the retired
+    QP's PSNs.
+    """
+    retired = {port: [old[port] + j for j in entries] for port in (0, 1)}
+    going = {port: [new[port] + j for j in entries] for port in (0, 1)}
+    request_psn = {qp: 0x8000 + 0x100 * index for index, qp in enumerate(going[0])}
+    response_psn = {qp: 0x9000 + 0x100 * index for index, qp in enumerate(going[1])}
+
+    # Before the change: every QP of both sets, the responses of the
+    # continuing QPs left open
+    for index, qp in enumerate(retired[0]):
+        for offset in range(2):
+            paced(run, 0, request_to(qp, 0x1000 + 0x10 * index + offset), 1)
+        paced(run, 0, request_to(going[0][index], request_psn[going[0][index]]), 1)
+        request_psn[going[0][index]] += 1
+    for index, qp in enumerate(retired[1]):
+        psn = 0x2000 + 0x10 * index
+        paced(run, 1, response_to(qp, psn, ib.RC_READ_RESPONSE_FIRST), 1)
+        paced(run, 1, response_to(qp, psn + 1, ib.RC_READ_RESPONSE_LAST), 1)
+        qp = going[1][index]
+        paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_FIRST), 1)
+        response_psn[qp] += 1
+    return going, request_psn, response_psn
+
+
+def continue_streams(run, going, request_psn, response_psn, words):
+    """Continuing QPs in turn on both ports for about this many words."""
+    for port in (0, 1):
+        index = 0
+        while run.position(port) < words:
+            qp = going[port][index % len(going[port])]
+            if port == 0:
+                paced(run, 0, request_to(qp, request_psn[qp]), 1)
+                request_psn[qp] += 1
+            else:
+                paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_MIDDLE), 1)
+                response_psn[qp] += 1
+            index += 1
+
+
+def probe(run, port, k, psn):
+    """Two requests to one entry with a PSN missed between them, a gap
+    wherever the entry's flags are not held back."""
+    run.send(port, request(port, k, psn))
+    run.send(port, request(port, k, psn + 2))
+    run.idle_word(port, 4)
+
+
+def read_counters(run, note):
+    """Read every top counter, whose values the model follows from reset."""
+    for addr, value in sorted(run.model.counters().items()):
+        run.read(addr, value, note=note)
+
+
+def build_qp_base():
+    run = Run("qp_base", "QP_BASE changed on both ports of link 0 in mid-traffic with no "
+              "clear, a QP_BASE write as port 0's loss event on an idle link, a port reset "
+              "with a QP_BASE write 100 ns after it and the end of the flags held back, and "
+              "a clear that resumes checking at once after a port reset")
+    run.release_resets()
+    run.configure_ports()
+    run.program(flag_watch())
+
+    # Traffic on both lanes of link 0 through the change. The writes land
+    # at cycles that the bench cannot fix, and the generator checks that
+    # every cycle of their windows gives the same flags, counts and table.
+    run.step("link 0: QP_BASE of ports 0 and 1 moved up by 0x40 while both stream, "
+             "with no clear")
+    old = {port: PORT_QP_BASE[port] for port in (0, 1)}
+    new = {port: old[port] + BASE_SHIFT for port in (0, 1)}
+    entries = lane_entries(0, 8) + lane_entries(1, 8)
+    going, request_psn, response_psn = base_change_streams(run, old, new, entries)
+    run.play(0x3)
+    run.wait_ns(100)
+
+    windows = [(port,) + write_window(WRITE_DELAY_NS, port) for port in (0, 1)]
+    continue_streams(run, going, request_psn, response_psn, windows[1][2] + 120)
+    run.play(0x3, wait=False, writes=[(port, new[port], first, last)
+                                      for port, first, last in windows])
+    run.wait_ns(WRITE_DELAY_NS)
+    for port in (0, 1):
+        run.write(word_of(port, tm.PORT_QP_BASE), new[port],
+                  note="port %d QP_BASE moved in mid-traffic" % port)
+    run.wait_play(2000)
+
+    run.step("link 0: the continuing QPs go on, then a gap and a read response out of "
+             "order are flagged")
+    continue_streams(run, going, request_psn, response_psn, 200)
+    for qp in going[1]:
+        paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_LAST), 1)
+        response_psn[qp] += 1
+    qp = going[0][3]
+    paced(run, 0, request_to(qp, request_psn[qp] + 1), 1)
+    qp = going[1][5]
+    paced(run, 1, response_to(qp, response_psn[qp], ib.RC_READ_RESPONSE_MIDDLE), 1)
+    run.play(0x3)
+    run.wait_ns(100)
+    run.wait_records(timeout_ns=1000)
+    run.check_records()
+    read_counters(run, "counter after the change")
+    run.wait_refresh()
+    for port in (0, 1):
+        run.write_qp_base(port, old[port], note="port %d QP_BASE back" % port)
+    run.wait_refresh()
+
+    # A QP_BASE write sends a loss summary even on an idle link, which is
+    # event bit 14 of its port at the sequencer. Port 1's is outside the
+    # state's port mask.
+    run.step("a QP_BASE write of its own value to idle port 0 completes a state armed "
+             "on port 0's loss event")
+    run.disarm()
+    loss_state = tm.State(1 << tm.EVENT_LOSS, 0x1, 1, 1, True, 0x4)
+    watch = flag_watch(0x2)[0]
+    watch.next_state = 1
+    run.program([loss_state, watch])
+    run.exact_latency(True)
+    first_record = len(run.records)
+    run.write_qp_base(1, PORT_QP_BASE[1], note="port 1 QP_BASE written with its own value")
+    run.wait_ns(200)
+    run.read(tm.REG_SEQ_STATUS, 0x10, note="armed in state 0")
+    run.write_qp_base(0, PORT_QP_BASE[0], note="port 0 QP_BASE written with its own value")
+    run.wait_records(timeout_ns=500)
+    run.check_records()
+    run.read(tm.REG_SEQ_STATUS, 0x11, note="armed in state 1")
+    run.check_trig(0x2)
+
+    # Check trig_out's changes: armed, disarmed, armed again, state 1
+    run.trig_at(3, 0x2, first_record)
+    run.exact_latency(False)
+    read_counters(run, "counter after the loss events")
+    for port in (0, 1):
+        run.write(word_of(port, tm.PORT_CONTROL), tm.PORT_CONTROL_SNAPSHOT)
+        for addr, value in sorted(run.model.port_counters(port).items()):
+            run.read(addr, value, note="port %d counter 0x%03x" % (port, addr & 0xFFF))
+
+    # Port 2's packets reach side B of link 1. The reset's loss summary
+    # starts that side's refresh pass, and the write's, which comes during
+    # the pass, is owed until it ends. Each probe is a gap on an entry of
+    # its own, held back before the owed restart and flagged after it.
+    run.step("port 2 reset and its QP_BASE written 100 ns after, with probes of side B's "
+             "flags before and after the owed restart")
+    checker = run.model.checkers[1]
+    kept = 0x150
+    send_alone(run, 2, [request(2, kept, 0x100), request(2, kept, 0x101)])
+    run.reset(2, 0)
+    run.wait_ns(100)
+    restart_ns = RESET_LOSS_NS + REFRESH_PASS_NS + 2 * 3
+    held = [(0x151, 400.0), (0x152, 700.0),
+            (0x153, restart_ns - PROBE_MARGIN_NS - tm.SUMMARY_LATENCY_NS - tm.PORT_PERIOD_NS)]
+    for k, ns in held:
+        idle_until(run, 2, ns)
+        probe(run, 2, k, 0x300)
+    idle_until(run, 2, restart_ns - tm.SUMMARY_LATENCY_NS)
+    run.reset(2, 1)
+    take_loss(run, 2)
+    checker.refresh_started(0)
+    first, last = write_window(WRITE_DELAY_NS)
+    segment = run.play(0x4, wait=False, writes=[(2, PORT_QP_BASE[2], first, last)])
+    run.wait_ns(WRITE_DELAY_NS)
+    run.write(word_of(2, tm.PORT_QP_BASE), PORT_QP_BASE[2],
+              note="port 2 QP_BASE 100 ns after its reset")
+    checker.refresh_ended(0)
+    start = len(segment[0].words) * tm.PORT_PERIOD_NS
+    flagged = [(0x154, restart_ns + PROBE_MARGIN_NS - tm.SUMMARY_LATENCY_NS),
+               (0x155, restart_ns + 300.0)]
+    for k, ns in flagged:
+        idle_until(run, 2, ns - start)
+        probe(run, 2, k, 0x300)
+    run.send(2, request(2, kept, 0x5000))
+    run.send(2, request(2, kept, 0x5001))
+    run.play(0x4, wait=False)
+    run.wait_play(3000)
+    run.wait_ns(100)
+    run.wait_records(timeout_ns=500)
+    run.check_records()
+    run.wait_refresh()
+    checker.refresh_ended(0)
+    configure_after_reset(run, 2)
+
+    # The clear ends the owed restart and its held flags with the rest of
+    # the link's state, so a gap right after it is flagged although side A's
+    # refresh pass would still run.
+    run.step("port 3 reset and its QP_BASE written 100 ns after, then a clear of link 1, "
+             "after which a gap is flagged at once")
+    send_alone(run, 3, [request(3, kept, 0x100), request(3, kept, 0x101)])
+    run.reset(3, 0)
+    run.wait_ns(100)
+    idle_until(run, 3, 500.0)
+    run.reset(3, 1)
+    take_loss(run, 3)
+    checker.refresh_started(1)
+    first, last = write_window(WRITE_DELAY_NS)
+    run.play(0x8, wait=False, writes=[(3, PORT_QP_BASE[3], first, last)])
+    run.wait_ns(WRITE_DELAY_NS)
+    run.write(word_of(3, tm.PORT_QP_BASE), PORT_QP_BASE[3],
+              note="port 3 QP_BASE 100 ns after its reset")
+    run.write(tm.REG_CONTROL, tm.CONTROL_ARM | tm.CONTROL_CLEAR_LINK1,
+              note="clear link 1, stay armed")
+    checker.clear()
+    idle_until(run, 3, 250.0)
+    probe(run, 3, 0x156, 0x300)
+    run.play(0x8, wait=False)
+    run.wait_clear()
+    run.wait_play(2000)
+    run.wait_ns(100)
+    run.wait_records(timeout_ns=500)
+    run.check_records()
+    configure_after_reset(run, 3)
+
+    positive_control(run)
+    run.wait_ns(300)
+    read_counters(run, "counter at the end")
+    run.trig_log(4)
+    run.end()
+    return run
+
+
 BUILDERS = [
     build_workload,
     build_access,
@@ -1885,6 +2174,7 @@
     build_pipeline,
     build_clear,
     build_ports,
+    build_qp_base,
 ]
 
 
--- a/model/ref/top_model.py
+++ b/model/ref/top_model.py
@@ -155,12 +155,47 @@
         for side in range(2):
             for k in range(CONNECTIONS):
                 self.table[(side, k)] = Entry(mtu=self.mtu_default)
+        self.refreshing = [False, False]
+        self.owed = [False, False]
 
     def restart(self, side):
         """Empty one side's entries and keep their path-MTU codes."""
         for k in range(CONNECTIONS):
             self.table[(side, k)] = Entry(mtu=self.table[(side, k)].mtu)
 
+    # The length of a refresh pass depends on the traffic, so the model
+    # knows that one runs only where the bench marks its start and end.
+    # Elsewhere every loss restarts its side at once.
+    def loss(self, lane):
+        """A loss on lane restarts side 1 - lane, or is owed while that side's
+        refresh pass runs, with the lane's flags held back until it ends."""
+        if self.refreshing[lane]:
+            self.owed[lane] = True
+        else:
+            self.restart(1 - lane)
+
+    def refresh_started(self, lane):
+        self.refreshing[lane] = True
+
+    def refresh_ended(self, lane):
+        """The pass ends. An owed restart then starts the next pass at once."""
+        if self.owed[lane]:
+            self.owed[lane] = False
+            self.restart(1 - lane)
+        else:
+            self.refreshing[lane] = False
+
+    def fork(self, lane):
+        """A copy for trials of one lane's summaries, which reach only side 1 - lane."""
+        twin = copy.copy(self)
+        twin.counts = dict(self.counts)
+        twin.refreshing = list(self.refreshing)
+        twin.owed = list(self.owed)
+        twin.table = dict(self.table)
+        for k in range(CONNECTIONS):
+            twin.table[(1 - lane, k)] = copy.copy(self.table[(1 - lane, k)])
+        return twin
+
     def set_mtu(self, side, k, code):
         self.table[(side, k)].mtu = code & 7
 
@@ -183,6 +218,8 @@
         return None
 
     def flag(self, lane, k, name, flags):
+        if self.owed[lane] and name != FLAG_NAK_RETRY:
+            return
         self.counts[name] += 1
         flags.append(Flag(self.link, lane, k, name))
 
@@ -231,7 +268,7 @@
         if operation is None:
             self.counts["untracked"] += 1
             if not summary.layout_r and summary.kind == KIND_LOSS and not clearing:
-                self.restart(1 - lane)
+                self.loss(lane)
             return flags
         if clearing:
             self.counts["discarded"] += 1
@@ -460,6 +497,9 @@
 ORDER_MARGIN_NS = 40.0
 LOOP_MARGIN_NS = 8.0
 
+# State of a partition model that a copy for a trial does not need
+PORT_HISTORY = ("summaries", "stream", "offered", "credit_checks", "floating", "exports")
+
 # Worst-case FCCL delay from a flow-control packet's last word to the
 # partner's limit, in port cycles, and the drift of two port clocks started
 # together, which differ by about a picosecond a cycle
@@ -584,10 +624,20 @@
         out.sort(key=lambda item: item[0])
         return out
 
-    def phase(self, segments):
-        """Step the checkers and the sequencer through segments played together."""
-        timeline = []
+    def phase(self, segments, writes=()):
+        """Step the checkers and the sequencer through segments played together.
+
+        writes holds QP_BASE writes made while the segments play, each as
+        (port, value, first, last): the write lands in one of the cycles
+        first to last of its port's segment, and the outcome must not depend
+        on which.
+        """
         playing = {segment.port: segment for segment in segments}
+        for port, value, first, last in writes:
+            segment = playing[port]
+            self.check_write_window(segment, value, first, last)
+            self.ports[port].write_qp_base(value, segment.first + (first + last) // 2)
+        timeline = []
         for segment in self.exporters_first(segments):
             ready = 0.0
             for arrival, value in self.segment_summaries(segment, playing):
@@ -596,8 +646,104 @@
                 timeline.append((time, segment.port, value))
         self.check_losses(timeline)
         self.check_lane_order(timeline)
-        timeline.sort(key=lambda item: (item[0], item[1]))
+        self.step(timeline)
 
+    def write_qp_base(self, port, value, cycle):
+        """A QP_BASE write while the port plays nothing, at a cycle of its
+        model after its last word. The loss summary reaches the checker at
+        once, and the port's next segment may start at cycle + 3."""
+        model = self.ports[port]
+        before = len(model.summaries)
+        model.write_qp_base(value, cycle)
+        model.finish(cycle + 3)
+        self.port_cycles[port] = cycle + 3
+        self.step([(0.0, port, summary.value) for summary in model.summaries[before:]])
+
+    def fork_port(self, port):
+        """A copy of a partition model without the summaries that it has written."""
+        model = self.ports[port]
+        history = {name: getattr(model, name) for name in PORT_HISTORY}
+        for name in history:
+            setattr(model, name, [])
+        try:
+            twin = copy.deepcopy(model)
+        finally:
+            for name, value in history.items():
+                setattr(model, name, value)
+        return twin
+
+    def check_write_window(self, segment, value, first, last):
+        """Refuse a QP_BASE write whose checker flags, counts, table or
+        records change with the cycle in which it lands.
+
+        Each lane owns the side that its summaries reach, so the written
+        port's summaries alone decide it. Every cycle of the window is tried
+        on copies of the partition, the checker and the sequencer. Each
+        trial runs the partition model from the window's start to a few
+        cycles past its end, where every trial must have left loss mode with
+        the same queue, and all trials share the summaries after that.
+        Trials that give the checker the same summaries are checked once.
+        """
+        port = segment.port
+        lane = port % 2
+        join = last + 8
+        if first < 0 or join > len(segment.words):
+            raise ValueError("%s: port %d QP_BASE write outside its segment" % (self.name, port))
+        prefix = self.fork_port(port)
+        prefix.run(segment.words[:first], start_cycle=segment.first)
+        outcome = None
+        shared = None
+        tried = set()
+        for cycle in range(first, last + 1):
+            twin = copy.deepcopy(prefix)
+            twin.write_qp_base(value, segment.first + cycle)
+            twin.run(segment.words[first:join], start_cycle=segment.first + first)
+            state = (twin.occupancy, twin.loss_pending, twin.lost, twin.config.qp_base)
+            if shared is None:
+                shared = (state, self.tail(twin, segment, join))
+            elif state != shared[0]:
+                raise AmbiguousCase("%s: port %d is still in loss mode after its QP_BASE write"
+                                    % (self.name, port))
+            values = [summary.value for summary in twin.summaries] + shared[1]
+            key = (tuple(values), twin.errors[pm.ERR_LOSS])
+            if key in tried:
+                continue
+            tried.add(key)
+            checker = self.checkers[port // 2].fork(lane)
+            flags = []
+            events = []
+            for value_in in values:
+                events.append((port, summary_events(value_in), value_in))
+                for flag in checker.summary(lane, value_in):
+                    flags.append((flag.k, flag.name, flag.retries))
+                    events.append((4 + port, 1 << EVENT_FLAG[flag.name],
+                                   flag_result(flag.k, [flag.name], flag.retries)))
+            sequencer = copy.deepcopy(self.sequencer)
+            records = []
+            for source, vector, payload in events:
+                record = sequencer.event(source, vector, payload)
+                if record is not None:
+                    records.append(record.value())
+            table = [checker.table[(1 - lane, k)] for k in range(CONNECTIONS)]
+            result = (flags, checker.counts, table, records, sequencer.current,
+                      len(values), twin.errors[pm.ERR_LOSS])
+            if outcome is None:
+                outcome = result
+            elif result != outcome:
+                raise AmbiguousCase("%s: port %d QP_BASE write changes the outcome at cycle %d"
+                                    % (self.name, port, cycle))
+
+    @staticmethod
+    def tail(model, segment, join):
+        """Summary values of the segment's words from join on."""
+        twin = copy.deepcopy(model)
+        before = len(twin.summaries)
+        twin.run(segment.words[join:], start_cycle=segment.first + join)
+        return [summary.value for summary in twin.summaries[before:]]
+
+    def step(self, timeline):
+        """Take summaries at their estimated times into the checkers and the sequencer."""
+        timeline.sort(key=lambda item: (item[0], item[1]))
         events = []
         for time, port, value in timeline:
             link = port // 2
@@ -681,13 +827,14 @@
     def port_counters(self, port):
         """Partition counter snapshots by top address, for a run without a
         port reset. The crossing buffer's first summary after reset is a loss
-        summary, which counts as written."""
+        summary, which counts as written, and so is the loss summary of each
+        QP_BASE write."""
         model = self.ports[port]
         out = {port_reg(port, PORT_DATA_PACKETS): model.data_packets,
                port_reg(port, PORT_FLOW_CONTROL_PACKETS): model.flow_control_packets,
                port_reg(port, PORT_SUMMARIES_WRITTEN):
                    1 + len(model.summaries) + len(model.floating),
-               port_reg(port, PORT_LOSS_COUNT): 0}
+               port_reg(port, PORT_LOSS_COUNT): model.errors[pm.ERR_LOSS]}
         for error in range(1, 9):
             out[port_reg(port, PORT_ERRORS + error)] = model.errors[error]
         for index in range(2):
