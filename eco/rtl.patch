--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -210,6 +210,7 @@
   logic                   commit_strobe;
   logic                   release_strobe;
   logic                   bist_strobe;
+  logic [2:0]             irq_status;
 
   assign window_response = {rsp_loop.done, rsp_slave.done, rsp_master1.done,
                             rsp_master0.done, rsp_score.done, rsp_table.done};
@@ -237,6 +238,9 @@
     end
   end
 
+  // A write of 1 to RESULT releases the map only while RESULT reads 1, so a
+  // write in the last cycle of a run cannot release the map that the run
+  // publishes at its end
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       request_pulse  <= 1'b0;
@@ -252,7 +256,7 @@
       enable_strobe  <= write_ch_enable && !enable_refused;
       start_strobe   <= write_ch_start && !enable_refused;
       commit_strobe  <= write_eng_commit && host_cmd_wdata[0];
-      release_strobe <= write_irq_status && host_cmd_wdata[0] && !eng_published;
+      release_strobe <= write_irq_status && host_cmd_wdata[0] && irq_status[0];
       bist_strobe    <= bist_accepted;
     end
   end
@@ -416,7 +420,6 @@
   // Interrupt and sticky status
   // ==========================================================================
 
-  logic [2:0] irq_status;
   logic [2:0] irq_set;
   logic [2:0] irq_clear;
   logic [4:0] sticky;
