// Root clock gates of an idle slice

module pea_gate_idle_check #(
  parameter int GATES = 7,
  parameter int IDLE_GATE_CYCLES = 8
) (
  input logic core_clk,
  input logic [GATES-1:0] gate_enable,
  input logic instruction,
  input logic router_busy,
  input logic staging_busy,
  input logic axi_write_busy,
  input logic in_reset
);

  localparam string GATE_NAMES [GATES] = '{"cluster 0", "cluster 1", "cluster 2", "cluster 3", "staging", "router", "AXI"};

  // Count core_clk edges and remember the last one with activity
  // Each input is taken as it stood before the edge, so an instruction
  // accepted at edge t counts as activity at t.
  longint edge_count = 0;
  longint last_active = 0;
  longint checked = 0;
  longint late = 0;
  longint intervals = 0;
  int longest [GATES];
  longint fell_at [GATES];
  bit counted [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      longest[g] = -1;
      fell_at[g] = -1;
      counted[g] = 0;
    end
  end

  always @(posedge core_clk) begin
    bit active;
    longint quiet;

    edge_count++;
    active = instruction || router_busy || staging_busy || axi_write_busy || in_reset;

    // Enables sampled here are those written at the edge before
    quiet = edge_count - 1 - last_active;
    if (!active && quiet >= 0) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_enable[g] === 1'b1) begin
          fell_at[g] = -1;
        end else if (fell_at[g] < 0) begin
          fell_at[g] = quiet;
        end
      end
      if (quiet == IDLE_GATE_CYCLES) begin
        intervals++;
        for (int g = 0; g < GATES; g++) begin
          if (fell_at[g] >= 0 && fell_at[g] > longest[g])
            longest[g] = int'(fell_at[g]);
        end
      end
      if (quiet >= IDLE_GATE_CYCLES) begin
        checked++;
        if (gate_enable !== '0) begin
          late++;
          if (late <= 5) begin
            for (int g = 0; g < GATES; g++)
              if (gate_enable[g] !== 1'b0)
                $display("gate-idle: ERROR: %s root gate enable is %b %0d edges after the slice became idle (edge %0d)",
                         GATE_NAMES[g], gate_enable[g], quiet, edge_count);
          end
        end
      end
    end

    if (active) begin
      last_active = edge_count;
      for (int g = 0; g < GATES; g++)
        fell_at[g] = -1;
    end
  end

  // Report once at the end
  final begin
    string falls;
    falls = "";
    for (int g = 0; g < GATES; g++)
      falls = {falls, $sformatf(" %s %0d,", GATE_NAMES[g], longest[g])};
    $display("gate-idle: %0d idle intervals, %0d idle edges checked, %0d with a root gate open; latest fall in edges after idle:%s limit %0d",
             intervals, checked, late, falls.substr(0, falls.len() - 2), IDLE_GATE_CYCLES);
    if (late == 0 && intervals > 0)
      $display("GATE IDLE PASS");
    else
      $display("GATE IDLE FAIL");
  end

endmodule

// Watch every slice the testbench builds
bind pea_slice pea_gate_idle_check u_gate_idle_check (
  .core_clk(core_clk_root),
  .gate_enable({u_clock_control.axi_enable_q, u_clock_control.router_enable_q, u_clock_control.staging_enable_q,
                u_clock_control.cluster_enable_q}),
  .instruction(instr_valid),
  .router_busy((|router_input_busy) || (|router_output_held) || (|up_valid) || (|rtr_in_valid)),
  .staging_busy(load_busy || unload_busy || start_load || start_unload || start_next || u_axi_slave.busy),
  .axi_write_busy(s_axi_awvalid || s_axi_wvalid || s_axi_bvalid || u_axi_slave.aw_held_q || u_axi_slave.w_held_q),
  .in_reset(!core_rst_n || !axi_rst_n || core_reset || !core_rst_sync_n || !core_rst_axi_n || axi_reset)
);
