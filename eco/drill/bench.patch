diff --git a/tb/chinquapin_tb.sv b/tb/chinquapin_tb.sv
index 8592806..79e8b91 100644
--- a/tb/chinquapin_tb.sv
+++ b/tb/chinquapin_tb.sv
@@ -1273,6 +1273,12 @@ module chinquapin_tb #(
     end
   end
 
+  // STATUS with no burst in the design, where only bit 4 can be set: it follows the bench's
+  // count of malformed bursts, which restarts at every core reset as the flag does
+  function automatic logic [31:0] expected_status_at_rest();
+    return {27'd0, expected_malformed != 0, 4'd0};
+  endfunction
+
   task automatic check_counters(input string label);
     ahb_request_t requests [$];
     requests = '{read_check(ADDRESS_BURSTS, 32'(expected_accepted % 65536)),
@@ -1339,7 +1345,7 @@ module chinquapin_tb #(
     wait_core_cycles(200);
     waiting_for = "final register checks";
     check_counters("end");
-    requests = '{read_check(ADDRESS_STATUS, 32'h0),
+    requests = '{read_check(ADDRESS_STATUS, expected_status_at_rest()),
                  read_check(ADDRESS_ARM, 32'(expected_accepted % 2) << 8)};
     ahb_check(requests, "end");
     check_errorlog("end ERRADDR");
@@ -1495,6 +1501,8 @@ module chinquapin_tb #(
     if (value !== armed) begin
       report_error($sformatf("%s: ARM after the core reset %h, expected %h", label, value, armed));
     end
+    requests = '{read_check(ADDRESS_STATUS, 32'h0)};
+    ahb_check(requests, {label, ": STATUS after the core reset"});
     check_counters({label, " after the core reset"});
     if (rearm) begin
       requests = '{write_okay(ADDRESS_ARM, 32'h3), read_check(ADDRESS_ARM, 32'h3)};
@@ -1567,9 +1575,10 @@ module chinquapin_tb #(
 
   // the front end sends the rest of a burst that a core reset cut after 100 beats
   task automatic short_burst_after_core_reset();
-    ahb_request_t requests [$];
-    int           taken_mark;
-    int           finished_mark;
+    ahb_request_t  requests [$];
+    ahb_response_t response;
+    int            taken_mark;
+    int            finished_mark;
     waiting_for = "bursts before the short burst";
     while (stream_jobs.size() != 0 || job_active || expected_bursts.size() != 0 || bank_plan.size() != 0) begin
       @(negedge clk_core);
@@ -1601,12 +1610,23 @@ module chinquapin_tb #(
     end
     wait_core_cycles(300);
     requests = '{read_check(ADDRESS_ARM, 32'h1), read_check(ADDRESS_BADBURST, 32'h1),
-                 read_check(ADDRESS_BURSTS, 32'h0)};
-    ahb_check(requests, "ARM, BADBURST and BURSTS after the short burst");
+                 read_check(ADDRESS_BURSTS, 32'h0), read_check(ADDRESS_STATUS, 32'h10)};
+    ahb_check(requests, "ARM, BADBURST, BURSTS and STATUS after the short burst");
 
     // a whole burst then takes bank 0
     push_job(2);
     wait_output(bursts_out + 1);
+    wait_core_cycles(200);
+    requests = '{read_check(ADDRESS_STATUS, 32'h10)};
+    ahb_check(requests, "STATUS after a whole burst that followed the short burst");
+
+    // only a core reset clears the malformed flag
+    core_reset_pulse(20, 1'b0);
+    access_after_core_reset(read_any(ADDRESS_STATUS), response);
+    if (!response.error && response.rdata !== 32'h0) begin
+      report_error($sformatf("STATUS read just after the core reset gave %h", response.rdata));
+    end
+    recover_after_core_reset(32'h0, "reset after the short burst", 1'b0);
   endtask
 
   task automatic fabric_pulse(input real delay_ns, input real low_ns);
@@ -1849,6 +1869,7 @@ module chinquapin_tb #(
   endtask
 
   task automatic test_malformed();
+    ahb_request_t requests [$];
     if (burst_count < 3) begin
       finish_fail("the malformed test needs three bursts");
       return;
@@ -1863,6 +1884,13 @@ module chinquapin_tb #(
     push_job(2, SAMPLE_BEATS - 1, SAMPLE_BEATS - 2);
     push_job(2);
     wait_output(3);
+
+    // the malformed flag stays set after the good bursts and ignores writes
+    wait_core_cycles(200);
+    requests = '{read_check(ADDRESS_STATUS, 32'h10), write_okay(ADDRESS_STATUS, 32'h0),
+                 read_check(ADDRESS_STATUS, 32'h10), write_okay(ADDRESS_STATUS, 32'hffff_ffff),
+                 read_check(ADDRESS_STATUS, 32'h10), read_check(ADDRESS_BADBURST, 32'h5)};
+    ahb_check(requests, "STATUS after the malformed bursts");
     test_prefilter_pace();
   endtask
 
