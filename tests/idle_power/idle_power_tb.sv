// Activity of the slice netlist at full load and idle

`timescale 1ns/1ps

module idle_power_tb;

  import pea_pkg::*;
  import pea_model_pkg::*;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int EDGE_W = 16 * SLICE_ROWS;

  // Clocks
  // axi_clk rises with every second core_clk edge, in the same step, so
  // neither domain samples the other's new values.
  logic core_clk = 0;
  logic axi_clk = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 0;
    end
  end

  // Ports
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic [INSTR_W-1:0] instr_data = '0;
  logic instr_valid = 0;
  logic [63:0] xnet_n_in = '0;
  logic [63:0] xnet_s_in = '0;
  logic [EDGE_W-1:0] xnet_w_in = '0;
  logic [EDGE_W-1:0] xnet_e_in = '0;
  logic [15:0] xnet_nw_in = '0;
  logic [15:0] xnet_ne_in = '0;
  logic [15:0] xnet_sw_in = '0;
  logic [15:0] xnet_se_in = '0;

  // Scan is off and scan_clk stays low, since it runs in shift only
  pea_slice dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .instr_data(instr_data),
    .instr_valid(instr_valid),
    .ortree_data(),
    .ortree_valid(),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .rtr_in_flit('0),
    .rtr_in_valid('0),
    .rtr_in_ready(),
    .rtr_out_flit(),
    .rtr_out_valid(),
    .rtr_out_ready('1),
    .stg_in_data('0),
    .stg_in_valid(1'b0),
    .stg_in_ready(),
    .stg_out_data(),
    .stg_out_valid(),
    .stg_out_ready(1'b1),
    .xnet_n_out(),
    .xnet_s_out(),
    .xnet_w_out(),
    .xnet_e_out(),
    .xnet_nw_out(),
    .xnet_ne_out(),
    .xnet_sw_out(),
    .xnet_se_out(),
    .xnet_n_in(xnet_n_in),
    .xnet_s_in(xnet_s_in),
    .xnet_w_in(xnet_w_in),
    .xnet_e_in(xnet_e_in),
    .xnet_nw_in(xnet_nw_in),
    .xnet_ne_in(xnet_ne_in),
    .xnet_sw_in(xnet_sw_in),
    .xnet_se_in(xnet_se_in)
  );

  // Deterministic random numbers
  bit [31:0] random_state = 32'h1f2e_3d4c;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Drive inputs while core_clk is low
  task automatic cycle_with(logic valid, instr_t ins);
    @(negedge core_clk);
    instr_valid = valid;
    instr_data = ins;
  endtask

  task automatic issue(instr_t ins);
    cycle_with(1'b1, ins);
  endtask

  task automatic idle(int count);
    repeat (count) cycle_with(1'b0, '0);
  endtask

  // Random instruction of the sustained workload
  // Mask operations only keep or set the mask, so every element stays
  // active, and loads and stores stay in rows 16 to 31.
  function automatic instr_t busy_instr();
    instr_t i;
    int mask_ops [5] = '{MOP_KEEP, MOP_ONE, 5, 6, 7};
    i = '0;
    i.alu = 4'(1 + random_below(12));
    i.rd = 3'(random_below(6));
    i.rs1 = 3'(random_below(8));
    i.rs2 = 3'(random_below(8));
    i.isel = random32() & 1;
    i.imm = 16'(random32());
    i.xdir = 3'(random32());
    i.xwr = random32() & 1;
    i.mem = 2'(random_below(4));
    i.pair = 2'(random_below(3));
    i.inc = random32() & 1;
    if (i.mem == MEM_LOAD || i.mem == MEM_STORE) begin
      i.aop = AOP_SET;
      i.aimm = 8'(16 + random_below(16));
    end
    i.mop = 3'(mask_ops[random_below(5)]);
    i.cond = 3'(random32());
    i.cinv = random32() & 1;
    i.orf = (random_below(4) == 0);
    return i;
  endfunction

  function automatic void randomize_xnet_inputs();
    xnet_n_in = {random32(), random32()};
    xnet_s_in = {random32(), random32()};
    for (int r = 0; r < SLICE_ROWS; r++) begin
      xnet_w_in[16*r +: 16] = 16'(random32());
      xnet_e_in[16*r +: 16] = 16'(random32());
    end
    xnet_nw_in = 16'(random32());
    xnet_ne_in = 16'(random32());
    xnet_sw_in = 16'(random32());
    xnet_se_in = 16'(random32());
  endfunction

  // Give every register a value and store rows 16 to 31
  task automatic prepare_workload();
    instr_t i;
    for (int r = 0; r < 7; r++)
      issue(alu_ri(ALU_ADD, r, 7, 16'(r * 16'h1357 + 16'h0101)));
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
    idle(12);
  endtask

  // Run one window
  // The SAIF file starts at the window. Its DURATION still counts from time
  // zero, so the runner replaces it with the window length printed here.
  initial begin
    string window;
    string saif;
    int cycles;
    realtime start;
    if (!$value$plusargs("window=%s", window))
      window = "workload";
    if (!$value$plusargs("saif=%s", saif))
      saif = "activity.saif";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (window != "workload" && window != "idle") begin
      $display("idle_power_tb: unknown window %s", window);
      $finish;
    end

    // Reset both domains and wait out the quiet cycles
    idle(20);
    core_rst_n = 1;
    axi_rst_n = 1;
    idle(RESET_QUIET_CYCLES);
    $display("idle_power_tb: reset released");

    // Let the gate enables settle after reset, or prepare the workload
    if (window == "workload")
      prepare_workload();
    else
      idle(100);

    // Keep instr_valid high with empty instructions for the failure demonstration
    @(negedge core_clk);
    if (window == "idle" && $test$plusargs("nop_stream")) begin
      instr_valid = 1;
      $display("idle_power_tb: instr_valid held high with NOP instructions");
    end
    start = $realtime;
    $dumpfile(saif);
    $dumpvars(0, dut);
    $display("idle_power_tb: window %s starts at %0d ps", window, longint'(start * 1000.0));
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      if (window == "workload") begin
        randomize_xnet_inputs();
        instr_valid = 1;
        instr_data = busy_instr();
      end
    end
    $display("idle_power_tb: window %s ends at %0d ps, %0d cycles, %0d ps long", window,
      longint'($realtime * 1000.0), cycles, longint'(($realtime - start) * 1000.0));
    $finish;
  end

endmodule
