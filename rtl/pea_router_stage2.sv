// Router stage 2 crossbar

module pea_router_stage2
  import pea_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic port_hold,

  // Cluster links
  input  logic [CLUSTERS-1:0][CLUSTER_FLIT_W-1:0] up_flit,
  input  logic [CLUSTERS-1:0] up_valid,
  output logic [CLUSTERS-1:0] up_ready,
  output logic [CLUSTERS-1:0][CLUSTER_FLIT_W-1:0] dn_flit,
  output logic [CLUSTERS-1:0][ELEMENT_INDEX_W-1:0] dn_elem,
  output logic [CLUSTERS-1:0] dn_valid,
  input  logic [CLUSTERS-1:0] dn_ready,
  input  logic [CLUSTERS-1:0] cluster_clock_on,

  // Chip router ports
  input  logic [ROUTER_PORTS*FLIT_W-1:0] rtr_in_flit,
  input  logic [ROUTER_PORTS-1:0] rtr_in_valid,
  output logic [ROUTER_PORTS-1:0] rtr_in_ready,
  output logic [ROUTER_PORTS*FLIT_W-1:0] rtr_out_flit,
  output logic [ROUTER_PORTS-1:0] rtr_out_valid,
  input  logic [ROUTER_PORTS-1:0] rtr_out_ready,

  // Status and clock enables
  output logic [7:0] input_busy,
  output logic [7:0] output_held,
  output logic router_active,
  output logic [CLUSTERS-1:0] cluster_traffic,
  output logic [CLUSTERS-1:0] cluster_transfer
);

  localparam int PORTS = CLUSTERS + ROUTER_PORTS;
  localparam int ROUTE_LO = ELEMENT_INDEX_W;
  localparam int WORD_LO = ROUTE_LO + PORTS;
  localparam int HEAD_BIT = WORD_LO + WORD_W;
  localparam int ENTRY_W = HEAD_BIT + 1;
  localparam int DOWN_W = CLUSTER_FLIT_W + ELEMENT_INDEX_W;

  // Destination cluster and local index of an element number, taken modulo the slice size
  function automatic logic [5:0] element_target(input logic [5:0] number);
    logic [5:0] slot;
    logic [3:0] row;
    logic [1:0] column;
    logic south;
    logic [3:0] local_row;
    logic local_column;
    slot = number;
    for (int pass = 0; pass < 2; pass++) begin
      if (slot >= 6'(ELEMENTS)) begin
        slot = slot - 6'(ELEMENTS);
      end
    end
    row = 4'(slot[5:2]);
    column = slot[1:0];
    south = (row >= 4'(CLUSTER_ROWS));
    local_row = south ? 4'(SLICE_ROWS - 1) - row : row;
    local_column = column[1] ? !column[0] : column[0];
    return {south, column[1], 4'(2 * local_row) + 4'(local_column)};
  endfunction

  // Route a flit as it enters its input buffer
  function automatic logic [ENTRY_W-1:0] route_entry(input logic [CLUSTER_FLIT_W-1:0] flit, input bit from_chip);
    logic head;
    logic [WORD_W-1:0] word;
    logic deliver;
    logic [5:0] target;
    logic [PORTS-1:0] route;
    head = flit[WORD_W];
    word = flit[WORD_W-1:0];
    deliver = from_chip || (word[15:8] == 8'h00);
    target = element_target(word[5:0]);
    route = '0;
    if (head) begin
      if (deliver) begin
        route[{1'b0, target[5:4]}] = 1'b1;
        word[15:8] = 8'h00;
      end else if (!word[15] && word[14:12] != 3'd0) begin
        route[CLUSTERS + PORT_EAST] = 1'b1;
      end else if (word[15]) begin
        route[CLUSTERS + PORT_WEST] = 1'b1;
      end else if (word[11]) begin
        route[CLUSTERS + PORT_NORTH] = 1'b1;
      end else begin
        route[CLUSTERS + PORT_SOUTH] = 1'b1;
      end
    end
    return {head, word, route, target[3:0]};
  endfunction

  // Input buffers
  logic [PORTS-1:0][ENTRY_W-1:0] in_head;
  logic [PORTS-1:0] in_not_empty;
  logic [PORTS-1:0] in_push;
  logic [PORTS-1:0] in_pop;
  logic [PORTS-1:0][PORTS-1:0] in_reach;

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    localparam bit FROM_CHIP = (i >= CLUSTERS);
    logic [CLUSTER_FLIT_W-1:0] flit;
    logic arrive;
    logic buffer_ready;

    if (FROM_CHIP) begin : g_chip
      localparam int P = i - CLUSTERS;
      logic [2:0] unused_reserved;
      assign unused_reserved = rtr_in_flit[FLIT_W*P + WORD_W +: 3];
      assign flit = {rtr_in_flit[FLIT_W*P + FLIT_W - 1], rtr_in_flit[FLIT_W*P +: WORD_W]};
      assign arrive = rtr_in_valid[P] && buffer_ready;
      assign rtr_in_ready[P] = buffer_ready;
      assign in_reach[i] = PORTS'((1 << CLUSTERS) - 1);
    end else begin : g_cluster
      // Take a flit only on an edge that the cluster also sees
      assign flit = up_flit[i];
      assign arrive = up_valid[i] && buffer_ready && cluster_clock_on[i];
      assign up_ready[i] = buffer_ready && cluster_clock_on[i];
      assign in_reach[i] = '1;
    end

    pea_flit_buffer #(
      .WIDTH(ENTRY_W)
    ) u_buffer (
      .clk(clk),
      .reset(reset),
      .hold(port_hold),
      .push(arrive),
      .push_data(route_entry(flit, FROM_CHIP)),
      .pop(in_pop[i]),
      .head_data(in_head[i]),
      .not_empty(in_not_empty[i]),
      .ready(buffer_ready)
    );

    assign in_push[i] = arrive;
  end

  // Output state
  logic [PORTS-1:0] out_full;
  logic [PORTS-1:0] out_not_empty;
  logic [PORTS-1:0] locked_q;
  logic [PORTS-1:0] out_free;

  assign out_free = ~locked_q & ~out_full;

  // Heads ask for a free output and tails follow their lock
  logic [PORTS-1:0][PORTS-1:0] alloc_request;
  logic [PORTS-1:0][PORTS-1:0] alloc_grant;
  logic [PORTS-1:0] in_is_head;
  logic [PORTS*ENTRY_W-1:0] in_head_flat;

  for (genvar i = 0; i < PORTS; i++) begin : g_request
    logic [PORTS-1:0] route;
    logic [PORTS-1:0] granted;
    logic [PORTS-1:0] current_q;

    assign in_is_head[i] = in_head[i][HEAD_BIT];
    assign in_head_flat[ENTRY_W*i +: ENTRY_W] = in_head[i];
    assign route = in_head[i][ROUTE_LO +: PORTS];

    for (genvar o = 0; o < PORTS; o++) begin : g_output
      assign alloc_request[o][i] = in_not_empty[i] && in_reach[i][o] && (in_is_head[i] ? (route[o] && out_free[o]) : (current_q[o] && !out_full[o]));
      assign granted[o] = alloc_grant[o][i];
    end

    // Release the buffer entry and remember the output a head took
    assign in_pop[i] = |granted;

    always_ff @(posedge gated_clk) begin
      if (in_pop[i] && in_is_head[i]) begin
        current_q <= granted;
      end
    end
  end

  // Each input asks for one output, so one arbiter per output is the whole allocator
  for (genvar o = 0; o < PORTS; o++) begin : g_arbiter
    pea_router_arbiter u_arbiter (
      .clk(gated_clk),
      .reset(reset),
      .request(alloc_request[o]),
      .request_head(in_is_head),
      .grant(alloc_grant[o])
    );
  end

  // Crossbar
  logic [PORTS-1:0] out_push;
  logic [PORTS-1:0] out_head_grant;
  logic [PORTS-1:0][ENTRY_W-1:0] out_entry;

  for (genvar o = 0; o < PORTS; o++) begin : g_crossbar
    logic [PORTS-1:0] grant;
    logic [ENTRY_W-1:0] entry;

    assign grant = alloc_grant[o];

    always_comb begin
      entry = '0;
      for (int i = 0; i < PORTS; i++) begin
        entry = entry | (grant[i] ? in_head_flat[ENTRY_W*i +: ENTRY_W] : '0);
      end
    end

    assign out_push[o] = |grant;
    assign out_head_grant[o] = |(grant & in_is_head);
    assign out_entry[o] = entry;
  end

  // Wormhole lock from head to tail
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      locked_q <= '0;
    end else begin
      locked_q <= (locked_q & ~out_push) | (out_push & out_head_grant);
    end
  end

  // Cluster outputs
  logic [CLUSTERS-1:0] down_not_empty;
  logic [CLUSTERS-1:0] down_pop;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_down
    logic [DOWN_W-1:0] head_data;
    logic unused_full_next;

    assign down_pop[k] = down_not_empty[k] && dn_ready[k] && cluster_clock_on[k];

    pea_flit_fifo #(
      .WIDTH(DOWN_W),
      .OPEN_LOAD(1'b1)
    ) u_fifo (
      .clk(gated_clk),
      .reset(reset),
      .push(out_push[k]),
      .push_data({out_entry[k][HEAD_BIT:WORD_LO], out_entry[k][ELEMENT_INDEX_W-1:0]}),
      .pop(down_pop[k]),
      .head_data(head_data),
      .not_empty(down_not_empty[k]),
      .full(out_full[k]),
      .full_next(unused_full_next)
    );

    assign dn_flit[k] = head_data[DOWN_W-1:ELEMENT_INDEX_W];
    assign dn_elem[k] = head_data[ELEMENT_INDEX_W-1:0];
    assign dn_valid[k] = down_not_empty[k];
    assign out_not_empty[k] = down_not_empty[k];
  end

  // Chip outputs
  for (genvar p = 0; p < ROUTER_PORTS; p++) begin : g_chip_out
    localparam int O = CLUSTERS + p;
    logic [CLUSTER_FLIT_W-1:0] head_data;
    logic not_empty;
    logic unused_full_next;

    pea_flit_fifo #(
      .WIDTH(CLUSTER_FLIT_W),
      .OPEN_LOAD(1'b1)
    ) u_fifo (
      .clk(clk),
      .reset(reset),
      .push(out_push[O]),
      .push_data(out_entry[O][HEAD_BIT:WORD_LO]),
      .pop(not_empty && rtr_out_ready[p]),
      .head_data(head_data),
      .not_empty(not_empty),
      .full(out_full[O]),
      .full_next(unused_full_next)
    );

    assign rtr_out_flit[FLIT_W*p +: FLIT_W] = {head_data[WORD_W], 3'b000, head_data[WORD_W-1:0]};
    assign rtr_out_valid[p] = not_empty;
    assign out_not_empty[O] = not_empty;
  end

  // Status and clock enables
  assign input_busy = in_not_empty;
  assign output_held = locked_q | out_not_empty;
  assign router_active = (|in_not_empty) || (|in_push) || (|down_not_empty);

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_traffic
    assign cluster_traffic[k] = down_not_empty[k] || (|alloc_request[k]) || up_valid[k];
    assign cluster_transfer[k] = in_push[k] || down_pop[k];
  end

endmodule
