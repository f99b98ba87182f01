--- a/rtl/rltc_summary_writer.v
+++ b/rtl/rltc_summary_writer.v
@@ -7,6 +7,7 @@
     input  wire         rst_n,
 
     input  wire [23:0]  qp_base,
+    input  wire         qp_base_write,
 
     input  wire [1:0]   hx_done,
     input  wire [1:0]   crc_done,
@@ -226,7 +227,26 @@
     wire [24:0] lost_sum   = {1'b0, lost} + {21'd0, dropped_previous};
     wire [23:0] lost_total = lost_sum[24] ? 24'hFF_FFFF : lost_sum[23:0];
 
-    assign restart = loss_pending & ~write_held & (occupancy == 2'd0) & write_half_empty & (offered < 3'd2);
+    // A QP_BASE write takes effect at the edge after its strobe. W1 and W2
+    // hold summaries of the old base for two cycles after that edge, so no
+    // restart may pass a loss summary into the queue while they are there,
+    // and the writer enters loss mode as the first summary of the new base
+    // reaches W2. The loss summary then lies between the two bases.
+    reg base_in_w1;
+    reg base_in_w2;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            base_in_w1 <= 1'b0;
+            base_in_w2 <= 1'b0;
+        end else begin
+            base_in_w1 <= qp_base_write;
+            base_in_w2 <= base_in_w1;
+        end
+    end
+
+    assign restart = loss_pending & ~write_held & (occupancy == 2'd0) & write_half_empty & (offered < 3'd2)
+                   & ~base_in_w1 & ~base_in_w2;
 
     always @(*) begin
         for (rank = 0; rank < 2; rank = rank + 1) begin
@@ -279,7 +299,7 @@
             end else begin
                 occupancy <= remaining + accepted[1:0];
             end
-            if (write_held | (dropped != 4'd0)) begin
+            if (write_held | (dropped != 4'd0) | base_in_w2) begin
                 loss_pending <= 1'b1;
             end else if (restart) begin
                 loss_pending <= 1'b0;
--- a/rtl/rltc_port.v
+++ b/rtl/rltc_port.v
@@ -355,6 +355,7 @@
         .clk               (prt_clk),
         .rst_n             (prt_reset_n),
         .qp_base           (qp_base),
+        .qp_base_write     (bus_write & (bus_address == 12'h003)),
         .hx_done           (hx_done),
         .crc_done          (crc_done),
         .crc_icrc_ok       (crc_icrc_ok),
