// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 46;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic scan_clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  int cycles = 800;
  int capture_at = -1;

  // The functional clocks and resets stay still, and every data input is 0
  pea_slice dut (
    .core_clk(1'b0),
    .axi_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .instr_data('0),
    .instr_valid(1'b0),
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
    .s_axi_bready(1'b0),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .rtr_in_flit('0),
    .rtr_in_valid('0),
    .rtr_in_ready(),
    .rtr_out_flit(),
    .rtr_out_valid(),
    .rtr_out_ready('0),
    .stg_in_data('0),
    .stg_in_valid(1'b0),
    .stg_in_ready(),
    .stg_out_data(),
    .stg_out_valid(),
    .stg_out_ready(1'b0),
    .xnet_n_out(),
    .xnet_s_out(),
    .xnet_w_out(),
    .xnet_e_out(),
    .xnet_nw_out(),
    .xnet_ne_out(),
    .xnet_sw_out(),
    .xnet_se_out(),
    .xnet_n_in('0),
    .xnet_s_in('0),
    .xnet_w_in('0),
    .xnet_e_in('0),
    .xnet_nw_in('0),
    .xnet_ne_in('0),
    .xnet_sw_in('0),
    .xnet_se_in('0)
  );

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Shift a fresh random bit into every chain each cycle
  // scan_out is read while scan_clk is low, before scan_in changes, so the
  // value read in cycle k left the first flop of an N-flop chain in cycle k-N.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("capture_at=%d", capture_at));
    $display("scan_shift_tb: %0d chains, %0d cycles of %0.1f ns%s", CHAINS, cycles, SCAN_PERIOD_NS,
      capture_at >= 0 ? $sformatf(", scan_en low in cycle %0d", capture_at) : "");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] sent;
      sent = CHAINS'(next_random());
      #(SCAN_PERIOD_NS / 4.0);
      $display("shift %0d %h %h", cycle, sent, scan_out);
      scan_in = sent;
      scan_en = (cycle != capture_at);
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 0;
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
