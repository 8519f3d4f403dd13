// OR-tree root

module pea_ortree_root
  import pea_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [CLUSTERS-1:0][WORD_W-1:0] or_data,
  input  logic [CLUSTERS-1:0] or_valid,
  output logic [WORD_W-1:0] ortree_data,
  output logic ortree_valid
);

  // Combine the four clusters
  logic any_valid;
  logic [WORD_W-1:0] combined;

  assign any_valid = |or_valid;

  always_comb begin
    combined = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      combined = combined | or_data[k];
    end
  end

  // Spine register
  logic spine_valid_q;
  logic [WORD_W-1:0] spine_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (any_valid) begin
      spine_data_q <= combined;
    end
  end

  // West output register
  logic out_valid_q;
  logic [WORD_W-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= spine_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_valid_q) begin
      out_data_q <= spine_data_q;
    end
  end

  assign ortree_data = out_data_q;
  assign ortree_valid = out_valid_q;

endmodule
