// Baudette-PEA slice top

module pea_slice
  import pea_pkg::*;
(
  // Clocks, resets and scan
  input  logic core_clk,
  input  logic axi_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Sequencer
  input  logic [INSTR_W-1:0] instr_data,
  input  logic instr_valid,
  output logic [WORD_W-1:0] ortree_data,
  output logic ortree_valid,

  // AXI4-Lite
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [AXI_DATA_W-1:0] s_axi_wdata,
  input  logic [AXI_DATA_W/8-1:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [AXI_DATA_W-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // Chip router ports
  input  logic [ROUTER_PORTS*FLIT_W-1:0] rtr_in_flit,
  input  logic [ROUTER_PORTS-1:0] rtr_in_valid,
  output logic [ROUTER_PORTS-1:0] rtr_in_ready,
  output logic [ROUTER_PORTS*FLIT_W-1:0] rtr_out_flit,
  output logic [ROUTER_PORTS-1:0] rtr_out_valid,
  input  logic [ROUTER_PORTS-1:0] rtr_out_ready,

  // Chip memory
  input  logic [STG_W-1:0] stg_in_data,
  input  logic stg_in_valid,
  output logic stg_in_ready,
  output logic [STG_W-1:0] stg_out_data,
  output logic stg_out_valid,
  input  logic stg_out_ready,

  // X-net to the abutting slices
  output logic [SLICE_COLS*WORD_W-1:0] xnet_n_out,
  output logic [SLICE_COLS*WORD_W-1:0] xnet_s_out,
  output logic [SLICE_ROWS*WORD_W-1:0] xnet_w_out,
  output logic [SLICE_ROWS*WORD_W-1:0] xnet_e_out,
  output logic [WORD_W-1:0] xnet_nw_out,
  output logic [WORD_W-1:0] xnet_ne_out,
  output logic [WORD_W-1:0] xnet_sw_out,
  output logic [WORD_W-1:0] xnet_se_out,
  input  logic [SLICE_COLS*WORD_W-1:0] xnet_n_in,
  input  logic [SLICE_COLS*WORD_W-1:0] xnet_s_in,
  input  logic [SLICE_ROWS*WORD_W-1:0] xnet_w_in,
  input  logic [SLICE_ROWS*WORD_W-1:0] xnet_e_in,
  input  logic [WORD_W-1:0] xnet_nw_in,
  input  logic [WORD_W-1:0] xnet_ne_in,
  input  logic [WORD_W-1:0] xnet_sw_in,
  input  logic [WORD_W-1:0] xnet_se_in
);

  localparam int R = CLUSTER_ROWS;
  localparam int LANE_W = 2 * WORD_W;

  // X-net sources are the slice inputs and the cluster pins that face a neighbour cluster
  localparam int SRC_N_IN = 0;
  localparam int SRC_S_IN = SRC_N_IN + SLICE_COLS;
  localparam int SRC_W_IN = SRC_S_IN + SLICE_COLS;
  localparam int SRC_E_IN = SRC_W_IN + SLICE_ROWS;
  localparam int SRC_NW_IN = SRC_E_IN + SLICE_ROWS;
  localparam int SRC_NE_IN = SRC_NW_IN + 1;
  localparam int SRC_SW_IN = SRC_NW_IN + 2;
  localparam int SRC_SE_IN = SRC_NW_IN + 3;
  localparam int SRC_EAST_OUT = SRC_NW_IN + 4;
  localparam int SRC_SOUTH_OUT = SRC_EAST_OUT + CLUSTERS * R;
  localparam int SRC_CORNER_OUT = SRC_SOUTH_OUT + CLUSTERS * 2;
  localparam int SOURCES = SRC_CORNER_OUT + CLUSTERS;

  // Source of the position (local_row, local_column) in cluster k's own frame
  function automatic int xnet_source(input int k, input int local_row, input int local_column);
    int row;
    int column;
    int owner;
    int owner_row;
    int owner_column;
    row = (k < 2) ? local_row : SLICE_ROWS - 1 - local_row;
    column = (k % 2 == 0) ? local_column : SLICE_COLS - 1 - local_column;
    if (row < 0 && column < 0) begin
      return SRC_NW_IN;
    end
    if (row < 0 && column >= SLICE_COLS) begin
      return SRC_NE_IN;
    end
    if (row >= SLICE_ROWS && column < 0) begin
      return SRC_SW_IN;
    end
    if (row >= SLICE_ROWS && column >= SLICE_COLS) begin
      return SRC_SE_IN;
    end
    if (row < 0) begin
      return SRC_N_IN + column;
    end
    if (row >= SLICE_ROWS) begin
      return SRC_S_IN + column;
    end
    if (column < 0) begin
      return SRC_W_IN + row;
    end
    if (column >= SLICE_COLS) begin
      return SRC_E_IN + row;
    end
    owner = (row >= R ? 2 : 0) + (column >= 2 ? 1 : 0);
    owner_row = (owner < 2) ? row : SLICE_ROWS - 1 - row;
    owner_column = (owner % 2 == 0) ? column : SLICE_COLS - 1 - column;
    if (owner / 2 == k / 2) begin
      return SRC_EAST_OUT + owner * R + owner_row;
    end
    if (owner % 2 == k % 2) begin
      return SRC_SOUTH_OUT + owner * 2 + owner_column;
    end
    return SRC_CORNER_OUT + owner;
  endfunction

  // Clocks and resets
  logic core_clk_root;
  logic axi_clk_root;
  logic core_reset;
  logic port_hold;
  logic core_rst_sync_n;
  logic core_rst_axi_n;
  logic axi_reset;
  logic [CLUSTERS-1:0] cluster_rst_n;
  logic [CLUSTERS-1:0] cluster_clk;
  logic [CLUSTERS-1:0] cluster_clock_on;
  logic staging_clk;
  logic router_clk;
  logic axi_gated_clk;

  logic in_flight;
  logic row_bus_next;
  logic row_bus_now;
  logic [CLUSTERS-1:0] cluster_traffic;
  logic [CLUSTERS-1:0] cluster_transfer;
  logic staging_active_next;
  logic staging_active;
  logic start_next;
  logic router_active;
  logic register_write_next;

  assign staging_active_next = staging_active || start_next;

  pea_clock_control u_clock_control (
    .core_clk_in(core_clk),
    .axi_clk_in(axi_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .core_clk(core_clk_root),
    .axi_clk(axi_clk_root),
    .core_reset(core_reset),
    .port_hold(port_hold),
    .core_rst_sync_n(core_rst_sync_n),
    .core_rst_axi_n(core_rst_axi_n),
    .axi_reset(axi_reset),
    .cluster_rst_n(cluster_rst_n),
    .in_flight(in_flight),
    .row_bus_next(row_bus_next),
    .row_bus_now(row_bus_now),
    .cluster_traffic(cluster_traffic),
    .cluster_transfer(cluster_transfer),
    .staging_active_next(staging_active_next),
    .router_active(router_active),
    .register_write_next(register_write_next),
    .cluster_clk(cluster_clk),
    .cluster_clock_on(cluster_clock_on),
    .staging_clk(staging_clk),
    .router_clk(router_clk),
    .axi_gated_clk(axi_gated_clk)
  );

  // Instruction pipeline
  logic [1:0] row_cmd_op;
  logic [7:0] row_cmd_addr;
  logic row_cmd_taken;
  logic [CLUSTERS-1:0][INSTR_W-1:0] cluster_instr_data;
  logic [CLUSTERS-1:0] cluster_instr_valid;
  logic [CLUSTERS-1:0][1:0] cluster_row_op;
  logic [CLUSTERS-1:0][7:0] cluster_row_addr;

  pea_instr_pipe u_instr_pipe (
    .clk(core_clk_root),
    .reset(core_reset),
    .port_hold(port_hold),
    .instr_data(instr_data),
    .instr_valid(instr_valid),
    .row_cmd_op(row_cmd_op),
    .row_cmd_addr(row_cmd_addr),
    .row_cmd_taken(row_cmd_taken),
    .cluster_instr_data(cluster_instr_data),
    .cluster_instr_valid(cluster_instr_valid),
    .cluster_row_op(cluster_row_op),
    .cluster_row_addr(cluster_row_addr),
    .in_flight(in_flight)
  );

  // OR-tree root
  logic [CLUSTERS-1:0][WORD_W-1:0] or_data;
  logic [CLUSTERS-1:0] or_valid;

  pea_ortree_root u_ortree_root (
    .clk(core_clk_root),
    .reset(core_reset),
    .or_data(or_data),
    .or_valid(or_valid),
    .ortree_data(ortree_data),
    .ortree_valid(ortree_valid)
  );

  // Router stage 2
  logic [CLUSTERS-1:0][CLUSTER_FLIT_W-1:0] up_flit;
  logic [CLUSTERS-1:0] up_valid;
  logic [CLUSTERS-1:0] up_ready;
  logic [CLUSTERS-1:0][CLUSTER_FLIT_W-1:0] dn_flit;
  logic [CLUSTERS-1:0][ELEMENT_INDEX_W-1:0] dn_elem;
  logic [CLUSTERS-1:0] dn_valid;
  logic [CLUSTERS-1:0] dn_ready;
  logic [7:0] router_input_busy;
  logic [7:0] router_output_held;

  pea_router_stage2 u_router_stage2 (
    .clk(core_clk_root),
    .gated_clk(router_clk),
    .reset(core_reset),
    .port_hold(port_hold),
    .up_flit(up_flit),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .dn_flit(dn_flit),
    .dn_elem(dn_elem),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready),
    .cluster_clock_on(cluster_clock_on),
    .rtr_in_flit(rtr_in_flit),
    .rtr_in_valid(rtr_in_valid),
    .rtr_in_ready(rtr_in_ready),
    .rtr_out_flit(rtr_out_flit),
    .rtr_out_valid(rtr_out_valid),
    .rtr_out_ready(rtr_out_ready),
    .input_busy(router_input_busy),
    .output_held(router_output_held),
    .router_active(router_active),
    .cluster_traffic(cluster_traffic),
    .cluster_transfer(cluster_transfer)
  );

  // Staging
  logic start_load;
  logic start_unload;
  logic [7:0] base;
  logic [8:0] count;
  logic load_busy;
  logic unload_busy;
  logic [8:0] rows_done;
  logic row_wr_valid;
  logic [ELEMENT_INDEX_W-1:0] row_wr_elem;
  logic [BANK_W-1:0] row_wr_data;
  logic [ELEMENT_INDEX_W-1:0] row_rd_elem;
  logic [BANK_W-1:0] row_rd_data;

  pea_staging u_staging (
    .clk(core_clk_root),
    .gated_clk(staging_clk),
    .reset(core_reset),
    .port_hold(port_hold),
    .start_load(start_load),
    .start_unload(start_unload),
    .base(base),
    .count(count),
    .load_busy(load_busy),
    .unload_busy(unload_busy),
    .rows_done(rows_done),
    .stg_in_data(stg_in_data),
    .stg_in_valid(stg_in_valid),
    .stg_in_ready(stg_in_ready),
    .stg_out_data(stg_out_data),
    .stg_out_valid(stg_out_valid),
    .stg_out_ready(stg_out_ready),
    .row_wr_valid(row_wr_valid),
    .row_wr_elem(row_wr_elem),
    .row_wr_data(row_wr_data),
    .row_rd_elem(row_rd_elem),
    .row_rd_data(row_rd_data),
    .row_cmd_op(row_cmd_op),
    .row_cmd_addr(row_cmd_addr),
    .row_cmd_taken(row_cmd_taken),
    .active_next(staging_active),
    .row_bus_next(row_bus_next),
    .row_bus_now(row_bus_now)
  );

  // AXI4-Lite registers
  pea_axi_slave u_axi_slave (
    .axi_clk(axi_clk_root),
    .axi_gated_clk(axi_gated_clk),
    .core_clk(core_clk_root),
    .axi_reset(axi_reset),
    .core_reset(core_reset),
    .core_rst_sync_n(core_rst_sync_n),
    .core_rst_axi_n(core_rst_axi_n),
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
    .base(base),
    .count(count),
    .start_load(start_load),
    .start_unload(start_unload),
    .start_next(start_next),
    .load_busy(load_busy),
    .unload_busy(unload_busy),
    .rows_done(rows_done),
    .router_input_busy(router_input_busy),
    .router_output_held(router_output_held),
    .register_write_next(register_write_next)
  );

  // Cluster X-net pins
  logic [CLUSTERS-1:0][2*WORD_W-1:0] cl_xnet_n_out;
  logic [CLUSTERS-1:0][2*WORD_W-1:0] cl_xnet_n_in;
  logic [CLUSTERS-1:0][2*WORD_W-1:0] cl_xnet_s_out;
  logic [CLUSTERS-1:0][2*WORD_W-1:0] cl_xnet_s_in;
  logic [CLUSTERS-1:0][R*WORD_W-1:0] cl_xnet_w_out;
  logic [CLUSTERS-1:0][R*WORD_W-1:0] cl_xnet_w_in;
  logic [CLUSTERS-1:0][R*WORD_W-1:0] cl_xnet_e_out;
  logic [CLUSTERS-1:0][R*WORD_W-1:0] cl_xnet_e_in;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_nw_out;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_nw_in;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_ne_in;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_sw_in;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_se_out;
  logic [CLUSTERS-1:0][WORD_W-1:0] cl_xnet_se_in;

  // Gather the X-net sources
  logic [SOURCES-1:0][WORD_W-1:0] xnet_source_word;

  for (genvar c = 0; c < SLICE_COLS; c++) begin : g_source_column
    assign xnet_source_word[SRC_N_IN + c] = xnet_n_in[WORD_W*c +: WORD_W];
    assign xnet_source_word[SRC_S_IN + c] = xnet_s_in[WORD_W*c +: WORD_W];
  end

  for (genvar r = 0; r < SLICE_ROWS; r++) begin : g_source_row
    assign xnet_source_word[SRC_W_IN + r] = xnet_w_in[WORD_W*r +: WORD_W];
    assign xnet_source_word[SRC_E_IN + r] = xnet_e_in[WORD_W*r +: WORD_W];
  end

  assign xnet_source_word[SRC_NW_IN] = xnet_nw_in;
  assign xnet_source_word[SRC_NE_IN] = xnet_ne_in;
  assign xnet_source_word[SRC_SW_IN] = xnet_sw_in;
  assign xnet_source_word[SRC_SE_IN] = xnet_se_in;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_source_cluster
    for (genvar lr = 0; lr < R; lr++) begin : g_row
      assign xnet_source_word[SRC_EAST_OUT + k*R + lr] = cl_xnet_e_out[k][WORD_W*lr +: WORD_W];
    end
    for (genvar lc = 0; lc < 2; lc++) begin : g_column
      assign xnet_source_word[SRC_SOUTH_OUT + k*2 + lc] = cl_xnet_s_out[k][WORD_W*lc +: WORD_W];
    end
    assign xnet_source_word[SRC_CORNER_OUT + k] = cl_xnet_se_out[k];
  end

  // Feed each cluster's X-net inputs in its own frame
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_sink_cluster
    for (genvar lc = 0; lc < 2; lc++) begin : g_column
      assign cl_xnet_n_in[k][WORD_W*lc +: WORD_W] = xnet_source_word[xnet_source(k, -1, lc)];
      assign cl_xnet_s_in[k][WORD_W*lc +: WORD_W] = xnet_source_word[xnet_source(k, R, lc)];
    end
    for (genvar lr = 0; lr < R; lr++) begin : g_row
      assign cl_xnet_w_in[k][WORD_W*lr +: WORD_W] = xnet_source_word[xnet_source(k, lr, -1)];
      assign cl_xnet_e_in[k][WORD_W*lr +: WORD_W] = xnet_source_word[xnet_source(k, lr, 2)];
    end
    assign cl_xnet_nw_in[k] = xnet_source_word[xnet_source(k, -1, -1)];
    assign cl_xnet_ne_in[k] = xnet_source_word[xnet_source(k, -1, 2)];
    assign cl_xnet_sw_in[k] = xnet_source_word[xnet_source(k, R, -1)];
    assign cl_xnet_se_in[k] = xnet_source_word[xnet_source(k, R, 2)];
  end

  // Drive the slice X-net outputs from each cluster's local north row and west column, which face the slice edge
  for (genvar c = 0; c < SLICE_COLS; c++) begin : g_out_column
    localparam int NORTH = (c < 2) ? 0 : 1;
    localparam int SOUTH = NORTH + 2;
    localparam int LOCAL_COLUMN = (c < 2) ? c : SLICE_COLS - 1 - c;
    assign xnet_n_out[WORD_W*c +: WORD_W] = cl_xnet_n_out[NORTH][WORD_W*LOCAL_COLUMN +: WORD_W];
    assign xnet_s_out[WORD_W*c +: WORD_W] = cl_xnet_n_out[SOUTH][WORD_W*LOCAL_COLUMN +: WORD_W];
  end

  for (genvar r = 0; r < SLICE_ROWS; r++) begin : g_out_row
    localparam int WEST = (r < R) ? 0 : 2;
    localparam int EAST = WEST + 1;
    localparam int LOCAL_ROW = (r < R) ? r : SLICE_ROWS - 1 - r;
    assign xnet_w_out[WORD_W*r +: WORD_W] = cl_xnet_w_out[WEST][WORD_W*LOCAL_ROW +: WORD_W];
    assign xnet_e_out[WORD_W*r +: WORD_W] = cl_xnet_w_out[EAST][WORD_W*LOCAL_ROW +: WORD_W];
  end

  assign xnet_nw_out = cl_xnet_nw_out[0];
  assign xnet_ne_out = cl_xnet_nw_out[1];
  assign xnet_sw_out = cl_xnet_nw_out[2];
  assign xnet_se_out = cl_xnet_nw_out[3];

  // Clusters: 0 north-west, 1 north-east, 2 south-west, 3 south-east
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    logic [WORD_W-1:0] unused_ne_out;
    logic [WORD_W-1:0] unused_sw_out;

    pea_cluster u_cluster (
      .clk(cluster_clk[k]),
      .rst_n(cluster_rst_n[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[CLUSTER_SCAN_CHAINS*k +: CLUSTER_SCAN_CHAINS]),
      .scan_out(scan_out[CLUSTER_SCAN_CHAINS*k +: CLUSTER_SCAN_CHAINS]),
      .instr_data(cluster_instr_data[k]),
      .instr_valid(cluster_instr_valid[k]),
      .instr_row_op(cluster_row_op[k]),
      .instr_row_addr(cluster_row_addr[k]),
      .row_wr_valid(row_wr_valid),
      .row_wr_elem(row_wr_elem),
      .row_wr_data(row_wr_data[LANE_W*k +: LANE_W]),
      .row_rd_elem(row_rd_elem),
      .row_rd_data(row_rd_data[LANE_W*k +: LANE_W]),
      .up_flit(up_flit[k]),
      .up_valid(up_valid[k]),
      .up_ready(up_ready[k]),
      .dn_flit(dn_flit[k]),
      .dn_elem(dn_elem[k]),
      .dn_valid(dn_valid[k]),
      .dn_ready(dn_ready[k]),
      .or_data(or_data[k]),
      .or_valid(or_valid[k]),
      .xnet_n_out(cl_xnet_n_out[k]),
      .xnet_n_in(cl_xnet_n_in[k]),
      .xnet_s_out(cl_xnet_s_out[k]),
      .xnet_s_in(cl_xnet_s_in[k]),
      .xnet_w_out(cl_xnet_w_out[k]),
      .xnet_w_in(cl_xnet_w_in[k]),
      .xnet_e_out(cl_xnet_e_out[k]),
      .xnet_e_in(cl_xnet_e_in[k]),
      .xnet_nw_out(cl_xnet_nw_out[k]),
      .xnet_nw_in(cl_xnet_nw_in[k]),
      .xnet_ne_out(unused_ne_out),
      .xnet_ne_in(cl_xnet_ne_in[k]),
      .xnet_sw_out(unused_sw_out),
      .xnet_sw_in(cl_xnet_sw_in[k]),
      .xnet_se_out(cl_xnet_se_out[k]),
      .xnet_se_in(cl_xnet_se_in[k])
    );
  end

  // Top scan chains are stitched after synthesis
  logic [TOP_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_CHAINS-1:CLUSTERS*CLUSTER_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:CLUSTERS*CLUSTER_SCAN_CHAINS] = '0;

endmodule
