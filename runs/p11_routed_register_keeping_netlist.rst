P11: routing and sign-off of the register-keeping netlist
=========================================================

Run P10 left three faults in the layout of the register-keeping netlist: the
``rtl`` check failed after register cloning, detailed routing did not converge
where FIR nets cross the tap store, and four payload bits of the register
port were outside the crossing constraints. P11 fixes each at its cause and
takes the layout through sign-off. It was built from an empty build folder
at commit 0b06545 (flow and constraints), with the RTL of c1a0d00.

Register copies and the rtl check
---------------------------------

After cloning, the one-hot ``sequence_select`` register and its copies found
no partner in the RTL (694 of 8,689 next states differed in P10). Its own
next-state gates had been given to the copies, so from an arbitrary start the
check could not take a copy for its original. The cloning stage now traces
the data input cone of every register that it copies, and every gate of those
cones stays on the original. A copy is then loaded from the same function of
the same registers as its original.

``signoff run --only rtl``, with a scratch configuration whose ``odb`` is the
cloned database of P11 (nets renamed as the final stage does)::

    PASS  rtl          7 of 7 items passed
        note: compared only with scan_en = 0
        note: not a full proof: 14 of 27804 compare points rest on 20000
              random cycles (u_estimator.u_power.square[13], ...)

The originals of the sequencing register now keep their cone gates, so
their copies take fewer loads (bit 4: 18, 9 and 31 loads on the original and
its two copies, against 2, 33 and 23 in P10).

Crossing nets over the tap store
--------------------------------

The detailed router of P10 left shorts on TopMetal1 between nets that cross
the tap store, and Metal4 shorts inside it. Two causes were found:

- The platform's TopMetal1 tracks have the LEF pitch of 2.28 um, while width
  plus spacing is 3.28 um, so two neighbouring tracks can't both be used. The
  global router counted about 1.4 times the TopMetal1 capacity that there is
  and placed nets over the tap store that the detailed router could not
  separate. The floorplan now makes TopMetal1 tracks at 3.28 um.
- The cloning stage measured distance straight across the tap store, so a
  copy could serve loads on both of its sides. Distance between two points on
  either side of a macro that stands against a core edge now counts the
  detour round its open end.

Nets crossing the tap store in the global route guides (a guide on Metal4,
Metal5 or TopMetal1 that spans the macro's middle):

==============================  ========  ========  ========
figure                          P9        P10       P11
==============================  ========  ========  ========
nets crossing the tap store     18        96        24
global route overflow           0         0         0
detailed route passes           4         stopped   4
markers at the end              0         1 after   0
                                          64 iter.
==============================  ========  ========  ========

The router's four passes in P11 (one a round of antenna diodes) ended at 0,
0, 0 and 0 markers after 4, 3, 3 and 1 iterations.

Payload bits in the crossing constraints
----------------------------------------

The first placement of P11 read -2.08 ns at ``u_registers.flag_rejected[1]``,
from ``cell_slot_value[2]``, a clk_cfg flip-flop. Payload data bits 3 to 0
take the name of the slot value that the register block reads from them, the
smallest public name of their net, so the crossing bound on ``core_payload_*``
left them out and the path was timed as a synchronous one. The crossing
constraints and the sign-off's qualified crossing now name ``cell_slot_value``
as well, and the placement was run again.

Timing through the flow
-----------------------

Slow-corner setup and fast-corner hold from the flow's own reports:

==========================  ==============  ==============
stage                       P10             P11
==========================  ==============  ==============
detailed placement          n/a             +0.663 ns
after cloning               n/a             +0.490 ns
after the clock tree        +0.406 ns       +0.450 ns
global route                -0.050 ns       -0.351 ns
detailed route, extracted   n/a             +0.134 ns
hold, fast, detailed route  n/a             +0.039 ns
==========================  ==============  ==============

Cloning
-------

The candidates are every flip-flop of ``u_fir`` and ``u_tap_store`` (1,923),
found in the placed database. A register is copied when it has more than 32
functional loads, or less than 0.5 ns of cone slack with at least 8 loads.
42 registers were chosen: 23 of the 24 bits of ``sequence_select`` (bit 1
has 29 loads), the 16 bits of ``window_sample``, ``first_delay[2]`` and
``result_load``, which got 61 clones in all, and ``prefetch_upper``, whose
loads form one group, so it was moved to them and drives them through leaf
buffers without a clone (one copy in the table). The other 1,881 were left
alone, each with its load count and slack in the table. The whole table, generated by
``flow/clone_registers.tcl`` as the last section of its report, is
``runs/p11_clone_registers.txt``; the clean rebuild P12 wrote the same
report.

Sign-off
--------

``signoff run signoff/tamarack_eq.toml --record`` on the routed layout (GDS,
final database, synthesized netlist of this run)::

    PASS  rtl          7 of 7 items passed, 657 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  drc          3 of 3 items passed, 2379 s
            note: density was not checked
    FAIL  structure    6 of 7 items passed, 47 s
            fail listed: 2 [[allow]] names that match no finding:
              constant_output cfg_rdata[29], constant_output cfg_rdata[31]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tamarack_eq (not signed off): 28 passed; failed: structure

The register-keeping netlist drives ``cfg_rdata[29]`` and ``[31]`` from
their read data flip-flops, which the RTL has, so they are no longer
constant outputs and the allow entry that named them matched nothing. It was
removed, and ``signoff run --only structure`` on the same layout passed
(7 of 7). Every other check passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, goals.

=====================================  ==============  ==============
figure (sign-off)                      P9              P11
=====================================  ==============  ==============
setup, func, slow, max RC              +0.185 ns       +0.046 ns
hold, func, fast, min RC               +0.069 ns       +0.086 ns
rtl check                              fail            pass
synthesized cells                      113,617         117,070
final cells (fill aside)               67,156          68,519
power, workload, typical               42.2 mW         42.5 mW
IR drop, worst rail                    0.11 %          0.16 %
=====================================  ==============  ==============

The worst setup path runs from ``u_fir.gen_lane[1].u_lane.taps_selected_i[5]``
to ``partial_ii_high[12]`` of the same lane: lane 1's selected taps sit
south of the tap store and its multiplier north of it, one of the 24 nets
that still cross the macro.

Own scripts on the final layout
-------------------------------

==============================  ============================================
script                          result on P11
==============================  ============================================
scan shift                      PASS, 8 chains, 0 mismatches
four-state reset                PASS at clk_cfg phases 0, 3100, 11700 and
                                17900 ps
floorplan and scan              PASS, utilization at start 56.73 %, chains
                                of 1239 to 1240 and 75 flip-flops
solver stage slack              first FAIL (three stages without registers,
                                see the own checks record), then PASS with
                                the alias list, spread 1.266 ns
utilization                     56.73 % at the start, 61.9 % at the end
view check                      PASS, 0 of 439 arcs beyond 2 % at either
                                corner
==============================  ============================================

The solver table is in the specification (Solver, Stage slack).

Not clean in this run
---------------------

P11 is the working build, not the clean one. After its GDS, a ``make`` call
with the build folder named by a relative path found its stamps, which
held the absolute path, unequal, and ran floorplan, scan, power grid and
global placement again before it was stopped in detailed placement. The
files it wrote were equal byte for byte to the clean rebuild's, and we then
rewrote the stamps with the relative path and touched the stage outputs so
that later targets would not rebuild them. The clean rebuild P12 had no such
step.
