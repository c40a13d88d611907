// Techmap rules for synthesis: a flip-flop that the RTL resets
// asynchronously to a constant reaches the netlist as an asynchronous load
// of that constant. It becomes a flip-flop with an asynchronous clear or
// preset. A load of a value that is not constant is left unmapped, and the
// synthesis script stops on it.

module \$_ALDFF_PN_ (input C, input L, input AD, input D, output Q);
  parameter _TECHMAP_CONSTMSK_AD_ = 0;
  parameter _TECHMAP_CONSTVAL_AD_ = 0;
  generate
    if (_TECHMAP_CONSTMSK_AD_ == 1 && _TECHMAP_CONSTVAL_AD_ == 1) begin : g_set
      \$_DFF_PN1_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else if (_TECHMAP_CONSTMSK_AD_ == 1) begin : g_clear
      \$_DFF_PN0_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else begin : g_keep
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate
endmodule

module \$_ALDFF_PP_ (input C, input L, input AD, input D, output Q);
  parameter _TECHMAP_CONSTMSK_AD_ = 0;
  parameter _TECHMAP_CONSTVAL_AD_ = 0;
  generate
    if (_TECHMAP_CONSTMSK_AD_ == 1 && _TECHMAP_CONSTVAL_AD_ == 1) begin : g_set
      \$_DFF_PP1_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else if (_TECHMAP_CONSTMSK_AD_ == 1) begin : g_clear
      \$_DFF_PP0_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else begin : g_keep
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate
endmodule
