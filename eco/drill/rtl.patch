diff --git a/rtl/chq_core_registers.sv b/rtl/chq_core_registers.sv
index ef14c57..4ce7a9c 100644
--- a/rtl/chq_core_registers.sv
+++ b/rtl/chq_core_registers.sv
@@ -58,6 +58,7 @@ module chq_core_registers #(
   logic [15:0] malformed_count;
   logic [15:0] empty_count;
   logic [15:0] capped_count;
+  logic        malformed_seen;
   logic [15:0] read_data;
   logic [4:0]  counter_busy;
 
@@ -155,6 +156,16 @@ module chq_core_registers #(
     end
   end
 
+  // malformed flag
+  // ungated below the idle gate: one flop, for which a gate of its own would cost more than it saves
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      malformed_seen <= 1'b0;
+    end else begin
+      malformed_seen <= malformed_seen | event_malformed;
+    end
+  end
+
   // event counters
   chq_control_counter #(.EVENTS(1)) u_burst_counter (
     .clock       (clock),
@@ -209,7 +220,7 @@ module chq_core_registers #(
   always_comb begin
     case ({coefficient_access, index[2:0]})
       4'h0:    read_data = {7'd0, next_bank, 6'd0, bank_armed};
-      4'h1:    read_data = {12'd0, status};
+      4'h1:    read_data = {11'd0, malformed_seen, status};
       4'h2:    read_data = burst_count;
       4'h3:    read_data = done_count;
       4'h4:    read_data = malformed_count;
