--- a/tb/stlb_tb.sv
+++ b/tb/stlb_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [11:0] REG_CTRL      = 12'h004;
   localparam logic [11:0] REG_INJECT    = 12'h008;
   localparam logic [11:0] REG_ERR_COUNT = 12'h00C;
-  localparam logic [11:0] REG_ERR_LAST  = 12'h010;
+  localparam logic [11:0] REG_ERR_FIRST = 12'h010;
   localparam logic [11:0] REG_ERR_CLEAR = 12'h014;
 
   localparam int STREAM_OFF         = 0;
@@ -96,6 +96,9 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  realtime clk_edge_time = 0;
+  always @(posedge clk) clk_edge_time = $realtime;
+
   // design ports
   logic        core_req_valid      [8];
   logic        core_req_ready      [8];
@@ -337,6 +340,7 @@
   logic [7:0]   workload_vmid = 8'h01;
   logic [15:0]  workload_asid = 16'h0001;
   target_t      targets [$];
+  target_t      multi_hit_targets [8];
 
   function automatic void fail(string message);
     errors++;
@@ -871,12 +875,12 @@
 
   task automatic check_error_log(string what);
     logic [31:0] count;
-    logic [31:0] last;
+    logic [31:0] first;
     string message;
     repeat (12) @(negedge apb_pclk);
     apb.read(REG_ERR_COUNT, count);
-    apb.read(REG_ERR_LAST, last);
-    message = error_log.compare(count, last);
+    apb.read(REG_ERR_FIRST, first);
+    message = error_log.compare(count, first);
     if (message != "") fail($sformatf("%s: %s", what, message));
   endtask
 
@@ -2521,6 +2525,9 @@
     report_lookup_and_fill(bank_hash(va, num_banks), ERR_TAG_PARITY);
     check_error_log("parity check on again");
     case_multi_hit_every_bank();
+    case_first_report_kept(vmid, asid);
+    case_reports_of_one_cycle(vmid, asid);
+    case_reports_around_clear();
 
     apb.write(REG_ERR_CLEAR, 32'h1);
     error_log.clear();
@@ -2563,7 +2570,146 @@
       expect_fill(b % 8, cluster + 36'(rng.below(8)), asid, vmid, LOAD, {what, ", cluster under the 2 MB page"}, response);
       error_log.report(b, ERR_MULTI_HIT);
       check_error_log(what);
+      multi_hit_targets[b] = '{cluster, vmid, asid, 8};
+    end
+  endtask
+
+  // two reports after ERR_CLEAR, the first in a higher bank than the second
+  task automatic case_first_report_kept(logic [7:0] vmid, logic [15:0] asid);
+    logic [35:0] first;
+    logic [35:0] second;
+    int          first_bank;
+    int          second_bank;
+    first_bank = rng.range(num_banks / 2, num_banks - 1);
+    second_bank = rng.below(num_banks / 2);
+    fill_bad_word(0, 0, 0, vmid, asid, "first report: fill with injected tag parity", "first report", first, first_bank);
+    fill_bad_word(1, 1, 0, vmid, asid, "second report: fill with injected data parity", "second report", second,
+                  second_bank);
+    apb.write(REG_ERR_CLEAR, 32'h1);
+    error_log.clear();
+    check_error_log("ERR_CLEAR ahead of two reports");
+
+    invalidate(INV_KIND_PAGE, first + 36'd1, asid, vmid);
+    error_log.report(first_bank, ERR_TAG_PARITY);
+    check_error_log("first report after ERR_CLEAR");
+    invalidate(INV_KIND_PAGE, second + 36'd2, asid, vmid);
+    error_log.report(second_bank, ERR_DATA_PARITY);
+    check_error_log("second report after ERR_CLEAR");
+  endtask
+
+  // lookups transferred at one edge into several banks, each over a bad word or a multiple hit, the
+  // lowest bank on the highest port
+  task automatic case_reports_of_one_cycle(logic [7:0] vmid, logic [15:0] asid);
+    logic [1:0]   code [8];
+    target_t      target [8];
+    int           id [8];
+    int           lowest;
+    int           port;
+    longint       edge_number;
+    rsp_payload_t response;
+    string        what;
+    lowest = rng.below(num_banks - 1);
+    what = $sformatf("reports of one cycle from bank %0d up", lowest);
+    for (int b = 0; b < num_banks; b++) begin
+      code[b] = 0;
+      if (b == lowest || (b > lowest && rng.chance(60))) code[b] = 2'(rng.range(1, 3));
+    end
+    code[rng.range(lowest + 1, num_banks - 1)] = 2'(rng.range(1, 3));
+
+    // bad words and multiple hits
+    for (int b = 0; b < num_banks; b++) begin
+      logic [35:0] va;
+      if (code[b] == ERR_MULTI_HIT) begin
+        target[b] = multi_hit_targets[b];
+      end else if (code[b] != 0) begin
+        fill_bad_word(code[b] == ERR_DATA_PARITY, b % 8, 0, vmid, asid, {what, ": fill with injected parity"}, what, va, b);
+        target[b] = '{va, vmid, asid, 8};
+      end
+    end
+    apb.write(REG_ERR_CLEAR, 32'h1);
+    error_log.clear();
+    check_error_log({what, ": ERR_CLEAR"});
+
+    // one edge, every bank
+    edge_number = cycle + 4;
+    port = 7;
+    for (int b = 0; b < num_banks; b++) begin
+      if (code[b] == 0) continue;
+      id[b] = issue_at(port, target[b].va + 36'(rng.range(1, 7)), target[b].asid, target[b].vmid, LOAD, edge_number);
+      port--;
+    end
+    for (int b = 0; b < num_banks; b++) begin
+      if (code[b] == 0) continue;
+      wait_done(id[b], response);
+      if (transfer_edge[id[b]] != edge_number)
+        fail($sformatf("%s: lookup in bank %0d transferred at edge %0d, not %0d", what, b, transfer_edge[id[b]], edge_number));
+    end
+
+    // the lookups in bank order, then the fills over the bad words
+    for (int b = 0; b < num_banks; b++)
+      if (code[b] != 0) error_log.report(b, code[b]);
+    for (int b = 0; b < num_banks; b++)
+      if (code[b] == ERR_TAG_PARITY || code[b] == ERR_DATA_PARITY) error_log.report(b, code[b]);
+    check_error_log(what);
+  endtask
+
+  // multiple-hit lookups on consecutive edges, a high bank and then a low one, swept across the edge at
+  // which ERR_CLEAR takes effect. The ports do not show that edge, so it is taken as the one step that
+  // loses the first report and keeps the second.
+  task automatic case_reports_around_clear();
+    target_t      ahead;
+    target_t      high;
+    target_t      low;
+    int           ahead_bank;
+    int           high_bank;
+    int           low_bank;
+    int           id [2];
+    int           boundary;
+    bit           found;
+    longint       write_end;
+    logic [31:0]  count;
+    rsp_payload_t response;
+    string        what;
+    low_bank = rng.below(num_banks / 2);
+    high_bank = rng.range(num_banks / 2, num_banks - 1);
+    ahead_bank = rng.below(num_banks);
+    while (ahead_bank == low_bank || ahead_bank == high_bank) ahead_bank = rng.below(num_banks);
+    ahead = multi_hit_targets[ahead_bank];
+    high = multi_hit_targets[high_bank];
+    low = multi_hit_targets[low_bank];
+    found = 0;
+    boundary = 0;
+    for (int offset = -11; offset <= 2; offset++) begin
+      what = $sformatf("ERR_CLEAR with lookups at edges %0d and %0d from the write", offset, offset + 1);
+      expect_fill(0, ahead.va + 36'(rng.below(8)), ahead.asid, ahead.vmid, LOAD, {what, ": report ahead"}, response);
+      error_log.report(ahead_bank, ERR_MULTI_HIT);
+
+      // the write completes at the second rising edge of apb_pclk after the next falling one, 12.5 ns on
+      @(negedge apb_pclk);
+      write_end = cycle + longint'($floor(($realtime + 12.5 - clk_edge_time) / period_ns));
+      id[0] = issue_at(1, high.va + 36'(rng.below(8)), high.asid, high.vmid, LOAD, write_end + offset);
+      id[1] = issue_at(2, low.va + 36'(rng.below(8)), low.asid, low.vmid, LOAD, write_end + offset + 1);
+      apb.write(REG_ERR_CLEAR, 32'h1);
+      error_log.clear();
+      wait_done(id[0], response);
+      wait_done(id[1], response);
+      if (transfer_edge[id[0]] != write_end + offset || transfer_edge[id[1]] != write_end + offset + 1)
+        fail($sformatf("%s: transferred at edges %0d and %0d, not %0d and %0d", what, transfer_edge[id[0]],
+                       transfer_edge[id[1]], write_end + offset, write_end + offset + 1));
+
+      // the count gives the step, the model then checks both registers
+      repeat (12) @(negedge apb_pclk);
+      apb.read(REG_ERR_COUNT, count);
+      if (!found && count[15:0] != 0) begin
+        found = 1;
+        boundary = offset;
+      end
+      if (found && offset > boundary) error_log.report(high_bank, ERR_MULTI_HIT);
+      if (found) error_log.report(low_bank, ERR_MULTI_HIT);
+      check_error_log(what);
     end
+    if (!found || boundary == -11 || boundary == 2) fail("ERR_CLEAR sweep: the edge of the clear is not inside the sweep");
+    $display("ERR_CLEAR sweep: the first lookup counted is transferred at edge %0d from the write", boundary + 1);
   endtask
 
   // CTRL changed in mid-traffic, registers and unmapped addresses
@@ -2586,7 +2732,7 @@
     apb_expect(REG_ID, 32'hFFFF_FFFF, {16'h5354, 8'h4C, 8'(num_banks)}, "ID after a write");
     apb_expect(REG_CTRL, 32'h3, 32'h3, "CTRL reset value");
     apb_expect(REG_INJECT, 32'h1, 32'h0, "INJECT reset value");
-    apb_expect(REG_ERR_LAST, 32'h8000_0000, 32'h0, "ERR_LAST reset value");
+    apb_expect(REG_ERR_FIRST, 32'h8000_0000, 32'h0, "ERR_FIRST reset value");
     apb.read(12'h018, data);
     apb.write(12'h01C, 32'hFFFF_FFFF);
     apb.read(12'h800, data);
--- a/model/stlb_ref.sv
+++ b/model/stlb_ref.sv
@@ -115,13 +115,13 @@
     bit           fault;
   } walk_record_t;
 
-  // parity log as seen through ERR_COUNT and ERR_LAST
+  // parity log as seen through ERR_COUNT and ERR_FIRST, which keeps the first report after a reset or a clear
   class error_log_model;
     int unsigned count;
-    bit          last_valid;
-    logic [2:0]  last_bank;
-    logic [1:0]  last_code;
-    int          last_way;
+    bit          first_valid;
+    logic [2:0]  first_bank;
+    logic [1:0]  first_code;
+    int          first_way;
 
     function new();
       clear();
@@ -129,33 +129,35 @@
 
     function void clear();
       count = 0;
-      last_valid = 0;
-      last_bank = 0;
-      last_code = 0;
-      last_way = -1;
+      first_valid = 0;
+      first_bank = 0;
+      first_code = 0;
+      first_way = -1;
     endfunction
 
-    // way -1 when the bank's choice of way is not given by the specification
+    // reports of one cycle are given lowest bank first, and way -1 when the bank's choice of way is
+    // not given by the specification
     function void report(int bank, logic [1:0] code, int way = -1);
       if (count < 65535) count++;
-      last_valid = 1;
-      last_bank = bank[2:0];
-      last_code = code;
-      last_way = way;
+      if (first_valid) return;
+      first_valid = 1;
+      first_bank = bank[2:0];
+      first_code = code;
+      first_way = way;
     endfunction
 
-    function string compare(logic [31:0] count_reg, logic [31:0] last_reg);
+    function string compare(logic [31:0] count_reg, logic [31:0] first_reg);
       if (count_reg[15:0] != count[15:0])
         return $sformatf("ERR_COUNT %0d, expected %0d", count_reg[15:0], count);
-      if (last_reg[31] != last_valid)
-        return $sformatf("ERR_LAST valid %0b, expected %0b", last_reg[31], last_valid);
-      if (!last_valid) return "";
-      if (last_reg[6:4] != last_bank)
-        return $sformatf("ERR_LAST bank %0d, expected %0d", last_reg[6:4], last_bank);
-      if (last_reg[1:0] != last_code)
-        return $sformatf("ERR_LAST code %0d, expected %0d", last_reg[1:0], last_code);
-      if (last_way >= 0 && last_reg[3:2] != last_way[1:0])
-        return $sformatf("ERR_LAST way %0d, expected %0d", last_reg[3:2], last_way);
+      if (first_reg[31] != first_valid)
+        return $sformatf("ERR_FIRST valid %0b, expected %0b", first_reg[31], first_valid);
+      if (!first_valid) return "";
+      if (first_reg[6:4] != first_bank)
+        return $sformatf("ERR_FIRST bank %0d, expected %0d", first_reg[6:4], first_bank);
+      if (first_reg[1:0] != first_code)
+        return $sformatf("ERR_FIRST code %0d, expected %0d", first_reg[1:0], first_code);
+      if (first_way >= 0 && first_reg[3:2] != first_way[1:0])
+        return $sformatf("ERR_FIRST way %0d, expected %0d", first_reg[3:2], first_way);
       return "";
     endfunction
   endclass
