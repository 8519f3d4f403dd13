// Two-flit router input buffer

module pea_flit_buffer #(
  parameter int WIDTH = 29
) (
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic not_empty,
  output logic ready
);

  // Slots stay in place and a pointer selects the head, so a pop moves no data
  logic [1:0][WIDTH-1:0] slot_q;
  logic [1:0] count_q;
  logic read_q;
  logic write_q;
  logic ready_q;
  logic [1:0] count_d;

  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 2'd1;
    end else if (pop && !push) begin
      count_d = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      count_q <= count_d;
      if (pop) begin
        read_q <= !read_q;
      end
      if (push) begin
        write_q <= !write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_d != 2'd2);
    end
  end

  assign head_data = slot_q[read_q];
  assign not_empty = (count_q != 2'd0);
  assign ready = ready_q;

endmodule
