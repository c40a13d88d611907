P15: first layout of the four-lane level
========================================

P15 is the working build of ``tamarack_eq_l4`` on its fixed outline
(2,211.84 x 1,580.04 um), with the placer's lane arrangement chosen in run
P13, from ``make gds LEVEL=tamarack_eq_l4``.

First attempt
-------------

The first build (floorplan of 11026d0) reached detailed routing with the
global route's figures of P13 (setup WNS -0.089 ns, no overflow). Detailed
routing then stayed at two to four markers from the 9th to the 57th pass::

    violation type: Metal Spacing
        srcs: net:cfg_addr[1] net:clk_core
        bbox = (1106.0200, 1579.1000) - (1106.3000, 1580.0400) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:cfg_addr[0] net:clk_core
        bbox = (1105.5400, 1579.1000) - (1105.8200, 1579.3000) on Layer Metal2

The floorplan places clk_core by hand at the middle of the north gap,
rounded to the Metal2 pitch, before the pin placer places the rest. The
placer uses every other track, the odd multiples of 0.48 um. At two lanes
the middle fell on such a track (1,040.16 um) and the neighbours stood
0.76 um away. At four lanes it fell on an even track (1,105.92 um), between
two of the placer's places, and ``cfg_addr[1]`` came 0.28 um from clk_core.
The clock net's wider routing could not meet spacing there. The run was
stopped in its 57th pass.

Fix: clk_core takes the odd track nearest the middle of the gap (commit
d97c263). At two lanes this changes nothing: the rebuilt floorplan database
equals P14's file byte for byte.

Second attempt
--------------

=====================  ========  ========  ========  =========================
stage                  setup     hold      overflow  cells, utilization
                       WNS (ns)  WNS (ns)
=====================  ========  ========  ========  =========================
cloning                +0.774    -0.266    n/a       43 registers, 101 clones
clock tree             +0.564    +0.090    n/a       79,416, 61.4 %
global route           -0.003    +0.100    0         79,755, 61.5 %
=====================  ========  ========  ========  =========================

The cloning table with every candidate is ``p15_clone_registers.txt``.
Detailed routing of this build converged, where the first attempt did
not::

    [INFO DRT-0199]   Number of violations = 493.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.

Its antenna repair pass was running when the round ended; no later stage
ran.

Not done
--------

- The end of detailed routing (antennas), route repair, the sign-off ECO,
  the full sign-off, the
  hand-off views, the solver stage table on the sign-off's parasitics, the
  clock-tree report and the IR figure at the four-lane workload power.
