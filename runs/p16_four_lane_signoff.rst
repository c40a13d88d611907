P16: four lanes from detailed routing to sign-off
=================================================

P16 continued the working build of P15 (``tamarack_eq_l4``, RTL ac1e47e).
Its detailed routing had finished with 0 markers and 0 antenna nets before
the previous round stopped, so ``make signoff LEVEL=tamarack_eq_l4`` started
at route repair, with the shared reroute procedures of commit 06a5fa4 and
the flow's fixed thread counts.

Route repair and ECO
--------------------

=====================  ========  ========  =================================
stage                  setup     hold      notes
                       WNS (ns)  WNS (ns)
=====================  ========  ========  =================================
detailed route         +0.542    -0.026    0 markers, 0 antenna nets, two
                                           SRAM inputs short of hold at slow
route repair, round 1  +0.538    +0.062    25 buffers upsized for slew,
                                           510 nets routed again, 0 markers
route repair, round 2  +0.538    +0.062    2 buffers upsized, 69 nets
ECO, before            +0.316    +0.053    sign-off's RC corners
ECO, after             +0.316    +0.100    hold delays only, 398 nets
                                           routed again, 0 markers
=====================  ========  ========  =================================

Up to route repair the figures are the flow's nominal extraction (setup at
slow, hold at the worse corner). The ECO rows time the same extraction
scaled by 1.12 and 0.88, as the sign-off forms its corners. Maximum RC took
0.22 ns of the nominal setup slack, against 0.53 ns at two lanes (P14), and
no path needed resizing.

First sign-off
--------------

The full sign-off run on that layout passed every check up to the corners
except one::

    FAIL  electrical   17 of 19 items passed, 449 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold30559/X 316.6 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold30559/X 316.6 fF (at most 300)
    PASS  slack        36 of 36 items passed, 466 s

``hold30559`` is a ``sg13g2_dlygate4sd3_1`` that route repair put in for hold.
It drives 283.4 fF at typical, which meets its 300 fF limit, and 316.6 fF at
maximum RC. Route repair holds slew to a margin, but not capacitance, and
the ECO stage checked only slack. The run was stopped once the fix below
was ready.

Fix: the ECO stage now reads the capacitance violators at the sign-off's
corners and puts a ``sg13g2_buf_8`` beside each driver, which takes its load
and keeps the delay cell in the path. Its report parser fails on any line
that it does not know (seen once on a damaged report). At two lanes the
stage finds no violator, so it makes the same edits as before.

Sign-off
--------

With the new ECO stage (commit 12654a6) the stage found that one net and
added its buffer::

    before the ECO: slow setup WNS 0.316 ns, fast hold WNS 0.053 ns, slow hold WNS 0.184 ns
    capacitance ECO on 1 nets
    net30551: sg13g2_buf_8 added after sg13g2_dlygate4sd3_1 hold30559
    412 nets routed again
    router markers 0
    antenna nets 0

``make signoff LEVEL=tamarack_eq_l4 SIGNOFF_FLAGS=--record`` then gave::

    PASS  electrical   19 of 19 items passed, 370 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  ir           2 of 2 items passed, 1406 s
    PASS  lvs          11 of 11 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 5126 s
            note: density was not checked
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarack_eq_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  =================  =================
figure                         tamarack_eq (P14)  tamarack_eq_l4
=============================  =================  =================
setup slack, func, slow        +0.113 ns          +0.316 ns
setup slack, shift, slow       +2.947 ns          +2.732 ns
hold slack, fast               +0.101 ns          +0.036 ns
hold slack, slow               +0.338 ns          +0.273 ns
flip-flops                     8,682              10,605
synthesized cells              117,127            137,292
placed cells                   68,259             79,895
cell area                      1,160,666 um2      1,397,748 um2
utilization at the end         61.9 %             61.6 %
wire length                    3,328,476 um       3,960,826 um
power, typical, workload       42.60 mW           58.04 mW
static IR drop, worst rail     0.117 % (1.41 mV)  0.108 % (1.29 mV)
clock-pin slew at typical      66.4 ps            52.3 ps
port registers from the mean   0.238 ns           0.241 ns
rtl check points on random     12 of 27,783       24 of 33,692
coverage, lines and branches   99.3 %, 98.1 %     99.3 %, 98.5 %
mutants, all and control       27 of 30, 18 of 20 27 of 30, 19 of 20
=============================  =================  =================

The worst hold path at fast is a functional-mode path from ``scan_in[6]``
to the scan input of ``u_fir.gen_lane[0].u_lane.taps[468]``, the endpoint
that the ECO repaired to +0.100 ns. The sign-off reads it 64 ps lower. The
port's input delay counts from the mean clock arrival, which the SDC takes
in each session, and the ECO's session holds both corners at once, so we
take its reference to differ from that of the sign-off's fast session. That
cause was not checked. The path still meets hold, but the ECO's margin on
port paths is smaller than it shows.

``make signoff`` then wrote the hand-off views from that run's parasitics
and ran the own scripts, each of which passed:

==============================  ============================================
step of make signoff            result
==============================  ============================================
view check                      VIEW CHECK PASS, 0 of 439 arcs beyond 2 %,
                                largest +0.088 ns at slow and +0.037 ns at
                                fast (``scan_out[6]`` clock-to-output)
scan shift                      SCAN CHECK PASS, 8 chains, 0 mismatches
four-state reset                RESET CHECK PASS
floorplan and scan              PASS, 55.88 % at the start, 7 chains of
                                1,518 or 1,519 and 75 flip-flops
solver stage slack              SOLVER SLACK PASS, spread 1.214 ns (0.316
                                to 1.530 ns), 15 of 15 stages
utilization                     55.88 % at the start, 61.6 % at the end
clock-tree report               CLOCK REPORT PASS
==============================  ============================================

Solver stage slack at slow with 5 % OCV on the sign-off's maximum-RC SPEF
(``make solver-slack``)::

    unit                   stage  step                                  registers  timed tied slack (ns)
    u_solver.u_butterfly0      1  butterfly 0 sum, difference, twiddle         87     87    0      0.359
    u_solver.u_butterfly0      2  butterfly 0 twiddle product                 129    121    8      1.530
    u_solver.u_butterfly0      3  butterfly 0 rounding, saturation             48     48    0      0.972
    u_solver.u_butterfly1      1  butterfly 1 sum, difference, twiddle         87     87    0      0.316
    u_solver.u_butterfly1      2  butterfly 1 twiddle product                 129    121    8      1.507
    u_solver.u_butterfly1      3  butterfly 1 rounding, saturation             48     48    0      1.006
    u_solver.u_bin_unit        1  squares                                     184    148   36      0.362
    u_solver.u_bin_unit        2  noise sum, normalization                     21     21    0      0.537
    u_solver.u_bin_unit        3  seed table, Newton product                   72     65    7      0.970
    u_solver.u_bin_unit        4  Newton correction, reciprocal               118    113    5      0.983
    u_solver.u_bin_unit        5  reciprocal sum, conjugate                    86     86    0      0.589
    u_solver.u_bin_unit        6  conj(H) times R                             262    238   24      0.889
    u_solver.u_bin_unit        7  weight sums, coarse shift                   152    152    0      0.785
    u_solver.u_bin_unit        8  weight rounding, saturation                  48     48    0      1.063
    u_solver                   1  tap rounding, saturation                     40     40    0      0.767

The worst setup path of the level, at +0.316 ns, ends in butterfly 1's
first stage.

Clock tree of the final layout, from ``make clock-report`` (the figures of
shift mode are the same)::

    clock     mode   corner   registers  reg min  reg max macros  mac min  mac max    skew
    clk_core  func   slow         10631    2.566    3.092      5    2.763    2.885   0.526
    clk_core  func   typical      10631    1.659    1.986      5    1.768    1.842   0.328
    clk_core  func   fast         10631    1.152    1.380      5    1.231    1.279   0.228
    clk_cfg   func   slow            75    0.435    0.450      0        -        -   0.015
    clk_cfg   func   typical         75    0.276    0.287      0        -        -   0.011
    clk_cfg   func   fast            75    0.188    0.198      0        -        -   0.010

    clock     mode    buffers inverters clock gates
    clk_core  func       2113         0           7
    clk_cfg   func         21         0           0

    clock     corner   clock network mW  design mW  share %
    clk_core  typical            24.687     58.047    42.53
    clk_cfg   typical             0.213     58.047     0.37

The layout picture is ``layout_l4_small.png``.

Not done
--------

- This is a working build: detailed routing and the stages before it ran
  in P15, under the scripts of d97c263. A build of the level from a fresh
  clone, and its ``--release`` run, are still to come.
- The record check was not compared in this run, which wrote the level's
  figures into ``runs/signoff.csv`` (``--record``).
- The ECO's port-path hold margin is 64 ps optimistic at fast (above).
- The power figure comes from the whole bench workload, whose users start
  one after another. All four lanes are busy together only from about chip
  6,300 of its 11,617, the window that ``eq_mcps`` measures, so the full-rate
  power is likely to be higher. A workload that also takes all four users
  through a user frame end was written in a scratch copy. It runs 45,097
  chips, passed on the RTL with ``eq_mcps`` 15.36, and takes the L = 4 bench
  to 44 s, over the command's 40 s note for gate simulation and mutants, so
  it is not in the tree yet.
