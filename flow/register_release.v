// STAND-IN CELL TO GENERIC FLIP-FLOP

module teq_hold_dff_p (input C, input D, output Q);
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

module teq_hold_dff_pn0 (input C, input R, input D, output Q);
  \$_DFF_PN0_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module teq_hold_dff_pn1 (input C, input R, input D, output Q);
  \$_DFF_PN1_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module teq_hold_dff_pp0 (input C, input R, input D, output Q);
  \$_DFF_PP0_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module teq_hold_dff_pp1 (input C, input R, input D, output Q);
  \$_DFF_PP1_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

