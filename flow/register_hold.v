// GENERIC FLIP-FLOP TO STAND-IN CELL

module \$_DFF_P_ (input C, input D, output Q);
  teq_hold_dff_p _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

module \$_DFF_PN0_ (input C, input R, input D, output Q);
  teq_hold_dff_pn0 _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PN1_ (input C, input R, input D, output Q);
  teq_hold_dff_pn1 _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PP0_ (input C, input R, input D, output Q);
  teq_hold_dff_pp0 _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

module \$_DFF_PP1_ (input C, input R, input D, output Q);
  teq_hold_dff_pp1 _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));
endmodule

