--- a/rtl/stlb_parity_log.sv
+++ b/rtl/stlb_parity_log.sv
@@ -45,7 +45,7 @@
   logic [1:0]       report_way;
   logic [1:0]       report_code;
 
-  // reports of this cycle, the lowest bank is kept as the last one
+  // reports of this cycle, the lowest bank is the one kept
   always_comb begin
     reports      = '0;
     report_found = 1'b0;
@@ -73,7 +73,7 @@
     .q   ({clear_request_clk, copy_acknowledge_clk})
   );
 
-  // count and last error, clk domain
+  // count and first error since reset or clear, clk domain
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       count                 <= '0;
@@ -89,7 +89,7 @@
         last_valid <= 1'b0;
       end else begin
         count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
-        if (report_found) begin
+        if (report_found && !last_valid) begin
           last_valid <= 1'b1;
           last_bank  <= report_bank;
           last_way   <= report_way;
