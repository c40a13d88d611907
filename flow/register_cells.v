// STAND-IN CELLS, ONE FOR EACH GENERIC FLIP-FLOP
(* blackbox *) module teq_hold_dff_p   (input C, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pn0 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pn1 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pp0 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pp1 (input C, input R, input D, output Q); endmodule
