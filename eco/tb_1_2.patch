--- a/tb/stlb_tb.sv
+++ b/tb/stlb_tb.sv
@@ -17,6 +17,7 @@
   localparam int STREAM_SPREAD      = 1;
   localparam int STREAM_RANDOM_BANK = 2;
   localparam int STREAM_TRAFFIC     = 3;
+  localparam int STREAM_OWN_BANK    = 4;
 
   // access codes: load, store and fetch, each with user privilege
   localparam logic [3:0] LOAD  = 4'b1001;
@@ -143,7 +144,12 @@
   logic         apb_pslverr;
   logic [15:0]  scan_out;
 
+  // only a four-bank build passes NUM_BANKS, because the gate-level netlist of stlb has no parameter
+`ifdef STLB_TB_NUM_BANKS
+  stlb #(.NUM_BANKS(`STLB_TB_NUM_BANKS)) dut (
+`else
   stlb dut (
+`endif
     .core0_req_valid       (core_req_valid[0]),
     .core0_req_ready       (core_req_ready[0]),
     .core0_req_va          (core_req_va[0]),
@@ -321,6 +327,7 @@
   int           window_responses = 0;
   bit           window_open = 0;
   int           hit_latency_max = 0;
+  int           stream_latency_max = 0;
   int           reset_generation = 0;
   bit           enable_off_window = 0;
   int           enable_window_id = 0;
@@ -401,12 +408,17 @@
     int bank;
     logic [35:0] cluster;
     case (stream_mode[port])
-      STREAM_SPREAD, STREAM_RANDOM_BANK: begin
-        bank = (stream_mode[port] == STREAM_SPREAD) ? int'((port + stream_count[port]) % num_banks)
-                                                    : int'(rng.below(num_banks));
+      STREAM_SPREAD, STREAM_RANDOM_BANK, STREAM_OWN_BANK: begin
+        case (stream_mode[port])
+          STREAM_SPREAD:   bank = int'((port + stream_count[port]) % num_banks);
+          STREAM_OWN_BANK: bank = port;
+          default:         bank = int'(rng.below(num_banks));
+        endcase
         cluster = bank_clusters[bank][rng.below(bank_clusters[bank].size())];
         request = new_request(port, cluster + 36'(rng.below(8)), workload_asid, workload_vmid, LOAD);
-        request.measure = (stream_mode[port] == STREAM_SPREAD);
+        // with four banks two ports share each bank of the spread, and its hits are not timed
+        request.measure = (stream_mode[port] == STREAM_OWN_BANK) ||
+                          (stream_mode[port] == STREAM_SPREAD && num_banks == 8);
         request.expect_hit = 1;
         return 1;
       end
@@ -490,6 +502,7 @@
         model.walks_between(request.va, request.asid, request.vmid, request.stamp, now) == 0)
       fail($sformatf("port %0d va %h: answered without a walk while enable is 0", port, request.va));
     if (request.measure && latency > hit_latency_max) hit_latency_max = latency;
+    if (request.measure && latency > stream_latency_max) stream_latency_max = latency;
     if (window_open) window_responses++;
     if (latency <= 12) responses_fast++;
     responses_total++;
@@ -1865,9 +1878,10 @@
     level = model.walk_level(target.vmid, target.asid, va);
   endtask
 
-  // responses in 1,000 cycles, after 300 of warm-up
-  task automatic measure_window(int mode, output int responses);
-    set_streams(mode);
+  // responses in 1,000 cycles after 300 of warm-up, with ports 0 to last streaming
+  task automatic measure_window(int mode, output int responses, output int latency_max, input int last = 7);
+    stream_latency_max = 0;
+    set_streams(mode, 0, last);
     wait_cycles(300);
     window_responses = 0;
     window_open = 1;
@@ -1876,15 +1890,51 @@
     responses = window_responses;
     set_streams(STREAM_OFF);
     wait_idle();
+    latency_max = stream_latency_max;
   endtask
 
-  // sustained workload: conflict-free spread over the banks, then random banks
+  // hits from an idle port to one idle bank, offered on consecutive edges
+  task automatic hit_burst(int port, int bank, int length);
+    rsp_payload_t response;
+    int           ids [$];
+    string        latencies;
+    bit           slow;
+    bit           spaced;
+    longint       latency;
+    wait_idle();
+    for (int k = 0; k < length; k++)
+      ids.push_back(issue(port, bank_clusters[bank][k % bank_clusters[bank].size()] + 36'(rng.below(8)),
+                          workload_asid, workload_vmid, LOAD, 1, 1));
+    foreach (ids[k]) wait_done(ids[k], response);
+    foreach (ids[k]) if (!done_flag.exists(ids[k])) return;
+
+    latencies = "";
+    slow = 0;
+    spaced = 0;
+    foreach (ids[k]) begin
+      latency = response_edge[ids[k]] - transfer_edge[ids[k]];
+      latencies = {latencies, $sformatf(" %0d", latency)};
+      if (latency > 11) slow = 1;
+      if (transfer_edge[ids[k]] != transfer_edge[ids[0]] + k) spaced = 1;
+    end
+    if (spaced) fail($sformatf("burst of %0d hits from port %0d to bank %0d not transferred on consecutive edges",
+                               length, port, bank));
+    if (slow) fail($sformatf("burst of %0d hits from port %0d to bank %0d: latencies%s, above 11", length, port, bank,
+                             latencies));
+  endtask
+
+  // sustained workload: spread over the banks, random banks, then each port on a bank of its own
   task automatic test_workload();
     logic [35:0]  va;
     rsp_payload_t response;
     int           spread;
     int           random_banks;
+    int           own_bank;
+    int           latency_max;
+    int           lookups_floor;
+    int           burst_ports [4] = '{0, 2, 5, 7};
     int           id;
+    lookups_floor = num_banks * 7900 / 8;
     for (int b = 0; b < num_banks; b++) begin
       for (int k = 0; k < 4; k++) begin
         va = fresh_cluster(b);
@@ -1903,8 +1953,21 @@
         void'(issue((b + k + 3) % 8, bank_clusters[b][k] + 36'(rng.below(8)), workload_asid, workload_vmid, LOAD, 1));
     wait_idle();
 
-    measure_window(STREAM_SPREAD, spread);
-    measure_window(STREAM_RANDOM_BANK, random_banks);
+    measure_window(STREAM_SPREAD, spread, latency_max);
+    measure_window(STREAM_RANDOM_BANK, random_banks, latency_max);
+
+    // port p streams to bank p
+    measure_window(STREAM_OWN_BANK, own_bank, latency_max, num_banks - 1);
+    if (own_bank < lookups_floor)
+      fail($sformatf("lookups_per_kcycle_own_bank %0d, below %0d", own_bank, lookups_floor));
+    if (latency_max > 11)
+      fail($sformatf("hit latency of ports streaming to banks of their own %0d, above 11", latency_max));
+
+    // bursts of 3 and 6 hits
+    foreach (burst_ports[i]) begin
+      hit_burst(burst_ports[i], (3 * burst_ports[i]) % num_banks, 3);
+      hit_burst(burst_ports[i], (3 * burst_ports[i]) % num_banks, 6);
+    end
 
     // lone hits, every port to every bank
     for (int p = 0; p < 8; p++) begin
@@ -1916,8 +1979,9 @@
 
     $display("FIGURE lookups_per_kcycle %0d", spread);
     $display("FIGURE lookups_per_kcycle_random %0d", random_banks);
+    $display("FIGURE lookups_per_kcycle_own_bank %0d", own_bank);
     $display("FIGURE hit_latency_max %0d", hit_latency_max);
-    if (spread < 7900) fail($sformatf("lookups_per_kcycle %0d, below 7900", spread));
+    if (spread < lookups_floor) fail($sformatf("lookups_per_kcycle %0d, below %0d", spread, lookups_floor));
     if (hit_latency_max > 11) fail($sformatf("hit_latency_max %0d, above 11", hit_latency_max));
   endtask
 
@@ -2235,6 +2299,71 @@
     foreach (ids[i]) wait_done(ids[i], response);
   endtask
 
+  // every port in turn alternates hits between a bank that the seven other ports keep busy and the
+  // other banks, which are otherwise idle, so that its hits to idle banks overtake its older ones
+  task automatic case_idle_bank_overtake(logic [7:0] vmid, logic [15:0] asid);
+    logic [35:0]  clusters [8][$];
+    int           busy;
+    int           busy_ids [$];
+    int           idle_ids [$];
+    int           idle_banks [$];
+    int           overtaken;
+    int           latency;
+    string        slow;
+
+    // four clusters in each bank, installed by a miss each
+    for (int b = 0; b < num_banks; b++) begin
+      for (int k = 0; k < 4; k++) begin
+        clusters[b].push_back(fresh_cluster(b));
+        map_cluster(vmid, asid, clusters[b][k], random_attr(), 1, 0, random_pa_cluster());
+        void'(issue(k, clusters[b][k] + 36'(rng.below(8)), asid, vmid, LOAD));
+      end
+    end
+    wait_idle();
+
+    // two busy banks for each port, so that every bank is idle in one of them
+    for (int p = 0; p < 8; p++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        busy = (p + 1 - phase) % num_banks;
+        busy_ids.delete();
+        idle_ids.delete();
+        idle_banks.delete();
+
+        // seven ports stream to the busy bank
+        for (int q = 0; q < 8; q++) begin
+          if (q == p) continue;
+          for (int k = 0; k < 2 * num_banks; k++)
+            void'(issue(q, clusters[busy][rng.below(4)] + 36'(rng.below(8)), asid, vmid, LOAD, 1));
+        end
+
+        // the port alternates between the busy bank and each other bank
+        for (int k = 0; k < num_banks; k++) begin
+          idle_banks.push_back((busy + 1 + k % (num_banks - 1)) % num_banks);
+          busy_ids.push_back(issue(p, clusters[busy][rng.below(4)] + 36'(rng.below(8)), asid, vmid, LOAD, 1));
+          idle_ids.push_back(issue(p, clusters[idle_banks[k]][rng.below(4)] + 36'(rng.below(8)), asid, vmid, LOAD, 1));
+        end
+        wait_idle();
+        foreach (idle_ids[k]) if (!done_flag.exists(idle_ids[k]) || !done_flag.exists(busy_ids[k])) begin fail($sformatf("idle_bank_overtake: port %0d with bank %0d busy, a hit not answered", p, busy)); return; end
+
+        // a hit takes 10 cycles. a grant lost to the port's oldest entry adds two, the lost slot and the next,
+        // in which the bank holds back a port with a single entry for it, and by then the busy bank's round
+        // robin has passed the port.
+        slow = "";
+        overtaken = 0;
+        foreach (idle_ids[k]) begin
+          latency = int'(response_edge[idle_ids[k]] - transfer_edge[idle_ids[k]]);
+          if (latency > 12) slow = {slow, $sformatf(" bank %0d in %0d", idle_banks[k], latency)};
+          if (response_edge[idle_ids[k]] < response_edge[busy_ids[k]]) overtaken++;
+        end
+        if (slow != "")
+          fail($sformatf("idle_bank_overtake: port %0d with bank %0d busy, hits to idle banks above 12 cycles:%s",
+                         p, busy, slow));
+        if (overtaken == 0)
+          fail($sformatf("idle_bank_overtake: no hit of port %0d overtook its older hit to busy bank %0d", p, busy));
+      end
+    end
+  endtask
+
   // miss table full with walk_ready low, then released
   task automatic test_storm();
     logic [7:0]   vmid;
@@ -2301,6 +2430,8 @@
     wait_cycles(400);
     walker.hold_ready = 0;
     wait_idle(60000);
+
+    case_idle_bank_overtake(vmid, asid);
     check_error_log("storm");
   endtask
 
