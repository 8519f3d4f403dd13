// Memory macro models for the own simulations

// A write stores wd_in and a read gives the word before the write. An unknown
// enable or address gives an unknown word, and a write that may have happened
// at an unknown time or place makes the whole array unknown.
module sram_model #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [WIDTH-1:0] wd_in,
  output reg  [WIDTH-1:0] rd_out
);

  /*verilator tracing_off*/
  reg [WIDTH-1:0] words [0:255];
  integer i;
  /*verilator tracing_on*/

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      // Hold rd_out in a two-state simulator, which has no unknown word, instead of
      // going unknown as in the kit's model
`ifdef VERILATOR
      rd_out <= rd_out;
`else
      rd_out <= {WIDTH{1'bx}};
`endif
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= words[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= words[addr_in];
      words[addr_in] <= wd_in;
    end else begin
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          words[i] <= {WIDTH{1'bx}};
        end
      end
    end
  end

endmodule

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output wire [31:0] rd_out
);

  sram_model #(.WIDTH(32)) u_memory (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  sram_model #(.WIDTH(128)) u_memory (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
