--- a/tests/unit/host/host_tb.sv
+++ b/tests/unit/host/host_tb.sv
@@ -620,16 +620,27 @@
     core_cycles(8);
     check(!irq_out, "irq_out after clearing");
 
-    // Hardware set against host clear
+    // Hardware set against host clear. The clear of a RESULT that reads 1
+    // releases the map, and the clear of one that reads 0 releases nothing.
     pulse_input(eng_published);
     releases = release_count;
     helper_action = HELPER_PUBLISH;
     spi_write(REG_IRQ_STATUS, 32'h1);
     wait (helper_action == HELPER_IDLE);
-    check(release_count == releases, "map released although RESULT was set again");
+    check(release_count == releases + 1, "clear of a RESULT that read 1 gave no release");
     expect_read(REG_IRQ_STATUS, 32'h1, "RESULT set in the cycle of its clear");
     spi_write(REG_IRQ_STATUS, 32'h1);
     expect_read(REG_IRQ_STATUS, 32'h0, "RESULT cleared");
+    releases = release_count;
+    spi_write(REG_IRQ_STATUS, 32'h1);
+    check(release_count == releases, "clear of a RESULT that read 0 released the map");
+    helper_action = HELPER_PUBLISH;
+    spi_write(REG_IRQ_STATUS, 32'h1);
+    wait (helper_action == HELPER_IDLE);
+    check(release_count == releases, "map released in the cycle of its publication");
+    expect_read(REG_IRQ_STATUS, 32'h1, "RESULT published in the cycle of a clear");
+    spi_write(REG_IRQ_STATUS, 32'h1);
+    expect_read(REG_IRQ_STATUS, 32'h0, "RESULT cleared");
 
     pulse_input(eng_epoch_skipped);
     expect_read(REG_STICKY, 32'h4, "STICKY EPOCH_SKIPPED");
