P3: final solver and a setup margin at placement
================================================

RTL of c1a0d00 (the solver with its stages moved by placed slack) and the
flow of 0e9e403, L = 2, on the outline fixed in P2.

Cause
-----

In P2 the solver's stage spread was 2.137 ns against the 1.5 ns target.
Placing the solver alone showed that synthesis delay predicts placed stage
delay badly: stages that read the arrays or fan Booth selects out to many
partial products lose 3 to 6 ns to wires, while the normalization stage loses
almost nothing. The solver's boundaries were moved by placed slack, and setup
repair after placement now keeps 1.0 ns of margin, so that repair lifts the
heavy stages instead of stopping at zero.

Result
------

::

    slow  setup WNS    0.776 ns  TNS       0.00 ns  hold WNS   -0.572 ns
    fast  setup WNS    3.404 ns  TNS       0.00 ns  hold WNS   -0.240 ns
    cells 63398 (8515 flip-flops, 7924 buffers and delay cells), 5 macros

    worst stage 0.813 ns, best stage 1.587 ns, spread 0.775 ns (target at most 1.5 ns): met

================================  ==========  ==========
figure                            P2          P3
================================  ==========  ==========
slow setup WNS                    +0.060 ns   +0.776 ns
solver stage spread               2.137 ns    0.775 ns
cells                             63,237      63,398
scan chains (clk_core)            7 x 1,199   7 x 1,206
================================  ==========  ==========

The scan chains and the flow and floorplan checks pass as in P2 (the CI run
of 0e9e403 on a fresh clone gave a starting utilization of 55.88 %). Hold is
still unrepaired here, because it is repaired after the clock tree. Not run on
this database: register cloning, clock tree, routing and sign-off.
