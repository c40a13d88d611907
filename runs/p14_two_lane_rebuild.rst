P14: two lanes rebuilt for the resized lane registers
=====================================================

P14 rebuilt ``tamarack_eq`` from synthesis on its fixed outline after the RTL
change of ac1e47e, which sizes ``tap_flight_lane``, ``tap_return_lane`` and
``tap_set_clear_user`` from ``LANES`` and adds the tap store's
``user_in_range`` assertion. Synthesis now reads the design through
``flow/synth_read.tcl``. The netlist has 8,682 flip-flops, six fewer than
release 1.0, and 56,314 logic cells. The floorplan, with the tap store centred
on the east edge, is release 1.0's. The build ran in the working tree with
the flow's fixed thread counts, from ``make gds LEVEL=tamarack_eq``.

Flow
----

=====================  ========  ========  ========  =========================
stage                  setup     hold      overflow  cells, utilization
                       WNS (ns)  WNS (ns)
=====================  ========  ========  ========  =========================
cloning                +0.777    -0.573    n/a       43 registers, 62 clones
clock tree             +0.567    +0.073    n/a       67,848, 61.7 %
global route           +0.072    +0.017    0         68,149, 61.8 %
detailed route         +0.076    -0.065    n/a       0 markers after 3 passes
route repair           +0.488    +0.094    n/a       68,255, 61.9 %
=====================  ========  ========  ========  =========================

Setup is the slow corner and hold the worse corner, with the flow's
estimate up to global route and its nominal extraction after. The cloning
table with every candidate is ``p14_clone_registers.txt``.

First sign-off
--------------

The full sign-off run on that layout passed every check it finished but
slack::

    FAIL  slack        35 of 36 items passed, 275 s
            fail setup/func/slow_1p08V_125C: -0.037385 ns (at least 0),
            u_fir.gen_lane[0].u_lane.sequence_select[5]$_DFF_PN0_/Q to
            u_fir.gen_lane[0].u_lane.sequence_select[10]$_DFF_PN0__clone2/D; 2 of 180

Its DRC was stopped before it ended, once the ECO below was ready. The path
drives 177 fF from the register's own output and 187 fF from a single
``sg13g2_inv_1`` (1.39 ns with a 1.23 ns slew), then the data buffer that
feeds the clones. The flow's nominal extraction read +0.488 ns as the worst
slack of the layout, so the route repair's margin of 0.35 ns, set on release
1.0, did not cover this path. Timing the same layout with the flow's SPEF
scaled by 1.12 at slow and 0.88 at fast, as the sign-off forms its corners,
gave -0.037 ns and a TNS of -0.048 ns, the sign-off's figures exactly.

ECO
---

The new stage ``12_eco`` (``flow/eco.tcl``) reads the filled layout, times it
with the route repair's extraction scaled to both corners, removes the fill,
resizes cells on paths within 0.1 ns of setup (two cells, both upsized) and
adds hold delays where hold is within 0.1 ns (three buffers, at scan inputs
at the fast corner), legalizes, reroutes the 79 nets whose pins changed or
moved and fills again::

    before the ECO: slow setup WNS -0.037 ns, fast hold WNS 0.098 ns, slow hold WNS 0.338 ns
    slow  setup WNS    0.113 ns   (maximum RC)
    fast  hold WNS     0.101 ns   (minimum RC)
    79 nets routed again
    router markers 0
    antenna nets 0

Sign-off
--------

``make signoff LEVEL=tamarack_eq`` on the layout after the ECO (commit
d97c263 in the working tree)::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  lvs          11 of 11 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 3846 s
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

=============================  =================  =================
figure                         release 1.0 (P11)  P14
=============================  =================  =================
setup slack, func, slow        +0.046 ns          +0.113 ns
setup slack, shift, slow       +2.786 ns          +2.947 ns
hold slack, fast               +0.086 ns          +0.101 ns
hold slack, slow               +0.331 ns          +0.338 ns
flip-flops                     8,688              8,682
synthesized cells              117,067            117,127
placed cells                   68,519             68,259
cell area                      1,163,030 um2      1,160,666 um2
wire length                    3,375,620 um       3,328,476 um
power, typical, workload       42.47 mW           42.60 mW
static IR drop, worst rail     0.158 %            0.117 % (1.41 mV)
clock-pin slew at typical      50.8 ps            66.4 ps
port registers from the mean   0.137 ns           0.238 ns
rtl check points on random     14 of 27,804       12 of 27,783
=============================  =================  =================

The worst setup path of release 1.0 ran from lane 1's selected taps, south
of the tap store, to its multiplier north of it. In P14 the worst paths
before the ECO were the sequence select's clones, and after it the layout
has 113 ps of margin.

``make signoff`` then wrote the hand-off views from that run's parasitics
and ran the own scripts, each of which passed:

==============================  ============================================
step of make signoff            result
==============================  ============================================
view check                      VIEW CHECK PASS, 0 of 439 arcs beyond 2 %,
                                largest +0.093 ns at slow and +0.039 ns at
                                fast (``scan_out[5]`` clock-to-output)
scan shift                      SCAN CHECK PASS, 8 chains
four-state reset                RESET CHECK PASS
floorplan and scan              PASS, 56.65 % at the start, 8 chains of
                                1,238 or 1,239 and 75 flip-flops
solver stage slack              SOLVER SLACK PASS, spread 1.084 ns (0.682
                                to 1.766 ns), 15 of 15 stages
utilization                     56.65 % at the start, 61.9 % at the end
clock-tree report               CLOCK REPORT PASS
==============================  ============================================

Clock tree of the final layout, from ``make clock-report`` on the sign-off's
SPEF and workload activity (insertion delay from the clock port, late
rising edge, with the SDC's derates; the figures of shift mode are the
same)::

    clock     mode   corner   registers  reg min  reg max macros  mac min  mac max    skew
    clk_core  func   slow          8669    2.162    2.747      5    2.332    2.541   0.585
    clk_core  func   typical       8669    1.383    1.783      5    1.481    1.636   0.400
    clk_core  func   fast          8669    0.951    1.271      5    1.023    1.143   0.320
    clk_cfg   func   slow            75    0.448    0.457      0        -        -   0.009
    clk_cfg   func   typical         75    0.283    0.292      0        -        -   0.008
    clk_cfg   func   fast            75    0.192    0.200      0        -        -   0.008

    clock     mode    buffers inverters clock gates
    clk_core  func       1625         0           5
    clk_cfg   func         19         0           0

    clock     corner   clock network mW  design mW  share %
    clk_core  typical            17.003     42.590    39.92
    clk_cfg   typical             0.191     42.590     0.45

The clock network counts the tree's cells with their internal, leakage and
switching power, the last of which holds the clock wires and the sinks'
clock pins; the registers' and macros' internal power at their clock pins
is not in it. The report's design power (42.59 mW) is its own OpenSTA
figure at typical, beside the sign-off's 42.60 mW. The report was seen to
fail on a database from before the clock tree, on a damaged or incomplete
SPEF, on a missing or damaged activity file and on a wrong top.

Solver stage table on the sign-off's maximum-RC SPEF at the slow corner::

    unit                   stage  step                                  slack (ns)
    u_solver.u_butterfly0      1  butterfly 0 sum, difference, twiddle       0.757
    u_solver.u_butterfly0      2  butterfly 0 twiddle product                1.766
    u_solver.u_butterfly0      3  butterfly 0 rounding, saturation           1.223
    u_solver.u_butterfly1      1  butterfly 1 sum, difference, twiddle       0.738
    u_solver.u_butterfly1      2  butterfly 1 twiddle product                1.571
    u_solver.u_butterfly1      3  butterfly 1 rounding, saturation           1.255
    u_solver.u_bin_unit        1  squares                                    0.779
    u_solver.u_bin_unit        2  noise sum, normalization                   0.747
    u_solver.u_bin_unit        3  seed table, Newton product                 0.795
    u_solver.u_bin_unit        4  Newton correction, reciprocal              1.262
    u_solver.u_bin_unit        5  reciprocal sum, conjugate                  1.006
    u_solver.u_bin_unit        6  conj(H) times R                            1.011
    u_solver.u_bin_unit        7  weight sums, coarse shift                  0.962
    u_solver.u_bin_unit        8  weight rounding, saturation                1.007
    u_solver                   1  tap rounding, saturation                   0.682

    worst stage 0.682 ns, best stage 1.766 ns, spread 1.084 ns against at most 1.5 ns

Not done
--------

- No clean rebuild from a fresh clone. The floorplan script was changed
  after the build (clk_core on the pin placer's grid); the rebuilt
  floorplan database of this level was compared with the build's and is the
  same file.
- ``runs/signoff.csv`` was not rewritten with ``--record``.
