// Kit cell and macro shells for lint

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module INVx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule

module fakeram7_256x32 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [31:0] wd_in, output logic [31:0] rd_out);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
