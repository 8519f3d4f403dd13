// Cell models for gate-level simulation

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
