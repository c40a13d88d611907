P17: two lanes from a fresh clone, with the release bars
========================================================

P17 is ``tamarack_eq`` built from a fresh clone of commit ef7c15b with an
empty build folder, by

    make signoff LEVEL=tamarack_eq SIGNOFF_FLAGS=--release

so that the command's full run is ``signoff run signoff/tamarack_eq.toml
--release``. The build began on 06a5fa4 and was stopped once, in its first
round of route repair, to take ef7c15b, which changes only the Makefile's
CI and sign-off recipes. No stage script or input differs between the two
commits, and the content stamps restarted the build at route repair.

Same layout as P14
------------------

Every stage database that both builds wrote is the same file. The MD5 sums
agree for ``1_synth.v``, ``9_detail_route.odb``, ``10_route_repair_1.odb``,
``11_fill.odb``, ``12_eco.odb``, ``final.odb``, ``final.def`` and
``final.v``, and the stage reports of cloning, clock
tree, global route, detailed route, both route repair rounds and the ECO are
equal byte for byte. So the P14 working build, whose stages ran under
earlier revisions of their scripts, is the layout that the committed flow
makes, and the route repair and ECO stages give the same layout with their
shared reroute procedures (commit 06a5fa4).

The ECO stage gained its capacitance step after this build (P16). Run on
P17's ``11_fill.odb`` in a scratch folder, the new stage found no violator
(``capacitance ECO on 0 nets``) and wrote the same ``12_eco.odb`` (MD5
6deaa47f853719a998466121eb28ea95), so P17 is also the layout of commit
12654a6.

Sign-off
--------

The full run, with the release bars::

    PASS  electrical   19 of 19 items passed, 288 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  ir           2 of 2 items passed, 1510 s
    PASS  lvs          11 of 11 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1616 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal P14's: setup +0.113 ns (func, slow) and +2.947 ns (shift),
hold +0.101 ns (fast) and +0.338 ns (slow), 42.60 mW, IR drop 0.117 %
(1.41 mV), clock-pin slew 66.4 ps, port registers within 0.238 ns of the
mean, 12 of 27,783 rtl points on random runs. The own scripts of ``make
signoff`` all passed with P14's figures: view check 0 of 439 arcs beyond 2 %
(largest +0.093 ns slow, +0.039 ns fast), scan and reset checks, floorplan
check at 56.65 %, solver spread 1.084 ns, utilization 61.9 % at the end and
the same clock-tree report. The build took 4 h 20 min on a machine shared
with the four-lane run.

Not checked
-----------

- The lock check was not applicable, since the clone had no lock beside
  it. The working tree's runs of both levels compare the lock and pass.
- With ``--release`` the command left out the kit's extra DRC rules, which
  the plain run of P14 ran and passed on a GDS streamed from the same DEF.
  The two GDS files differ as files; they were not compared shape by shape.
- Density is not checked, and the SRAMs are black boxes in LVS and DRC.
