Starvation guard and sticky STARVED bit, against rtl/
--- base_rtl/pea_axi_slave.sv	2026-12-25 03:16:55.462663395 +0000
+++ rtl/pea_axi_slave.sv	2026-12-25 03:16:55.481467871 +0000
@@ -43,6 +43,7 @@
   // Router status
   input  logic [7:0] router_input_busy,
   input  logic [7:0] router_output_held,
+  input  logic router_guard_fired,
 
   // Clock enable term
   output logic register_write_next
@@ -274,10 +275,7 @@
   logic unload_strobe_d;
   logic load_strobe_q;
   logic unload_strobe_q;
-  // The starvation guard clears its sticky bit with this strobe
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic starved_clear_q;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic starved_clear_q;
 
   assign load_strobe_d = load_pulse_q && !load_seen_q;
   assign unload_strobe_d = unload_pulse_q && !unload_seen_q;
@@ -300,6 +298,17 @@
     end
   end
 
+  // Hold STARVED on the ungated core clock, so that a clear also works while the router clock is stopped
+  logic starved_q;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset || axi_reset) begin
+      starved_q <= 1'b0;
+    end else begin
+      starved_q <= router_guard_fired || (starved_q && !starved_clear_q);
+    end
+  end
+
   assign start_load = load_strobe_q;
   assign start_unload = unload_strobe_q;
   assign start_next = load_strobe_d || unload_strobe_d;
@@ -329,7 +338,7 @@
       INDEX_BASE: read_value = {24'd0, base_q};
       INDEX_COUNT: read_value = {23'd0, count_q};
       INDEX_STATUS: read_value = {7'd0, rows_copy_q, 12'd0, cmd_error_q, unload_done_q, load_done_q, busy};
-      INDEX_RTR_STATUS: read_value = {16'd0, router_output_held, router_input_busy};
+      INDEX_RTR_STATUS: read_value = {15'd0, starved_q, router_output_held, router_input_busy};
       default: read_resp = RESP_DECERR;
     endcase
   end
--- base_rtl/pea_router_stage2.sv	2026-12-25 03:16:55.463528337 +0000
+++ rtl/pea_router_stage2.sv	2026-12-25 03:17:09.119184374 +0000
@@ -31,7 +31,8 @@
   output logic [7:0] output_held,
   output logic router_active,
   output logic [CLUSTERS-1:0] cluster_traffic,
-  output logic [CLUSTERS-1:0] cluster_transfer
+  output logic [CLUSTERS-1:0] cluster_transfer,
+  output logic guard_fired
 );
 
   localparam int PORTS = CLUSTERS + ROUTER_PORTS;
@@ -152,14 +153,32 @@
   logic [PORTS-1:0] in_is_head;
   logic [PORTS*ENTRY_W-1:0] in_head_flat;
 
+  // A guarded cluster input keeps every other head off the output that its own head is for
+  logic [CLUSTERS-1:0] guarded;
+  logic [PORTS-1:0] guard_blocked;
+  logic [CLUSTERS:0][PORTS-1:0] guard_blocked_upto;
+
+  assign guard_blocked_upto[0] = '0;
+  for (genvar k = 0; k < CLUSTERS; k++) begin : g_guard_blocked
+    assign guard_blocked_upto[k+1] = guard_blocked_upto[k] | (guarded[k] ? in_head[k][ROUTE_LO +: PORTS] : '0);
+  end
+  assign guard_blocked = guard_blocked_upto[CLUSTERS];
+
   for (genvar i = 0; i < PORTS; i++) begin : g_request
+    localparam bit GUARDED_INPUT = (i < CLUSTERS);
     logic [PORTS-1:0] route;
     logic [PORTS-1:0] granted;
     logic [PORTS-1:0] current_q;
+    logic passed;
 
     assign in_is_head[i] = in_head[i][HEAD_BIT];
     assign in_head_flat[ENTRY_W*i +: ENTRY_W] = in_head[i];
-    assign route = in_head[i][ROUTE_LO +: PORTS];
+    if (GUARDED_INPUT) begin : g_guarded
+      assign passed = guarded[i];
+    end else begin : g_chip
+      assign passed = 1'b0;
+    end
+    assign route = in_head[i][ROUTE_LO +: PORTS] & ~(passed ? '0 : guard_blocked);
 
     for (genvar o = 0; o < PORTS; o++) begin : g_output
       assign alloc_request[o][i] = in_not_empty[i] && in_reach[i][o] && (in_is_head[i] ? (route[o] && out_free[o]) : (current_q[o] && !out_full[o]));
@@ -176,6 +195,41 @@
     end
   end
 
+  // Count the refused cycles of each cluster input since its last grant
+  logic [CLUSTERS-1:0][1:0] refusal_count_q;
+
+  logic [CLUSTERS-1:0] guarded_request;
+
+  for (genvar k = 0; k < CLUSTERS; k++) begin : g_guard
+    logic requested;
+    logic [PORTS-1:0] request_to;
+    logic [1:0] count_kept;
+
+    for (genvar o = 0; o < PORTS; o++) begin : g_output
+      assign request_to[o] = alloc_request[o][k];
+    end
+    assign requested = |request_to;
+
+    assign guarded[k] = (refusal_count_q[k] == 2'd3);
+    assign guarded_request[k] = guarded[k] && requested;
+    assign count_kept = (requested && !guarded[k]) ? refusal_count_q[k] + 2'd1 : refusal_count_q[k];
+
+    // Run on the ungated clock, which the router gate never stops while a request is pending
+    // The grant clears the count in the last gate, because in_pop is the allocator's latest signal.
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        refusal_count_q[k] <= 2'd0;
+      end else begin
+        refusal_count_q[k] <= count_kept & {2{!in_pop[k]}};
+      end
+    end
+  end
+
+  // Take the fire from the requests, ahead of the arbiters
+  // Every output that a guarded input requests is granted to a guarded input,
+  // so a guarded input requests at exactly the edges at which one is granted.
+  assign guard_fired = |guarded_request;
+
   // Each input asks for one output, so one arbiter per output is the whole allocator
   for (genvar o = 0; o < PORTS; o++) begin : g_arbiter
     pea_router_arbiter u_arbiter (
--- base_rtl/pea_slice.sv	2026-12-25 03:16:55.463634637 +0000
+++ rtl/pea_slice.sv	2026-12-25 03:16:55.482399388 +0000
@@ -243,6 +243,7 @@
   logic [CLUSTERS-1:0] dn_ready;
   logic [7:0] router_input_busy;
   logic [7:0] router_output_held;
+  logic router_guard_fired;
 
   pea_router_stage2 u_router_stage2 (
     .clk(core_clk_root),
@@ -267,7 +268,8 @@
     .output_held(router_output_held),
     .router_active(router_active),
     .cluster_traffic(cluster_traffic),
-    .cluster_transfer(cluster_transfer)
+    .cluster_transfer(cluster_transfer),
+    .guard_fired(router_guard_fired)
   );
 
   // Staging
@@ -351,6 +353,7 @@
     .rows_done(rows_done),
     .router_input_busy(router_input_busy),
     .router_output_held(router_output_held),
+    .router_guard_fired(router_guard_fired),
     .register_write_next(register_write_next)
   );
 
