--- a/rtl/stlb_hub.sv
+++ b/rtl/stlb_hub.sv
@@ -103,6 +103,7 @@
   logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     port_request;
   logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     port_head;
   logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     port_second;
+  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     port_multiple;
   logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     port_accept;
   logic [NUM_PORTS-1:0][LOOKUP_W-1:0]      port_payload;
 
@@ -241,6 +242,7 @@
       .bank_request  (port_request[i]),
       .bank_head     (port_head[i]),
       .bank_second   (port_second[i]),
+      .bank_multiple (port_multiple[i]),
       .accept_bank   (port_accept[i]),
       .out_payload   (port_payload[i])
     );
@@ -255,6 +257,7 @@
     .port_request    (port_request),
     .port_head       (port_head),
     .port_second     (port_second),
+    .port_multiple   (port_multiple),
     .port_payload    (port_payload),
     .port_accept     (port_accept),
     .retry_room1     (retry_room1),
--- a/rtl/stlb_ingress_queue.sv
+++ b/rtl/stlb_ingress_queue.sv
@@ -19,6 +19,7 @@
   output logic [NUM_BANKS-1:0] bank_request,
   output logic [NUM_BANKS-1:0] bank_head,
   output logic [NUM_BANKS-1:0] bank_second,
+  output logic [NUM_BANKS-1:0] bank_multiple,
 
   // accepted grant
   input  logic [NUM_BANKS-1:0] accept_bank,
@@ -42,6 +43,7 @@
   logic [NUM_BANKS-1:0]         request_next;
   logic [NUM_BANKS-1:0]         head_next;
   logic [NUM_BANKS-1:0]         second_next;
+  logic [NUM_BANKS-1:0]         multiple_next;
   logic [DEPTH-1:0]             remain_second;
   logic                         remain_single;
   logic [NUM_BANKS-1:0]         in_bank_hit;
@@ -86,7 +88,9 @@
     remain_single = (remain != '0) && ((remain & (remain - 1'b1)) == '0);
   end
 
-  // oldest remaining entry for each bank, else the arriving one
+  // oldest remaining entry for each bank, else the arriving one. second
+  // marks the bank of the port's second oldest entry, and multiple a bank
+  // that holds at least two of the port's entries.
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       in_bank_hit[b] = in_valid && (in_bank == 3'(b));
@@ -105,13 +109,13 @@
         oldest_next[b]  = bank_oldest[b];
         request_next[b] = 1'b1;
         head_next[b]    = (bank_oldest[b] & remain_head) != '0;
-        second_next[b]  = (bank_oldest[b] & remain_second) != '0;
       end else begin
         oldest_next[b]  = in_bank_hit[b] ? write_slot : '0;
         request_next[b] = in_bank_hit[b];
         head_next[b]    = in_bank_hit[b] && (remain == '0);
-        second_next[b]  = in_bank_hit[b] && remain_single;
       end
+      second_next[b]   = ((bank_match[b] & remain_second) != '0) || (in_bank_hit[b] && remain_single);
+      multiple_next[b] = ((bank_match[b] & (bank_match[b] - 1'b1)) != '0) || ((bank_match[b] != '0) && in_bank_hit[b]);
     end
   end
 
@@ -142,6 +146,7 @@
       bank_request  <= '0;
       bank_head     <= '0;
       bank_second   <= '0;
+      bank_multiple <= '0;
       credit_return <= 1'b0;
       for (int b = 0; b < NUM_BANKS; b++) begin
         oldest[b] <= '0;
@@ -152,6 +157,7 @@
       bank_request  <= request_next;
       bank_head     <= head_next;
       bank_second   <= second_next;
+      bank_multiple <= multiple_next;
       credit_return <= dequeue != '0;
       for (int b = 0; b < NUM_BANKS; b++) begin
         oldest[b] <= oldest_next[b];
--- a/rtl/stlb_issue_arbiter.sv
+++ b/rtl/stlb_issue_arbiter.sv
@@ -11,6 +11,7 @@
   input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        port_request,
   input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        port_head,
   input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        port_second,
+  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        port_multiple,
   input  logic [NUM_PORTS-1:0][LOOKUP_W-1:0]         port_payload,
   output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]        port_accept,
 
@@ -92,10 +93,23 @@
   logic [NUM_PORTS-1:0][NUM_BANKS-1:0] oldest;
   logic [NUM_BANKS-1:0][LOOKUP_W-1:0]  lookup_payload;
   logic [NUM_BANKS-1:0][PORT_W-1:0]    lookup_port;
+  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] held;
   logic [NUM_PORTS-1:0][3:0]           answers;
 
   assign replay_port = replay_fields[ENTRY_W +: PORT_W];
 
+  // A bank's grant of last cycle may be taking the port's only entry for
+  // that bank, which the queue registers still show, so the port is held
+  // back there for a cycle. A port with another entry for the bank competes,
+  // since one entry at most leaves a port in a cycle.
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        held[b][p] = grant_lookup[b] && grant_port[b][p] && !port_multiple[p][b];
+      end
+    end
+  end
+
   // a port whose oldest entry holds a grant offers its second oldest as its
   // oldest, because the queue registers still show the granted one
   always_comb begin
@@ -119,7 +133,7 @@
       contested_head[b] = 1'b0;
       seen           = 1'b0;
       for (int p = 0; p < NUM_PORTS; p++) begin
-        if (oldest[p][b] && !(grant_lookup[b] && grant_port[b][p])) begin
+        if (oldest[p][b] && !held[b][p]) begin
           contested_head[b] = contested_head[b] | seen;
           seen           = 1'b1;
         end
@@ -128,7 +142,7 @@
     for (int p = 0; p < NUM_PORTS; p++) begin
       sole_head[p] = 1'b0;
       for (int b = 0; b < NUM_BANKS; b++) begin
-        if (oldest[p][b] && !contested_head[b] && lookup_open[b] && !(grant_lookup[b] && grant_port[b][p])) begin
+        if (oldest[p][b] && !contested_head[b] && lookup_open[b] && !held[b][p]) begin
           sole_head[p] = 1'b1;
         end
       end
@@ -164,9 +178,8 @@
     assign take_replay    = replay_valid && (replay_bank == 3'(b)) && !grant_replay[b];
     assign lookup_open[b] = !grant_fill0[b] && !blocked && !take_fill && !take_inv && !take_replay && room;
 
-    // a port granted last cycle is masked, its entry may be leaving
     for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
-      assign eligible[p]       = port_request[p][b] && room && !(grant_lookup[b] && grant_port[b][p]);
+      assign eligible[p]       = port_request[p][b] && room && !held[b][p];
       assign eligible_head[p]  = eligible[p] && oldest[p][b];
       assign eligible_young[p] = eligible[p] && !sole_head[p];
     end
