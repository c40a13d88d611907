// Chip-level LMMSE equalizer for the HSUPA users of one cell, four lanes.
module tamarack_eq_l4 #(
  parameter int LANES = 4
) (
`include "teq_top_ports.svh"
);

`include "teq_top_body.svh"

endmodule
