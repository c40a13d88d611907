P21: register port fix, both levels rebuilt
===========================================

P21 rebuilds both levels for one RTL change and two flow changes:

- ``cfg_ack`` is the acknowledge flip-flop itself, and the port's record of
  a taken acknowledge samples that flip-flop. Before, ``cfg_ack`` was the
  flip-flop gated by the core-ready level, so a core reset pulled it low in
  the middle of a clk_cfg cycle while the port sampled the pin through its
  own short path. A host that captures ``cfg_ack`` 8.7 ns before its edge,
  with the core reset 6.6 ns before that edge, took the acknowledge of a
  CONTROL write that set ENABLE, the port did not, and the write was
  performed again after the reset on the reset settings. The new bench case
  read CONTROL as 0x3 on the old port and 0 on the new one.
- A solve ends at its twelfth tap write, in whichever cycle it falls, and
  ``SOLVE_CYCLES`` takes that cycle's number. Before, the register could
  only ever read ``SOLVER_LATENCY``, because the solve ended only when the
  last write fell on that cycle. The bench now reads it after every solve
  of every user and slot.
- The ECO stage puts the SRAM routing obstructions back for its own routing
  and removes them after it (``flow/macro_obstructions.tcl``), since the
  fill stage had already removed them. The ECO stage report counts them (20
  at each level).
- Detailed placement makes the SRAM hold strips soft, for the reason below.

Both builds ran in fresh clones beside the lock, with an empty build folder
and an empty HOME, at the flow's fixed thread counts: synthesis to global
placement at ec739da, detailed placement to GDS at 31058cf with eea9254's
ECO report line pulled in during detailed placement. The two-lane ECO stage
was run again for the solver stage balance below.

First four-lane build: global routing overflow
----------------------------------------------

The four-lane build at ec739da stopped in global routing::

    Metal3          438425        221367           50.49%             2 /  0 / 18
    Metal5          744678        100658           13.52%             3 /  0 / 67
    Total          2130652        553891           26.00%             6 /  3 / 91
    Error: global_route.tcl, 46 global routing left an overflow of 91

Every congested cell of the router's report lay between x = 1,584 and
1,656 um and y = 1,245 and 1,404 um: over the west end of the tap store, in
the 56 um channel between the tap store and bank 3, and over bank 3. Most
of the nets there were tie nets of bank 3 (``A_BIST_*`` and similar inputs)
whose tie cells stood at y = 1,141 to 1,149 um, south of the tap store and
up to 247 um from their pins. In the global placement the same tie cells
stood within 37 um of their pins.

A trace of the detailed placement stage showed that the legalizer moved
them. It takes every placement blockage that is not soft as a hard one,
whatever its maximum density, so it emptied the 30 um hold strips in front
of every SRAM's pin edge (cells inside each strip, global placement and
then detailed placement, four-lane build):

==========================  ================  ==================  ==================
strip                       global placement  detailed placement  soft strips
==========================  ================  ==================  ==================
bank 0                      296               0                   353
bank 2                      260               0                   330
bank 3                      277               0                   346
tap store                   98                0                   222
==========================  ================  ==================  ==================

So the capture registers that global placement holds in the two rows in
front of each SRAM's pins were moved off them as well, in every earlier
layout. Where the strip faces open core the displaced cells landed close
by, but bank 3's strip faces the tap store, and its cells went round or
across it. The strips have served their purpose once global placement is
done, so detailed placement now turns them soft (31058cf), keeping their
50 % density for the floorplan check. The last column is the legalizer's
result on the same global placement with soft strips. Both levels were
rebuilt from detailed placement with it, and the four-lane global routing
then ended with no overflow (usage 24.75 %).

Stage figures
-------------

Setup at slow and hold at slow and fast, in ns (nominal RC up to route
repair, the sign-off's RC corners at the ECO):

==================  ===========================  ===========================
stage               tamarack_eq P20 / P21        tamarack_eq_l4 P20 / P21
==================  ===========================  ===========================
clock tree          +0.641 +0.165 +0.097 /       +0.506 +0.146 +0.090 /
                    +0.601 +0.137 +0.079         +0.593 +0.180 +0.090
global route        -0.060 +0.189 +0.078 /       -0.065 +0.107 +0.095 /
                    -0.245 +0.073 +0.038         -0.243 +0.250 +0.100
detailed route      +0.046 +0.057 +0.016 /       +0.340 -0.038 -0.037 /
                    +0.185 -0.093 -0.048         +0.649 +0.157 +0.065
route repair 1      +0.383 +0.280 +0.108 /       +0.372 +0.262 +0.091 /
                    +0.556 +0.237 +0.091         +0.637 +0.238 +0.069
route repair 2      +0.311 +0.095 +0.030 /       +0.372 +0.299 +0.101 /
                    +0.586 +0.237 +0.100         +0.651 +0.247 +0.086
ECO                 +0.236 +0.339 +0.105 /       +0.147 +0.344 +0.079 /
                    +0.137 +0.284 +0.101         +0.422 +0.307 +0.081
==================  ===========================  ===========================

The two-lane ECO row is its first ECO, before the solver stage balance.
That ECO found nothing to repair (no capacitance or slew violator, setup
and hold above its 0.1 ns margin), so it routed no net. The four-lane ECO
repaired fast hold from +0.069 ns and routed 301 nets again with the 20
SRAM obstructions in place, with no router marker left. Its setup and hold
agree with the sign-off's to the picosecond in both modes. At two lanes
the ECO reads 3 ps more slow hold and 2 ps more fast hold than the
sign-off, from the clock buffer naming fault that the README lists.

Solver stage balance at two lanes
---------------------------------

The first two-lane sign-off (31058cf layout, commit fcc1d31) gave SIGNOFF
PASS with the release bars, but the solver table failed::

    u_solver.u_butterfly1      2  butterfly 1 twiddle product     129  121  8   2.155
    u_solver.u_bin_unit        1  squares                         184  148  36  0.385
    worst stage 0.385 ns, best stage 2.155 ns, spread 1.770 ns against at most 1.5 ns
    FAIL spread 1.770 ns is over 1.5 ns

Butterfly 1's twiddle product is the same logic as butterfly 0's, which
read 1.487 ns. Both have the same clock latencies (launch 2.416 ns,
capture 10.31 ns at slow); butterfly 1's data path is 0.76 ns shorter. The
low stages (squares, normalization, both butterflies' first stage and the
tap rounding) sat between 0.385 and 0.538 ns. Making the fast stage slower
would only weaken the design, so the ECO stage now lifts the low stages to
a floor 1.3 ns below the best one. Four attempts, each on the same routed
database, read at the ECO's own extraction:

======================================================  ==========  ===========
ECO                                                     worst (ns)  spread (ns)
======================================================  ==========  ===========
none (first sign-off)                                   0.385       1.770
sizing under raised uncertainty, trial without routing  0.582       1.573
the repair with buffering (0c924a1, 8678d21)            stopped     RSZ-0074
sizing, 2 buffering rounds at 0.3 ns (d6d8226)          0.634       1.521
sizing, 6 rounds at 0.3 ns, sizing again (f1920ac)      0.643       1.512
sizing, 6 rounds at 0.25 ns, sizing again (3d963af)     0.664       1.492
======================================================  ==========  ===========

The repair's own buffering built its trees from the incremental global
routes and stopped on a net that the detailed router had completed
(``Failed to build tree from global routes for pin '_174976_/X'``), both
on the extracted and on placement parasitics. Sizing alone stalled on the
normalization stage, whose worst path ran a ``sg13g2_nand3_1`` into 44 fF
(0.56 ns) and a ``sg13g2_nand2_2`` into 58 fF, cells that have no larger
size. The step therefore puts a ``sg13g2_buf_8`` beside the slowest output
of each low stage's worst path, as the slew ECO does. The ECO's estimate
before routing was 0.13 ns better than the routed figure at 3d963af (0.791
against 0.664 ns). The f1920ac layout was signed off (SIGNOFF PASS with the
release bars) and then replaced.

At four lanes the stages read 0.427 to 1.382 ns, so the floor is 0.082 ns
and the step changes nothing. The four-lane ECO stage was run again at
f1920ac and at 3d963af, and each time wrote a ``12_eco.odb`` with the same
MD5 as the signed-off one (7ae51dcc...), so ``final.odb`` was not rebuilt.

Sign-off
--------

Both levels gave SIGNOFF PASS with the release bars, 30 checks each, with
record 21 of 21 after the moved figures were written by ``signoff run
--record --only power,slack,placement,routing`` (commits fcc1d31 and
baefd7c). Four lanes at baefd7c::

    PASS  slack        36 of 36 items passed, 160 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  lvs          11 of 11 items passed, 967 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two lanes at 3d963af, on the layout with the solver stage balance::

    PASS  slack        36 of 36 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 984 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    worst stage 0.664 ns, best stage 2.156 ns, spread 1.492 ns against at most 1.5 ns
    SOLVER SLACK PASS

Every own script of ``make signoff`` passed at both levels: the view check,
scan and reset checks, floorplan check, solver spread, utilization, the
clock report and the ECO's timing by mode. The two-lane layout signed off
at fcc1d31 also passed all of them but the solver spread.

==============================  ====================  ====================
figure                          tamarack_eq P20/P21   tamarack_eq_l4 P20/P21
==============================  ====================  ====================
setup, func, slow (ns)          +0.236 / +0.137       +0.147 / +0.422
hold, fast (ns)                 +0.106 / +0.099       +0.079 / +0.081
hold, slow (ns)                 +0.332 / +0.280       +0.344 / +0.307
power, workload (mW)            46.12 / 46.35         62.88 / 62.85
IR drop (%)                     0.134 / 0.126         0.101 / 0.150
solver stage spread (ns)        1.477 / 1.492         1.330 / 0.951
clk_core skew, slow (ns)        0.388 / 0.505         0.423 / 0.534
clock buffers                   1,778 / 1,776         2,181 / 2,231
placed cells                    69,240 / 69,439       80,927 / 80,963
utilization at the end (%)      62.4 / 62.5           62.0 / 62.0
==============================  ====================  ====================

The clk_core skew rose at both levels. The placements differ from P20's
mainly by the soft hold strips, which keep 220 to 350 cells in front of each
SRAM, capture registers among them, but the cause was not traced. Hold
margins stayed at +0.08 to +0.10 ns at fast.

Not run or not checked
----------------------

- The kit's extra DRC rules, which ``--release`` leaves out.
- A build of either level in one pass from a clean clone of one commit.
- CI passed on a fresh clone of 3d963af in 1,278 s, beside the two-lane
  sign-off and a four-lane ECO run.
