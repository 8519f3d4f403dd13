// Element register file

module pea_regfile
  import pea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  word_write,
  input  logic [2:0]            word_index,
  input  logic [WORD_W-1:0]     word_data,
  input  logic                  pair_write,
  input  logic [1:0]            pair_index,
  input  logic [2*WORD_W-1:0]   pair_data,

  input  logic [2:0]            read_a_index,
  input  logic [2:0]            read_b_index,
  input  logic [2:0]            read_d_index,
  input  logic [1:0]            read_pair_index,
  output logic [WORD_W-1:0]     read_a,
  output logic [WORD_W-1:0]     read_b,
  output logic [WORD_W-1:0]     read_d,
  output logic [2*WORD_W-1:0]   read_pair
);

  logic [7:0][WORD_W-1:0] words;

  // Write a pair ahead of a single word
  for (genvar i = 0; i < 8; i++) begin : entry
    localparam logic [2:0] INDEX = 3'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words[i] <= '0;
      end else if (pair_write && pair_index == INDEX[2:1]) begin
        words[i] <= pair_data[INDEX[0]*WORD_W +: WORD_W];
      end else if (word_write && word_index == INDEX) begin
        words[i] <= word_data;
      end
    end
  end

  // Read four ports
  assign read_a = words[read_a_index];
  assign read_b = words[read_b_index];
  assign read_d = words[read_d_index];
  assign read_pair = {words[{read_pair_index, 1'b1}], words[{read_pair_index, 1'b0}]};

endmodule
