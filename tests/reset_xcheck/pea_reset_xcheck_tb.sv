// Four-state reset check of the slice

`timescale 1ns/1ps

module pea_reset_xcheck_tb;

  import pea_pkg::*;

  localparam real CORE_HALF = 0.588;
  localparam real SAMPLE_AHEAD = 0.020;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_START = 16;
  localparam int GATE_EDGES_MIN = 3;
  localparam int AXI_TIMEOUT = 64;
  localparam int RUN_LIMIT = 20000;
  localparam int OUTPUTS = 25;

  // Clocks
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  int core_edge = 0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  // Slice ports
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

`ifdef XCHECK_BAD_INPUT
  // Leave instr_valid unknown whenever no instruction is sent, which the check must catch
  localparam logic IDLE_VALID = 1'bx;
`else
  localparam logic IDLE_VALID = 1'b0;
`endif

  logic program_valid = IDLE_VALID;
  logic [INSTR_W-1:0] program_data = '0;
  logic stream_valid = 1'b0;
  logic [INSTR_W-1:0] stream_data = '0;
  wire [INSTR_W-1:0] instr_data;
  wire instr_valid;
  wire [WORD_W-1:0] ortree_data;
  wire ortree_valid;

  assign instr_valid = program_valid || stream_valid;
  assign instr_data = stream_valid ? stream_data : program_data;

  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [AXI_DATA_W-1:0] s_axi_wdata = '0;
  logic [AXI_DATA_W/8-1:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [AXI_DATA_W-1:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [ROUTER_PORTS*FLIT_W-1:0] rtr_in_flit = '0;
  logic [ROUTER_PORTS-1:0] rtr_in_valid = '0;
  wire [ROUTER_PORTS-1:0] rtr_in_ready;
  wire [ROUTER_PORTS*FLIT_W-1:0] rtr_out_flit;
  wire [ROUTER_PORTS-1:0] rtr_out_valid;
  logic [ROUTER_PORTS-1:0] rtr_out_ready = '1;

  logic [STG_W-1:0] stg_in_data = '0;
  logic stg_in_valid = 1'b0;
  wire stg_in_ready;
  wire [STG_W-1:0] stg_out_data;
  wire stg_out_valid;
  logic stg_out_ready = 1'b1;

  wire [SLICE_COLS*WORD_W-1:0] xnet_n_out;
  wire [SLICE_COLS*WORD_W-1:0] xnet_s_out;
  wire [SLICE_ROWS*WORD_W-1:0] xnet_w_out;
  wire [SLICE_ROWS*WORD_W-1:0] xnet_e_out;
  wire [WORD_W-1:0] xnet_nw_out;
  wire [WORD_W-1:0] xnet_ne_out;
  wire [WORD_W-1:0] xnet_sw_out;
  wire [WORD_W-1:0] xnet_se_out;
  logic [SLICE_COLS*WORD_W-1:0] xnet_n_in = {SLICE_COLS{16'h1111}};
  logic [SLICE_COLS*WORD_W-1:0] xnet_s_in = {SLICE_COLS{16'h2222}};
  logic [SLICE_ROWS*WORD_W-1:0] xnet_w_in = {SLICE_ROWS{16'h3333}};
  logic [SLICE_ROWS*WORD_W-1:0] xnet_e_in = {SLICE_ROWS{16'h4444}};
  logic [WORD_W-1:0] xnet_nw_in = 16'h5555;
  logic [WORD_W-1:0] xnet_ne_in = 16'h6666;
  logic [WORD_W-1:0] xnet_sw_in = 16'h7777;
  logic [WORD_W-1:0] xnet_se_in = 16'h8888;


  pea_slice dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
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

  // Bookkeeping
  string phase = "power-up";
  int problems = 0;
  int unknown_total = 0;
  int unknown_count [OUTPUTS];
  int unknown_first [OUTPUTS];
  int unknown_last [OUTPUTS];
  string unknown_phase [OUTPUTS];
  logic checking = 1'b0;

  function automatic string output_name(input int index);
    case (index)
      0: return "ortree_valid";
      1: return "ortree_data";
      2: return "rtr_out_valid";
      3: return "rtr_out_flit";
      4: return "rtr_in_ready";
      5: return "stg_in_ready";
      6: return "stg_out_valid";
      7: return "stg_out_data";
      8: return "s_axi_awready";
      9: return "s_axi_wready";
      10: return "s_axi_bvalid";
      11: return "s_axi_bresp";
      12: return "s_axi_arready";
      13: return "s_axi_rvalid";
      14: return "s_axi_rresp";
      15: return "s_axi_rdata";
      16: return "xnet_n_out";
      17: return "xnet_s_out";
      18: return "xnet_w_out";
      19: return "xnet_e_out";
      20: return "xnet_nw_out";
      21: return "xnet_ne_out";
      22: return "xnet_sw_out";
      23: return "xnet_se_out";
      24: return "root gate enables";
      default: return "?";
    endcase
  endfunction

  task automatic fail(input string message);
    problems = problems + 1;
    $display("ERROR  edge %0d (%s): %s", core_edge, phase, message);
  endtask

  // Record an output that holds X or Z at the coming edge
  task automatic note_unknown(input int index, input string value);
    unknown_total = unknown_total + 1;
    if (unknown_count[index] == 0) begin
      unknown_first[index] = core_edge + 1;
      unknown_phase[index] = phase;
      $display("XCHECK edge %0d (%s): %s = %s", core_edge + 1, phase, output_name(index), value);
    end
    unknown_count[index] = unknown_count[index] + 1;
    unknown_last[index] = core_edge + 1;
  endtask

  // Narrow values are zero-extended, so only their own bits can be unknown
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Watch the root gate enables too, because Icarus takes a rising edge to X as a clock edge
  wire [CLUSTERS+2:0] gate_enables;

  assign gate_enables = {dut.u_clock_control.axi_enable_q, dut.u_clock_control.router_enable_q,
                         dut.u_clock_control.staging_enable_q, dut.cluster_clock_on};

  // Sample every output just before each core_clk rising edge, as the receiving register sees it
  task automatic check_outputs;
    logic flit_bad;
    logic [FLIT_W-1:0] flit;

    if (unknown(ortree_valid)) note_unknown(0, $sformatf("%b", ortree_valid));
    if (ortree_valid === 1'b1 && unknown(ortree_data)) note_unknown(1, $sformatf("%h", ortree_data));
    if (unknown(rtr_out_valid)) note_unknown(2, $sformatf("%b", rtr_out_valid));
    flit_bad = 1'b0;
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      flit = rtr_out_flit[FLIT_W*p +: FLIT_W];
      if (rtr_out_valid[p] === 1'b1 && unknown(flit)) begin
        flit_bad = 1'b1;
      end
    end
    if (flit_bad) note_unknown(3, $sformatf("%h (valid %b)", rtr_out_flit, rtr_out_valid));
    if (unknown(rtr_in_ready)) note_unknown(4, $sformatf("%b", rtr_in_ready));
    if (unknown(stg_in_ready)) note_unknown(5, $sformatf("%b", stg_in_ready));
    if (unknown(stg_out_valid)) note_unknown(6, $sformatf("%b", stg_out_valid));
    if (stg_out_valid === 1'b1 && unknown(stg_out_data)) note_unknown(7, $sformatf("%h", stg_out_data));
    if (unknown(s_axi_awready)) note_unknown(8, $sformatf("%b", s_axi_awready));
    if (unknown(s_axi_wready)) note_unknown(9, $sformatf("%b", s_axi_wready));
    if (unknown(s_axi_bvalid)) note_unknown(10, $sformatf("%b", s_axi_bvalid));
    if (unknown(s_axi_bresp)) note_unknown(11, $sformatf("%b", s_axi_bresp));
    if (unknown(s_axi_arready)) note_unknown(12, $sformatf("%b", s_axi_arready));
    if (unknown(s_axi_rvalid)) note_unknown(13, $sformatf("%b", s_axi_rvalid));
    if (unknown(s_axi_rresp)) note_unknown(14, $sformatf("%b", s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata)) note_unknown(15, $sformatf("%h", s_axi_rdata));
    if (unknown(xnet_n_out)) note_unknown(16, $sformatf("%h", xnet_n_out));
    if (unknown(xnet_s_out)) note_unknown(17, $sformatf("%h", xnet_s_out));
    if (unknown(xnet_w_out)) note_unknown(18, $sformatf("%h", xnet_w_out));
    if (unknown(xnet_e_out)) note_unknown(19, $sformatf("%h", xnet_e_out));
    if (unknown(xnet_nw_out)) note_unknown(20, $sformatf("%h", xnet_nw_out));
    if (unknown(xnet_ne_out)) note_unknown(21, $sformatf("%h", xnet_ne_out));
    if (unknown(xnet_sw_out)) note_unknown(22, $sformatf("%h", xnet_sw_out));
    if (unknown(xnet_se_out)) note_unknown(23, $sformatf("%h", xnet_se_out));
    if (unknown(gate_enables)) note_unknown(24, $sformatf("%b", gate_enables));
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      unknown_first[i] = 0;
      unknown_last[i] = 0;
      unknown_phase[i] = "";
    end
    forever begin
      @(posedge core_clk);
      #(2.0 * CORE_HALF - SAMPLE_AHEAD);
      if (checking) begin
        check_outputs();
      end
    end
  end

  // Count root clock gate edges while the block behind each gate is in reset. Only edges that rise to a
  // known 1 count, because Icarus also clocks registers on a rise to X and so hides a gate left shut.
  int cluster_reset_edges [CLUSTERS];
  int staging_reset_edges = 0;
  int router_reset_edges = 0;
  int axi_reset_edges = 0;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_gate_count
    always @(posedge dut.cluster_clk[k]) begin
      if (dut.cluster_clk[k] === 1'b1 && dut.cluster_rst_n[k] === 1'b0) begin
        cluster_reset_edges[k] = cluster_reset_edges[k] + 1;
      end
    end
  end

  always @(posedge dut.staging_clk) begin
    if (dut.staging_clk === 1'b1 && dut.core_reset === 1'b1) begin
      staging_reset_edges = staging_reset_edges + 1;
    end
  end

  always @(posedge dut.router_clk) begin
    if (dut.router_clk === 1'b1 && dut.core_reset === 1'b1) begin
      router_reset_edges = router_reset_edges + 1;
    end
  end

  always @(posedge dut.axi_gated_clk) begin
    if (dut.axi_gated_clk === 1'b1 && dut.axi_reset === 1'b1) begin
      axi_reset_edges = axi_reset_edges + 1;
    end
  end

  task automatic clear_gate_counts;
    for (int k = 0; k < CLUSTERS; k++) begin
      cluster_reset_edges[k] = 0;
    end
    staging_reset_edges = 0;
    router_reset_edges = 0;
    axi_reset_edges = 0;
  endtask

  task automatic check_core_gates;
    $display("       root gate edges in core reset: clusters %0d %0d %0d %0d, staging %0d, router %0d",
             cluster_reset_edges[0], cluster_reset_edges[1], cluster_reset_edges[2], cluster_reset_edges[3],
             staging_reset_edges, router_reset_edges);
    for (int k = 0; k < CLUSTERS; k++) begin
      if (cluster_reset_edges[k] < GATE_EDGES_MIN) begin
        fail($sformatf("cluster %0d root gate passed %0d edges in reset, below %0d", k, cluster_reset_edges[k], GATE_EDGES_MIN));
      end
    end
    if (staging_reset_edges < GATE_EDGES_MIN) begin
      fail($sformatf("staging root gate passed %0d edges in reset", staging_reset_edges));
    end
    if (router_reset_edges < GATE_EDGES_MIN) begin
      fail($sformatf("router root gate passed %0d edges in reset", router_reset_edges));
    end
  endtask

  task automatic check_axi_gate;
    $display("       root gate edges in AXI reset: %0d", axi_reset_edges);
    if (axi_reset_edges < GATE_EDGES_MIN) begin
      fail($sformatf("AXI root gate passed %0d edges in reset", axi_reset_edges));
    end
  endtask

  // Traffic counters, sampled at the falling edge ahead of each transfer
  int ortree_pulses = 0;
  int flits_out = 0;
  int beats_out = 0;

  always @(negedge core_clk) begin
    if (ortree_valid === 1'b1) begin
      ortree_pulses = ortree_pulses + 1;
    end
    for (int p = 0; p < ROUTER_PORTS; p++) begin
      if (rtr_out_valid[p] === 1'b1 && rtr_out_ready[p] === 1'b1) begin
        flits_out = flits_out + 1;
      end
    end
    if (stg_out_valid === 1'b1 && stg_out_ready === 1'b1) begin
      beats_out = beats_out + 1;
    end
  end

  // Chip memory beats
  int beats_to_send = 0;
  int beats_sent = 0;
  logic stg_ready_seen = 1'b0;

  always @(negedge core_clk) begin
    if (stg_in_valid === 1'b1 && stg_ready_seen === 1'b1) begin
      beats_sent = beats_sent + 1;
    end
    stg_in_valid = (beats_sent < beats_to_send);
    stg_in_data = {16'hC0DE, 16'(beats_sent), 16'hBEAD, 16'(beats_sent)};
    stg_ready_seen = stg_in_ready;
  end

  task automatic feed_beats(input int beats);
    beats_to_send = beats_sent + beats;
  endtask

  task automatic stop_beats;
    beats_to_send = beats_sent;
  endtask

  // Instruction fields
  function automatic logic [INSTR_W-1:0] alu_imm(input logic [3:0] alu, input logic [2:0] rd, input logic [2:0] rs1, input logic [15:0] imm);
    logic [INSTR_W-1:0] word;
    word = '0;
    word[F_ALU_LO +: 4] = alu;
    word[F_RD_LO +: 3] = rd;
    word[F_RS1_LO +: 3] = rs1;
    word[F_IMM_SEL] = 1'b1;
    word[F_IMM_LO +: WORD_W] = imm;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_flags(input logic [INSTR_W-1:0] word, input logic xwr, input logic orf);
    word[F_XWR] = xwr;
    word[F_ORF] = orf;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_memory(input logic [INSTR_W-1:0] word, input logic [1:0] mem, input logic [1:0] pair);
    word[F_MEM_LO +: 2] = mem;
    word[F_PAIR_LO +: 2] = pair;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_network(input logic [INSTR_W-1:0] word, input logic [1:0] net, input logic [1:0] pair);
    word[F_NET_LO +: 2] = net;
    word[F_PAIR_LO +: 2] = pair;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_address(input logic [INSTR_W-1:0] word, input logic [1:0] aop, input logic [7:0] aimm);
    word[F_AOP_LO +: 2] = aop;
    word[F_AIMM_LO +: 8] = aimm;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_mask(input logic [INSTR_W-1:0] word, input logic [2:0] mop, input logic [2:0] cond, input logic cinv);
    word[F_MOP_LO +: 3] = mop;
    word[F_COND_LO +: 3] = cond;
    word[F_CINV] = cinv;
    return word;
  endfunction

  function automatic logic [INSTR_W-1:0] with_direction(input logic [INSTR_W-1:0] word, input logic [2:0] direction);
    word[F_XDIR_LO +: 3] = direction;
    return word;
  endfunction

  // Issue one instruction at the next edge, or let edges pass without one
  task automatic issue(input logic [INSTR_W-1:0] word);
    @(negedge core_clk);
    program_valid = 1'b1;
    program_data = word;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      program_valid = IDLE_VALID;
    end
  endtask

  // Background instructions: OR-tree results, X-net writes and sends to the east chip port
  logic stream_on = 1'b0;
  int stream_count = 0;

  always @(negedge core_clk) begin
    if (stream_on) begin
      stream_valid = 1'b1;
      case (stream_count % 4)
        0: stream_data = with_flags(alu_imm(ALU_MOV, 3'd0, 3'd0, 16'(stream_count)), 1'b1, 1'b1);
        1: stream_data = alu_imm(ALU_MOV, 3'd1, 3'd0, 16'h1000);
        2: stream_data = with_network(alu_imm(ALU_NOP, 3'd0, 3'd1, 16'(stream_count)), NET_SEND, 2'd0);
        default: stream_data = with_flags(with_direction(alu_imm(ALU_XMOV, 3'd2, 3'd0, 16'd0), DIR_E), 1'b1, 1'b1);
      endcase
      stream_count = stream_count + 1;
    end else begin
      stream_valid = 1'b0;
    end
  end

  // AXI4-Lite master, stepping to the falling core edge just ahead of each axi_clk rising edge
  task automatic axi_slot;
    @(negedge core_clk);
    while (axi_clk !== 1'b0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_taken;
    bit data_taken;
    int slots;

    address_taken = 0;
    data_taken = 0;
    done = 0;
    response = 2'bxx;
    axi_slot();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    slots = 0;
    while (!done && slots < AXI_TIMEOUT) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_taken = 1;
      end
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        done = 1;
      end
      axi_slot();
      slots = slots + 1;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_taken;
    int slots;

    address_taken = 0;
    done = 0;
    data = 'x;
    response = 2'bxx;
    axi_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    slots = 0;
    while (!done && slots < AXI_TIMEOUT) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
      end
      axi_slot();
      slots = slots + 1;
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, response, done);
    if (!done) begin
      fail($sformatf("AXI write to 0x%02h got no response", address));
    end else if (response !== 2'd0) begin
      fail($sformatf("AXI write to 0x%02h answered %b", address, response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done) begin
      fail($sformatf("AXI read of 0x%02h got no response", address));
    end else if (response !== 2'd0) begin
      fail($sformatf("AXI read of 0x%02h answered %b", address, response));
    end
  endtask

  // Poll STATUS until a bit is set, then clear it
  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (status[bit_index] !== 1'b1 && polls < 200) begin
      read_register(REG_STATUS, status);
      polls = polls + 1;
    end
    if (status[bit_index] !== 1'b1) begin
      fail($sformatf("%s never set in STATUS (last 0x%08h)", what, status));
    end else begin
      write_register(REG_STATUS, 32'(1) << bit_index);
    end
  endtask

  // Send one packet into a chip router input port
  task automatic send_packet(input int port, input logic [15:0] head, input logic [15:0] tail);
    logic [FLIT_W-1:0] flits [2];
    int cycles;
    flits[0] = {1'b1, 3'b000, head};
    flits[1] = {1'b0, 3'b000, tail};
    for (int f = 0; f < 2; f++) begin
      @(negedge core_clk);
      rtr_in_flit[FLIT_W*port +: FLIT_W] = flits[f];
      rtr_in_valid[port] = 1'b1;
      cycles = 0;
      while (rtr_in_ready[port] !== 1'b1 && cycles < 200) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (rtr_in_ready[port] !== 1'b1) begin
        fail($sformatf("router input %0d never ready", port));
      end
    end
    @(negedge core_clk);
    rtr_in_valid[port] = 1'b0;
  endtask

  // Resets, changed at a falling core edge
  task automatic set_resets(input logic core_value, input logic axi_value);
    @(negedge core_clk);
    core_rst_n = core_value;
    axi_rst_n = axi_value;
  endtask

  // Accept the first instruction allowed after a core reset and wait for its OR-tree result
  task automatic first_instruction_after_core_reset;
    int pulses;
    pause(RESET_QUIET_CYCLES - 2);
    pulses = ortree_pulses;
    issue(with_flags(alu_imm(ALU_MOV, 3'd0, 3'd0, 16'h0F0F), 1'b0, 1'b1));
    pause(ORTREE_LATENCY + 4);
    if (ortree_pulses == pulses) begin
      fail("no OR-tree result for the first instruction after core reset");
    end
  endtask

  task automatic report_phase;
    $display("[%t] edge %0d: %s done, OR-tree results %0d, flits out %0d, staging beats in %0d out %0d, unknown samples %0d",
             $time, core_edge, phase, ortree_pulses, flits_out, beats_sent, beats_out, unknown_total);
  endtask

  // Stop a run that hangs
  initial begin
    wait (core_edge >= RUN_LIMIT);
    fail($sformatf("run limit of %0d core edges reached", RUN_LIMIT));
    $display("RESULT: FAIL (run limit)");
    $finish;
  end

  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    clear_gate_counts();
    $display("[%t] both resets asserted for %0d core cycles, outputs checked from edge %0d", $time, RESET_CYCLES, CHECK_START);
    wait (core_edge == CHECK_START - 1);
    @(negedge core_clk);
    checking = 1'b1;
    wait (core_edge == RESET_CYCLES);
    set_resets(1'b1, 1'b1);
    pause(RESET_QUIET_CYCLES);
    check_core_gates();
    check_axi_gate();
    report_phase();

    // Run instructions, a packet each way and a staging load and unload
    phase = "run";
    read_register(REG_ID, value);
    if (value[31:16] !== ID_CODE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    issue(with_flags(alu_imm(ALU_MOV, 3'd0, 3'd0, 16'h00A5), 1'b1, 1'b1));
    issue(alu_imm(ALU_MOV, 3'd1, 3'd0, 16'h1000));
    issue(with_address(alu_imm(ALU_NOP, 3'd0, 3'd0, 16'd0), AOP_SET, 8'd5));
    issue(with_memory(alu_imm(ALU_NOP, 3'd0, 3'd0, 16'd0), MEM_STORE, 2'd0));
    issue(with_memory(alu_imm(ALU_NOP, 3'd0, 3'd0, 16'd0), MEM_LOAD, 2'd1));
    issue(with_flags(alu_imm(ALU_ADD, 3'd6, 3'd2, 16'd1), 1'b0, 1'b1));
    issue(with_flags(with_direction(alu_imm(ALU_XMOV, 3'd7, 3'd0, 16'd0), DIR_N), 1'b0, 1'b1));
    issue(with_network(alu_imm(ALU_NOP, 3'd0, 3'd1, 16'hBEEF), NET_SEND, 2'd0));
    issue(with_mask(with_flags(alu_imm(ALU_MOV, 3'd0, 3'd0, 16'd0), 1'b0, 1'b1), MOP_LOAD, COND_Z, 1'b0));
    issue(with_mask(alu_imm(ALU_NOP, 3'd0, 3'd0, 16'd0), MOP_ONE, COND_TRUE, 1'b0));
    pause(4);
    send_packet(PORT_WEST, 16'h0005, 16'h1234);
    pause(40);
    issue(with_network(alu_imm(ALU_NOP, 3'd0, 3'd0, 16'd0), NET_RECV, 2'd2));
    issue(with_flags(alu_imm(ALU_OR, 3'd4, 3'd4, 16'd0), 1'b0, 1'b1));
    pause(20);
    write_register(REG_BASE, 32'd0);
    write_register(REG_COUNT, 32'd1);
    write_register(REG_CTRL, 32'd1);
    feed_beats(2 * CLUSTER_ELEMENTS);
    wait_status(1, "LOAD_DONE");
    write_register(REG_CTRL, 32'd2);
    wait_status(2, "UNLOAD_DONE");
    if (ortree_pulses == 0 || flits_out == 0 || beats_out == 0) begin
      fail("the run phase moved no OR-tree result, flit or staging beat");
    end
    report_phase();

    // Assert the core reset alone with instructions, sends and a staging load in flight
    phase = "core reset mid-traffic";
    write_register(REG_COUNT, 32'd2);
    write_register(REG_CTRL, 32'd1);
    feed_beats(4 * CLUSTER_ELEMENTS);
    stream_on = 1'b1;
    pause(2 * CLUSTER_ELEMENTS);
    stream_on = 1'b0;
    clear_gate_counts();
    set_resets(1'b0, 1'b1);
    stop_beats();
    fork
      begin
        // Hold a read across the reset, so that it meets the first free cycle after it
        read_register(REG_STATUS, value);
      end
    join_none
    pause(RESET_CYCLES);
    set_resets(1'b1, 1'b1);
    phase = "after core reset";
    first_instruction_after_core_reset();
    wait fork;
    check_core_gates();
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 32'h0000_000E);
    report_phase();

    // Assert the AXI reset alone while the core runs and a staging load completes
    phase = "AXI reset mid-traffic";
    write_register(REG_COUNT, 32'd2);
    write_register(REG_CTRL, 32'd1);
    feed_beats(4 * CLUSTER_ELEMENTS);
    stream_on = 1'b1;
    pause(4);
    clear_gate_counts();
    set_resets(1'b1, 1'b0);
    pause(RESET_CYCLES);
    stream_on = 1'b0;
    set_resets(1'b1, 1'b1);
    phase = "after AXI reset";
    read_register(REG_STATUS, value);
    check_axi_gate();
    pause(2 * ROWS_PER_BLOCK);
    if (beats_sent != beats_to_send) begin
      fail($sformatf("staging load took %0d of %0d beats across the AXI reset", beats_sent, beats_to_send));
    end
    stop_beats();
    report_phase();

    // Assert the core reset while idle, when only the reset term opens the root gates
    phase = "idle";
    pause(40);
    if (dut.cluster_clock_on !== '0) begin
      fail($sformatf("cluster root gates not closed before the idle reset (%b)", dut.cluster_clock_on));
    end
    phase = "core reset while idle";
    clear_gate_counts();
    set_resets(1'b0, 1'b1);
    pause(RESET_CYCLES);
    set_resets(1'b1, 1'b1);
    phase = "after idle reset";
    first_instruction_after_core_reset();
    check_core_gates();
    pause(20);
    report_phase();

    // Summary
    $display("");
    $display("output          X edges  first  last   phase of first");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("%-15s %7d  %5d  %5d  %s", output_name(i), unknown_count[i], unknown_first[i], unknown_last[i], unknown_phase[i]);
      end
    end
    $display("checked %0d core edges, %0d unknown samples, %0d other errors", core_edge - CHECK_START + 1, unknown_total, problems);
    if (unknown_total == 0 && problems == 0) begin
      $display("RESULT: PASS");
    end else begin
      $display("RESULT: FAIL");
    end
    $finish;
  end

endmodule
