P2: two lanes on the frozen outline
===================================

RTL of a66f289 with the solver's bin unit as of 03:05 (the GAIN change in
progress), L = 2. The die was re-derived from this synthesis for 56 %
starting utilization (988,440 um2 of scan-netlist cells and 671,260 um2 of
macros) and fixed at 2,079.84 x 1,485.54 um.

Results::

    slow  setup WNS    0.060 ns  TNS       0.00 ns  hold WNS   -0.658 ns
    fast  setup WNS    3.517 ns  TNS       0.00 ns  hold WNS   -0.272 ns
    cells 63237 (8465 flip-flops, 7454 buffers and delay cells), 5 macros
    cell area 1045679 um2, macro area 671260 um2, utilization 58.0 % of the core

The flow and floorplan checks pass: die aspect 1.4001, utilization at start
56.01 %, macro orientation, keep-outs, pin sides and layers, routing and
supply layers, and 8 chains of 1,199 x 7 and 72 flip-flops.

Two scan faults were found on this run's netlist by the scan shift check and
the four-state reset check, and fixed in the stitching before the final
placement of this run:

* The tie net that held ``scan_out[0]`` low also fed two other pins, so it
  kept the port's name and the written netlist drove ``scan_out[0]`` twice.
  The surviving tie net is now renamed.
* Six chains ended on flip-flops without a reset, so ``scan_out`` was unknown
  after a reset in functional mode. Each chain now ends on a flip-flop that
  the reset clears and that is neither a synchronizer stage nor a likely
  first stage (a flip-flop feeding one data pin only). The floorplan check
  failed once on the first version of this rule, which ended chain 0 on
  ``u_chip_input.chip_word[20]``.

Solver stages (slow corner, placement parasitics)::

    u_solver.u_bin_unit   2   21   0.060  u_solver.u_bin_unit.stage2_mantissa[9]
    u_solver.u_bin_unit   8   48   2.196  u_solver.u_bin_unit.stage8_weight[2]
    worst stage 0.060 ns, best stage 2.196 ns, spread 2.137 ns (target at most 1.5 ns): missed

Every stage but the bin unit's last lies within 1.46 ns of the worst, so the
last stage (rounding and saturation of the weight) holds too little logic.
Not checked in this run: clock tree, hold repair, routing, IR drop.
