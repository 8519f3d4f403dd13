Starvation guard tests and the guarded allocator model, against tb/
--- base_tb/pea_model.sv	2026-12-22 03:37:26.201893622 +0000
+++ tb/pea_model.sv	2026-12-22 03:37:58.157431256 +0000
@@ -195,6 +195,86 @@
     return -1;
   endfunction
 
+  // Stage-2 allocator revision: the ECO revision adds the starvation guard
+`ifdef PEA_BASE_REVISION
+  localparam bit STARVATION_GUARD = 1'b0;
+`else
+  localparam bit STARVATION_GUARD = 1'b1;
+`endif
+
+  // Head arbitration of the stage-2 outputs, one call for each head grant
+  class allocator_model;
+    bit guard;
+    int refusals [CLUSTERS];
+    int cluster_last [2 * CLUSTERS];
+    int chip_last [2 * CLUSTERS];
+    bit starved;
+    bit fired;
+
+    function new(bit guard_on);
+      guard = guard_on;
+      reset();
+    endfunction
+
+    function void reset();
+      for (int k = 0; k < CLUSTERS; k++)
+        refusals[k] = 0;
+      for (int o = 0; o < 2 * CLUSTERS; o++) begin
+        cluster_last[o] = -1;
+        chip_last[o] = -1;
+      end
+      starved = 0;
+      fired = 0;
+    endfunction
+
+    // Round-robin pick among the inputs first to first + 3 that request
+    function int pick(bit [7:0] request, int first, int last);
+      for (int i = first; i < first + CLUSTERS; i++)
+        if (request[i] && i > last)
+          return i;
+      for (int i = first; i < first + CLUSTERS; i++)
+        if (request[i])
+          return i;
+      return -1;
+    endfunction
+
+    function bit guarded(int k);
+      return guard && refusals[k] == 3;
+    endfunction
+
+    // Grant one head among the inputs whose heads wait for output o, and
+    // update the counters, the pointers and STARVED
+    function int arbitrate(int o, bit [7:0] request);
+      bit [7:0] guarded_request;
+      int winner;
+      guarded_request = '0;
+      for (int k = 0; k < CLUSTERS; k++)
+        guarded_request[k] = request[k] && guarded(k);
+      if (guarded_request != '0) begin
+        winner = pick(guarded_request, 0, cluster_last[o]);
+        cluster_last[o] = winner;
+      end else if (request[7:4] != '0) begin
+        winner = pick(request, CLUSTERS, chip_last[o]);
+        chip_last[o] = winner;
+      end else begin
+        winner = pick(request, 0, cluster_last[o]);
+        cluster_last[o] = winner;
+      end
+      fired = (guarded_request != '0);
+      if (fired)
+        starved = 1;
+      // Count refusals only without a guarded request. A guarded input holds
+      // every unguarded head back from the output, and a head held back does
+      // not request, so its counter keeps its value.
+      for (int k = 0; k < CLUSTERS; k++)
+        if (k == winner)
+          refusals[k] = 0;
+        else if (!fired && request[k] && refusals[k] < 3)
+          refusals[k]++;
+      return winner;
+    endfunction
+  endclass
+
   class slice_model;
 
     // Element state
@@ -221,6 +301,12 @@
     flight_t inbound [ELEMENTS][$];
     packet_t outbound [ROUTER_PORTS][$];
 
+    // Packets that wait in the stage-2 input buffers while the bench steps
+    // the allocator itself (hold_stage2), one queue for each input
+    bit hold_stage2;
+    flight_t stage2_waiting [2 * CLUSTERS][$];
+    allocator_model allocator;
+
     // Change these queues only through a copy: Verilator 5.046 can lose an
     // entry when push_back or delete acts on a queue picked by a variable
     // index inside a class.
@@ -238,6 +324,23 @@
       inbound[e] = waiting;
     endfunction
 
+    function void add_stage2(int input_index, flight_t flight);
+      flight_t waiting [$];
+      waiting = stage2_waiting[input_index];
+      waiting.push_back(flight);
+      stage2_waiting[input_index] = waiting;
+    endfunction
+
+    // Move the front packet of a stage-2 input on toward its element
+    function void stage2_grant(int input_index);
+      flight_t waiting [$];
+      flight_t flight;
+      waiting = stage2_waiting[input_index];
+      flight = waiting.pop_front();
+      stage2_waiting[input_index] = waiting;
+      add_inbound(int'(flight.packet.head[5:0]) % ELEMENTS, flight);
+    endfunction
+
     function void add_outbound(int port, packet_t packet);
       packet_t waiting [$];
       waiting = outbound[port];
@@ -263,6 +366,8 @@
           written[e][a] = 0;
         end
       program_errors = 0;
+      hold_stage2 = 0;
+      allocator = new(STARVATION_GUARD);
       reset();
     endfunction
 
@@ -291,6 +396,9 @@
       end
       for (int p = 0; p < ROUTER_PORTS; p++)
         outbound[p] = {};
+      for (int i = 0; i < 2 * CLUSTERS; i++)
+        stage2_waiting[i] = {};
+      allocator.reset();
     endfunction
 
     // Mark a private-memory word unknown
@@ -346,7 +454,9 @@
       flight.packet.tail = tail;
       flight.source = 8'(source);
       port = (head[15:8] == 8'h00) ? -1 : route_port(head);
-      if (port < 0)
+      if (port < 0 && hold_stage2)
+        add_stage2(elem_cluster(source), flight);
+      else if (port < 0)
         add_inbound(int'(head[5:0]) % ELEMENTS, flight);
       else
         add_outbound(port, flight.packet);
@@ -518,7 +628,10 @@
       flight.packet.head = {8'h00, head[7:0]};
       flight.packet.tail = tail;
       flight.source = 8'(-1 - port);
-      add_inbound(int'(head[5:0]) % ELEMENTS, flight);
+      if (hold_stage2)
+        add_stage2(CLUSTERS + port, flight);
+      else
+        add_inbound(int'(head[5:0]) % ELEMENTS, flight);
     endfunction
 
     // Take an observed packet off a chip output port, 0 when unexpected
@@ -540,6 +653,8 @@
         count += inbound[e].size() + (recv_full[e] ? 1 : 0);
       for (int p = 0; p < ROUTER_PORTS; p++)
         count += outbound[p].size();
+      for (int i = 0; i < 2 * CLUSTERS; i++)
+        count += stage2_waiting[i].size();
       return count;
     endfunction
 
--- base_tb/pea_slice_tb.sv	2026-12-22 03:37:26.209893621 +0000
+++ tb/pea_slice_tb.sv	2026-12-22 03:38:30.533265965 +0000
@@ -14,6 +14,11 @@
   localparam int Z_ALL = -1;
   localparam int Z_NONE = -2;
 
+  // RTR_STATUS.STARVED of the ECO revision. Traffic that the bench does not
+  // script through the allocator model may set it, so checks of such
+  // traffic leave it out.
+  localparam logic [31:0] STARVED = 32'h0001_0000;
+
   // Clocks
   real period_ns = 1.176;
   logic core_clk = 0;
@@ -323,6 +328,7 @@
   int inject_gap [ROUTER_PORTS];
   int inject_head_cycle [ROUTER_PORTS];
   bit inject_random = 0;
+  bit inject_hold_tail [ROUTER_PORTS];
   int out_ready_mode [ROUTER_PORTS];
   bit out_have_head [ROUTER_PORTS];
   logic [15:0] out_head [ROUTER_PORTS];
@@ -424,6 +430,9 @@
       out_have_head[p] = 0;
       inject_queue[p].delete();
       inject_tail[p] = 0;
+
+      // Withdraw an offered flit, so that the port starts with a head
+      rtr_in_valid[p] = 1'b0;
     end
     if (load_active) begin
       for (int row = 0; row < 256; row++)
@@ -619,8 +628,13 @@
           inject_tail[p] = 1;
           inject_head_cycle[p] = cycle;
           inject_gap[p] = inject_random ? random_below(3) : 0;
+
+          // While the bench steps stage 2, a packet waits from its head on
+          if (model.hold_stage2)
+            model.chip_arrival(inject_queue[p][0].head, inject_queue[p][0].tail, p);
         end else begin
-          model.chip_arrival(inject_queue[p][0].head, inject_queue[p][0].tail, p);
+          if (!model.hold_stage2)
+            model.chip_arrival(inject_queue[p][0].head, inject_queue[p][0].tail, p);
           void'(inject_queue[p].pop_front());
           packets_in++;
           inject_tail[p] = 0;
@@ -682,7 +696,7 @@
       endcase
       if (rtr_in_valid[p] && !inject_taken[p]) begin
         rtr_in_valid[p] = 1'b1;
-      end else if (inject_queue[p].size() != 0 && inject_gap[p] == 0) begin
+      end else if (inject_queue[p].size() != 0 && inject_gap[p] == 0 && !(inject_tail[p] && inject_hold_tail[p])) begin
         logic [2:0] reserved;
         reserved = 3'(random32());
         if (inject_tail[p])
@@ -1594,10 +1608,10 @@
         $display("cycle %0d: rtr_out_valid %b, packets waiting for port %0d: %0d", cycle, rtr_out_valid, p, model.outbound[p].size());
       // The tail may wait in its input buffer or beside the head in the
       // output register, so that input's bit is not checked
-      reg_expect(REG_RTR_STATUS, 32'h1 << (12 + p), ~(32'h1 << k));
+      reg_expect(REG_RTR_STATUS, 32'h1 << (12 + p), ~(32'h1 << k) & ~STARVED);
       out_ready_mode[p] = 0;
       settle();
-      reg_expect(REG_RTR_STATUS, 32'h0);
+      reg_expect(REG_RTR_STATUS, 32'h0, ~STARVED);
     end
 
     // Cluster 1 or 2 takes the held port first. The others send in the
@@ -1780,7 +1794,7 @@
     end
     inject_random = 0;
     settle();
-    reg_expect(REG_RTR_STATUS, 32'h0);
+    reg_expect(REG_RTR_STATUS, 32'h0, ~STARVED);
     issue(recv_op(1));
     read_cond(COND_RE);
     read_all(2, 3);
@@ -1791,7 +1805,7 @@
       for (int m = 0; m < CLUSTERS; m++)
         inject_queue[p].push_back(chip_packet(slice_elem((p + m) % CLUSTERS, p), m));
     settle();
-    reg_expect(REG_RTR_STATUS, 32'h0);
+    reg_expect(REG_RTR_STATUS, 32'h0, ~STARVED);
     issue(recv_op(2));
     read_cond(COND_RE);
     read_all(4, 5);
@@ -2252,6 +2266,521 @@
     stg_in_valid = 0;
   endtask
 
+  // Stage 2 stepped by the bench
+  //
+  // In a contest, packets for one element x queue behind three blockers that
+  // fill x's receive buffer, the cluster's input buffer and the stage-2
+  // output register. Heads then wait without a request, and every receive at
+  // x frees exactly one packet of room, so output o arbitrates once among
+  // all the heads that wait for it.
+
+  function automatic int stage2_output(flight_t flight);
+    return elem_cluster(int'(flight.packet.head[5:0]) % ELEMENTS);
+  endfunction
+
+  function automatic bit [7:0] stage2_requests(int o);
+    bit [7:0] request;
+    request = '0;
+    for (int i = 0; i < 2 * CLUSTERS; i++)
+      if (model.stage2_waiting[i].size() != 0 && stage2_output(model.stage2_waiting[i][0]) == o)
+        request[i] = 1'b1;
+    return request;
+  endfunction
+
+  // Apply one head arbitration of output o to the model
+  function automatic int stage2_round(int o);
+    bit [7:0] request;
+    int winner;
+    request = stage2_requests(o);
+    if (request == '0)
+      return -1;
+    winner = model.allocator.arbitrate(o, request);
+    model.stage2_grant(winner);
+    if (model.allocator.fired)
+      $display("cycle %0d: output %0d, requests %b, input %0d wins, guard fires", cycle, o, request, winner);
+    else
+      $display("cycle %0d: output %0d, requests %b, input %0d wins", cycle, o, request, winner);
+    return winner;
+  endfunction
+
+  // RTR_STATUS while output o serves element x alone
+  function automatic logic [31:0] contest_status(int o, int x);
+    logic [31:0] status;
+    status = model.allocator.starved ? STARVED : 32'h0;
+    for (int i = 0; i < 2 * CLUSTERS; i++)
+      if (model.stage2_waiting[i].size() != 0)
+        status[i] = 1'b1;
+    if (model.inbound[x].size() >= 2)
+      status[8 + o] = 1'b1;
+    return status;
+  endfunction
+
+  task automatic contest_block(int x, int port, int count);
+    for (int k = 0; k < count; k++)
+      inject_queue[port].push_back(chip_packet(x, k));
+    idle(40);
+    repeat (count) void'(stage2_round(elem_cluster(x)));
+    model.settle();
+  endtask
+
+  // Receive at x, arbitrate once when round is set, and check RTR_STATUS,
+  // with held naming outputs that a packet holds between head and tail
+  task automatic contest_step(int o, int x, bit round, bit clear, logic [31:0] held = '0);
+    isolate(x);
+    issue(recv_op(0));
+    if (round)
+      void'(stage2_round(o));
+    read_reg(0);
+    read_reg(1);
+    idle(30);
+    model.settle();
+    reg_expect(REG_RTR_STATUS, contest_status(o, x) | held);
+    if (clear && model.allocator.starved) begin
+      reg_write(REG_RTR_STATUS, STARVED, 4'b0100);
+      model.allocator.starved = 0;
+    end
+  endtask
+
+  task automatic contest_drain(int o, int x, bit clear);
+    while (stage2_requests(o) != '0 || model.inbound[x].size() != 0 || model.recv_full[x])
+      contest_step(o, x, 1, clear);
+    issue(mask_op(MOP_ONE, 0, 0));
+  endtask
+
+  // Four cluster packets queue for chip port p behind a blocker, so that the
+  // fourth winner has been refused three times and fires the guard alone.
+  // The port opens delay cycles after a write of 1 to STARVED starts. The
+  // grant edge of a head is one edge before the port takes it, because the
+  // port takes a flit at every edge of the burst.
+  localparam int TRIAL_LEAD = 10;
+
+  task automatic clear_trial(int port, int delay, output int offset);
+    int winners [CLUSTERS];
+    int first;
+    int fire;
+    bit fired;
+    bit [7:0] request;
+    logic [1:0] response;
+
+    out_ready_mode[port] = 2;
+    out_log[port].delete();
+    single_send(slice_elem(0, 4), port_dest(port, 0), 16'h7600);
+    idle(20);
+    void'(model.allocator.arbitrate(CLUSTERS + port, 8'h01));
+    for (int k = 0; k < CLUSTERS; k++)
+      single_send(slice_elem(k, 1), port_dest(port, 1), 16'h7610 + 16'(k));
+    issue(mask_op(MOP_ONE, 0, 0));
+    idle(20);
+    request = 8'h0f;
+    for (int m = 0; m < CLUSTERS; m++) begin
+      winners[m] = model.allocator.arbitrate(CLUSTERS + port, request);
+      request[winners[m]] = 1'b0;
+    end
+    fired = model.allocator.fired;
+
+    // Start the write on an axi_clk edge, TRIAL_LEAD cycles in
+    if (delay < -TRIAL_LEAD)
+      fail($sformatf("bench: trial delay %0d is out of range", delay));
+    axi_next();
+    fork
+      begin
+        wait_cycles(TRIAL_LEAD);
+        axi_write(REG_RTR_STATUS, STARVED, 4'b0100, response);
+        if (response !== 2'd0)
+          fail($sformatf("write of 1 to STARVED: response %0d", response));
+      end
+      begin
+        wait_cycles(TRIAL_LEAD + delay);
+        out_ready_mode[port] = 0;
+      end
+    join
+    idle(20);
+    model.settle();
+
+    offset = 1 << 20;
+    if (out_log[port].size() != 2 + 2 * CLUSTERS) begin
+      fail($sformatf("port %0d carried %0d flits, expected %0d", port, out_log[port].size(), 2 + 2 * CLUSTERS));
+      return;
+    end
+    first = out_log[port][0].cycle;
+    for (int n = 1; n < 2 + 2 * CLUSTERS; n++)
+      if (out_log[port][n].cycle != first + n)
+        fail($sformatf("port %0d: flit %0d taken at %0d, not in one burst from %0d", port, n, out_log[port][n].cycle, first));
+    for (int m = 0; m < CLUSTERS; m++)
+      if (out_log[port][3 + 2 * m].flit[15:0] !== 16'h7610 + 16'(winners[m]))
+        fail($sformatf("port %0d packet %0d came from %h, expected cluster %0d", port, m,
+          out_log[port][3 + 2 * m].flit[15:0], winners[m]));
+    fire = out_log[port][2 + 2 * (CLUSTERS - 1)].cycle - 1;
+    offset = fire - last_b_rise;
+
+    // Set wins over a clear at the same edge, t+2 for a write at edge t
+    model.allocator.starved = fired && offset >= 2;
+    $display("cycle %0d: port %0d, write at edge %0d, fourth grant at edge %0d (offset %0d), guard %0s, STARVED expected %0d",
+      cycle, port, last_b_rise, fire, offset, fired ? "fires" : "idle", model.allocator.starved);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+    if (last_ar_accept < last_b_rise + 4)
+      fail("STARVED read back before edge t+4");
+    if (model.allocator.starved) begin
+      reg_write(REG_RTR_STATUS, STARVED, 4'b0100);
+      model.allocator.starved = 0;
+      reg_expect(REG_RTR_STATUS, 32'h0);
+    end
+  endtask
+
+  task automatic guard_refusals();
+    int x;
+    $display("guard: a cluster input refused three times wins the next grant");
+    x = slice_elem(0, 0);
+    contest_block(x, 0, 3);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      for (int k = 0; k < 2; k++)
+        inject_queue[p].push_back(chip_packet(x, k + 1));
+    single_send(slice_elem(1, 2), 16'(x), 16'h5100);
+    idle(30);
+    reg_expect(REG_RTR_STATUS, contest_status(0, x));
+    contest_drain(0, x, 0);
+
+    $display("guard: STARVED stays set until a write of 1 to bit 16");
+    idle(100);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+    reg_write(REG_RTR_STATUS, 32'h0000_0000, 4'b0100);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+    reg_write(REG_RTR_STATUS, 32'hffff_ffff, 4'b1011);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+    reg_write(REG_RTR_STATUS, 32'hfffe_ffff);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+
+    $display("guard: a clear with the router empty");
+    idle(200);
+    reg_expect(REG_RTR_STATUS, model.allocator.starved ? STARVED : 32'h0);
+    reg_write(REG_RTR_STATUS, STARVED, 4'b0100);
+    model.allocator.starved = 0;
+    reg_expect(REG_RTR_STATUS, 32'h0);
+    $display("guard: cleared with the write at edge %0d and read at edge %0d", last_b_rise, last_ar_accept);
+  endtask
+
+  // Two refusals, a grant by the base rule, then three more refusals
+  task automatic guard_count_clear();
+    int x;
+    $display("guard: a grant clears the refusal count");
+    x = slice_elem(1, 0);
+    contest_block(x, 1, 3);
+    inject_queue[2].push_back(chip_packet(x, 1));
+    inject_queue[3].push_back(chip_packet(x, 2));
+    single_send(slice_elem(2, 1), 16'(x), 16'h5200);
+    idle(30);
+    repeat (3) contest_step(1, x, 1, 0);
+    single_send(slice_elem(2, 3), 16'(x), 16'h5201);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      inject_queue[p].push_back(chip_packet(x, 3));
+    idle(30);
+    contest_drain(1, x, 1);
+  endtask
+
+  // The third chip winner holds output 2 until the bench lets its tail go
+  task automatic guard_held_output();
+    int x;
+    $display("guard: a guarded input waits while another packet holds its output");
+    x = slice_elem(2, 0);
+    contest_block(x, 2, 3);
+    inject_queue[3].push_back(chip_packet(x, 1));
+    inject_queue[0].push_back(chip_packet(x, 2));
+    inject_hold_tail[1] = 1;
+    inject_queue[1].push_back(chip_packet(x, 3));
+    inject_queue[2].push_back(chip_packet(x, 4));
+    single_send(slice_elem(3, 2), 16'(x), 16'h5300);
+    idle(30);
+    repeat (3) contest_step(2, x, 1, 0);
+    contest_step(2, x, 0, 0, 32'h1 << 10);
+    idle(100);
+    reg_expect(REG_RTR_STATUS, contest_status(2, x) | (32'h1 << 10));
+    inject_hold_tail[1] = 0;
+    idle(20);
+    void'(stage2_round(2));
+    idle(20);
+    reg_expect(REG_RTR_STATUS, contest_status(2, x));
+    contest_drain(2, x, 1);
+  endtask
+
+  // Cluster 2 last won output 3, and cluster 0 arrives after the second round.
+  // Cluster 0 is held back through both guarded grants, so it needs one more
+  // refusal after them and then wins by the base rule, without a fire.
+  task automatic guard_two_guarded();
+    int x;
+    $display("guard: guarded inputs that want one output take turns in round-robin order");
+    x = slice_elem(3, 0);
+    single_send(slice_elem(2, 4), 16'(x), 16'h5400);
+    idle(30);
+    void'(stage2_round(3));
+    contest_block(x, 3, 2);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      inject_queue[p].push_back(chip_packet(x, 5));
+    single_send(slice_elem(1, 4), 16'(x), 16'h5401);
+    single_send(slice_elem(3, 4), 16'(x), 16'h5403);
+    idle(30);
+    repeat (2) contest_step(3, x, 1, 1);
+    single_send(slice_elem(0, 4), 16'(x), 16'h5410);
+    idle(30);
+    contest_drain(3, x, 1);
+  endtask
+
+  // A calibration trial, then trials that put the fire from t-1 to t+4
+  task automatic guard_set_and_clear();
+    int offset;
+    int calibration;
+    bit [7:0] met;
+    int targets [6] = '{-1, 0, 1, 2, 3, 4};
+    $display("guard: a fire and a clear of STARVED close together");
+    clear_trial(0, 0, calibration);
+    met = '0;
+    for (int n = 0; n < 6; n++) begin
+      clear_trial((n + 1) % ROUTER_PORTS, targets[n] - calibration, offset);
+      if (offset >= -1 && offset <= 6)
+        met[offset + 1] = 1'b1;
+    end
+    if (met[4:1] != 4'b1111)
+      fail($sformatf("the trials met the fire at edges %b from t-1, which misses one of t to t+3", met));
+  endtask
+
+  // +part=N runs section N alone
+  task automatic test_guard();
+    int part;
+    if (!$value$plusargs("part=%d", part))
+      part = 0;
+    init_ids();
+    model.hold_stage2 = 1;
+    if (STARVATION_GUARD)
+      $display("guard: allocator of the ECO revision, with the guard");
+    else
+      $display("guard: allocator of the base revision");
+    if (part == 0 || part == 1)
+      guard_refusals();
+    if (part == 0 || part == 2)
+      guard_count_clear();
+    if (part == 0 || part == 3)
+      guard_held_output();
+    if (part == 0 || part == 4)
+      guard_two_guarded();
+    if (part == 0 || part == 5)
+      guard_set_and_clear();
+    model.hold_stage2 = 0;
+  endtask
+
+  // Sustained traffic: every element sends one packet, two thirds of them
+  // to chip ports and the rest to an element of another cluster, while the
+  // chip ports send to every element that no element sends to
+  int batch_fires = 0;
+
+  task automatic traffic_batch(int batch, bit reads = 0);
+    logic [31:0] status;
+    logic [15:0] dest;
+    int target;
+    int port;
+
+    $display("guard_traffic: batch %0d", batch);
+    if (reads) begin
+      background_reads = 1;
+      reader_done = 0;
+      fork
+        begin
+          axi_reader();
+          reader_done = 1;
+        end
+      join_none
+    end
+    for (int k = 0; k < CLUSTERS; k++)
+      for (int j = 0; j < CLUSTER_ELEMENTS; j++) begin
+        if (j < 2)
+          dest = 16'(slice_elem((k + 1 + batch % 3) % CLUSTERS, j));
+        else
+          dest = port_dest((j + k + batch) % ROUTER_PORTS, batch % 2);
+        isolate(slice_elem(k, j));
+        issue(mov_i(0, dest));
+        issue(alu_ri(ALU_XOR, 1, 7, 16'(batch * 16'h0a00 + 16'h0100)));
+      end
+    issue(mask_op(MOP_ONE, 0, 0));
+    inject_random = (batch % 2 == 1);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      out_ready_mode[p] = 1;
+    for (int k = 0; k < CLUSTERS; k++)
+      for (int j = 2; j < CLUSTER_ELEMENTS; j++) begin
+        target = slice_elem(k, j);
+        port = (k + j + batch) % ROUTER_PORTS;
+        inject_queue[port].push_back(chip_packet(target, batch + j));
+      end
+    issue(send_op(0, 1));
+    read_cond(COND_SR);
+    settle();
+    if (reads) begin
+      background_reads = 0;
+      while (!reader_done)
+        next_cycle();
+    end
+    inject_random = 0;
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      out_ready_mode[p] = 0;
+    issue(recv_op(1));
+    read_cond(COND_RE);
+    read_all(2, 3);
+    reg_read(REG_RTR_STATUS, status);
+    if (status[15:0] !== 16'h0)
+      fail($sformatf("RTR_STATUS %h after the batch, expected an empty router", status));
+    if (status[16] === 1'b1) begin
+      batch_fires++;
+      reg_write(REG_RTR_STATUS, STARVED, 4'b0100);
+    end
+  endtask
+
+  task automatic test_guard_traffic();
+    int x;
+    int accepted;
+    int released;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    init_ids();
+    drain();
+    quiet_rows_first = 200;
+    quiet_rows_last = 207;
+    xnet_mode = 1;
+    for (int batch = 0; batch < 3; batch++)
+      traffic_batch(batch);
+
+    $display("guard_traffic: a batch beside a load, an unload and AXI reads");
+    stage_load(60, 8, 1);
+    traffic_batch(3, 1);
+    finish_load(8);
+    stage_unload(60, 8);
+    finish_unload(8);
+    xnet_mode = 0;
+    $display("guard_traffic: STARVED was set after %0d of 4 batches", batch_fires);
+    if (STARVATION_GUARD && batch_fires == 0)
+      fail("the guard never fired in sustained traffic");
+
+    // Cluster 1 fires the guard and cluster 2 waits guarded at output 0 when
+    // the core reset falls
+    $display("guard_traffic: core reset alone, with a guarded input waiting");
+    model.hold_stage2 = 1;
+    x = slice_elem(0, 0);
+    contest_block(x, 0, 3);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      for (int k = 0; k < 2; k++)
+        inject_queue[p].push_back(chip_packet(x, k + 1));
+    single_send(slice_elem(1, 2), 16'(x), 16'h5500);
+    idle(30);
+    contest_step(0, x, 1, 0);
+    single_send(slice_elem(2, 2), 16'(x), 16'h5510);
+    idle(30);
+    repeat (4) contest_step(0, x, 1, 0);
+    if (!model.allocator.guarded(2) && STARVATION_GUARD)
+      fail("bench: cluster 2 was expected to wait guarded at the core reset");
+    issue(addr_op(AOP_SET, 0, 8'(quiet_rows_first)));
+    stage_load(100, 12, 1);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      out_ready_mode[p] = 1;
+    for (int k = 0; k < 20; k++)
+      issue(background_instr());
+    chip_sends(0);
+    for (int k = 0; k < 6; k++)
+      issue(background_instr());
+    core_rst_n = 0;
+    for (int k = 0; k < 24; k++)
+      issue(background_instr());
+    core_rst_n = 1;
+    released = cycle + 1;
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      out_ready_mode[p] = 0;
+    next_cycle();
+    reset_read(REG_RTR_STATUS, 32'h0, accepted);
+    $display("guard_traffic: RTR_STATUS read from the first cycle after the core reset, accepted %0d cycles after release",
+      accepted - released);
+    idle(RESET_QUIET_CYCLES);
+
+    // The counters and pointers restart, so cluster 2 waits through three
+    // chip grants again
+    $display("guard_traffic: three refusals after the core reset before the guard acts");
+    init_ids();
+    contest_block(x, 0, 3);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      inject_queue[p].push_back(chip_packet(x, p + 1));
+    single_send(slice_elem(2, 2), 16'(x), 16'h5501);
+    idle(30);
+    contest_drain(0, x, 0);
+
+    // Two refusals before the AXI reset, the guarded grant inside it, and a
+    // second cluster input, sent after that grant, that fires after the reset
+    $display("guard_traffic: AXI reset alone, with the guard firing inside it");
+    x = slice_elem(2, 1);
+    contest_block(x, 2, 3);
+    for (int p = 0; p < ROUTER_PORTS; p++)
+      for (int k = 0; k < 2; k++)
+        inject_queue[p].push_back(chip_packet(x, k + 6));
+    single_send(slice_elem(0, 3), 16'(x), 16'h5600);
+    idle(30);
+    repeat (2) contest_step(2, x, 1, 0);
+    background_reads = 1;
+    reader_done = 0;
+    fork
+      begin
+        axi_reader();
+        reader_done = 1;
+      end
+    join_none
+    idle(20);
+    axi_abort = 1;
+    axi_rst_n = 0;
+    for (int k = 0; k < 3; k++) begin
+      isolate(x);
+      issue(recv_op(0));
+      void'(stage2_round(2));
+      read_reg(0);
+      read_reg(1);
+      idle(30);
+      model.settle();
+      if (k == 1) begin
+        if (!model.allocator.starved && STARVATION_GUARD)
+          fail("bench: the guard was expected to fire inside the AXI reset");
+        single_send(slice_elem(1, 3), 16'(x), 16'h5610);
+        idle(30);
+      end
+    end
+    background_reads = 0;
+    while (!reader_done)
+      next_cycle();
+    axi_abort = 0;
+    s_axi_arvalid = 0;
+    s_axi_awvalid = 0;
+    s_axi_wvalid = 0;
+    axi_rst_n = 1;
+    released = cycle + 1;
+    registers.reset();
+    model.allocator.starved = 0;
+    next_cycle();
+    reset_read(REG_RTR_STATUS, contest_status(2, x), accepted);
+    if (accepted - released > 2 * AXI_RESET_CYCLES)
+      fail($sformatf("first AXI read accepted %0d core cycles after release", accepted - released));
+    $display("guard_traffic: RTR_STATUS read from the first cycle after the AXI reset, accepted %0d cycles after release",
+      accepted - released);
+    contest_drain(2, x, 0);
+    if (!model.allocator.starved && STARVATION_GUARD)
+      fail("bench: the guard was expected to fire after the AXI reset");
+
+    $display("guard_traffic: a write in the first cycle after an AXI reset");
+    axi_rst_n = 0;
+    idle(10);
+    axi_rst_n = 1;
+    released = cycle + 1;
+    registers.reset();
+    model.allocator.starved = 0;
+    next_cycle();
+    reg_write(REG_RTR_STATUS, STARVED, 4'b0100);
+    if (last_aw_accept - released > 2 * AXI_RESET_CYCLES)
+      fail($sformatf("first AXI write accepted %0d core cycles after release", last_aw_accept - released));
+    reg_expect(REG_RTR_STATUS, 32'h0);
+    model.hold_stage2 = 0;
+    read_all(7, 7);
+  endtask
+
   // Watchdog
   initial begin
     int limit;
@@ -2272,6 +2801,7 @@
       out_ready_mode[p] = 0;
       out_have_head[p] = 0;
       out_head[p] = '0;
+      inject_hold_tail[p] = 0;
     end
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
@@ -2288,6 +2818,8 @@
       "axi_reset": test_axi_reset();
       "axi": test_axi();
       "staging": test_staging();
+      "guard": test_guard();
+      "guard_traffic": test_guard_traffic();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_quiet();
