// Four-state memory macro models

module xcheck_sram #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [WIDTH-1:0] wd_in,
  output reg  [WIDTH-1:0] rd_out
);

  reg [WIDTH-1:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      // Clear the whole array when a write may have happened at an unknown time or place
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {WIDTH{1'bx}};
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

  xcheck_sram #(.WIDTH(32)) u_model (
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

  xcheck_sram #(.WIDTH(128)) u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
