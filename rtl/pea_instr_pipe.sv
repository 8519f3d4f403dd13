// Instruction pipeline

module pea_instr_pipe
  import pea_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_hold,

  // Sequencer
  input  logic [INSTR_W-1:0] instr_data,
  input  logic instr_valid,

  // Row commands from staging
  input  logic [1:0] row_cmd_op,
  input  logic [7:0] row_cmd_addr,
  output logic row_cmd_taken,

  // Cluster pins
  output logic [CLUSTERS-1:0][INSTR_W-1:0] cluster_instr_data,
  output logic [CLUSTERS-1:0] cluster_instr_valid,
  output logic [CLUSTERS-1:0][1:0] cluster_row_op,
  output logic [CLUSTERS-1:0][7:0] cluster_row_addr,

  // Cluster clock enable term
  output logic in_flight
);

  localparam int FIELDS_W = F_AIMM_LO + 8;
  localparam int FLIGHT_STAGES = 5;

  // Mirror the X-net direction for a cluster copy
  function automatic logic [2:0] remap_direction(input logic [2:0] direction, input int cluster);
    logic [2:0] mapped;
    case (cluster)
      1: mapped = 3'd0 - direction;
      2: mapped = 3'd4 - direction;
      3: mapped = direction + 3'd4;
      default: mapped = direction;
    endcase
    return mapped;
  endfunction

  // Bits 63:59 are reserved and are not registered
  logic [INSTR_W-FIELDS_W-1:0] unused_reserved;

  assign unused_reserved = instr_data[INSTR_W-1:FIELDS_W];

  // West input register
  logic west_valid_q;
  logic [FIELDS_W-1:0] west_data_q;

  always_ff @(posedge clk) begin
    if (port_hold) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= instr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (instr_valid) begin
      west_data_q <= instr_data[FIELDS_W-1:0];
    end
  end

  // Insert a row command beside a free memory slot
  logic [1:0] west_mem;
  logic slot_free;

  assign west_mem = west_data_q[F_MEM_LO +: 2];
  assign slot_free = !(west_valid_q && (west_mem == MEM_LOAD || west_mem == MEM_STORE));
  assign row_cmd_taken = (row_cmd_op != ROW_NONE) && slot_free && !reset;

  // Spine register
  logic spine_valid_q;
  logic [FIELDS_W-1:0] spine_data_q;
  logic [1:0] spine_row_op_q;
  logic [7:0] spine_row_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid_q <= 1'b0;
      spine_row_op_q <= ROW_NONE;
    end else begin
      spine_valid_q <= west_valid_q;
      spine_row_op_q <= row_cmd_taken ? row_cmd_op : ROW_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid_q) begin
      spine_data_q <= west_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (row_cmd_taken) begin
      spine_row_addr_q <= row_cmd_addr;
    end
  end

  // Cluster registers with the direction remap
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    logic valid_q;
    logic [FIELDS_W-1:0] data_q;
    logic [1:0] row_op_q;
    logic [7:0] row_addr_q;
    logic [FIELDS_W-1:0] mapped_data;

    assign mapped_data = {spine_data_q[FIELDS_W-1:F_XDIR_LO+3], remap_direction(spine_data_q[F_XDIR_LO +: 3], k), spine_data_q[F_XDIR_LO-1:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        row_op_q <= ROW_NONE;
      end else begin
        valid_q <= spine_valid_q;
        row_op_q <= spine_row_op_q;
      end
    end

    always_ff @(posedge clk) begin
      if (spine_valid_q) begin
        data_q <= mapped_data;
      end
    end

    always_ff @(posedge clk) begin
      if (spine_row_op_q != ROW_NONE) begin
        row_addr_q <= spine_row_addr_q;
      end
    end

    assign cluster_instr_data[k] = {{(INSTR_W - FIELDS_W){1'b0}}, data_q};
    assign cluster_instr_valid[k] = valid_q;
    assign cluster_row_op[k] = row_op_q;
    assign cluster_row_addr[k] = row_addr_q;
  end

  // Track slots in flight from the spine register to one edge past the cluster OR register
  logic spine_busy;
  logic [FLIGHT_STAGES-1:0] flight_q;

  assign spine_busy = spine_valid_q || (spine_row_op_q != ROW_NONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[FLIGHT_STAGES-2:0], spine_busy};
    end
  end

  assign in_flight = spine_busy || (|flight_q);

endmodule
