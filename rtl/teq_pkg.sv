// Shared constants of the equalizer.
package teq_pkg;

  localparam int CHIP_BITS = 12;          // chip buffer address
  localparam int LAG = 3700;              // FIR lag D in chips
  localparam int SLOT_CHIPS = 2560;
  localparam int FRAME_CHIPS = 38400;
  localparam int FRAME_SLOTS = 15;
  localparam int TAPS = 12;
  localparam int DELAYS = 16;
  localparam int SOLVER_LATENCY = 234;   // first estimate to last tap write, in cycles

  // Fixed-point scaling shared with the model
  localparam int GAIN = 20;               // weight scale before the inverse transform
  localparam int FIR_SHIFT = 7;           // FIR accumulator to 10-bit output

endpackage
