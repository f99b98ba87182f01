--- a/tb/rltc_port_tb.sv
+++ b/tb/rltc_port_tb.sv
@@ -256,6 +256,9 @@
                 end
                 matched[pointer] = 1'b1;
                 pointer = pointer + 1;
+                loss_total = loss_total + count;
+                loss_since_counters = loss_since_counters + count;
+                loss_since_core = loss_since_core + count;
             end else if ((flags & FLAG_LOSSY) != 0) begin
                 if (count == 0) begin
                     fail("loss summary with a count of zero");
@@ -705,7 +708,7 @@
     reg case_ok = 1'b0;
     task automatic load_case();
         integer index;
-        prefix = {"tests/cases/port_", test_name, "_"};
+        prefix = {"build/eco1/src/tests/cases/port_", test_name, "_"};
         for (index = 0; index < META_ENTRIES; index = index + 1) begin
             meta[index] = 32'hFFFF_FFFF;
         end
@@ -1060,7 +1063,9 @@
         reg_read(REG_ID, identity);
 
         // port domain held in reset, with a write as the last port access
-        // before it, so that nothing may repeat that write after the reset
+        // before it, so that nothing may repeat that write after the reset.
+        // Its own loss summary can come before or after the reset's.
+        resync_pending = 1'b1;
         reg_write_word(REG_QP_BASE, meta[META_QP_BASE]);
         @(negedge prt_clk);
         prt_rst_n = 1'b0;
--- a/tests/gen_port_cases.py
+++ b/tests/gen_port_cases.py
@@ -274,6 +274,9 @@
         imports, alive = import_events(self.traffic.events)
         model = pm.PortModel(self.config, imports, alive)
         model.model_queue = not self.flags & FLAG_LOSSY
+
+        # The configuration's QP_BASE write sends a loss summary ahead of the traffic
+        model.write_qp_base(self.config.qp_base, -CONFIG_LEAD)
         for index, word in enumerate(self.words):
             if self.prt_reset and index == self.prt_reset[0]:
                 model.reset_prt_state(self.prt_reset[1])
@@ -469,6 +472,9 @@
 # A summary leaves the writer this many port cycles after its packet's last word
 SUMMARY_DELAY = 6
 
+# Model cycles between the configuration's QP_BASE write and the first word
+CONFIG_LEAD = 16
+
 
 def config_with(qp_base, filters=None):
     config = pm.Config(qp_base=qp_base, credit_summaries=CREDIT_SUMMARIES)
