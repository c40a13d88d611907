// Stand-in cells for synthesis: each flip-flop of the RTL sits in one of
// these black boxes while the logic around it is optimized, so that no pass
// merges two registers, replaces a register by a constant, removes one that
// the RTL reads or recodes a state machine. flow/register_release.v maps
// them back. The names follow the generic flip-flop that each one holds.

(* blackbox *) module teq_hold_dff_p   (input C, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pn0 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pn1 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pp0 (input C, input R, input D, output Q); endmodule
(* blackbox *) module teq_hold_dff_pp1 (input C, input R, input D, output Q); endmodule
