// Two-entry flit FIFO

module pea_flit_fifo #(
  parameter int WIDTH = 17,
  parameter bit OPEN_LOAD = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic not_empty,
  output logic full,
  output logic full_next
);

  logic head_valid_q;
  logic tail_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;

  // Next occupancy
  logic head_valid_d;
  logic tail_valid_d;

  always_comb begin
    head_valid_d = head_valid_q;
    tail_valid_d = tail_valid_q;
    if (pop) begin
      head_valid_d = tail_valid_q;
      tail_valid_d = 1'b0;
    end
    if (push) begin
      if (head_valid_d) begin
        tail_valid_d = 1'b1;
      end else begin
        head_valid_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      tail_valid_q <= tail_valid_d;
    end
  end

  // Move the entries
  logic head_shift;
  logic head_load;
  logic tail_load;

  // With OPEN_LOAD an empty slot takes the input every cycle, which keeps push off the data enables
  logic load_enable;

  assign load_enable = OPEN_LOAD || push;
  assign head_shift = pop && tail_valid_q;
  assign head_load = load_enable && (!head_valid_q || (pop && !tail_valid_q));
  assign tail_load = load_enable && head_valid_q && !tail_valid_q && !pop;

  always_ff @(posedge clk) begin
    if (head_shift) begin
      head_q <= tail_q;
    end else if (head_load) begin
      head_q <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_q <= push_data;
    end
  end

  assign head_data = head_q;
  assign not_empty = head_valid_q;
  assign full = tail_valid_q;
  assign full_next = tail_valid_d;

endmodule
