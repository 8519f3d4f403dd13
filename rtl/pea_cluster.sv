// Cluster partition

module pea_cluster
  import pea_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTER_SCAN_CHAINS-1:0]     scan_out,

  // Instruction and row command
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INSTR_W-1:0]                 instr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               instr_valid,
  input  logic [1:0]                         instr_row_op,
  input  logic [7:0]                         instr_row_addr,

  // Row register bus
  input  logic                               row_wr_valid,
  input  logic [ELEMENT_INDEX_W-1:0]         row_wr_elem,
  input  logic [2*WORD_W-1:0]                row_wr_data,
  input  logic [ELEMENT_INDEX_W-1:0]         row_rd_elem,
  output logic [2*WORD_W-1:0]                row_rd_data,

  // Router stage 2 links
  output logic [CLUSTER_FLIT_W-1:0]          up_flit,
  output logic                               up_valid,
  input  logic                               up_ready,
  input  logic [CLUSTER_FLIT_W-1:0]          dn_flit,
  input  logic [ELEMENT_INDEX_W-1:0]         dn_elem,
  input  logic                               dn_valid,
  output logic                               dn_ready,

  // OR level
  output logic [WORD_W-1:0]                  or_data,
  output logic                               or_valid,

  // X-net in the cluster frame
  output logic [2*WORD_W-1:0]                xnet_n_out,
  input  logic [2*WORD_W-1:0]                xnet_n_in,
  output logic [2*WORD_W-1:0]                xnet_s_out,
  input  logic [2*WORD_W-1:0]                xnet_s_in,
  output logic [CLUSTER_ROWS*WORD_W-1:0]     xnet_w_out,
  input  logic [CLUSTER_ROWS*WORD_W-1:0]     xnet_w_in,
  output logic [CLUSTER_ROWS*WORD_W-1:0]     xnet_e_out,
  input  logic [CLUSTER_ROWS*WORD_W-1:0]     xnet_e_in,
  output logic [WORD_W-1:0]                  xnet_nw_out,
  input  logic [WORD_W-1:0]                  xnet_nw_in,
  output logic [WORD_W-1:0]                  xnet_ne_out,
  input  logic [WORD_W-1:0]                  xnet_ne_in,
  output logic [WORD_W-1:0]                  xnet_sw_out,
  input  logic [WORD_W-1:0]                  xnet_sw_in,
  output logic [WORD_W-1:0]                  xnet_se_out,
  input  logic [WORD_W-1:0]                  xnet_se_in
);

  localparam int CE = CLUSTER_ELEMENTS;
  localparam int ROWS = CLUSTER_ROWS;
  localparam int FIELDS_W = F_AIMM_LO + 8;

  // Step to the neighbor in each X-net direction
  function automatic int row_step(input logic [2:0] direction);
    case (direction)
      DIR_N, DIR_NE, DIR_NW: return -1;
      DIR_SE, DIR_S, DIR_SW: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int column_step(input logic [2:0] direction);
    case (direction)
      DIR_NW, DIR_W, DIR_SW: return -1;
      DIR_NE, DIR_E, DIR_SE: return 1;
      default: return 0;
    endcase
  endfunction

  // Tie the chains off until scan insertion
  assign scan_out = '0;

  // Register the reset once for fan-out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Sample the cluster pins
  logic                       instr_valid_q;
  logic [FIELDS_W-1:0]        instr_q;
  logic [1:0]                 row_op_q;
  logic [7:0]                 row_addr_q;
  logic                       row_write_valid_q;
  logic [ELEMENT_INDEX_W-1:0] row_write_elem_q;
  logic [2*WORD_W-1:0]        row_write_data_q;
  logic [ELEMENT_INDEX_W-1:0] row_read_elem_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      instr_valid_q <= 1'b0;
      row_op_q <= ROW_NONE;
      row_write_valid_q <= 1'b0;
    end else begin
      instr_valid_q <= instr_valid;
      row_op_q <= instr_row_op;
      row_write_valid_q <= row_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (instr_valid) begin
      instr_q <= instr_data[FIELDS_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (instr_row_op != ROW_NONE) begin
      row_addr_q <= instr_row_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (row_wr_valid) begin
      row_write_elem_q <= row_wr_elem;
      row_write_data_q <= row_wr_data;
    end
  end

  always_ff @(posedge clk) begin
    row_read_elem_q <= row_rd_elem;
  end

  // Build the element array
  logic [CE-1:0][WORD_W-1:0]         xnet_word;
  logic [CE-1:0][7:0][WORD_W-1:0]    neighbor_word;
  logic [CE-1:0][2*WORD_W-1:0]       row_word;
  logic [CE-1:0][WORD_W-1:0]         or_word;
  logic [CE-1:0]                     send_write;
  logic [CE-1:0][WORD_W-1:0]         send_head;
  logic [CE-1:0][WORD_W-1:0]         send_tail;
  logic [CE-1:0]                     send_full;
  logic [CE-1:0]                     recv_valid;
  logic [CE-1:0][WORD_W-1:0]         recv_head;
  logic [CE-1:0][WORD_W-1:0]         recv_tail;
  logic [CE-1:0]                     recv_take;

  for (genvar j = 0; j < CE; j++) begin : element
    localparam int ROW = j / 2;
    localparam int COLUMN = j % 2;

    // Wire the eight neighbors, from the X-net inputs outside the cluster
    for (genvar d = 0; d < 8; d++) begin : direction
      localparam int NEIGHBOR_ROW = ROW + row_step(3'(d));
      localparam int NEIGHBOR_COLUMN = COLUMN + column_step(3'(d));

      if (NEIGHBOR_ROW < 0 && NEIGHBOR_COLUMN < 0) begin : north_west
        assign neighbor_word[j][d] = xnet_nw_in;
      end else if (NEIGHBOR_ROW < 0 && NEIGHBOR_COLUMN > 1) begin : north_east
        assign neighbor_word[j][d] = xnet_ne_in;
      end else if (NEIGHBOR_ROW >= ROWS && NEIGHBOR_COLUMN < 0) begin : south_west
        assign neighbor_word[j][d] = xnet_sw_in;
      end else if (NEIGHBOR_ROW >= ROWS && NEIGHBOR_COLUMN > 1) begin : south_east
        assign neighbor_word[j][d] = xnet_se_in;
      end else if (NEIGHBOR_ROW < 0) begin : north
        assign neighbor_word[j][d] = xnet_n_in[NEIGHBOR_COLUMN*WORD_W +: WORD_W];
      end else if (NEIGHBOR_ROW >= ROWS) begin : south
        assign neighbor_word[j][d] = xnet_s_in[NEIGHBOR_COLUMN*WORD_W +: WORD_W];
      end else if (NEIGHBOR_COLUMN < 0) begin : west
        assign neighbor_word[j][d] = xnet_w_in[NEIGHBOR_ROW*WORD_W +: WORD_W];
      end else if (NEIGHBOR_COLUMN > 1) begin : east
        assign neighbor_word[j][d] = xnet_e_in[NEIGHBOR_ROW*WORD_W +: WORD_W];
      end else begin : local_element
        assign neighbor_word[j][d] = xnet_word[2*NEIGHBOR_ROW+NEIGHBOR_COLUMN];
      end
    end

    pea_element #(
      .INDEX (j)
    ) u_element (
      .clk             (clk),
      .rst_n           (reset_n),
      .instr_valid     (instr_valid_q),
      .instr           (instr_q),
      .row_op          (row_op_q),
      .row_addr        (row_addr_q),
      .neighbor_word   (neighbor_word[j]),
      .xnet_word       (xnet_word[j]),
      .row_write_valid (row_write_valid_q),
      .row_write_elem  (row_write_elem_q),
      .row_write_data  (row_write_data_q),
      .row_word        (row_word[j]),
      .or_word         (or_word[j]),
      .send_write      (send_write[j]),
      .send_head       (send_head[j]),
      .send_tail       (send_tail[j]),
      .send_full       (send_full[j]),
      .recv_valid      (recv_valid[j]),
      .recv_head       (recv_head[j]),
      .recv_tail       (recv_tail[j]),
      .recv_take       (recv_take[j])
    );
  end

  // Drive the X-net outputs
  for (genvar c = 0; c < 2; c++) begin : north_south_out
    assign xnet_n_out[c*WORD_W +: WORD_W] = xnet_word[c];
    assign xnet_s_out[c*WORD_W +: WORD_W] = xnet_word[2*(ROWS-1)+c];
  end

  for (genvar r = 0; r < ROWS; r++) begin : west_east_out
    assign xnet_w_out[r*WORD_W +: WORD_W] = xnet_word[2*r];
    assign xnet_e_out[r*WORD_W +: WORD_W] = xnet_word[2*r+1];
  end

  assign xnet_nw_out = xnet_word[0];
  assign xnet_ne_out = xnet_word[1];
  assign xnet_sw_out = xnet_word[CE-2];
  assign xnet_se_out = xnet_word[CE-1];

  // Reduce the OR level, valid following the element pipeline
  logic [2:0]        orf_stage;
  logic [WORD_W-1:0] or_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      orf_stage <= '0;
      or_valid <= 1'b0;
    end else begin
      orf_stage <= {orf_stage[1:0], instr_valid_q && instr_q[F_ORF]};
      or_valid <= orf_stage[2];
    end
  end

  always_comb begin
    or_next = '0;
    for (int j = 0; j < CE; j++) begin
      or_next = or_next | or_word[j];
    end
  end

  always_ff @(posedge clk) begin
    or_data <= or_next;
  end

  // Read a row register
  logic [2*WORD_W-1:0] row_read_word;

  always_comb begin
    row_read_word = '0;
    for (int j = 0; j < CE; j++) begin
      row_read_word = row_read_word | (row_word[j] & {2*WORD_W{row_read_elem_q == ELEMENT_INDEX_W'(j)}});
    end
  end

  always_ff @(posedge clk) begin
    row_rd_data <= row_read_word;
  end

  // Router stage 1
  pea_router_stage1 u_router (
    .clk        (clk),
    .rst_n      (reset_n),
    .send_write (send_write),
    .send_head  (send_head),
    .send_tail  (send_tail),
    .send_full  (send_full),
    .recv_valid (recv_valid),
    .recv_head  (recv_head),
    .recv_tail  (recv_tail),
    .recv_take  (recv_take),
    .up_flit    (up_flit),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .dn_flit    (dn_flit),
    .dn_elem    (dn_elem),
    .dn_valid   (dn_valid),
    .dn_ready   (dn_ready)
  );

endmodule
