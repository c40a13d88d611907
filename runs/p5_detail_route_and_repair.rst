P5: detailed routing, route repair and a first sign-off read
============================================================

P5 took the two-lane design of P4 through detailed routing and a repair stage
on the extracted layout. A routed trial of the same netlist, built with an
earlier copy of the back-end scripts, was read by the sign-off command in full.
Both decided changes to the flow that run P6 carries.

Detailed routing
----------------

With Metal2 to Metal4 blocked over every SRAM apart from its pin strip, and
Metal5 over the whole SRAM, detailed routing converged with no router marker
and no antenna violation. Extracted with nominal rules:

==================================  ==================
figure                              detailed route
==================================  ==================
slow setup WNS                      +0.545 ns
fast hold WNS                       -0.003 ns
router markers                      0
antenna nets                        0
worst slew, SRAM A_REN / A_DIN      0.68 / 0.67 ns
worst slew, other nets              2.88 ns
==================================  ==================

The worst other net is ``u_fir`` tap select bit 9, driven by a
``sg13g2_nand3b_1`` round the west end of the tap store.

Route repair
------------

The first repair stage ran ``repair_design`` and hold repair on the extracted
layout. It made slew worse, because its new buffers carry no wires until the
router connects them, so their sizes were chosen on wrong loads:

==================================  ===============  ===============
worst slew                          before repair    after repair
==================================  ===============  ===============
SRAM A_DIN                          0.68 ns          1.23 ns
scan_mode port net                  within limit     3.09 ns
==================================  ===============  ===============

Fix: slew and capacitance are repaired for the last time at global route,
with margins of 40 % and 30 % that cover detailed routing (up to 13 % over
the global route's slew) and the 12 % that sign-off's maximum RC adds. The
stage after detailed routing repairs hold only.

Sign-off read of the trial
--------------------------

The trial passed DRC (three decks, 2,049 s), LVS, routing (no marker),
antenna, placement, macros, grid, size, corners, SDC, constrained and
exceptions, and slack (setup +0.352 ns, hold +0.075 ns). It failed:

- Netlist read. A tie cell and its net carried the same name, so the final
  Verilog could not be read, and every check that reads it (gate-level
  simulation, equivalence, crossings, power, IR drop) stopped, with 1,202
  nets reported as partly annotated. Fix: tie nets are named apart from
  their cells.
- Scan. A shared tie net joined ``cfg_rdata[29]``, ``cfg_rdata[31]`` and
  ``scan_out[0]``, which gave ``scan_out[0]`` two drivers. Fix: the stitching
  script renames a shared tie net that has loads or ports.
- Port buffers. Ports had no buffer. Fix: the clock-tree stage buffers every
  data port.
- Slew, capacitance and clock slew: SRAM data inputs up to 1.28 ns against
  0.595 ns at slow, FIR product registers up to 318 fF against 300 fF at
  maximum RC, and three register clock pins at 303.7 ps against 150 ps at
  typical. The first two led to the margins above; the third is taken up in
  run P7.

Not checked: the routed database of P5 was not read by the sign-off command,
and no GDS was written from it.
