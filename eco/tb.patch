--- a/tb/nanyuki_tb.sv
+++ b/tb/nanyuki_tb.sv
@@ -593,6 +593,7 @@
       "scan":        limit_us = 4000.0;
       "correlator":  limit_us = 3000.0;
       "requests":    limit_us = 20000.0;
+      "mbist_reset": limit_us = 1000.0;
       default:       limit_us = is_request_case(test) ? 4000.0 : 100.0;
     endcase
     #(limit_us * 1000.0);
@@ -2040,7 +2041,7 @@
   initial begin
     request_cases = '{"readonly_write", "commit_twice", "mbist_twice", "reset_crossing",
                       "start_replace", "channel_restart", "engine_stop",
-                      "result_clear_early", "result_clear_late", "result_clear_after",
+                      "result_clear_early", "result_clear_last", "result_clear_late", "result_clear_after",
                       "commit_snapshot", "epoch_edge", "epoch_period", "score_swap"};
   end
 
@@ -2188,6 +2189,10 @@
     result_clear_case(RUN_LAST - 1);
   endtask
 
+  task automatic case_result_clear_last();
+    result_clear_case(RUN_LAST);
+  endtask
+
   task automatic case_result_clear_late();
     result_clear_case(RUN_LAST + 1);
   endtask
@@ -2511,6 +2516,33 @@
                 pad_cycles >= int'(mbist_cycles) - 4 && pad_cycles <= int'(mbist_cycles) + 24);
   endtask
 
+  // The bench's table macro model stops this run at the reset, since the
+  // reset drops A_BIST_EN within one cycle of a BIST access. The case is
+  // left out of the requests run until that rule has an answer.
+  task automatic case_mbist_reset();
+    longint started;
+    longint ended;
+
+    reset_chip(8);
+    note("core reset during MBIST");
+    mbist_start(started);
+    cycles(4000);
+    reset_chip(4);
+    expect_true("BIST result pads after a reset during MBIST", !bist_pass && !bist_fail);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a reset during MBIST");
+    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a reset during MBIST");
+    reg_expect(REG_MBIST_CYCLES, 32'h0, "MBIST_CYCLES after a reset during MBIST");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset during MBIST");
+    cycles(12000);
+    expect_true("BIST result pads long after a reset during MBIST", !bist_pass && !bist_fail);
+
+    note("full run after the reset");
+    mbist_start(started);
+    wait_bist(16000, ended);
+    expect_true("bist_pass low after a run that follows a cut one", bist_pass && !bist_fail);
+    reg_expect(REG_MBIST_STATUS, 32'h0000_0006, "MBIST_STATUS after a run that follows a cut one");
+  endtask
+
   // The reset rises from 0 to 3.5 core periods after the SCLK edge that
   // completes a write, so it meets the command before, during and after
   // its crossing
@@ -2556,11 +2588,13 @@
       "readonly_write":     case_readonly_write();
       "commit_twice":       case_commit_twice();
       "mbist_twice":        case_mbist_twice();
+      "mbist_reset":        case_mbist_reset();
       "reset_crossing":     case_reset_crossing();
       "start_replace":      case_start_replace();
       "channel_restart":    case_channel_restart();
       "engine_stop":        case_engine_stop();
       "result_clear_early": case_result_clear_early();
+      "result_clear_last":  case_result_clear_last();
       "result_clear_late":  case_result_clear_late();
       "result_clear_after": case_result_clear_after();
       "commit_snapshot":    case_commit_snapshot();
