// Element ALU

module pea_alu
  import pea_pkg::*;
(
  input  logic [WORD_W-1:0] operand_a,
  input  logic [WORD_W-1:0] operand_b,
  input  logic [WORD_W-1:0] operand_d,

  input  logic              select_add,
  input  logic              select_and,
  input  logic              select_or,
  input  logic              select_xor,
  input  logic              select_shl,
  input  logic              select_shr,
  input  logic              select_sra,
  input  logic              select_mac,
  input  logic              select_mov,
  input  logic              subtract,

  output logic [WORD_W-1:0] result,
  output logic              carry
);

  logic [WORD_W-1:0] addend;
  logic [WORD_W:0]   sum;
  logic [WORD_W:0]   accumulate;
  logic [WORD_W-1:0] shift_left;
  logic [WORD_W-1:0] shift_right;
  logic [WORD_W-1:0] shift_arithmetic;

  // Add and subtract share one adder
  assign addend = operand_b ^ {WORD_W{subtract}};
  assign sum = {1'b0, operand_a} + {1'b0, addend} + {{WORD_W{1'b0}}, subtract};

  // Multiply and accumulate, operand_d is zero for MUL
  assign accumulate = operand_d + operand_a[7:0] * operand_b[7:0];

  // Shift by b[3:0]
  assign shift_left = operand_a << operand_b[3:0];
  assign shift_right = operand_a >> operand_b[3:0];
  assign shift_arithmetic = signed'(operand_a) >>> operand_b[3:0];

  // Select the result, all zero for NOP and XMOV
  logic [WORD_W-1:0] logic_result;

  assign logic_result = ({WORD_W{select_and}} & (operand_a & operand_b))
                      | ({WORD_W{select_or}} & (operand_a | operand_b))
                      | ({WORD_W{select_xor}} & (operand_a ^ operand_b))
                      | ({WORD_W{select_shl}} & shift_left)
                      | ({WORD_W{select_shr}} & shift_right)
                      | ({WORD_W{select_sra}} & shift_arithmetic)
                      | ({WORD_W{select_mov}} & operand_b);

  assign result = ({WORD_W{select_add}} & sum[WORD_W-1:0])
                | ({WORD_W{select_mac}} & accumulate[WORD_W-1:0])
                | logic_result;


  assign carry = (select_add & sum[WORD_W]) | (select_mac & accumulate[WORD_W]);

endmodule
