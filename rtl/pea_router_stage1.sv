// Router stage 1

module pea_router_stage1
  import pea_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Element side
  input  logic [CLUSTER_ELEMENTS-1:0]                send_write,
  input  logic [CLUSTER_ELEMENTS-1:0][WORD_W-1:0]    send_head,
  input  logic [CLUSTER_ELEMENTS-1:0][WORD_W-1:0]    send_tail,
  output logic [CLUSTER_ELEMENTS-1:0]                send_full,
  output logic [CLUSTER_ELEMENTS-1:0]                recv_valid,
  output logic [CLUSTER_ELEMENTS-1:0][WORD_W-1:0]    recv_head,
  output logic [CLUSTER_ELEMENTS-1:0][WORD_W-1:0]    recv_tail,
  input  logic [CLUSTER_ELEMENTS-1:0]                recv_take,

  // Link to stage 2
  output logic [CLUSTER_FLIT_W-1:0]                  up_flit,
  output logic                                       up_valid,
  input  logic                                       up_ready,

  // Link from stage 2
  input  logic [CLUSTER_FLIT_W-1:0]                  dn_flit,
  input  logic [ELEMENT_INDEX_W-1:0]                 dn_elem,
  input  logic                                       dn_valid,
  output logic                                       dn_ready
);

  localparam int CE = CLUSTER_ELEMENTS;
  localparam int HEAD = CLUSTER_FLIT_W - 1;

  // Hold one packet per sender
  logic [CE-1:0][WORD_W-1:0] send_head_word;
  logic [CE-1:0][WORD_W-1:0] send_tail_word;
  logic                      tail_pending;
  logic                      tail_leave;
  logic [ELEMENT_INDEX_W-1:0] last_grant;

  for (genvar j = 0; j < CE; j++) begin : send_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_full[j] <= 1'b0;
      end else if (send_write[j]) begin
        send_full[j] <= 1'b1;
      end else if (tail_leave && last_grant == ELEMENT_INDEX_W'(j)) begin
        send_full[j] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (send_write[j]) begin
        send_head_word[j] <= send_head[j];
        send_tail_word[j] <= send_tail[j];
      end
    end
  end

  // Pick the next sender round-robin after the last grant
  logic                       request_any;
  logic                       request_after;
  logic [ELEMENT_INDEX_W-1:0] first_any;
  logic [ELEMENT_INDEX_W-1:0] first_after;
  logic [ELEMENT_INDEX_W-1:0] grant;

  always_comb begin
    request_after = 1'b0;
    first_any = '0;
    first_after = '0;
    for (int j = CE - 1; j >= 0; j--) begin
      if (send_full[j]) begin
        first_any = ELEMENT_INDEX_W'(j);
      end
      if (send_full[j] && ELEMENT_INDEX_W'(j) > last_grant) begin
        request_after = 1'b1;
        first_after = ELEMENT_INDEX_W'(j);
      end
    end
  end

  assign request_any = |send_full;
  assign grant = request_after ? first_after : first_any;

  // Send head then tail back to back on the up link
  logic link_free;
  logic head_leave;

  assign link_free = !up_valid || up_ready;
  assign tail_leave = link_free && tail_pending;
  assign head_leave = link_free && !tail_pending && request_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      tail_pending <= 1'b0;
      last_grant <= '0;
    end else if (link_free) begin
      up_valid <= tail_pending || request_any;
      tail_pending <= head_leave;
      if (head_leave) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_leave) begin
      up_flit <= {1'b0, send_tail_word[last_grant]};
    end else if (head_leave) begin
      up_flit <= {1'b1, send_head_word[grant]};
    end
  end

  // Buffer one arriving packet
  logic                       head_valid;
  logic                       tail_valid;
  logic                       head_valid_next;
  logic                       tail_valid_next;
  logic [WORD_W-1:0]          head_word;
  logic [WORD_W-1:0]          tail_word;
  logic [ELEMENT_INDEX_W-1:0] destination;
  logic                       flit_take;
  logic [CE-1:0]              deliver;
  logic                       packet_move;

  assign flit_take = dn_valid && dn_ready;

  // Move a whole packet into an empty receive buffer
  for (genvar j = 0; j < CE; j++) begin : delivery
    assign deliver[j] = head_valid && tail_valid && destination == ELEMENT_INDEX_W'(j) && !recv_valid[j];
  end

  assign packet_move = |deliver;

  // A full buffer holds dn_ready low, so a flit and a move never meet
  assign head_valid_next = !packet_move && (head_valid || (flit_take && dn_flit[HEAD]));
  assign tail_valid_next = !packet_move && (tail_valid || (flit_take && !dn_flit[HEAD]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      dn_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      dn_ready <= !(head_valid_next && tail_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (flit_take && dn_flit[HEAD]) begin
      head_word <= dn_flit[WORD_W-1:0];
      destination <= dn_elem;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_take && !dn_flit[HEAD]) begin
      tail_word <= dn_flit[WORD_W-1:0];
    end
  end

  // Hold one packet per receiver
  for (genvar j = 0; j < CE; j++) begin : recv_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recv_valid[j] <= 1'b0;
      end else if (deliver[j]) begin
        recv_valid[j] <= 1'b1;
      end else if (recv_take[j]) begin
        recv_valid[j] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (deliver[j]) begin
        recv_head[j] <= head_word;
        recv_tail[j] <= tail_word;
      end
    end
  end

endmodule
