// Clocks, resets and root clock gates

module pea_clock_control
  import pea_pkg::*;
(
  // Slice pins
  input  logic core_clk_in,
  input  logic axi_clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic axi_rst_n,

  // Ungated clocks
  output logic core_clk,
  output logic axi_clk,

  // Resets
  output logic core_reset,
  output logic port_hold,
  output logic core_rst_sync_n,
  output logic core_rst_axi_n,
  output logic axi_reset,
  output logic [CLUSTERS-1:0] cluster_rst_n,

  // Activity
  input  logic in_flight,
  input  logic row_bus_next,
  input  logic row_bus_now,
  input  logic [CLUSTERS-1:0] cluster_traffic,
  input  logic [CLUSTERS-1:0] cluster_transfer,
  input  logic staging_active_next,
  input  logic router_active,
  input  logic register_write_next,

  // Gated clocks
  output logic [CLUSTERS-1:0] cluster_clk,
  output logic [CLUSTERS-1:0] cluster_clock_on,
  output logic staging_clk,
  output logic router_clk,
  output logic axi_gated_clk
);

  localparam int RESET_HOLD = 4;
  localparam int TRAFFIC_HOLD = 3;

  // Scan clock selection
  pea_clock_mux u_core_clk_mux (
    .func_clk(core_clk_in),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(core_clk)
  );

  pea_clock_mux u_axi_clk_mux (
    .func_clk(axi_clk_in),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(axi_clk)
  );

  // Synchronize both resets
  logic axi_rst_sync_n;

  pea_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  pea_reset_sync u_axi_rst_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .rst_n_out(axi_rst_sync_n)
  );

  // The AXI side sees the core reset first, and the core follows it one cycle later
  logic core_rst_axi_n_q;
  logic core_reset_q;
  logic axi_reset_q;

  always_ff @(posedge axi_clk) begin
    core_rst_axi_n_q <= core_rst_sync_n;
    axi_reset_q <= !axi_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_rst_axi_n_q;
  end

  assign core_rst_axi_n = core_rst_axi_n_q;
  assign core_reset = core_reset_q;
  assign axi_reset = axi_reset_q;
  assign port_hold = !core_rst_sync_n || core_reset_q;

  // Cluster reset copies, one beside each cluster
  logic [CLUSTERS-1:0] cluster_rst_n_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      cluster_rst_n_q[k] <= !core_reset_q;
    end
  end

  assign cluster_rst_n = cluster_rst_n_q;

  // Keep every gate open through reset and a few cycles beyond, so that synchronous resets reach the registers behind it
  logic [RESET_HOLD-1:0] reset_hold_q;
  logic reset_term;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= {reset_hold_q[RESET_HOLD-2:0], core_reset_q};
  end

  assign reset_term = !core_rst_axi_n_q || core_reset_q || (|reset_hold_q);

  // Keep a cluster clocked a few cycles after link traffic so that stage 1 can settle
  logic [CLUSTERS-1:0][1:0] traffic_hold_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (core_reset_q) begin
        traffic_hold_q[k] <= '0;
      end else if (cluster_transfer[k]) begin
        traffic_hold_q[k] <= 2'(TRAFFIC_HOLD);
      end else if (traffic_hold_q[k] != '0) begin
        traffic_hold_q[k] <= traffic_hold_q[k] - 1'b1;
      end
    end
  end

  // Enables, registered one cycle ahead of the edge they open
  logic [CLUSTERS-1:0] cluster_enable_q;
  logic staging_enable_q;
  logic router_enable_q;
  logic axi_enable_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      cluster_enable_q[k] <= in_flight || row_bus_next || row_bus_now || cluster_traffic[k] || (traffic_hold_q[k] != '0) || reset_term;
    end
    staging_enable_q <= staging_active_next || reset_term;
    router_enable_q <= router_active || reset_term;
  end

  always_ff @(posedge axi_clk) begin
    axi_enable_q <= register_write_next || !axi_rst_sync_n || axi_reset_q;
  end

  assign cluster_clock_on = cluster_enable_q;

  // Root gates
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster_gate
    pea_clock_gate u_gate (
      .clk(core_clk),
      .enable(cluster_enable_q[k]),
      .scan_en(scan_en),
      .gated_clk(cluster_clk[k])
    );
  end

  pea_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(staging_enable_q),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  pea_clock_gate u_router_gate (
    .clk(core_clk),
    .enable(router_enable_q),
    .scan_en(scan_en),
    .gated_clk(router_clk)
  );

  pea_clock_gate u_axi_gate (
    .clk(axi_clk),
    .enable(axi_enable_q),
    .scan_en(scan_en),
    .gated_clk(axi_gated_clk)
  );

endmodule
