--- a/model/ref/port_model.py
+++ b/model/ref/port_model.py
@@ -29,6 +29,10 @@
 FLAG_LOOSE = 0x2
 FLAG_FLOAT = 0x4
 
+# A QP_BASE write's loss summary. In a run whose queue is not modelled only
+# its place is fixed, and its count is the number of entries dropped around it.
+FLAG_BOUNDARY = 0x8
+
 
 class AmbiguousCase(Exception):
     """Stimulus whose outcome depends on timing that the model cannot fix."""
@@ -87,6 +91,8 @@
     last_word: int
     flags: int = 0
     note: str = ""
+    qp_base: int = None
+    base_epoch: int = 0
 
 
 @dataclass
@@ -154,6 +160,7 @@
         self.imports = sorted(imports, key=lambda event: event.earliest)
         self.alive_events = sorted(alive_events, key=lambda event: event.cycle)
         self.summaries = []
+        self.stream = []
         self.offered = []
         self.offered_now = []
         self.model_queue = True
@@ -165,6 +172,10 @@
         self.hit_counts = [0] * config.filter_count
         self.credit_checks = []
         self.floating = []
+        self.base_writes = []
+        self.base_epoch = 0
+        self.above_half = []
+        self.next_cycle = None
         self.reset_prt_state(0)
 
     # Prt-domain state
@@ -178,6 +189,10 @@
         self.packet_first_word = 0
         self.packet_broken = False
         self.occupancy = 0
+        self.loss_pending = False
+        self.boundary_due = False
+        self.lost = 0
+        self.next_cycle = cycle
 
     def reset_configuration(self):
         """Port-domain registers return to their reset values."""
@@ -196,34 +211,132 @@
             if first_cycle <= summary.last_word <= last_cycle:
                 summary.flags |= flags
 
+    # QP_BASE writes
+    def write_qp_base(self, value, cycle):
+        """QP_BASE takes value at the edge that starts this cycle of the model.
+
+        The summaries offered up to cycle + 1 carry the old base, no restart
+        happens in cycle and cycle + 1, and the writer enters loss mode at
+        cycle + 2, so that one loss summary lies between the two bases. Call
+        it before the model runs that cycle. A cycle before the first word
+        places the loss summary ahead of the traffic. In a run whose queue is
+        not modelled the loss summary is placed at cycle + 2 with
+        FLAG_BOUNDARY, and drops are not counted.
+        """
+        if self.next_cycle is not None and cycle < self.next_cycle:
+            if self.next_cycle == 0 and not self.summaries and not self.offered:
+                self.next_cycle = cycle
+            else:
+                raise ValueError("QP_BASE write at cycle %d, model already at %d" % (cycle, self.next_cycle))
+        self.base_writes.append((cycle, value))
+        self.base_writes.sort(key=lambda write: write[0])
+
+    def buffer_above_half(self, first, last):
+        """The crossing buffer holds more than half its entries from first to last, so no restart."""
+        self.above_half.append((first, last))
+
+    def base_event(self, cycle, offset):
+        return any(write_cycle + offset == cycle for write_cycle, _ in self.base_writes)
+
+    def apply_base(self, cycle):
+        for write_cycle, value in self.base_writes:
+            if write_cycle + 2 == cycle:
+                self.config.qp_base = value
+                self.base_epoch += 1
+
     # Summary queue
     def offer(self, summary):
+        summary.qp_base = self.config.qp_base
+        summary.base_epoch = self.base_epoch
         self.offered.append(summary)
         self.offered_now.append(summary)
 
     def queue_step(self, cycle):
-        """Two-entry queue that writes one summary a cycle into the crossing buffer."""
+        """Two-entry queue that writes one summary a cycle into the crossing buffer.
+
+        After a drop or a QP_BASE write the writer drops every summary until
+        the queue is empty, the buffer at most half full and fewer than two
+        summaries are offered, and then writes the loss summary first. The
+        model takes the buffer as never full and at most half full outside
+        the spans given to buffer_above_half.
+        """
         offered = self.offered_now
         self.offered_now = []
+        self.next_cycle = cycle + 1
+        word = max(cycle, 0)
         if not self.model_queue:
+            if self.base_event(cycle, 2):
+                value = layout_g(0, 0, 0, 0, 0, KIND_LOSS, 0, 0)
+                loss = Summary(value, word, word, FLAG_BOUNDARY, note="loss")
+                loss.base_epoch = self.base_epoch
+                self.summaries.append(loss)
             self.summaries.extend(offered)
             return
-        if self.occupancy > 0:
-            self.occupancy -= 1
-        accepted = offered[:2 - self.occupancy]
-        self.summaries.extend(accepted)
-        self.occupancy += len(accepted)
-        if len(accepted) < len(offered):
-            # The queue overflows. Where the loss summary then goes depends on
-            # the writer's restart cycle, so only lossy runs may do this.
-            raise AmbiguousCase("summary queue overflows at cycle %d" % cycle)
+        half_empty = not any(first <= cycle <= last for first, last in self.above_half)
+        blocked = self.base_event(cycle, 0) or self.base_event(cycle, 1)
+        restart = (self.loss_pending and self.occupancy == 0 and half_empty and len(offered) < 2
+                   and not blocked)
+        dropped = 0
+        if restart:
+            value = layout_g(0, 0, 0, min(self.lost, 0xFFFFFF), 0, KIND_LOSS, 0, 0)
+            loss = Summary(value, word, word, FLAG_BOUNDARY if self.boundary_due else 0, note="loss")
+            loss.base_epoch = self.base_epoch
+            self.boundary_due = False
+            self.summaries.append(loss)
+            self.stream.append((loss, "loss"))
+            self.summaries.extend(offered)
+            self.occupancy = len(offered) + 1
+            self.lost = 0
+        elif self.loss_pending:
+            dropped = len(offered)
+            if self.occupancy > 0:
+                self.occupancy -= 1
+        else:
+            if self.occupancy > 0:
+                self.occupancy -= 1
+            accepted = offered[:2 - self.occupancy]
+            self.summaries.extend(accepted)
+            self.occupancy += len(accepted)
+            dropped = len(offered) - len(accepted)
+        for index, summary in enumerate(offered):
+            fate = "dropped" if index >= len(offered) - dropped else "written"
+            if fate == "dropped":
+                summary.note = fate
+            self.stream.append((summary, fate))
+        self.lost += dropped
+        self.errors[ERR_LOSS] += dropped
+        if self.base_event(cycle, 1):
+            self.boundary_due = True
+        if dropped or self.base_event(cycle, 1):
+            self.loss_pending = True
+        elif restart:
+            self.loss_pending = False
+
+    def idle_until(self, cycle):
+        """Run the writer through cycles without a word, up to the one before cycle."""
+        if self.next_cycle is None:
+            self.next_cycle = cycle
+        while self.next_cycle < cycle:
+            busy = (self.loss_pending or self.occupancy
+                    or any(self.next_cycle <= write + 2 for write, _ in self.base_writes))
+            if not busy:
+                self.next_cycle = cycle
+                break
+            self.apply_base(self.next_cycle)
+            self.queue_step(self.next_cycle)
 
     # Delineation
     def word(self, word, cycle):
         """One PCS word. A broken packet stays open, with its lanes idle, up to its end marker."""
+        self.idle_until(cycle)
+        self.apply_base(cycle)
         self.parse_word(word, cycle)
         self.queue_step(cycle)
 
+    def finish(self, cycle):
+        """Idle words after the last one, so that a pending loss summary is written."""
+        self.idle_until(cycle)
+
     def parse_word(self, word, cycle):
         if not word.valid:
             return
