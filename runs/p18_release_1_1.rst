P18: release 1.1, both levels from fresh clones
===============================================

P18 is the release run of both levels at commit 29bcfcc. Each level was
built in its own fresh clone, placed beside the lock so that the lock check
runs, with an empty build folder and an empty HOME, by

    make signoff LEVEL=tamarack_eq SIGNOFF_FLAGS=--release
    make signoff LEVEL=tamarack_eq_l4 SIGNOFF_FLAGS=--release

The two builds ran side by side at the flow's fixed thread counts, with the
two-lane build at a lower priority. Both started at 22:57. The two-lane
build ended after 3 h 40 min and the four-lane build after 3 h 47 min,
each with its own scripts.

Same layouts as the working builds
----------------------------------

Every stage database is the same file as in the working builds. The MD5
sums agree for ``1_synth.v``, ``2_floorplan.odb``, ``6_clone.odb``,
``7_clock_tree.odb``, ``8_global_route.odb``, ``9_detail_route.odb``, both
route repair rounds, ``11_fill.odb``, ``12_eco.odb``, ``final.odb``,
``final.def`` and ``final.v``, against P16 for ``tamarack_eq_l4`` and
against P17 (equal to P14) for ``tamarack_eq``. P16's stages had run under
three revisions of their scripts (d97c263 up to detailed routing, 06a5fa4
and 12654a6 after), so this is the first showing that the committed flow
makes the four-lane layout from a clean clone.

Every figure in both ``report.json`` files equals the working build's,
apart from ``rtl_simulation_s``, the bench's processor time (23.2 s against
31.7 s at four lanes, 22.9 s against 32.8 s at two).

Sign-off
--------

Four lanes, with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  lvs          11 of 11 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1254 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two lanes, with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

===============================  ==========================  ==========================
figure                           tamarack_eq                 tamarack_eq_l4
===============================  ==========================  ==========================
setup, func, slow                +0.113 ns                   +0.316 ns
setup, shift, slow               +2.947 ns                   +2.732 ns
hold, fast / slow                +0.101 / +0.338 ns          +0.036 / +0.273 ns
power, typical, workload         42.60 mW                    58.04 mW
IR drop                          0.117 % (1.41 mV)           0.108 % (1.29 mV)
synthesized cells                117,127                     137,292
===============================  ==========================  ==========================

The own scripts of ``make signoff`` passed at both levels with the working
builds' figures: view check (0 of 439 arcs beyond 2 % at either level),
scan flush of all eight chains with 0 mismatches, the four-state reset
runs, floorplan check (56.65 % and 55.88 % at the start), solver spread
(1.084 ns and 1.214 ns), utilization (61.9 % and 61.6 % at the end) and
the clock-tree report, whose text differs from the working build's only in
its paths and dates.

Fast hold at four lanes
-----------------------

P16's ECO stage read the four-lane fast hold as +0.089 ns, and sign-off as
+0.036 ns, on the port path from ``scan_in[6]`` to
``u_fir.gen_lane[0].u_lane.taps[468]``. Probe sessions on the P16 layout
with the sign-off's own parasitics gave:

=========================================  =================  ==============
session                                    port reference     fast hold (ns)
=========================================  =================  ==============
fast corner only, SDC after the SPEF       ``saved_y[83]``    +0.036
both corners, SDC after the SPEF           ``lane_q[15]``     +0.036
both corners, SDC before the SPEF          lane 3 ``taps``    +0.064
ECO stage's order, its scaled extraction   lane 3 ``taps``    +0.089
same, SDC after the SPEF                   ``lane_q[15]``     +0.036
=========================================  =================  ==============

The SDC picks the register nearest the mean clock arrival when it is read,
and every stage from the clock tree on reads it before its parasitics, so
the port budgets count from a register picked on unextracted latencies.
The number of corners in the session does not matter. Reading the SDC after
the parasitics is the fix. It moves both layouts from the clock tree stage
on and is not part of this release.

Not checked
-----------

- With ``--release`` the command left out the kit's extra DRC rules. The
  plain runs P14 and P16 ran them on the same layouts and passed.
- Density is not checked, and the SRAMs are black boxes in LVS and DRC.
- The GDS files differ as files from the working builds' and were not
  compared shape by shape.
