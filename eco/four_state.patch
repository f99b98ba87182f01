--- a/tests/gen_four_state_cases.py
+++ b/tests/gen_four_state_cases.py
@@ -23,6 +23,11 @@
 # QP_BASE that both benches write, the workload case's own
 QP_BASE = 0x000400
 
+# Port cycles from the set-up's QP_BASE write to the first word. The benches
+# write long before the traffic, so any lead that lets the loss summary
+# leave first gives the same stream.
+WRITE_LEAD = 16
+
 LOSS = pm.layout_g(0, 0, 0, 0, 0, pm.KIND_LOSS, 0, 0)
 HIT_FIELD_G = 0x3F << 14
 HIT_FIELD_R = 0x3F << 23
@@ -63,19 +68,45 @@
 
 
 def run_port(words, qp_base):
-    """The partition with no filter enabled and no limit from its partner."""
-    model = pm.PortModel(pm.Config(qp_base=qp_base, filters=[]))
+    """The partition with no filter enabled and no limit from its partner.
+
+    QP_BASE leaves reset at 0 and is written during set-up, so the write's
+    loss summary leads the stream of the traffic.
+    """
+    model = pm.PortModel(pm.Config(qp_base=0, filters=[]))
+    model.write_qp_base(qp_base, -WRITE_LEAD)
     model.run(words)
+    if model.config.qp_base != qp_base:
+        raise SystemExit("gen_four_state_cases: QP_BASE is %06x after the write, not %06x"
+                         % (model.config.qp_base, qp_base))
+    if not model.summaries or model.summaries[0].value != LOSS:
+        raise SystemExit("gen_four_state_cases: the stream does not begin with the QP_BASE write's loss summary")
     if model.floating:
         raise SystemExit("gen_four_state_cases: credit summaries without a partner limit")
     return model
 
 
+def leading_losses(values):
+    count = 0
+    while count < len(values) and values[count] == LOSS:
+        count += 1
+    return count
+
+
 def check_against_workload(values, reference, words):
-    """The stream must be the workload case's own, ended before the last word played, with the hits cleared."""
+    """The stream must be the workload case's own, ended before the last word played, with the hits cleared.
+
+    The stream begins with the reset's and the write's loss summaries. The
+    workload case begins with the reset's, and with the write's as well
+    when its own bench writes QP_BASE before the traffic.
+    """
     expected = [without_hits(value) for value, first, last, flags in reference
                 if last < words and not flags & pm.FLAG_FLOAT]
-    if [without_hits(value) for value in values] != expected:
+    values = [without_hits(value) for value in values]
+    if leading_losses(values) != 2 or leading_losses(expected) not in (1, 2):
+        raise SystemExit("gen_four_state_cases: %d and %d leading loss summaries, 2 and 1 or 2 needed"
+                         % (leading_losses(values), leading_losses(expected)))
+    if values[2:] != expected[leading_losses(expected):]:
         raise SystemExit("gen_four_state_cases: the stream differs from the workload case's summaries")
 
 
@@ -113,14 +144,15 @@
     words = read_words(os.path.join(CASES, WORKLOAD + "words.hex"))
     reference = read_reference(os.path.join(CASES, WORKLOAD + "summaries.hex"))
 
-    # partition: loss after the reset, the traffic, a loss after each later reset
+    # partition: loss after the reset, loss after the QP_BASE write, the
+    # traffic, a loss after each later reset
     model = run_port(words[:PORT_WORDS], QP_BASE)
     traffic = [LOSS] + [summary.value for summary in model.summaries]
     check_against_workload(traffic, reference, PORT_WORDS)
     stream = traffic + [LOSS, LOSS]
     write_case(os.path.join(arguments.out, "four_state_port_"), PORT_WORDS, [stream], [],
                "rltc_port_four_state_tb: words played, 1 stream and its length; "
-               "the port and core resets each end with a loss summary")
+               "the first reset, the QP_BASE write and the later port and core resets each end with a loss summary")
     print("four_state_port: %d words, %d summaries" % (PORT_WORDS, len(stream)))
 
     # top: the same words on every port, with no credit summaries
@@ -137,7 +169,8 @@
     write_case(os.path.join(arguments.out, "four_state_top_"), TOP_WORDS, streams, counters,
                "rltc_top_four_state_tb: words played, 4 streams and their lengths, then link counters "
                "0x020 to 0x02E after the traffic; credit summaries are left out of the streams and of "
-               "the untracked counts, and port 0's reset and the core reset each end with a loss summary")
+               "the untracked counts; the first reset and the QP_BASE write end with a loss summary on "
+               "every port, as do port 0's reset and the core reset")
     print("four_state_top: %d words, %d summaries on each port and %d more on port 0"
           % (TOP_WORDS, len(streams[1]), len(streams[0]) - len(streams[1])))
     print("four_state_top: link counters %s" % " ".join(str(value) for value in counters))
