// ASYNCHRONOUS LOAD OF A CONSTANT TO CLEAR OR PRESET
module \$_ALDFF_PN_ (input C, input L, input AD, input D, output Q);
  parameter _TECHMAP_CONSTMSK_AD_ = 0;
  parameter _TECHMAP_CONSTVAL_AD_ = 0;
  generate
    if (_TECHMAP_CONSTMSK_AD_ == 1 && _TECHMAP_CONSTVAL_AD_ == 1) begin : g_set
      \$_DFF_PN1_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else if (_TECHMAP_CONSTMSK_AD_ == 1) begin : g_clear
      \$_DFF_PN0_ _TECHMAP_REPLACE_ (.C(C), .R(L), .D(D), .Q(Q));
    end else begin : g_keep
      wire _TECHMAP_FAIL_ = 1'b1;  // a load that is not constant stays unmapped and stops synthesis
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
