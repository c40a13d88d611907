P9: full sign-off of the routed two-lane design
===============================================

P9 is the layout that the committed flow builds from RTL c1a0d00. It was
started from the clock tree stage on the placement of P8, which the same
scripts and settings give, with 8 threads for the back-end stages. The flow
at the time of the run is commit 2231a3c.

What changed against P8
-----------------------

- 16 registers that lay more than 100 um from the driver of a trunk clock net
  were moved to a buffer of their own on 14 nets, made through odb.
- The route repair stage ran twice with a setup margin of 0.35 ns, since in
  P7 the flow's nominal extraction read setup 0.27 ns better than sign-off's
  maximum RC. Detailed routing left setup at +0.362 ns, above that margin, so
  no cell was resized for setup. The slew ECO changed 19 nets in the first
  round and none in the second.

Flow figures
------------

=====================================  ============  ============  ============
figure (nominal extraction)            detail route  repair 1      repair 2
=====================================  ============  ============  ============
slow setup WNS                         +0.362 ns     +0.450 ns     +0.449 ns
slow / fast hold WNS                   +0.266 /      +0.304 /      +0.305 /
                                       -0.068 ns     +0.100 ns     +0.102 ns
fast hold WNS at SRAM inputs           +0.088 ns     +0.120 ns     +0.120 ns
slew ECO nets                          n/a           19            0
nets routed again                      n/a           825           15
router markers, antenna nets           0, 0          0, 0          0, 0
=====================================  ============  ============  ============

The final database holds 67,156 cells (8,569 flip-flops, 10,124 buffers,
731 delay cells, 1,610 clock tree cells, 127 antenna diodes) and 103,571 fill
cells, 61.4 % of the core. 40 registers were cloned (54 clones).

Sign-off
--------

``signoff run signoff/tamarack_eq.toml --record`` read the final database, GDS
and netlists in both modes (``func``, ``shift``) at the slow, typical and fast
corners. Verdict: SIGNOFF FAIL, 28 checks passed, rtl failed, 5 not
applicable. The main figures: setup +0.185 ns (func, slow, maximum RC),
hold +0.069 ns (fast), register clock-pin slew 111.7 ps at typical, power
42.2 mW on the bench workload, IR drop 0.11 % at the 189 feed points a net,
0 DRC violations, 0 router markers. They are written to ``runs/signoff.csv``.

===========  ======  =========================================================
check        result  items
===========  ======  =========================================================
rebuilt      N/A     no [[rebuilt]] view is listed
frozen       N/A     the configuration freezes nothing
lock         PASS    2 of 2 items passed
design       PASS    14 of 14 items passed
bench        PASS    12 of 12 items passed
placement    PASS    3 of 3 items passed
size         PASS    2 of 2 items passed
structure    PASS    7 of 7 items passed
antenna      PASS    1 of 1 items passed
crossings    PASS    7 of 7 items passed
parasitics   PASS    3 of 3 items passed
electrical   PASS    19 of 19 items passed
grid         PASS    7 of 7 items passed
corners      PASS    12 of 12 items passed
slack        PASS    36 of 36 items passed
macros       PASS    11 of 11 items passed
coverage     PASS    3 of 3 items passed
constrained  PASS    19 of 19 items passed
clocks       PASS    16 of 16 items passed
exceptions   PASS    3 of 3 items passed
sdc          PASS    21 of 21 items passed
mutants      PASS    2 of 2 items passed
gatesim      PASS    16 of 16 items passed
routing      PASS    6 of 6 items passed
equiv        PASS    6 of 6 items passed
power        PASS    4 of 4 items passed
rtl          FAIL    4 of 6 items passed
ir           PASS    2 of 2 items passed
lvs          PASS    11 of 11 items passed
drc          PASS    3 of 3 items passed
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    9 of 9 items passed
faults       N/A     no [[fault]] is listed for this run
record       N/A     19 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The one failing check, ``rtl``, reports ``cfg_rdata[30]`` and 4,384 of
8,307 register next states as different from the RTL, with the same count
as in P7 and P8::

    fail outputs: 1 of 58 outputs differ from the RTL: cfg_rdata[30]
    fail registers: 4384 of 8307 registers' next states differ from the RTL:
      u_fir.gen_lane[0].u_lane.partial_ii_low[2], ...
    note: 426 registers of the RTL have no partner
    note: 374 registers of the final netlist have no partner

Its cause was not found in this run. Against a real difference stand the
equivalence proof of the final netlist with the synthesized one and the bench
passing bit-exact on both netlists. In the synthesized netlist read data bits
28 and 30 share one flip-flop (they are equal for every register), and
registers that hold a lane or user index keep fewer bits at two lanes; those
are among the reported points. A standalone Yosys equivalence run of one FIR
lane matched only its outputs, so it decided nothing. The item stands in
``signoff/pending``.

Own scripts
-----------

=====================================  =====================================
script                                 result
=====================================  =====================================
scan shift, every chain, final.v       pass: 8 chains, 0 mismatches
four-state reset, final.v              pass: no control output unknown
floorplan and scan check               pass: utilization at start 56.04 %
solver stage slack, final SPEF         pass: spread 1.033 ns (0.524 to 1.557)
utilization, start and end             56.04 % and 61.4 % of the core
=====================================  =====================================

The hand-off views were written from the final database: the LEF abstract,
the slow and fast timing models, each in a session of its own (clock to
``eq_valid`` 3.16 ns at slow, 1.44 ns at fast), and the SDC of each mode.

Not checked: DRC density (the command notes that it does not check it), and
the inside of the kit's SRAMs (black boxes in LVS).
