// Cell and memory models for gate-level simulation

// Clock gate
// The enable latch is open while CLK is low, so GCLK passes whole pulses.
// Internal state stays out of activity traces, which need only the pins.
module model_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  /*verilator tracing_off*/
  reg enable_latched;
  /*verilator tracing_on*/

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Lockup and plain latches
// OPEN_HIGH 0 is DLL (open while CLK is low), 1 is DHL.
module model_latch #(
  parameter bit OPEN_HIGH = 0
) (
  input  wire CLK,
  input  wire D,
  output wire Q
);

  /*verilator tracing_off*/
  reg state;
  /*verilator tracing_on*/

  always_latch begin
    if (CLK == OPEN_HIGH)
      state = D;
  end

  assign Q = state;

endmodule

// Memory macros
// A read returns the word before a write to the same address, and the output
// holds while ce_in is low.
module model_memory #(
  parameter int WIDTH = 32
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
  /*verilator tracing_on*/

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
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

  model_memory #(.WIDTH(32)) u_memory (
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

  model_memory #(.WIDTH(128)) u_memory (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
