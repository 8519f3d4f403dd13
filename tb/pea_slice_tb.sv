// Slice top-level testbench

`timescale 1ns/1ps

module pea_slice_tb;

  import pea_pkg::*;
  import pea_model_pkg::*;

  localparam int EDGE_W = 16 * SLICE_ROWS;
  localparam int RESET_GRACE = 8;
  localparam int SETTLE_CYCLES = 120;
  localparam int FIRST_FLIT_LATENCY = 2;
  localparam int Z_ALL = -1;
  localparam int Z_NONE = -2;

  // Clocks
  real period_ns = 1.176;
  logic core_clk = 0;
  logic axi_clk = 0;
  logic scan_clk = 0;

  // In the scan phase the bench's cycle runs at the scan_clk period and
  // reaches the slice on scan_clk alone
  localparam real SCAN_PERIOD_NS = 10.0;
  bit scan_request = 0;
  bit scan_phase = 0;
  logic functional_hold = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = scan_phase ? 1'b1 : ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
      if (scan_phase)
        axi_clk = 0;

      // Switch while every clock pin is low, so that no mux output glitches
      if (scan_request && !scan_phase && axi_clk == 1'b0) begin
        scan_phase = 1;
        period_ns = SCAN_PERIOD_NS;
      end
    end
  end

  initial forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  logic core_clk_pin;
  logic axi_clk_pin;
  logic scan_clk_pin;

  assign core_clk_pin = scan_phase ? functional_hold : core_clk;
  assign axi_clk_pin = scan_phase ? functional_hold : axi_clk;
  assign scan_clk_pin = scan_phase ? core_clk : scan_clk;

  // Ports
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [INSTR_W-1:0] instr_data = '0;
  logic instr_valid = 0;
  logic [WORD_W-1:0] ortree_data;
  logic ortree_valid;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [AXI_DATA_W-1:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [AXI_DATA_W-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [ROUTER_PORTS*FLIT_W-1:0] rtr_in_flit = '0;
  logic [ROUTER_PORTS-1:0] rtr_in_valid = '0;
  logic [ROUTER_PORTS-1:0] rtr_in_ready;
  logic [ROUTER_PORTS*FLIT_W-1:0] rtr_out_flit;
  logic [ROUTER_PORTS-1:0] rtr_out_valid;
  logic [ROUTER_PORTS-1:0] rtr_out_ready = '1;
  logic [STG_W-1:0] stg_in_data = '0;
  logic stg_in_valid = 0;
  logic stg_in_ready;
  logic [STG_W-1:0] stg_out_data;
  logic stg_out_valid;
  logic stg_out_ready = 1;
  logic [63:0] xnet_n_out;
  logic [63:0] xnet_s_out;
  logic [EDGE_W-1:0] xnet_w_out;
  logic [EDGE_W-1:0] xnet_e_out;
  logic [15:0] xnet_nw_out;
  logic [15:0] xnet_ne_out;
  logic [15:0] xnet_sw_out;
  logic [15:0] xnet_se_out;
  logic [63:0] xnet_n_in = '0;
  logic [63:0] xnet_s_in = '0;
  logic [EDGE_W-1:0] xnet_w_in = '0;
  logic [EDGE_W-1:0] xnet_e_in = '0;
  logic [15:0] xnet_nw_in = '0;
  logic [15:0] xnet_ne_in = '0;
  logic [15:0] xnet_sw_in = '0;
  logic [15:0] xnet_se_in = '0;

  pea_slice dut (
    .core_clk(core_clk_pin),
    .axi_clk(axi_clk_pin),
    .scan_clk(scan_clk_pin),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .instr_data(instr_data),
    .instr_valid(instr_valid),
    .ortree_data(ortree_data),
    .ortree_valid(ortree_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .rtr_in_flit(rtr_in_flit),
    .rtr_in_valid(rtr_in_valid),
    .rtr_in_ready(rtr_in_ready),
    .rtr_out_flit(rtr_out_flit),
    .rtr_out_valid(rtr_out_valid),
    .rtr_out_ready(rtr_out_ready),
    .stg_in_data(stg_in_data),
    .stg_in_valid(stg_in_valid),
    .stg_in_ready(stg_in_ready),
    .stg_out_data(stg_out_data),
    .stg_out_valid(stg_out_valid),
    .stg_out_ready(stg_out_ready),
    .xnet_n_out(xnet_n_out),
    .xnet_s_out(xnet_s_out),
    .xnet_w_out(xnet_w_out),
    .xnet_e_out(xnet_e_out),
    .xnet_nw_out(xnet_nw_out),
    .xnet_ne_out(xnet_ne_out),
    .xnet_sw_out(xnet_sw_out),
    .xnet_se_out(xnet_se_out),
    .xnet_n_in(xnet_n_in),
    .xnet_s_in(xnet_s_in),
    .xnet_w_in(xnet_w_in),
    .xnet_e_in(xnet_e_in),
    .xnet_nw_in(xnet_nw_in),
    .xnet_ne_in(xnet_ne_in),
    .xnet_sw_in(xnet_sw_in),
    .xnet_se_in(xnet_se_in)
  );

  // Bench state
  slice_model model = new();
  axi_model registers = new();
  string test_name = "workload";
  int cycle = 0;
  int errors = 0;
  bit verbose = 0;
  bit [31:0] random_state = 32'h2545_f491;

  // Deterministic generator, so that runs repeat whatever the simulator seeds
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Separate stream for the idle values of inputs, so that the tests' own
  // random choices do not depend on the number of bubbles
  bit [31:0] noise_state = 32'h6b8b_4567;

  function automatic bit [31:0] noise32();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0 && model.program_errors == 0) begin
      $display("test %s: %0d cycles, %0d OR-tree results, %0d packets out, %0d packets in, no errors",
        test_name, cycle, ortree_seen, packets_out, packets_in);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors, %0d program errors", test_name, errors, model.program_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Slots inside a core cycle, as fractions of the period after the rising edge
  function automatic real slot(real fraction);
    return period_ns * fraction;
  endfunction

  task automatic next_cycle();
    @(posedge core_clk);
    #(slot(0.35));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic axi_next();
    @(posedge axi_clk);
    #(slot(0.35));
  endtask

  // Values of the outputs just before each rising edge
  logic pre_awready = 0;
  logic pre_wready = 0;
  logic pre_bvalid = 0;
  logic [1:0] pre_bresp = '0;
  logic pre_arready = 0;
  logic pre_rvalid = 0;
  logic [31:0] pre_rdata = '0;
  logic [1:0] pre_rresp = '0;
  logic [ROUTER_PORTS-1:0] pre_rtr_in_ready = '0;
  logic [ROUTER_PORTS-1:0] pre_rtr_out_valid = '0;
  logic [ROUTER_PORTS*FLIT_W-1:0] pre_rtr_out_flit = '0;
  logic pre_stg_in_ready = 0;
  logic pre_stg_out_valid = 0;
  logic [STG_W-1:0] pre_stg_out_data = '0;

  task automatic snapshot();
    pre_awready = s_axi_awready;
    pre_wready = s_axi_wready;
    pre_bvalid = s_axi_bvalid;
    pre_bresp = s_axi_bresp;
    pre_arready = s_axi_arready;
    pre_rvalid = s_axi_rvalid;
    pre_rdata = s_axi_rdata;
    pre_rresp = s_axi_rresp;
    pre_rtr_in_ready = rtr_in_ready;
    pre_rtr_out_valid = rtr_out_valid;
    pre_rtr_out_flit = rtr_out_flit;
    pre_stg_in_ready = stg_in_ready;
    pre_stg_out_valid = stg_out_valid;
    pre_stg_out_data = stg_out_data;
  endtask

  // Instruction pipeline of the model
  typedef struct {
    instr_t ins;
    int accepted;
  } pending_t;

  typedef struct {
    int due;
    logic [15:0] data;
  } or_expect_t;

  pending_t pipeline[$];
  or_expect_t or_expect[$];
  int last_accept = 0;
  longint element_ops = 0;
  int ops_first = -1;
  int ops_last = -1;
  bit ops_counting = 0;
  int ortree_seen = 0;

  // Reset tracking
  bit core_low = 1;
  int core_fall = 0;
  int core_release = 1 << 30;
  bit axi_low = 1;
  int axi_fall = 0;
  bit write_address_held = 0;
  bit write_data_held = 0;
  bit read_held = 0;
  int axi_release = 1 << 30;
  int quiet_rows_first = -1;
  int quiet_rows_last = -1;

  // Router traffic
  typedef struct {
    int cycle;
    logic [FLIT_W-1:0] flit;
  } flit_log_t;

  packet_t inject_queue[ROUTER_PORTS][$];
  bit inject_tail [ROUTER_PORTS];
  bit inject_taken [ROUTER_PORTS];
  int inject_gap [ROUTER_PORTS];
  int inject_head_cycle [ROUTER_PORTS];
  bit inject_random = 0;
  int out_ready_mode [ROUTER_PORTS];
  bit out_have_head [ROUTER_PORTS];
  logic [15:0] out_head [ROUTER_PORTS];
  flit_log_t out_log [ROUTER_PORTS][$];
  int packets_out = 0;
  int packets_in = 0;

  // Staging traffic
  bit load_active = 0;
  int load_base = 0;
  int load_total = 0;
  int load_taken = 0;
  int load_first = -1;
  int load_last = -1;
  // Beats offered every cycle (0), with random gaps (1) or not at all (2)
  int load_gap_mode = 0;
  bit load_offer = 0;
  bit unload_active = 0;
  int unload_base = 0;
  int unload_total = 0;
  int unload_taken = 0;
  int unload_unknown = 0;
  // Output ready always (0), random (1) or never (2)
  int stg_ready_mode = 0;

  // X-net input stimulus: 0 hold, 1 new random values every cycle
  int xnet_mode = 0;

  function automatic xnet_in_t current_xin();
    xnet_in_t x;
    for (int c = 0; c < SLICE_COLS; c++) begin
      x.north[c] = xnet_n_in[16*c +: 16];
      x.south[c] = xnet_s_in[16*c +: 16];
    end
    for (int r = 0; r < SLICE_ROWS; r++) begin
      x.west[r] = xnet_w_in[16*r +: 16];
      x.east[r] = xnet_e_in[16*r +: 16];
    end
    x.nw = xnet_nw_in;
    x.ne = xnet_ne_in;
    x.sw = xnet_sw_in;
    x.se = xnet_se_in;
    return x;
  endfunction

  function automatic void randomize_xnet_inputs();
    for (int c = 0; c < SLICE_COLS; c++) begin
      xnet_n_in[16*c +: 16] = 16'(random32());
      xnet_s_in[16*c +: 16] = 16'(random32());
    end
    for (int r = 0; r < SLICE_ROWS; r++) begin
      xnet_w_in[16*r +: 16] = 16'(random32());
      xnet_e_in[16*r +: 16] = 16'(random32());
    end
    xnet_nw_in = 16'(random32());
    xnet_ne_in = 16'(random32());
    xnet_sw_in = 16'(random32());
    xnet_se_in = 16'(random32());
  endfunction

  // Compare the X-net output ports with the model
  function automatic void check_xnet_outputs();
    logic [63:0] n_exp;
    logic [63:0] s_exp;
    logic [EDGE_W-1:0] w_exp;
    logic [EDGE_W-1:0] e_exp;
    for (int c = 0; c < SLICE_COLS; c++) begin
      n_exp[16*c +: 16] = model.edge_out("n", c);
      s_exp[16*c +: 16] = model.edge_out("s", c);
    end
    for (int r = 0; r < SLICE_ROWS; r++) begin
      w_exp[16*r +: 16] = model.edge_out("w", r);
      e_exp[16*r +: 16] = model.edge_out("e", r);
    end
    if (xnet_n_out !== n_exp)
      fail($sformatf("xnet_n_out %h, expected %h", xnet_n_out, n_exp));
    if (xnet_s_out !== s_exp)
      fail($sformatf("xnet_s_out %h, expected %h", xnet_s_out, s_exp));
    if (xnet_w_out !== w_exp)
      fail($sformatf("xnet_w_out %h, expected %h", xnet_w_out, w_exp));
    if (xnet_e_out !== e_exp)
      fail($sformatf("xnet_e_out %h, expected %h", xnet_e_out, e_exp));
    if (xnet_nw_out !== model.edge_out("nw", 0))
      fail($sformatf("xnet_nw_out %h, expected %h", xnet_nw_out, model.edge_out("nw", 0)));
    if (xnet_ne_out !== model.edge_out("ne", 0))
      fail($sformatf("xnet_ne_out %h, expected %h", xnet_ne_out, model.edge_out("ne", 0)));
    if (xnet_sw_out !== model.edge_out("sw", 0))
      fail($sformatf("xnet_sw_out %h, expected %h", xnet_sw_out, model.edge_out("sw", 0)));
    if (xnet_se_out !== model.edge_out("se", 0))
      fail($sformatf("xnet_se_out %h, expected %h", xnet_se_out, model.edge_out("se", 0)));
  endfunction

  // Drop everything in flight when the core enters reset
  function automatic void core_reset_entered();
    pipeline.delete();
    or_expect.delete();
    model.reset();
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      out_have_head[p] = 0;
      inject_queue[p].delete();
      inject_tail[p] = 0;
    end
    if (load_active) begin
      for (int row = 0; row < 256; row++)
        if (((row - load_base) & 255) < (load_total + 2 * CLUSTER_ELEMENTS - 1) / (2 * CLUSTER_ELEMENTS))
          for (int e = 0; e < ELEMENTS; e++)
            model.forget_word(e, row);
      load_active = 0;
    end
    unload_active = 0;
    if (quiet_rows_first >= 0)
      for (int row = quiet_rows_first; row <= quiet_rows_last; row++)
        for (int e = 0; e < ELEMENTS; e++)
          model.forget_word(e, row);
  endfunction

  // Per-cycle checks, just after each rising edge
  task automatic monitor();
    bit axi_edge;
    bit core_held;
    bit axi_held;

    axi_edge = (axi_clk == 1'b1);

    // Track the resets as sampled at this edge
    if (!core_rst_n && !core_low) begin
      core_low = 1;
      core_fall = cycle;
      core_reset_entered();
      $display("cycle %0d: core reset asserted", cycle);
    end else if (core_rst_n && core_low) begin
      core_low = 0;
      core_release = cycle;
      model.reset();
      $display("cycle %0d: core reset released", cycle);
    end
    if (!axi_rst_n && !axi_low) begin
      axi_low = 1;
      axi_fall = cycle;
      write_address_held = 0;
      write_data_held = 0;
      read_held = 0;
      $display("cycle %0d: AXI reset asserted (axi_clk %0d)", cycle, axi_clk);
    end else if (axi_rst_n && axi_low) begin
      axi_low = 0;
      axi_release = cycle;
      $display("cycle %0d: AXI reset released (axi_clk %0d)", cycle, axi_clk);
    end
    core_held = core_low && cycle >= core_fall + RESET_GRACE;
    axi_held = axi_low && cycle >= axi_fall + RESET_GRACE;

    // Accept an instruction
    if (instr_valid === 1'b1 && !core_low) begin
      if (cycle < core_release + RESET_QUIET_CYCLES - 1) begin
        fail("bench sent an instruction inside the quiet window after reset");
      end else begin
        pending_t p;
        p.ins = instr_t'(instr_data);
        p.accepted = cycle;
        pipeline.push_back(p);
        last_accept = cycle;
      end
    end

    // Execute at the write-back edge
    while (pipeline.size() != 0 && pipeline[0].accepted + EXECUTE_LATENCY <= cycle) begin
      pending_t p;
      logic [15:0] result;
      int active;
      p = pipeline.pop_front();
      active = 0;
      for (int e = 0; e < ELEMENTS; e++)
        if (model.mask[e] === 1'b1)
          active++;
      if (ops_counting) begin
        element_ops += active;
        if (ops_first < 0)
          ops_first = p.accepted;
        ops_last = p.accepted;
      end
      result = model.execute(p.ins, current_xin(), cycle);
      if (p.ins.orf) begin
        or_expect_t x;
        x.due = p.accepted + ORTREE_LATENCY;
        x.data = result;
        or_expect.push_back(x);
      end
    end

    // OR-tree and X-net outputs
    if (!core_low && cycle >= core_release) begin
      bit expect_valid;
      expect_valid = (or_expect.size() != 0 && or_expect[0].due == cycle);
      if (ortree_valid !== expect_valid) begin
        fail($sformatf("ortree_valid %b, expected %b", ortree_valid, expect_valid));
      end else if (expect_valid) begin
        ortree_seen++;
        if ($isunknown(or_expect[0].data))
          fail("model OR-tree value unknown (bench program reads unset state)");
        else if (ortree_data !== or_expect[0].data)
          fail($sformatf("ortree_data %h, expected %h", ortree_data, or_expect[0].data));
      end
      if (expect_valid)
        void'(or_expect.pop_front());
      check_xnet_outputs();
    end

    // Outputs held while the core is in reset
    if (core_held) begin
      if (ortree_valid !== 1'b0 || rtr_out_valid !== '0 || stg_out_valid !== 1'b0)
        fail("valid output high while the core is held in reset");
      if (rtr_in_ready !== '0 || stg_in_ready !== 1'b0)
        fail("router or staging ready high while the core is held in reset");
    end
    if (core_held || axi_held) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high while a reset is held");
      if (axi_edge && ((s_axi_awvalid && pre_awready) || (s_axi_wvalid && pre_wready) || (s_axi_arvalid && pre_arready)))
        fail("AXI transfer accepted while a reset is held");
    end
    if (axi_held && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI response valid while the AXI reset is held");

    // AXI response stability
    if (axi_edge && !axi_low && !core_low) begin
      if (pre_bvalid && !s_axi_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== pre_bresp))
        fail("write response changed before it was taken");
      if (pre_rvalid && !s_axi_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== pre_rdata || s_axi_rresp !== pre_rresp))
        fail("read response changed before it was taken");
    end

    // The slave has one write and one read in flight, so a channel that has
    // taken its transfer offers no ready until the response is taken
    if (axi_edge && !axi_low) begin
      if (write_address_held && pre_awready !== 1'b0)
        fail("awready high while a write is in flight");
      if (write_data_held && pre_wready !== 1'b0)
        fail("wready high while a write is in flight");
      if (read_held && pre_arready !== 1'b0)
        fail("arready high while a read is in flight");
      if (s_axi_awvalid && pre_awready)
        write_address_held = 1;
      if (s_axi_wvalid && pre_wready)
        write_data_held = 1;
      if (pre_bvalid && s_axi_bready) begin
        write_address_held = 0;
        write_data_held = 0;
      end
      if (s_axi_arvalid && pre_arready)
        read_held = 1;
      if (pre_rvalid && s_axi_rready)
        read_held = 0;
    end

    // Chip router outputs
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      logic [FLIT_W-1:0] flit;
      flit = pre_rtr_out_flit[FLIT_W*p +: FLIT_W];
      if (core_low) begin
        out_have_head[p] = 0;
      end else if (pre_rtr_out_valid[p] === 1'b1 && rtr_out_ready[p]) begin
        flit_log_t entry;
        entry.cycle = cycle;
        entry.flit = flit;
        out_log[p].push_back(entry);
        if (flit[18:16] !== 3'b000)
          fail($sformatf("port %0d flit %h has reserved bits set", p, flit));
        if (flit[19] === 1'b1) begin
          if (out_have_head[p])
            fail($sformatf("port %0d head flit %h follows a head", p, flit));
          out_have_head[p] = 1;
          out_head[p] = flit[15:0];
        end else if (!out_have_head[p]) begin
          fail($sformatf("port %0d tail flit %h without a head", p, flit));
        end else begin
          out_have_head[p] = 0;
          packets_out++;
          if (!model.chip_departure(p, out_head[p], flit[15:0]))
            fail($sformatf("port %0d unexpected packet head %h tail %h", p, out_head[p], flit[15:0]));
        end
      end else if (pre_rtr_out_valid[p] === 1'b1) begin
        if (rtr_out_valid[p] !== 1'b1 || rtr_out_flit[FLIT_W*p +: FLIT_W] !== flit)
          fail($sformatf("port %0d flit changed before it was taken", p));
      end
    end

    // Chip router inputs
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      if (!core_low && rtr_in_valid[p] && pre_rtr_in_ready[p] === 1'b1) begin
        logic [FLIT_W-1:0] flit;
        flit = rtr_in_flit[FLIT_W*p +: FLIT_W];
        inject_taken[p] = 1;
        if (!inject_tail[p]) begin
          inject_tail[p] = 1;
          inject_head_cycle[p] = cycle;
          inject_gap[p] = inject_random ? random_below(3) : 0;
        end else begin
          model.chip_arrival(inject_queue[p][0].head, inject_queue[p][0].tail, p);
          void'(inject_queue[p].pop_front());
          packets_in++;
          inject_tail[p] = 0;
          inject_gap[p] = inject_random ? random_below(4) : 0;
        end
      end
    end

    // Staging input
    if (!core_low && !load_active && pre_stg_in_ready !== 1'b0)
      fail("stg_in_ready high outside a load");
    if (!core_low && stg_in_valid && pre_stg_in_ready === 1'b1) begin
      if (!load_active) begin
        fail("stg_in beat taken outside a load");
      end else begin
        model.stage_in(load_base, load_taken, stg_in_data);
        if (load_first < 0)
          load_first = cycle;
        load_last = cycle;
        load_taken++;
        load_offer = 0;
        if (load_taken == load_total)
          load_active = 0;
      end
    end

    // Staging output
    if (!core_low && pre_stg_out_valid === 1'b1) begin
      if (stg_out_ready) begin
        if (!unload_active) begin
          fail("stg_out beat outside an unload");
        end else begin
          logic [63:0] expected;
          expected = model.stage_out(unload_base, unload_taken);
          for (int half = 0; half < 2; half++) begin
            if (!model.stage_known(unload_base, unload_taken, half))
              unload_unknown++;
            else if (pre_stg_out_data[32*half +: 32] !== expected[32*half +: 32])
              fail($sformatf("stg_out beat %0d lane %0d: %h, expected %h", unload_taken, half,
                pre_stg_out_data[32*half +: 32], expected[32*half +: 32]));
          end
          unload_taken++;
          if (unload_taken == unload_total)
            unload_active = 0;
        end
      end else if (stg_out_valid !== 1'b1 || stg_out_data !== pre_stg_out_data) begin
        fail("stg_out beat changed before it was taken");
      end
    end
  endtask

  // Drive the background stimulus after the monitor has run
  task automatic drive();
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      case (out_ready_mode[p])
        0: rtr_out_ready[p] = 1'b1;
        1: rtr_out_ready[p] = (random_below(4) != 0);
        default: rtr_out_ready[p] = 1'b0;
      endcase
      if (rtr_in_valid[p] && !inject_taken[p]) begin
        rtr_in_valid[p] = 1'b1;
      end else if (inject_queue[p].size() != 0 && inject_gap[p] == 0) begin
        logic [2:0] reserved;
        reserved = 3'(random32());
        if (inject_tail[p])
          rtr_in_flit[FLIT_W*p +: FLIT_W] = {1'b0, reserved, inject_queue[p][0].tail};
        else
          rtr_in_flit[FLIT_W*p +: FLIT_W] = {1'b1, reserved, inject_queue[p][0].head};
        rtr_in_valid[p] = 1'b1;
      end else begin
        if (inject_gap[p] > 0)
          inject_gap[p]--;
        rtr_in_valid[p] = 1'b0;
        rtr_in_flit[FLIT_W*p +: FLIT_W] = FLIT_W'(noise32());
      end
      inject_taken[p] = 0;
    end

    case (stg_ready_mode)
      0: stg_out_ready = 1'b1;
      1: stg_out_ready = (random_below(4) != 0);
      default: stg_out_ready = 1'b0;
    endcase

    if (load_offer) begin
      stg_in_valid = 1'b1;
    end else if (load_active && load_taken < load_total && (load_gap_mode == 0 || (load_gap_mode == 1 && random_below(3) != 0))) begin
      stg_in_data = {random32(), random32()};
      load_offer = 1;
      stg_in_valid = 1'b1;
    end else begin
      stg_in_valid = 1'b0;
      stg_in_data = {noise32(), noise32()};
    end

    if (xnet_mode == 1)
      randomize_xnet_inputs();

    // Change the inputs that no valid qualifies, because bubbles change nothing
    if (!instr_valid)
      instr_data = {noise32(), noise32()};
    if (!s_axi_awvalid)
      s_axi_awaddr = AXI_ADDR_W'(noise32());
    if (!s_axi_wvalid) begin
      s_axi_wdata = noise32();
      s_axi_wstrb = 4'(noise32());
    end
    if (!s_axi_arvalid)
      s_axi_araddr = AXI_ADDR_W'(noise32());
  endtask

  // Cycle engine
  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      #(slot(0.2));
      monitor();
      #(slot(0.1));
      drive();
      #(slot(0.45));
      snapshot();
    end
  end

  // Instruction issue
  int issued_at = 0;

  task automatic issue(instr_t ins);
    instr_data = ins;
    instr_valid = 1'b1;
    next_cycle();
    issued_at = cycle;
    instr_valid = 1'b0;
    instr_data = {noise32(), noise32()};
  endtask

  task automatic idle(int count);
    instr_valid = 1'b0;
    wait_cycles(count);
  endtask

  // Wait until every accepted instruction has left the OR-tree
  task automatic drain();
    idle(ORTREE_LATENCY + 2);
  endtask

  function automatic instr_t with_orf(instr_t ins);
    instr_t i;
    i = ins;
    i.orf = 1'b1;
    return i;
  endfunction

  function automatic instr_t with_xwr(instr_t ins);
    instr_t i;
    i = ins;
    i.xwr = 1'b1;
    return i;
  endfunction

  // Give every element its own number in r7, from the west and north inputs
  task automatic init_ids();
    for (int r = 0; r < SLICE_ROWS; r++)
      xnet_w_in[16*r +: 16] = 16'(SLICE_COLS * r);
    for (int c = 0; c < SLICE_COLS; c++)
      xnet_n_in[16*c +: 16] = 16'(c);
    repeat (SLICE_COLS) issue(with_xwr(xmov(7, DIR_W)));
    repeat (SLICE_ROWS) issue(with_xwr(xmov(6, DIR_N)));
    issue(alu_rr(ALU_ADD, 7, 7, 6));
  endtask

  // Activate element n alone (r6 and the flags are scratch)
  task automatic isolate(int n);
    issue(mask_op(MOP_ONE, 0, 0));
    issue(alu_ri(ALU_SUB, 6, 7, 16'(n)));
    issue(mask_op(MOP_LOAD, COND_Z, 0));
  endtask

  task automatic read_reg(int r);
    issue(with_orf(alu_rr(ALU_MOV, 6, 0, r)));
  endtask

  // Read registers first to last of every element through the OR-tree
  task automatic read_all(int first, int last);
    for (int n = 0; n < ELEMENTS; n++) begin
      isolate(n);
      for (int r = first; r <= last; r++)
        read_reg(r);
    end
    issue(mask_op(MOP_ONE, 0, 0));
  endtask

  // Read one condition of every element as two 16-bit maps
  task automatic read_cond(int cond);
    issue(mask_op(MOP_LOAD, cond, 0));
    issue(alu_ri(ALU_SHR, 6, 7, 16'd4));
    issue(alu_ri(ALU_XOR, 6, 6, 16'd1));
    issue(with_orf(alu_rr(ALU_SHL, 6, 6, 7)));
    issue(alu_ri(ALU_SHR, 6, 7, 16'd4));
    issue(with_orf(alu_rr(ALU_SHL, 6, 6, 7)));
    issue(mask_op(MOP_ONE, 0, 0));
  endtask

  // Router settling: wait, then let the model deliver
  task automatic settle();
    int waited;
    waited = 0;
    while (waited < 4000) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < ROUTER_PORTS; p++)
        if (model.outbound[p].size() != 0 || inject_queue[p].size() != 0)
          busy = 1;
      if (!busy)
        break;
      idle(1);
      waited++;
    end
    if (waited >= 4000)
      fail("router packets not delivered");
    idle(SETTLE_CYCLES);
    model.settle();
    if (verbose)
      $display("cycle %0d: router settled, %0d packets waiting to be received", cycle, model.pending_packets());
  endtask

  // AXI master
  bit axi_abort = 0;
  int last_b_rise = 0;
  int last_ar_accept = 0;
  int last_aw_accept = 0;

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                           input int order = 0);
    bit aw_done;
    bit w_done;
    bit b_seen;
    int waited;
    aw_done = 0;
    w_done = 0;
    b_seen = 0;
    response = 'x;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    waited = 0;
    forever begin
      axi_next();
      waited++;
      if (axi_abort || waited > 400) begin
        if (!axi_abort)
          fail($sformatf("AXI write to %h timed out", addr));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready && pre_bvalid && aw_done && w_done) begin
        response = pre_bresp;
        break;
      end
      if (s_axi_awvalid && pre_awready) begin
        aw_done = 1;
        last_aw_accept = cycle;
        s_axi_awvalid = 0;
      end
      if (s_axi_wvalid && pre_wready) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (aw_done && w_done && pre_bvalid && s_axi_bready) begin
        response = pre_bresp;
        break;
      end
      if (aw_done && w_done && s_axi_bvalid && !b_seen) begin
        b_seen = 1;
        last_b_rise = cycle;
      end
      if (order == 1 && aw_done && !w_done && waited >= 3) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;
      end
      if (order == 2 && w_done && !aw_done && waited >= 3) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1;
      end
    end
    if (!b_seen && response !== 'x)
      fail("write response seen before the write was accepted");
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    int waited;
    ar_done = 0;
    data = 'x;
    response = 'x;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    waited = 0;
    forever begin
      axi_next();
      waited++;
      if (axi_abort || waited > 400) begin
        if (!axi_abort)
          fail($sformatf("AXI read of %h timed out", addr));
        s_axi_arvalid = 0;
        return;
      end
      if (ar_done && pre_rvalid && s_axi_rready) begin
        data = pre_rdata;
        response = pre_rresp;
        break;
      end
      if (s_axi_arvalid && pre_arready) begin
        ar_done = 1;
        last_ar_accept = cycle;
        s_axi_arvalid = 0;
      end
    end
  endtask

  // Checked register accesses
  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf, int order = 0);
    logic [1:0] response;
    axi_write(addr, data, strobe, response, order);
    if (verbose)
      $display("cycle %0d: AXI write %h <= %h strobe %b, response %0d", cycle, addr, data, strobe, response);
    if (response !== registers.write_response(addr))
      fail($sformatf("write to %h: response %0d, expected %0d", addr, response, registers.write_response(addr)));
    registers.write(addr, data, strobe);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] response;
    axi_read(addr, data, response);
    if (verbose)
      $display("cycle %0d: AXI read %h = %h, response %0d", cycle, addr, data, response);
    if (response !== registers.read_response(addr))
      fail($sformatf("read of %h: response %0d, expected %0d", addr, response, registers.read_response(addr)));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] field_mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & field_mask) !== (expected & field_mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, field_mask));
  endtask

  // Poll STATUS until the bits in done_mask are set and BUSY is clear
  task automatic wait_status(logic [31:0] done_mask, int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & done_mask) == done_mask && status[0] == 1'b0)
        break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS %h never showed %h", status, done_mask));
        break;
      end
      wait_cycles(20);
    end
  endtask

  // Staging commands
  task automatic stage_load(int base, int count, int gap_mode);
    load_base = base;
    load_total = 2 * CLUSTER_ELEMENTS * count;
    load_taken = 0;
    load_first = -1;
    load_last = -1;
    load_gap_mode = gap_mode;
    load_offer = 0;
    load_active = 1;
    reg_write(REG_BASE, 32'(base));
    reg_write(REG_COUNT, 32'(count));
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic stage_unload(int base, int count);
    unload_base = base;
    unload_total = 2 * CLUSTER_ELEMENTS * count;
    unload_taken = 0;
    unload_active = 1;
    reg_write(REG_BASE, 32'(base));
    reg_write(REG_COUNT, 32'(count));
    reg_write(REG_CTRL, 32'h2);
  endtask

  task automatic finish_load(int count);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (load_active && waited < 20 * load_total + 2000) begin
      next_cycle();
      waited++;
    end
    if (load_active)
      fail($sformatf("load took %0d of %0d beats", load_taken, load_total));
    wait_status(32'h2, 200, status);
    if (status[24:16] !== 9'(count))
      fail($sformatf("rows done %0d after a load of %0d rows", status[24:16], count));
    reg_write(REG_STATUS, 32'h2);
  endtask

  task automatic finish_unload(int count);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (unload_active && waited < 20 * unload_total + 2000) begin
      next_cycle();
      waited++;
    end
    if (unload_active)
      fail($sformatf("unload gave %0d of %0d beats", unload_taken, unload_total));
    wait_status(32'h4, 200, status);
    if (status[24:16] !== 9'(count))
      fail($sformatf("rows done %0d after an unload of %0d rows", status[24:16], count));
    reg_write(REG_STATUS, 32'h4);
  endtask

  // Leave nothing in flight at the end of a test
  task automatic check_quiet();
    drain();
    if (model.pending_packets() != 0)
      fail($sformatf("%0d packets were sent but never taken", model.pending_packets()));
    for (int p = 0; p < ROUTER_PORTS; p++)
      if (inject_queue[p].size() != 0)
        fail($sformatf("port %0d: %0d packets never entered the slice", p, inject_queue[p].size()));
    if (or_expect.size() != 0)
      fail("OR-tree results still expected");
    if (load_active || unload_active)
      fail("staging transfer left unfinished");
  endtask

  // Resets
  task automatic start_up();
    core_rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(20);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(RESET_QUIET_CYCLES);
  endtask

  // Random instruction for the sustained workload: every element stays active,
  // and every memory access sets the next address inside rows 16 to 31
  function automatic instr_t workload_instr();
    instr_t i;
    int kind;
    int mops [5] = '{0, 1, 5, 6, 7};
    i = '0;
    i.reserved = 5'(random32());
    i.alu = 4'(1 + random_below(12));
    i.rd = 3'(random_below(6));
    i.rs1 = 3'(random_below(8));
    i.rs2 = 3'(random_below(8));
    i.isel = random32() & 1;
    i.imm = 16'(random32());
    i.xdir = 3'(random32());
    i.xwr = random32() & 1;
    kind = random_below(4);
    i.mem = 2'(kind);
    i.pair = 2'(random_below(3));
    i.inc = random32() & 1;
    if (kind == MEM_LOAD || kind == MEM_STORE) begin
      i.aop = AOP_SET;
      i.aimm = 8'(16 + random_below(16));
    end
    i.mop = 3'(mops[random_below(5)]);
    i.cond = 3'(random32());
    i.cinv = random32() & 1;
    i.net = (random_below(8) == 0) ? NET_NONE + 2'd3 : NET_NONE;
    i.orf = (random_below(4) == 0);
    return i;
  endfunction

  // Store into rows 16 to 31, which the random instructions load, and leave
  // the address register at row 16
  task automatic fill_workload_rows();
    instr_t i;
    issue(addr_op(AOP_SET, 0, 8'd16));
    for (int k = 0; k < 16; k++) begin
      i = mem_op(MEM_STORE, k % 3, 1);
      i.alu = ALU_ADD;
      i.rd = 3'(k % 6);
      i.rs1 = 3'(k % 6);
      i.isel = 1;
      i.imm = 16'(k * 16'h0123 + 1);
      issue(i);
    end
    issue(addr_op(AOP_SET, 0, 8'd16));
  endtask

  task automatic test_workload();
    real figure;
    $display("workload: element numbers and rows 16 to 31");
    init_ids();
    issue(alu_ri(ALU_ADD, 0, 7, 16'h1100));
    issue(alu_ri(ALU_XOR, 1, 7, 16'h5a00));
    issue(alu_ri(ALU_MUL, 2, 7, 16'h0093));
    issue(alu_ri(ALU_SHL, 3, 7, 16'd9));
    issue(alu_ri(ALU_SUB, 4, 7, 16'd7));
    issue(alu_ri(ALU_OR, 5, 7, 16'h8000));
    fill_workload_rows();
    drain();

    $display("workload: 3000 instructions back to back");
    xnet_mode = 1;
    ops_counting = 1;
    for (int k = 0; k < 3000; k++) begin
      issue(workload_instr());
      if (k % 1000 == 999)
        $display("workload: %0d instructions issued", k + 1);
    end
    drain();
    ops_counting = 0;
    xnet_mode = 0;
    figure = real'(element_ops) / real'(ops_last - ops_first + 1);
    $display("FIGURE element_ops_per_cycle %0.2f", figure);
    if (figure < real'(ELEMENTS))
      fail("sustained workload below one operation per element and cycle");

    $display("workload: register read-back");
    read_all(0, 5);
  endtask

  task automatic test_reload();
    $display("reload: full load of 256 rows");
    init_ids();
    stage_load(0, 256, 0);
    finish_load(256);
    $display("FIGURE reload_cycles %0d", load_last - load_first + 1);
    if (load_last - load_first + 1 > 2 * CLUSTER_ELEMENTS * 256)
      fail("full reload held the input off");

    $display("reload: unload of 256 rows with a throttled output");
    stg_ready_mode = 1;
    stage_unload(0, 256);
    finish_unload(256);
    stg_ready_mode = 0;
    if (unload_unknown != 0)
      fail("unload compared words the model does not know");

    $display("reload: element loads of rows 0, 0x5a and 0xff");
    for (int k = 0; k < 3; k++) begin
      logic [7:0] rows [3] = '{8'h00, 8'h5a, 8'hff};
      issue(addr_op(AOP_SET, 0, rows[k]));
      issue(mem_op(MEM_LOAD, 0, 0));
      read_all(0, 1);
    end
  endtask

  // Write every X-net output register, then move from four directions
  task automatic xnet_round(int first_dir, logic [15:0] base);
    for (int k = 0; k < 4; k++) begin
      issue(with_xwr(alu_ri(ALU_ADD, 6, 7, base + 16'(k * 16'h0100))));
      issue(xmov(k, first_dir + k));
    end
  endtask

  task automatic test_xnet();
    $display("xnet: one-cycle moves in all eight directions");
    init_ids();
    xnet_mode = 1;
    xnet_round(0, 16'h3000);
    read_all(0, 3);
    xnet_round(4, 16'hc000);
    read_all(0, 3);

    $display("xnet: chained moves");
    for (int d = 0; d < 8; d++)
      repeat (3) issue(with_xwr(xmov(6, d)));
    issue(xmov(0, DIR_E));
    issue(xmov(1, DIR_W));
    issue(xmov(2, DIR_NE));
    issue(xmov(3, DIR_SW));
    xnet_mode = 0;
    read_all(0, 3);
  endtask

  task automatic accumulate();
    issue(alu_rr(ALU_ADD, 5, 5, 3));
    issue(alu_ri(ALU_SHL, 4, 4, 16'd1));
    issue(alu_rr(ALU_XOR, 4, 4, 3));
  endtask

  task automatic test_memory();
    instr_t i;
    logic [15:0] immediates [4] = '{16'h8f13, 16'h00ff, 16'h7ff1, 16'hfffe};
    int isolated [4] = '{0, 13, 22, ELEMENTS - 1};

    $display("memory: ALU functions on every element");
    init_ids();
    issue(alu_ri(ALU_MUL, 0, 7, 16'h00b7));
    issue(alu_ri(ALU_SHL, 1, 7, 16'd11));
    issue(alu_rr(ALU_XOR, 1, 1, 0));
    issue(alu_ri(ALU_SUB, 0, 0, 16'h0b00));
    issue(alu_ri(ALU_ADD, 3, 7, 16'h0311));
    issue(with_xwr(alu_ri(ALU_XOR, 6, 7, 16'h9000)));
    for (int op = 0; op < 16; op++) begin
      issue(with_orf(alu_rr(4'(op), 3, 0, 1)));
      accumulate();
      issue(with_orf(alu_ri(4'(op), 3, 1, immediates[op % 4])));
      accumulate();
    end
    read_all(3, 5);

    $display("memory: ALU functions on single elements");
    foreach (isolated[k]) begin
      isolate(isolated[k]);
      for (int op = 0; op < 16; op++) begin
        issue(with_orf(alu_rr(4'(op), 6, 0, 1)));
        issue(with_orf(alu_ri(4'(op), 6, 1, immediates[(op + k) % 4])));
      end
    end
    issue(mask_op(MOP_ONE, 0, 0));

    $display("memory: flags");
    issue(alu_rr(ALU_ADD, 6, 0, 1));
    read_cond(COND_C);
    issue(alu_rr(ALU_SUB, 6, 0, 1));
    read_cond(COND_C);
    issue(alu_ri(ALU_MAC, 6, 1, 16'h00f1));
    read_cond(COND_C);
    issue(alu_ri(ALU_ADD, 6, 1, 16'h8000));
    read_cond(COND_N);
    issue(alu_ri(ALU_XOR, 6, 7, 16'd5));
    read_cond(COND_Z);
    issue(alu_ri(ALU_SUB, 6, 7, 16'd9));
    issue(alu_ri(4'd13, 6, 7, 16'd1));
    issue(alu_ri(4'd15, 6, 7, 16'd3));
    read_cond(COND_Z);

    $display("memory: stores, loads and the address register");
    issue(alu_ri(ALU_ADD, 6, 7, 16'd64));
    issue(addr_op(AOP_RS1, 6, 8'h00));
    issue(alu_ri(ALU_XOR, 0, 7, 16'ha5a5));
    issue(alu_ri(ALU_ADD, 1, 7, 16'h1234));
    issue(alu_ri(ALU_SHL, 2, 7, 16'd3));
    issue(alu_ri(ALU_OR, 3, 7, 16'hc000));
    issue(mem_op(MEM_STORE, 0, 1));
    issue(mem_op(MEM_STORE, 1, 1));
    i = mem_op(MEM_STORE, 0, 1);
    i.aop = AOP_ADD;
    i.aimm = 8'hfe;
    issue(i);
    issue(mem_op(MEM_LOAD, 2, 1));
    issue(mem_op(MEM_LOAD, 2, 1));
    read_all(4, 5);
    issue(alu_ri(ALU_ADD, 0, 0, 16'h0101));
    issue(addr_op(AOP_SET, 0, 8'd200));
    issue(mem_op(MEM_STORE, 0, 0));
    issue(mem_op(MEM_LOAD, 1, 0));
    issue(addr_op(AOP_SET, 0, 8'hff));
    issue(mem_op(MEM_STORE, 0, 1));
    issue(mem_op(MEM_STORE, 1, 1));
    issue(addr_op(AOP_SET, 0, 8'hff));
    issue(mem_op(MEM_LOAD, 2, 1));
    read_all(2, 5);

    $display("memory: a load wins over the ALU write to its pair");
    i = mem_op(MEM_LOAD, 0, 0);
    i.alu = ALU_ADD;
    i.rd = 1;
    i.rs1 = 7;
    i.isel = 1;
    i.imm = 16'h7777;
    i.orf = 1;
    issue(i);
    i.pair = 1;
    i.rd = 5;
    issue(i);
    read_all(0, 5);

    $display("memory: masked elements keep their state");
    issue(addr_op(AOP_SET, 0, 8'd130));
    issue(mem_op(MEM_STORE, 2, 0));
    issue(addr_op(AOP_SET, 0, 8'd120));
    issue(mem_op(MEM_STORE, 0, 0));
    issue(alu_ri(ALU_AND, 6, 7, 16'd1));
    issue(mask_op(MOP_LOAD, COND_Z, 0));
    issue(with_xwr(mov_i(0, 16'hdead)));
    issue(mem_op(MEM_STORE, 0, 1));
    issue(addr_op(AOP_SET, 0, 8'd130));
    issue(mem_op(MEM_LOAD, 1, 0));
    i = send_op(0, 0);
    issue(i);
    issue(recv_op(2));
    issue(mask_op(MOP_ONE, 0, 0));
    issue(mem_op(MEM_LOAD, 2, 0));
    read_cond(COND_RE);
    read_cond(COND_SR);
    read_all(0, 5);
    issue(addr_op(AOP_SET, 0, 8'd120));
    issue(mem_op(MEM_LOAD, 2, 0));
    read_all(4, 5);

    $display("memory: mask operations and conditions");
    issue(alu_ri(ALU_SUB, 6, 7, 16'd10));
    issue(mask_op(MOP_LOAD, COND_C, 0));
    issue(alu_ri(ALU_ADD, 5, 5, 16'd1));
    issue(alu_ri(ALU_SUB, 6, 7, 16'd20));
    issue(mask_op(MOP_AND, COND_C, 1));
    issue(alu_ri(ALU_ADD, 5, 5, 16'd2));
    issue(mask_op(MOP_OR, COND_N, 0));
    issue(alu_ri(ALU_ADD, 5, 5, 16'd4));
    issue(mask_op(MOP_LOAD, COND_M, 1));
    issue(alu_ri(ALU_ADD, 5, 5, 16'd8));
    issue(mask_op(MOP_LOAD, COND_FALSE, 1));
    issue(alu_ri(ALU_ADD, 5, 5, 16'd16));
    i = alu_ri(ALU_ADD, 5, 5, 16'd32);
    i.mop = MOP_LOAD;
    i.cond = COND_TRUE;
    i.cinv = 1;
    issue(i);
    issue(alu_ri(ALU_ADD, 5, 5, 16'd64));
    issue(with_orf(mov_i(6, 16'h0001)));
    issue(mask_op(6, COND_FALSE, 0));
    issue(mask_op(MOP_OR, COND_FALSE, 1));
    issue(with_orf(mov_i(6, 16'h0002)));
    issue(mask_op(MOP_AND, COND_TRUE, 1));
    issue(with_orf(mov_i(6, 16'h0004)));
    issue(mask_op(MOP_ONE, 0, 0));
    read_all(5, 5);

    $display("memory: a mask loaded from the flags of its own instruction");
    i = alu_ri(ALU_SUB, 6, 7, 16'd16);
    i.mop = MOP_LOAD;
    i.cond = COND_C;
    issue(i);
    issue(alu_ri(ALU_ADD, 5, 5, 16'd128));
    issue(mask_op(MOP_ONE, 0, 0));
    read_all(5, 5);

    $display("memory: every mask operation in every element");
    mask_map_init();
    issue(mov_i(5, 16'h0000));
    for (int mop = 0; mop < 8; mop++)
      for (int cinv = 0; cinv < 2; cinv++)
        for (int combination = 0; combination < 4; combination++)
          mask_case(mop, cinv, (combination & 1) ? Z_ALL : Z_NONE, 0, (combination & 2) ? Z_ALL : Z_NONE);
    for (int mop = MOP_LOAD; mop <= MOP_OR; mop++)
      for (int cinv = 0; cinv < 2; cinv++) begin
        mask_case(mop, cinv, 0, 0, 1);
        mask_case(mop, cinv, 2, 1, 0);
        mask_case(mop, cinv, 4, 0, 3);
      end

    $display("memory: every condition source in a mask AND and OR");
    for (int cond = 0; cond < 8; cond++)
      for (int cinv = 0; cinv < 2; cinv++) begin
        issue(mask_op(MOP_ONE, 0, 0));
        issue(alu_ri(ALU_SUB, 6, 7, 16'(3 * cond + cinv + 4)));
        issue(mask_op(MOP_AND, cond, cinv));
        mask_map_read();
        issue(mask_op(MOP_LOAD, COND_FALSE, 0));
        issue(mask_op(MOP_OR, cond, cinv));
        mask_map_read();
      end
    issue(mask_op(MOP_ONE, 0, 0));
    read_all(5, 5);
  endtask

  // Build element maps for the OR-tree, with bit n in r2 for elements 0 to
  // 15 and bit n-16 in r3 for the others
  task automatic mask_map_init();
    issue(mask_op(MOP_ONE, 0, 0));
    issue(alu_ri(ALU_SHR, 6, 7, 16'd4));
    issue(alu_ri(ALU_XOR, 2, 6, 16'd1));
    issue(alu_rr(ALU_SHL, 2, 2, 7));
    issue(alu_rr(ALU_SHL, 3, 6, 7));
  endtask

  // Only active elements contribute, so the two maps show the mask
  task automatic mask_map_read();
    issue(with_orf(alu_rr(ALU_MOV, 6, 0, 2)));
    issue(with_orf(alu_rr(ALU_MOV, 6, 0, 3)));
  endtask

  // Set Z in every element, in none, or where bit k of the element number is clear
  function automatic instr_t set_z(int pattern);
    if (pattern == Z_ALL)
      return alu_ri(ALU_AND, 6, 7, 16'h0000);
    if (pattern == Z_NONE)
      return alu_ri(ALU_OR, 6, 7, 16'h0100);
    return alu_ri(ALU_AND, 6, 7, 16'(1 << pattern));
  endfunction

  // Give the mask one pattern and Z another, apply a mask operation on Z,
  // and read the new mask. The operation carries an add, which runs under
  // the old mask.
  task automatic mask_case(int mop, bit cinv, int mask_pattern, bit mask_invert, int cond_pattern);
    instr_t i;
    issue(mask_op(MOP_ONE, 0, 0));
    issue(set_z(mask_pattern));
    i = set_z(cond_pattern);
    i.mop = MOP_LOAD;
    i.cond = COND_Z;
    i.cinv = mask_invert;
    issue(i);
    i = alu_ri(ALU_ADD, 5, 5, 16'd1);
    i.mop = 3'(mop);
    i.cond = COND_Z;
    i.cinv = cinv;
    issue(i);
    mask_map_read();
  endtask

  // Destination words for chip ports east, west, north and south
  function automatic logic [15:0] port_dest(int port, int variant);
    logic [15:0] table_words [2][4] = '{'{16'h1f40, 16'h8700, 16'h0fc0, 16'h0100},
                                       '{16'h7000, 16'hf880, 16'h0800, 16'h0740}};
    return table_words[variant][port];
  endfunction

  task automatic chip_sends(int variant);
    issue(alu_ri(ALU_SHR, 5, 7, 16'd2));
    issue(alu_rr(ALU_ADD, 5, 5, 7));
    issue(alu_ri(ALU_AND, 5, 5, 16'd3));
    for (int g = 0; g < 4; g++) begin
      issue(mask_op(MOP_ONE, 0, 0));
      issue(alu_ri(ALU_SUB, 6, 5, 16'(g)));
      issue(mask_op(MOP_LOAD, COND_Z, 0));
      issue(mov_i(0, port_dest(g, variant)));
    end
    issue(mask_op(MOP_ONE, 0, 0));
    issue(alu_ri(ALU_XOR, 6, 7, 16'h0015));
    issue(alu_rr(ALU_OR, 0, 0, 6));
    issue(alu_ri(ALU_MUL, 1, 7, 16'(16'h0051 + variant)));
    issue(send_op(0, 1));
  endtask

  function automatic packet_t chip_packet(int element, int k);
    packet_t chosen;
    chosen.head = {8'(random32()), 2'(random32()), 6'(element + ((k % 2 == 1 && element + ELEMENTS < 64) ? ELEMENTS : 0))};
    chosen.tail = 16'(random32());
    return chosen;
  endfunction

  task automatic single_send(int element, logic [15:0] dest, logic [15:0] data);
    isolate(element);
    issue(mov_i(0, dest));
    issue(mov_i(1, data));
    issue(send_op(0, 1));
  endtask

  // Sender of the blocking packets into cluster k, from the next cluster
  function automatic int blocking_sender(int k, int round);
    return slice_elem((k + 1) % CLUSTERS, (round + 3) % CLUSTER_ELEMENTS);
  endfunction

  function automatic logic [15:0] blocking_data(int k, int round, int packet);
    return 16'hb000 + 16'(round * 16 + k * 4 + packet);
  endfunction

  task automatic test_router();
    instr_t i;
    int t;
    int target;

    init_ids();
    issue(addr_op(AOP_SET, 0, 8'h00));
    issue(alu_ri(ALU_XOR, 4, 7, 16'h0f0f));
    issue(mem_op(MEM_STORE, 2, 0));

    $display("router: every element sends to another, then sends again at once");
    issue(alu_ri(ALU_ADD, 0, 7, 16'd5));
    issue(alu_ri(ALU_AND, 0, 0, 16'h001f));
    issue(alu_ri(ALU_OR, 0, 0, 16'h0080));
    issue(alu_ri(ALU_XOR, 1, 7, 16'h5a00));
    issue(send_op(0, 1));
    issue(send_op(0, 7));
    read_cond(COND_SR);
    settle();
    issue(recv_op(1));
    issue(recv_op(2));
    read_cond(COND_RE);
    read_all(2, 3);

    $display("router: packets to all four chip ports");
    for (int p = 0; p < ROUTER_PORTS; p++)
      out_ready_mode[p] = 1;
    chip_sends(0);
    settle();
    chip_sends(1);
    read_cond(COND_SR);
    settle();
    for (int p = 0; p < ROUTER_PORTS; p++)
      out_ready_mode[p] = 0;

    $display("router: packets from all four chip ports");
    inject_random = 1;
    for (int p = 0; p < ROUTER_PORTS; p++)
      for (int k = 0; k < 2; k++)
        inject_queue[p].push_back(chip_packet(p * ELEMENTS / 4 + 2 * k + 1, k + p));
    settle();
    inject_random = 0;
    issue(recv_op(2));
    read_cond(COND_RE);
    read_all(4, 5);

    // The second packet to an element waits in its cluster until the first
    // is received, and a third one, to another element of that cluster,
    // waits behind it in stage 2. The model delivers the third at once, so
    // nothing receives it before the blocking packet has moved. Each round
    // blocks one element in every cluster, and six rounds cover them all.
    for (int round = 0; round < CLUSTER_ELEMENTS; round++) begin
      $display("router: a second packet to a full receive buffer, local element %0d of every cluster", round);
      for (int k = 0; k < CLUSTERS; k++)
        single_send(blocking_sender(k, round), 16'h0040 | 16'(slice_elem(k, round)), blocking_data(k, round, 1));
      settle();
      for (int k = 0; k < CLUSTERS; k++) begin
        isolate(blocking_sender(k, round));
        issue(mov_i(1, blocking_data(k, round, 2)));
        issue(send_op(0, 1));
      end
      for (int k = 0; k < CLUSTERS; k++)
        single_send(slice_elem((k + 2) % CLUSTERS, (round + 1) % CLUSTER_ELEMENTS),
          16'(slice_elem(k, (round + 1) % CLUSTER_ELEMENTS)), blocking_data(k, round, 3));
      settle();
      for (int k = 0; k < CLUSTERS; k++) begin
        isolate(slice_elem(k, round));
        i = recv_op(2);
        i.mem = MEM_LOAD;
        issue(i);
        issue(recv_op(1));
      end
      settle();
      for (int k = 0; k < CLUSTERS; k++) begin
        isolate(slice_elem(k, round));
        issue(recv_op(0));
        for (int r = 0; r < 6; r++)
          read_reg(r);
        isolate(slice_elem(k, (round + 1) % CLUSTER_ELEMENTS));
        issue(recv_op(0));
        read_reg(0);
        read_reg(1);
      end
      issue(mask_op(MOP_ONE, 0, 0));
      read_cond(COND_RE);
    end

    $display("router: uncontended sends through stage 2");
    for (int k = 0; k < CLUSTERS; k++) begin
      out_log[k].delete();
      single_send(slice_elem(k, 3), port_dest(k, k % 2), 16'h7100 + 16'(k));
      t = issued_at;
      idle(24);
      if (out_log[k].size() != 2)
        fail($sformatf("port %0d carried %0d flits, expected 2", k, out_log[k].size()));
      else if (out_log[k][0].cycle != t + SEND_LATENCY + 1 || out_log[k][1].cycle != t + SEND_LATENCY + 2)
        fail($sformatf("port %0d: send accepted at %0d, head taken at %0d and tail at %0d, expected %0d and %0d",
          k, t, out_log[k][0].cycle, out_log[k][1].cycle, t + SEND_LATENCY + 1, t + SEND_LATENCY + 2));
      model.settle();
    end

    $display("router: a held chip port in RTR_STATUS");
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      int k;
      k = (p + 1) % CLUSTERS;
      out_ready_mode[p] = 2;
      single_send(slice_elem(k, 5), port_dest(p, 0), 16'h7200 + 16'(p));
      idle(30);
      if (verbose)
        $display("cycle %0d: rtr_out_valid %b, packets waiting for port %0d: %0d", cycle, rtr_out_valid, p, model.outbound[p].size());
      // The tail may wait in its input buffer or beside the head in the
      // output register, so that input's bit is not checked
      reg_expect(REG_RTR_STATUS, 32'h1 << (12 + p), ~(32'h1 << k));
      out_ready_mode[p] = 0;
      settle();
      reg_expect(REG_RTR_STATUS, 32'h0);
    end

    // Cluster 1 or 2 takes the held port first. The others send in the
    // order opposite to the rotation, so that neither their arrival order
    // nor a fixed priority gives the order of round-robin from the first.
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      int first;
      first = 1 + p % 2;
      $display("router: round-robin among the clusters at chip port %0d, cluster %0d first", p, first);
      out_ready_mode[p] = 2;
      out_log[p].delete();
      single_send(slice_elem(first, 1), port_dest(p, 1), 16'h7400 + 16'(first));
      idle(12);
      for (int m = 1; m < CLUSTERS; m++) begin
        int k;
        k = (first + CLUSTERS - m) % CLUSTERS;
        single_send(slice_elem(k, 1), port_dest(p, 1), 16'h7400 + 16'(k));
      end
      idle(20);
      out_ready_mode[p] = 0;
      settle();
      if (out_log[p].size() != 2 * CLUSTERS) begin
        fail($sformatf("port %0d carried %0d flits, expected %0d", p, out_log[p].size(), 2 * CLUSTERS));
      end else begin
        for (int m = 0; m < CLUSTERS; m++)
          if (out_log[p][2 * m + 1].flit[15:0] !== 16'h7400 + 16'((first + m) % CLUSTERS))
            fail($sformatf("port %0d packet %0d came from %h, expected cluster %0d", p, m,
              out_log[p][2 * m + 1].flit[15:0], (first + m) % CLUSTERS));
      end
    end
    issue(mask_op(MOP_ONE, 0, 0));

    // Five packets from the chip ports queue for one element. The last two,
    // from ports 3 and 0, wait together for the cluster output, and
    // round-robin after port 2 serves port 3 first, which is also the
    // arrival order that the model keeps.
    $display("router: round-robin among the chip ports toward one element");
    target = slice_elem(0, 2);
    inject_queue[0].push_back(chip_packet(target, 0));
    idle(12);
    inject_queue[1].push_back(chip_packet(target, 2));
    idle(12);
    inject_queue[2].push_back(chip_packet(target, 0));
    idle(12);
    inject_queue[3].push_back(chip_packet(target, 2));
    idle(4);
    inject_queue[0].push_back(chip_packet(target, 0));
    settle();
    for (int m = 0; m < 5; m++) begin
      isolate(target);
      issue(recv_op(0));
      read_reg(0);
      read_reg(1);
      settle();
    end
    issue(mask_op(MOP_ONE, 0, 0));
  endtask

  // Send one packet into idle cluster k and read RTR_STATUS at edge a + offset, where a accepted its head. The
  // cluster takes the head at a + FIRST_FLIT_LATENCY and the tail one edge later, so its stage-2 output shows
  // held up to that edge and free after it.
  task automatic first_flit_status(int k, int offset);
    int port;
    int read_at;
    int waited;
    logic [31:0] expected;

    port = (k + offset) % ROUTER_PORTS;

    // Let every root gate shut first
    idle(40);

    // Push on the axi_clk phase that puts the read on an axi_clk edge
    while ((axi_clk === 1'b1) != (offset % 2 == 0))
      next_cycle();
    inject_head_cycle[port] = -1;
    inject_queue[port].push_back(chip_packet(slice_elem(k, offset % CLUSTER_ELEMENTS), k));
    waited = 0;
    while (inject_head_cycle[port] < 0 && waited < 20) begin
      next_cycle();
      waited++;
    end
    if (inject_head_cycle[port] < 0) begin
      fail($sformatf("port %0d: head for cluster %0d not accepted", port, k));
      return;
    end
    read_at = inject_head_cycle[port] + offset;
    if (read_at - 2 < cycle) begin
      fail($sformatf("port %0d: head accepted at %0d, too late to read RTR_STATUS at %0d", port, inject_head_cycle[port], read_at));
      return;
    end
    wait_cycles(read_at - 2 - cycle);
    if (axi_clk !== 1'b1)
      fail($sformatf("edge %0d is not an axi_clk edge, so RTR_STATUS cannot be read at %0d", cycle, read_at));
    expected = (offset <= FIRST_FLIT_LATENCY + 1) ? 32'h1 << (8 + k) : 32'h0;
    reg_expect(REG_RTR_STATUS, expected);
    if (last_ar_accept != read_at)
      fail($sformatf("RTR_STATUS read accepted at %0d, wanted %0d", last_ar_accept, read_at));
    if (verbose)
      $display("cycle %0d: cluster %0d head at %0d, RTR_STATUS read at %0d", cycle, k, inject_head_cycle[port], read_at);
  endtask

  task automatic test_idle();
    $display("idle: single OR-tree instructions between idle gaps");
    init_ids();
    idle(60);
    issue(with_orf(alu_rr(ALU_MOV, 6, 0, 7)));
    idle(60);
    for (int gap = 1; gap <= 12; gap++) begin
      issue(with_orf(alu_ri(ALU_ADD, 6, 7, 16'(gap * 16'h0110))));
      idle(gap);
    end
    idle(40);

    // Bubbles change nothing, so an add into its own source and a chained
    // X-net move must not repeat while no instruction is valid
    $display("idle: accumulating instructions between idle gaps");
    issue(mov_i(5, 16'h0000));
    issue(with_xwr(alu_ri(ALU_XOR, 4, 7, 16'h2c00)));
    for (int gap = 1; gap <= 8; gap++) begin
      issue(alu_ri(ALU_ADD, 5, 5, 16'(gap * 16'h0111)));
      idle(gap);
      issue(with_xwr(xmov(4, gap % 8)));
      idle(gap);
    end
    read_all(4, 5);

    $display("idle: gap while cluster 0's router is busy");
    issue(with_xwr(alu_ri(ALU_ADD, 6, 7, 16'h4400)));
    out_ready_mode[PORT_EAST] = 2;
    single_send(slice_elem(0, 2), port_dest(PORT_EAST, 0), 16'h6a6a);
    for (int j = 0; j < CLUSTER_ELEMENTS; j++)
      inject_queue[j % ROUTER_PORTS].push_back(chip_packet(slice_elem(0, j), 0));
    inject_random = 1;
    idle(30);
    out_ready_mode[PORT_EAST] = 0;
    idle(30);
    inject_random = 0;
    issue(mask_op(MOP_ONE, 0, 0));
    xnet_mode = 1;
    xnet_round(0, 16'h5000);
    xnet_round(4, 16'h6000);
    xnet_mode = 0;
    read_all(0, 3);
    settle();
    issue(recv_op(2));
    read_cond(COND_RE);
    read_all(4, 5);

    $display("idle: packets from each chip port into an idle slice");
    idle(200);
    for (int p = 0; p < ROUTER_PORTS; p++)
      inject_queue[p].push_back(chip_packet(slice_elem(p, CLUSTER_ELEMENTS - 2), p));
    settle();

    $display("idle: a packet sent into each idle cluster");
    for (int k = 0; k < CLUSTERS; k++) begin
      single_send(slice_elem(k, 0), 16'(slice_elem((k + 1) % CLUSTERS, CLUSTER_ELEMENTS - 1)), 16'h3c00 + 16'(k));
      idle(100);
    end
    issue(mask_op(MOP_ONE, 0, 0));
    settle();
    issue(recv_op(1));
    read_cond(COND_RE);
    issue(recv_op(2));
    read_cond(COND_RE);
    read_all(2, 5);

    // Clusters 0 to 2 take packets in waves from ports 0 to 2, while cluster
    // 3 gets nothing until two packets arrive late in the stream
    $display("idle: packets into a long-idle cluster while the router serves the others");
    idle(40);
    inject_random = 1;
    for (int wave = 0; wave < CLUSTER_ELEMENTS; wave++) begin
      for (int k = 0; k < 3; k++)
        inject_queue[k].push_back(chip_packet(slice_elem(k, wave), wave + k));
      if (wave == 3 || wave == 5)
        inject_queue[PORT_SOUTH].push_back(chip_packet(slice_elem(3, wave), wave));
      idle(25);
    end
    inject_random = 0;
    settle();
    reg_expect(REG_RTR_STATUS, 32'h0);
    issue(recv_op(1));
    read_cond(COND_RE);
    read_all(2, 3);

    $display("idle: back-to-back packets from every chip port to every idle cluster");
    idle(100);
    for (int p = 0; p < ROUTER_PORTS; p++)
      for (int m = 0; m < CLUSTERS; m++)
        inject_queue[p].push_back(chip_packet(slice_elem((p + m) % CLUSTERS, p), m));
    settle();
    reg_expect(REG_RTR_STATUS, 32'h0);
    issue(recv_op(2));
    read_cond(COND_RE);
    read_all(4, 5);

    $display("idle: first flit into each idle cluster, timed through RTR_STATUS");
    for (int k = 0; k < CLUSTERS; k++)
      for (int offset = FIRST_FLIT_LATENCY + 1; offset <= FIRST_FLIT_LATENCY + 2; offset++)
        first_flit_status(k, offset);
    settle();
    issue(recv_op(1));
    read_cond(COND_RE);
    read_all(2, 3);
  endtask

  // Background instructions for the reset tests: ALU work, sends to the
  // chip ports and stores into the scratch rows
  function automatic instr_t background_instr();
    instr_t i;
    i = workload_instr();
    i.mem = (i.mem == MEM_LOAD) ? MEM_NONE : i.mem;
    i.aimm = 8'(quiet_rows_first + random_below(8));
    return i;
  endfunction

  task automatic reset_read(logic [7:0] addr, logic [31:0] expected, output int accepted);
    logic [31:0] data;
    reg_read(addr, data);
    accepted = last_ar_accept;
    if (data !== expected)
      fail($sformatf("register %h reads %h after reset, expected %h", addr, data, expected));
  endtask

  bit held_read_done = 0;
  bit reader_done = 0;

  task automatic test_core_reset();
    logic [31:0] status;
    int accepted;
    int released;

    init_ids();
    quiet_rows_first = 200;
    quiet_rows_last = 207;
    for (int phase = 0; phase < 2; phase++) begin
      $display("core_reset: reset in mid-traffic, asserted with axi_clk %0s", phase ? "low" : "high");
      issue(addr_op(AOP_SET, 0, 8'(quiet_rows_first)));
      stage_load(100, 12, 1);
      inject_random = 1;
      for (int p = 0; p < ROUTER_PORTS; p++) begin
        out_ready_mode[p] = 1;
        for (int k = 0; k < 3; k++)
          inject_queue[p].push_back(chip_packet(p * ELEMENTS / 4 + k, k));
      end
      for (int k = 0; k < 30; k++)
        issue(background_instr());
      chip_sends(phase);
      while (axi_clk != (phase == 0))
        issue(background_instr());
      core_rst_n = 0;
      for (int k = 0; k < 12; k++)
        issue(background_instr());
      held_read_done = 0;
      fork
        begin
          reset_read(REG_ID, registers.id_value(), accepted);
          held_read_done = 1;
        end
      join_none
      for (int k = 0; k < 12; k++)
        issue(background_instr());
      core_rst_n = 1;
      released = cycle + 1;
      inject_random = 0;
      idle(RESET_QUIET_CYCLES - 1);
      issue(with_orf(mov_i(6, 16'h1234)));
      if (issued_at != released + RESET_QUIET_CYCLES - 1)
        fail("first instruction after reset missed the 16th edge");
      while (!held_read_done)
        next_cycle();
      $display("core_reset: held AXI read accepted %0d cycles after release", accepted - released);
      for (int p = 0; p < ROUTER_PORTS; p++)
        out_ready_mode[p] = 0;
      reg_expect(REG_STATUS, 32'h0, 32'h1);
      reg_write(REG_STATUS, 32'hf);

      $display("core_reset: traffic after the reset");
      init_ids();
      xnet_round(0, 16'h2200);
      read_all(0, 1);
      stage_load(100, 12, 0);
      finish_load(12);
      stage_unload(100, 12);
      finish_unload(12);
      chip_sends(1 - phase);
      inject_queue[phase].push_back(chip_packet(17, 0));
      settle();
      issue(recv_op(2));
      read_cond(COND_RE);
      read_all(4, 5);
    end

    $display("core_reset: reset while idle");
    idle(40);
    core_rst_n = 0;
    idle(20);
    core_rst_n = 1;
    idle(RESET_QUIET_CYCLES - 1);
    issue(with_orf(mov_i(6, 16'h00a5)));
    init_ids();
    read_all(7, 7);
  endtask

  // AXI reads that run beside other traffic until stopped
  bit background_reads = 0;

  task automatic axi_reader();
    logic [31:0] data;
    logic [1:0] response;
    while (background_reads && !axi_abort) begin
      axi_read(REG_ID, data, response);
      if (!axi_abort && (data !== registers.id_value() || response !== 2'd0))
        fail($sformatf("background ID read %h response %0d", data, response));
      axi_read(REG_COUNT, data, response);
      axi_next();
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [31:0] status;
    int accepted;
    int released;

    init_ids();
    fill_workload_rows();
    for (int phase = 0; phase < 2; phase++) begin
      $display("axi_reset: reset in mid-traffic, asserted with axi_clk %0s", phase ? "low" : "high");
      stage_load(50, 16, 1);
      background_reads = 1;
      reader_done = 0;
      fork
        begin
          axi_reader();
          reader_done = 1;
        end
      join_none
      for (int k = 0; k < 20; k++)
        issue(with_orf(workload_instr()));
      while (axi_clk != (phase == 0))
        issue(with_orf(alu_ri(ALU_ADD, 6, 7, 16'(cycle))));
      axi_abort = 1;
      axi_rst_n = 0;
      for (int k = 0; k < 24; k++)
        issue(with_orf(alu_ri(ALU_XOR, 6, 7, 16'(cycle))));
      while (axi_clk != (phase == 1))
        issue(with_orf(alu_ri(ALU_ADD, 6, 7, 16'(cycle))));
      background_reads = 0;
      while (!reader_done)
        next_cycle();
      axi_abort = 0;
      s_axi_arvalid = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      axi_rst_n = 1;
      released = cycle + 1;
      registers.reset();
      axi_next();
      reset_read(REG_BASE, 32'h0, accepted);
      if (accepted - released > 2 * AXI_RESET_CYCLES)
        fail($sformatf("first AXI read accepted %0d core cycles after release", accepted - released));
      reg_expect(REG_COUNT, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'he);

      $display("axi_reset: the running load completes");
      finish_load(16);
      stage_unload(50, 16);
      finish_unload(16);
    end

    $display("axi_reset: a load that completes inside the reset");
    stage_load(60, 1, 0);
    axi_rst_n = 0;
    idle(80);
    if (load_active)
      fail("load did not run during the AXI reset");
    axi_rst_n = 1;
    registers.reset();
    idle(2 * AXI_RESET_CYCLES);
    reg_expect(REG_STATUS, 32'h0, 32'hf);
    stage_unload(60, 1);
    finish_unload(1);

    $display("axi_reset: write in the first cycle after release");
    axi_rst_n = 0;
    idle(10);
    axi_rst_n = 1;
    released = cycle + 1;
    registers.reset();
    axi_next();
    reg_write(REG_BASE, 32'h77);
    if (last_aw_accept - released > 2 * AXI_RESET_CYCLES)
      fail($sformatf("first AXI write accepted %0d core cycles after release", last_aw_accept - released));
    reg_expect(REG_BASE, 32'h77);
    read_all(7, 7);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_base;
    logic [1:0] response;
    int aligned;

    $display("axi: identification and plain registers");
    reg_expect(REG_ID, registers.id_value());
    reg_write(REG_ID, 32'hffff_ffff);
    reg_expect(REG_ID, registers.id_value());
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_BASE, 32'h0);
    reg_expect(REG_COUNT, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_RTR_STATUS, 32'h0);
    reg_write(REG_BASE, 32'hffff_ffa5);
    reg_expect(REG_BASE, registers.read(REG_BASE));
    reg_write(REG_BASE, 32'h0000_005a, 4'b0000);
    reg_expect(REG_BASE, registers.read(REG_BASE));
    reg_write(REG_BASE, 32'h0000_003c, 4'b1110);
    reg_expect(REG_BASE, registers.read(REG_BASE));
    reg_write(REG_BASE, 32'h0000_003c, 4'b0001);
    reg_expect(REG_BASE, registers.read(REG_BASE));
    reg_write(REG_COUNT, 32'hffff_ffff);
    reg_expect(REG_COUNT, registers.read(REG_COUNT));
    reg_write(REG_COUNT, 32'h0000_0000, 4'b0010);
    reg_expect(REG_COUNT, registers.read(REG_COUNT));
    reg_write(REG_COUNT, 32'h0000_0100, 4'b0001);
    reg_expect(REG_COUNT, registers.read(REG_COUNT));
    reg_write(REG_COUNT, 32'h0000_0000, 4'b1101);
    reg_expect(REG_COUNT, registers.read(REG_COUNT));
    reg_write(REG_BASE, 32'h11, 4'hf, 1);
    reg_expect(REG_BASE, 32'h11);
    reg_write(REG_BASE, 32'h22, 4'hf, 2);
    reg_expect(REG_BASE, 32'h22);
    reg_write(REG_RTR_STATUS, 32'hffff_ffff);
    reg_expect(REG_RTR_STATUS, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);

    $display("axi: unmapped addresses");
    for (int k = 0; k < 5; k++) begin
      logic [7:0] addresses [5] = '{8'h18, 8'h1c, 8'h40, 8'h80, 8'hfc};
      reg_expect(addresses[k], 32'h0);
      reg_write(addresses[k], 32'hffff_ffff);
    end

    $display("axi: CMD_ERROR cases");
    reg_write(REG_COUNT, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h8, 32'h01ff_000f);
    reg_write(REG_STATUS, 32'h8, 4'b0000);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h0, 32'hf);
    reg_write(REG_COUNT, 32'd257);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    reg_write(REG_STATUS, 32'h8);
    reg_write(REG_COUNT, 32'd300);
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    reg_write(REG_STATUS, 32'h8);
    reg_write(REG_COUNT, 32'd4);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h0, 32'hf);

    $display("axi: a start while BUSY");
    stage_load(10, 4, 2);
    reg_expect(REG_STATUS, 32'h1, 32'hf);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h9, 32'hf);
    load_gap_mode = 0;
    finish_load(4);
    reg_expect(REG_STATUS, 32'h0004_0008, 32'h01ff_000f);
    reg_write(REG_STATUS, 32'hffff_fff0, 4'b1110);
    reg_expect(REG_STATUS, 32'h8, 32'hf);
    stage_unload(10, 4);
    finish_unload(4);
    reg_write(REG_STATUS, 32'he);
    reg_expect(REG_STATUS, 32'h0004_0000, 32'h01ff_000f);

    $display("axi: a write and a read of one register at the same edge");
    aligned = 0;
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] new_base;
      int read_edge;
      int write_edge;
      old_base = 32'(8'h30 + offset);
      new_base = 32'(8'hc0 + offset);
      reg_write(REG_BASE, old_base);
      fork
        begin
          logic [1:0] write_response;
          axi_write(REG_BASE, new_base, 4'hf, write_response);
          write_edge = last_b_rise;
        end
        begin
          logic [1:0] read_response;
          repeat (offset / 2) axi_next();
          if (offset % 2)
            next_cycle();
          axi_read(REG_BASE, data, read_response);
          read_edge = last_ar_accept;
        end
      join
      registers.write(REG_BASE, new_base, 4'hf);
      if (read_edge == write_edge)
        aligned++;
      if (data !== ((read_edge <= write_edge) ? old_base : new_base))
        fail($sformatf("read accepted at %0d with the write taking effect at %0d returned %h", read_edge, write_edge, data));
    end
    if (aligned == 0)
      fail("no read met a write at the same edge");

    $display("axi: responses held by the master");
    s_axi_bready = 0;
    s_axi_rready = 0;
    fork
      reg_write(REG_BASE, 32'h5c);
      begin
        idle(12);
        s_axi_bready = 1;
      end
    join
    fork
      reg_expect(REG_BASE, 32'h5c);
      begin
        idle(12);
        s_axi_rready = 1;
      end
    join

    init_ids();
    read_all(7, 7);
    scan_clock_phase();
  endtask

  // With scan_mode high every register takes scan_clk. This phase holds
  // core_clk and axi_clk high, keeps scan_en low and runs instructions, a
  // store, an unload, a load and AXI accesses on scan_clk alone, so it
  // fails if either clock multiplexer passes its functional clock.
  task automatic scan_clock_phase();
    $display("axi: instructions, staging and registers on scan_clk with scan_mode high");
    drain();
    scan_request = 1;
    wait (scan_phase);
    scan_mode = 1;
    next_cycle();
    functional_hold = 1;
    $display("cycle %0d: scan_mode high, core_clk and axi_clk held, scan_clk period %0.1f ns", cycle, period_ns);

    reg_expect(REG_ID, registers.id_value());
    reg_write(REG_BASE, 32'h96);
    reg_expect(REG_BASE, 32'h96);
    init_ids();
    issue(with_orf(alu_ri(ALU_MUL, 6, 7, 16'h0035)));
    issue(with_xwr(alu_ri(ALU_XOR, 5, 7, 16'h5a5a)));
    issue(with_orf(xmov(4, DIR_SE)));
    issue(addr_op(AOP_SET, 0, 8'd90));
    issue(alu_ri(ALU_ADD, 0, 7, 16'h0f00));
    issue(alu_ri(ALU_SHL, 1, 7, 16'd5));
    issue(mem_op(MEM_STORE, 0, 1));
    idle(4);
    stage_unload(90, 1);
    finish_unload(1);
    stage_load(91, 1, 0);
    finish_load(1);
    issue(mem_op(MEM_LOAD, 1, 0));
    read_all(2, 4);
  endtask

  task automatic test_staging();
    int stalled;
    instr_t i;

    init_ids();
    $display("staging: load and unload across row 255");
    stage_load(250, 10, 1);
    finish_load(10);
    stg_ready_mode = 1;
    stage_unload(250, 10);
    finish_unload(10);
    stg_ready_mode = 0;

    $display("staging: a program that uses the memory in every cycle");
    stage_load(40, 2 * ROWS_PER_BLOCK + 2, 0);
    stalled = 0;
    for (int k = 0; k < 1300; k++) begin
      i = mem_op(MEM_LOAD, random_below(3), random32() & 1);
      i.aop = AOP_SET;
      i.aimm = 8'(250 + random_below(10));
      i.alu = ALU_ADD;
      i.rd = 3'(random_below(6));
      i.rs1 = 3'(random_below(8));
      i.orf = (random_below(8) == 0);
      issue(i);
      if (load_active && load_taken > 0 && !pre_stg_in_ready)
        stalled++;
    end
    if (stalled == 0)
      fail("stg_in_ready never fell while the program used the memory in every cycle");
    finish_load(2 * ROWS_PER_BLOCK + 2);
    stg_ready_mode = 1;
    stage_unload(40, 2 * ROWS_PER_BLOCK + 2);
    finish_unload(2 * ROWS_PER_BLOCK + 2);
    stg_ready_mode = 0;

    // Every instruction leaves the memory slot free, so the input must never
    // be held off, as in an idle reload
    $display("staging: a program that never uses the memory");
    stage_load(140, 2 * ROWS_PER_BLOCK + 2, 0);
    for (int k = 0; k < 2 * load_total && load_active; k++) begin
      i = workload_instr();
      i.mem = (random32() & 1) ? 2'd3 : MEM_NONE;
      issue(i);
    end
    finish_load(2 * ROWS_PER_BLOCK + 2);
    if (load_last - load_first + 1 != load_total)
      fail($sformatf("a load of %0d beats beside a program without memory accesses took %0d cycles",
        load_total, load_last - load_first + 1));
    stage_unload(140, 2 * ROWS_PER_BLOCK + 2);
    finish_unload(2 * ROWS_PER_BLOCK + 2);

    $display("staging: element loads and stores of staged rows");
    issue(addr_op(AOP_SET, 0, 8'd42));
    issue(mem_op(MEM_LOAD, 0, 1));
    issue(mem_op(MEM_LOAD, 1, 0));
    read_all(0, 3);
    issue(alu_ri(ALU_XOR, 4, 7, 16'h3c3c));
    issue(alu_ri(ALU_ADD, 5, 7, 16'h1001));
    issue(addr_op(AOP_SET, 0, 8'd120));
    issue(mem_op(MEM_STORE, 2, 1));
    issue(mem_op(MEM_STORE, 0, 1));
    idle(4);
    stage_unload(120, 2);
    finish_unload(2);

    $display("staging: beats outside a load are not taken");
    load_active = 0;
    repeat (40) begin
      stg_in_valid = 1;
      stg_in_data = {random32(), random32()};
      next_cycle();
    end
    stg_in_valid = 0;
  endtask

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 60000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_bench();
  end

  // Test selection
  initial begin
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      inject_tail[p] = 0;
      inject_taken[p] = 0;
      inject_gap[p] = 0;
      inject_head_cycle[p] = -1;
      out_ready_mode[p] = 0;
      out_have_head[p] = 0;
      out_head[p] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "reload": test_reload();
      "xnet": test_xnet();
      "memory": test_memory();
      "router": test_router();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi": test_axi();
      "staging": test_staging();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_quiet();
    finish_bench();
  end

endmodule
