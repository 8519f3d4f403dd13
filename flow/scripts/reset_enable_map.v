// Synchronous reset folded into the enable

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_" *)
module reset_into_enable (input C, R, E, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_ == "$_SDFFE_PP1P_";
  wire enable;
  wire next;

  \$_OR_ enable_or (.A(E), .B(R), .Y(enable));
  \$_MUX_ reset_mux (.A(D), .B(RESET_VALUE ? 1'b1 : 1'b0), .S(R), .Y(next));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(next), .Q(Q));
endmodule
