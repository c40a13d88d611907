// Chip-level LMMSE equalizer for the HSUPA users of one cell, two lanes.
module tamarack_eq #(
  parameter int LANES = 2
) (
`include "teq_top_ports.svh"
);

`include "teq_top_body.svh"

endmodule
