// AXI4-Lite register block

module pea_axi_slave
  import pea_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_gated_clk,
  input  logic core_clk,
  input  logic axi_reset,
  input  logic core_reset,
  input  logic core_rst_sync_n,
  input  logic core_rst_axi_n,

  // AXI4-Lite slave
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

  // Staging
  output logic [7:0] base,
  output logic [8:0] count,
  output logic start_load,
  output logic start_unload,
  output logic start_next,
  input  logic load_busy,
  input  logic unload_busy,
  input  logic [8:0] rows_done,

  // Router status
  input  logic [7:0] router_input_busy,
  input  logic [7:0] router_output_held,

  // Clock enable term
  output logic register_write_next
);

  localparam int INDEX_W = AXI_ADDR_W - 2;
  localparam logic [INDEX_W-1:0] INDEX_ID = REG_ID[AXI_ADDR_W-1:2];
  localparam logic [INDEX_W-1:0] INDEX_CTRL = REG_CTRL[AXI_ADDR_W-1:2];
  localparam logic [INDEX_W-1:0] INDEX_BASE = REG_BASE[AXI_ADDR_W-1:2];
  localparam logic [INDEX_W-1:0] INDEX_COUNT = REG_COUNT[AXI_ADDR_W-1:2];
  localparam logic [INDEX_W-1:0] INDEX_STATUS = REG_STATUS[AXI_ADDR_W-1:2];
  localparam logic [INDEX_W-1:0] INDEX_RTR_STATUS = REG_RTR_STATUS[AXI_ADDR_W-1:2];
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Registers are word aligned, and no register uses the top byte of a write
  logic [1:0] unused_awaddr;
  logic [1:0] unused_araddr;
  logic [AXI_DATA_W-11:0] unused_wdata;
  logic unused_wstrb;

  assign unused_awaddr = s_axi_awaddr[1:0];
  assign unused_araddr = s_axi_araddr[1:0];
  assign unused_wdata = {s_axi_wdata[AXI_DATA_W-1:17], s_axi_wdata[15:9]};
  assign unused_wstrb = s_axi_wstrb[3];

  // Accept requests only while both the slave and the core are out of reset
  logic core_ok;

  assign core_ok = core_rst_sync_n && core_rst_axi_n;

  // Write address and data may arrive in either order
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic aw_held_q;
  logic w_held_q;
  logic [INDEX_W-1:0] awaddr_q;
  logic [8:0] wdata_q;
  logic wdata_starved_q;
  logic [2:0] wstrb_q;

  logic aw_accept;
  logic w_accept;
  logic write_do;
  logic aw_held_d;
  logic w_held_d;
  logic bvalid_d;

  assign aw_accept = s_axi_awvalid && awready_q;
  assign w_accept = s_axi_wvalid && wready_q;
  assign write_do = aw_held_q && w_held_q && core_ok;
  assign aw_held_d = (aw_held_q || aw_accept) && !write_do;
  assign w_held_d = (w_held_q || w_accept) && !write_do;
  assign bvalid_d = write_do || (bvalid_q && !s_axi_bready);
  assign register_write_next = aw_held_d && w_held_d;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      awready_q <= !aw_held_d && !bvalid_d && core_ok;
      wready_q <= !w_held_d && !bvalid_d && core_ok;
      bvalid_q <= bvalid_d;
      aw_held_q <= aw_held_d;
      w_held_q <= w_held_d;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      awaddr_q <= s_axi_awaddr[AXI_ADDR_W-1:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_accept) begin
      wdata_q <= s_axi_wdata[8:0];
      wdata_starved_q <= s_axi_wdata[16];
      wstrb_q <= s_axi_wstrb[2:0];
    end
  end

  // Decode the write
  logic write_ctrl;
  logic write_base;
  logic write_count;
  logic write_status;
  logic write_rtr_status;
  logic [1:0] write_resp;

  assign write_ctrl = write_do && (awaddr_q == INDEX_CTRL) && wstrb_q[0];
  assign write_base = write_do && (awaddr_q == INDEX_BASE) && wstrb_q[0];
  assign write_count = write_do && (awaddr_q == INDEX_COUNT);
  assign write_status = write_do && (awaddr_q == INDEX_STATUS) && wstrb_q[0];
  assign write_rtr_status = write_do && (awaddr_q == INDEX_RTR_STATUS) && wstrb_q[2];

  always_comb begin
    case (awaddr_q)
      INDEX_ID: write_resp = RESP_SLVERR;
      INDEX_CTRL, INDEX_BASE, INDEX_COUNT, INDEX_STATUS, INDEX_RTR_STATUS: write_resp = RESP_OKAY;
      default: write_resp = RESP_DECERR;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bresp_q <= RESP_OKAY;
    end else if (write_do) begin
      bresp_q <= write_resp;
    end
  end

  // Base and count
  logic [7:0] base_q;
  logic [8:0] count_q;

  always_ff @(posedge axi_gated_clk) begin
    if (axi_reset) begin
      base_q <= '0;
      count_q <= '0;
    end else begin
      if (write_base) begin
        base_q <= wdata_q[7:0];
      end
      if (write_count && wstrb_q[0]) begin
        count_q[7:0] <= wdata_q[7:0];
      end
      if (write_count && wstrb_q[1]) begin
        count_q[8] <= wdata_q[8];
      end
    end
  end

  assign base = base_q;
  assign count = count_q;

  // Core status seen on axi_clk
  logic load_copy_q;
  logic unload_copy_q;
  logic [8:0] rows_copy_q;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      load_copy_q <= 1'b0;
      unload_copy_q <= 1'b0;
      rows_copy_q <= '0;
    end else begin
      load_copy_q <= load_busy;
      unload_copy_q <= unload_busy;
      rows_copy_q <= rows_done;
    end
  end

  // Check a command, and count a start as busy until the core reports it
  logic want_load;
  logic want_unload;
  logic busy;
  logic command_bad;
  logic start_ok;
  logic pending_q;

  assign want_load = wdata_q[0];
  assign want_unload = wdata_q[1];
  assign busy = pending_q || load_copy_q || unload_copy_q;
  assign command_bad = (want_load && want_unload) || busy || (count_q == 9'd0) || (count_q > 9'd256);
  assign start_ok = write_ctrl && (want_load || want_unload) && !command_bad;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= start_ok || (pending_q && !load_copy_q && !unload_copy_q && core_rst_axi_n);
    end
  end

  // Sticky status bits
  logic load_done_q;
  logic unload_done_q;
  logic cmd_error_q;
  logic load_done_set;
  logic unload_done_set;
  logic cmd_error_set;

  assign load_done_set = load_copy_q && !load_busy && core_ok;
  assign unload_done_set = unload_copy_q && !unload_busy && core_ok;
  assign cmd_error_set = write_ctrl && (want_load || want_unload) && command_bad;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      load_done_q <= 1'b0;
      unload_done_q <= 1'b0;
      cmd_error_q <= 1'b0;
    end else begin
      load_done_q <= load_done_set || (load_done_q && !(write_status && wdata_q[1]));
      unload_done_q <= unload_done_set || (unload_done_q && !(write_status && wdata_q[2]));
      cmd_error_q <= cmd_error_set || (cmd_error_q && !(write_status && wdata_q[3]));
    end
  end

  // Requests to the core, one axi_clk cycle each
  logic load_pulse_q;
  logic unload_pulse_q;
  logic starved_pulse_q;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      load_pulse_q <= 1'b0;
      unload_pulse_q <= 1'b0;
      starved_pulse_q <= 1'b0;
    end else begin
      load_pulse_q <= start_ok && want_load;
      unload_pulse_q <= start_ok && want_unload;
      starved_pulse_q <= write_rtr_status && wdata_starved_q;
    end
  end

  // Turn each request into one core_clk strobe
  logic load_seen_q;
  logic unload_seen_q;
  logic starved_seen_q;
  logic load_strobe_d;
  logic unload_strobe_d;
  logic load_strobe_q;
  logic unload_strobe_q;
  // The starvation guard clears its sticky bit with this strobe
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic starved_clear_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_strobe_d = load_pulse_q && !load_seen_q;
  assign unload_strobe_d = unload_pulse_q && !unload_seen_q;

  always_ff @(posedge core_clk) begin
    load_seen_q <= load_pulse_q;
    unload_seen_q <= unload_pulse_q;
    starved_seen_q <= starved_pulse_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_strobe_q <= 1'b0;
      unload_strobe_q <= 1'b0;
      starved_clear_q <= 1'b0;
    end else begin
      load_strobe_q <= load_strobe_d;
      unload_strobe_q <= unload_strobe_d;
      starved_clear_q <= starved_pulse_q && !starved_seen_q;
    end
  end

  assign start_load = load_strobe_q;
  assign start_unload = unload_strobe_q;
  assign start_next = load_strobe_d || unload_strobe_d;

  // Read channel
  logic arready_q;
  logic rvalid_q;
  logic [AXI_DATA_W-1:0] rdata_q;
  logic [1:0] rresp_q;
  logic ar_accept;
  logic rvalid_d;
  logic [AXI_DATA_W-1:0] read_value;
  logic [1:0] read_resp;

  logic [INDEX_W-1:0] read_index;

  assign ar_accept = s_axi_arvalid && arready_q;
  assign read_index = s_axi_araddr[AXI_ADDR_W-1:2];
  assign rvalid_d = ar_accept || (rvalid_q && !s_axi_rready);

  always_comb begin
    read_value = '0;
    read_resp = RESP_OKAY;
    case (read_index)
      INDEX_ID: read_value = {ID_CODE, ID_VERSION, 8'(CLUSTER_ELEMENTS)};
      INDEX_CTRL: read_value = '0;
      INDEX_BASE: read_value = {24'd0, base_q};
      INDEX_COUNT: read_value = {23'd0, count_q};
      INDEX_STATUS: read_value = {7'd0, rows_copy_q, 12'd0, cmd_error_q, unload_done_q, load_done_q, busy};
      INDEX_RTR_STATUS: read_value = {16'd0, router_output_held, router_input_busy};
      default: read_resp = RESP_DECERR;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= !rvalid_d && core_ok;
      rvalid_q <= rvalid_d;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_accept) begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rresp_q <= RESP_OKAY;
    end else if (ar_accept) begin
      rresp_q <= read_resp;
    end
  end

  // Ports
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

endmodule
