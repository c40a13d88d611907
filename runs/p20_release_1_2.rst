P20: release 1.2, both levels from fresh clones
===============================================

Release 1.2 rebuilds both levels with four changes, all of which move the
layout from detailed placement or the clock tree on:

- every stage from the clock tree on loads its parasitics before it reads
  the SDC, so that the port budgets count from a register picked on the
  latencies that the stage times (run record P19);
- the four-lane workload keeps all four lanes busy through a user frame end;
- the clock tree stage no longer buffers clock gates after the tree builder
  has balanced them, and buffers every register left on a trunk net;
- groups of spare cells for metal-only changes.

P20 is ``make signoff SIGNOFF_FLAGS=--release`` of both levels at commit
7464198, each in its own fresh clone beside the lock, with an empty build
folder and an empty HOME. The two builds ran side by side from 05:40 at the
flow's fixed thread counts.

Both first sign-off runs failed, and both failures were fixed on the
same builds:

- ``tamarack_eq``: 29 checks passed and ``record`` failed, because the
  changes moved two recorded figures beyond the record's tolerance (power
  46.12 mW against 42.47 mW, setup +0.236 ns against +0.046 ns). Every own
  script passed.
- ``tamarack_eq_l4``: ``record`` failed the same way (62.88 mW against
  58.04 mW, setup +0.147 ns against +0.316 ns), and ``electrical`` failed
  on the slew of two SRAM pins::

      FAIL  electrical   17 of 19 items passed, 300 s
              fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chip_buffer.u_bank3.u_sram/A_DIN[54] 0.6454 ns (at most 0.5952), u_chip_buffer.u_bank3.u_sram/A_DIN[22] 0.6408 ns (at most 0.5952)

The two pins share one net, driven by a ``sg13g2_buf_2`` that sends one
chip bit to both halves of bank 3, 430 um apart. Route repair's slew step
works at nominal RC with a 20 % margin and passed it; at the sign-off's
maximum RC it read 0.645 ns, already on the route repair database (a probe
on ``11_fill.odb`` with the route repair SPEF scaled by 1.12 gave the same
figure), so it was not made by the ECO. The ECO stage now takes slew
violators at the sign-off corners beside capacitance violators (commit
34dcd42): it upsized that buffer to ``sg13g2_buf_8`` (``slew ECO on 1
nets``). The moved figures of both levels were written to
``runs/signoff.csv`` by ``signoff run --record --only
power,slack,placement,routing`` on copies of the first builds' final
databases (commit 2075ed5).

The four-lane build was then continued from the ECO stage at 2075ed5 in the
same clone (``make signoff SIGNOFF_FLAGS=--release``; the stages before the
ECO kept their files, by their stamps)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two-lane ECO stage was run again at 2075ed5 in its clone. It found no
slew violator and wrote ``12_eco.odb`` with the same MD5 as before
(4027e079...), so ``final.odb`` was not rebuilt (6094a623...). The sign-off
with the release bars at 2075ed5 on that layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 160 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  lvs          11 of 11 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script of ``make signoff`` passed at both levels: the view check,
scan and reset checks, floorplan check, solver spread (1.477 ns at L = 2,
1.330 ns at L = 4), utilization (62.4 % and 62.0 % at the end), the clock
report and the ECO's timing by mode. The two-lane scripts ran on the same
layout after the first sign-off at 7464198.


Stage figures of the flow, setup at slow and hold at slow and fast, in ns
(nominal RC up to route repair, the sign-off's RC corners from the ECO on):

==================  ===========================  ===========================
stage               tamarack_eq P18 / P20        tamarack_eq_l4 P18 / P20
==================  ===========================  ===========================
clock tree          +0.567 +0.105 +0.073 /       +0.564 +0.124 +0.090 /
                    +0.641 +0.165 +0.097         +0.506 +0.146 +0.090
global route        +0.072 +0.106 +0.017 /       -0.003 +0.138 +0.100 /
                    -0.060 +0.189 +0.078         -0.065 +0.107 +0.095
detailed route      +0.076 -0.038 -0.065 /       +0.542 -0.026 +0.023 /
                    +0.046 +0.057 +0.016         +0.340 -0.038 -0.037
route repair 1      +0.246 +0.298 +0.091 /       +0.538 +0.172 +0.062 /
                    +0.383 +0.280 +0.108         +0.372 +0.262 +0.091
route repair 2      +0.488 +0.308 +0.094 /       +0.538 +0.173 +0.062 /
                    +0.311 +0.095 +0.030         +0.372 +0.299 +0.101
ECO                 +0.113 +0.338 +0.101 /       +0.316 +0.283 +0.089 /
                    +0.236 +0.339 +0.105         +0.147 +0.344 +0.079
==================  ===========================  ===========================


Port budgets from the register that sign-off uses
-------------------------------------------------

``make eco-modes`` times the ECO's database with the ECO's own parasitics
(the flow's extraction scaled by 1.12 and 0.88), one mode a session with
both corners loaded as in the ECO, and names the port reference registers
that the SDC picked. Beside it, the sign-off's figures and references
(one corner a session), two lanes, in ns:

=====  ======  ================  ================  ==============================  =========================================
mode   corner  ECO setup / hold  sign-off setup /  ECO reference, clk_core         sign-off reference, clk_core
                                 hold
=====  ======  ================  ================  ==============================  =========================================
func   slow    +0.236 / +0.339   +0.236 / +0.332   lane 0 ``partial_iq_high[0]``   ``u_butterfly0.stage2_real_sum[6]``
func   fast    +3.389 / +0.106   +3.389 / +0.106   lane 0 ``partial_iq_high[0]``   ``u_array.bank1[350]``
shift  slow    +2.784 / +0.339   +2.784 / +0.332   lane 0 ``partial_iq_high[0]``   ``u_butterfly0.stage2_real_sum[6]``
shift  fast    +6.055 / +0.106   +6.055 / +0.106   lane 0 ``partial_iq_high[0]``   ``u_array.bank1[350]``
=====  ======  ================  ================  ==============================  =========================================

Four lanes:

=====  ======  ================  ================  ==============================  =========================================
mode   corner  ECO setup / hold  sign-off setup /  ECO reference, clk_core         sign-off reference, clk_core
                                 hold
=====  ======  ================  ================  ==============================  =========================================
func   slow    +0.147 / +0.344   +0.147 / +0.344   ``user_late_power[95]``         ``u_registers.user_late_power[95]``
func   fast    +3.448 / +0.079   +3.447 / +0.079   ``user_late_power[95]``         ``u_estimator.window[275]``
shift  slow    +2.813 / +0.344   +2.813 / +0.344   ``user_late_power[95]``         ``u_registers.user_late_power[95]``
shift  fast    +6.061 / +0.079   +6.061 / +0.079   ``user_late_power[95]``         ``u_estimator.window[275]``
=====  ======  ================  ================  ==============================  =========================================

At four lanes every figure agrees to the picosecond but fast setup (1 ps).
The fast hold that differed in release 1.1 (ECO +0.089 ns, sign-off
+0.036 ns) now reads +0.079 ns in both.

The references differ by construction: with both corners in one session
the SDC picks the register whose arrival lies nearest the mean at both
corners together, and the sign-off picks one per corner. A probe with the
slow corner alone on the ECO's files picked the sign-off's register
(``u_solver.u_butterfly0.stage2_real_sum[6]``) and still read +0.339 ns of
slow hold, so the 7 ps do not come from the port budgets. The path is
``u_chip_buffer.macro_data[1]`` to bank 2's ``A_DIN[1]``. In the flow's
session the SRAM clock pin arrives 5.4 ps earlier (2.411 against
2.417 ns) and the SRAM's hold time is 1.8 ps smaller. The flow's SPEF
names each SRAM clock buffer and its output net alike
(``clkbuf_sram_u_chip_buffer_u_bank2_u_sram``), and OpenSTA reports
``STA-1652 ... pin clkbuf_sram_u_chip_buffer_u_bank1_u_sram:12 not found``
for these pins when it reads that SPEF, so the flow times those nets
without their full parasitics; the split buffer of clk_cfg has the same
fault. The sign-off's own extraction carries them. The fix is to give those
nets names of their own in the clock tree stage, which moves both layouts
from the tree on, so it waits for the next build of both levels.


The clock tree
--------------

The tree was measured on the final layouts of release 1.1 with the
sign-off's parasitics, sink by sink, and the sinks were grouped by the clock
gate that they sit behind. The flow adds three buffering steps of its own
after the tree builder: a split of any clock net over 8 loads, a buffer for
each SRAM clock pin beside its capture register's leaf buffer, and a buffer
for the registers that the builder leaves on a trunk net. At L = 2, slow
corner, release 1.1:

===========================================  =====  ============  ========================
group (driver of the gate's clock pin)       sinks  cells from    insertion min / mean /
                                                    the port      max (ns)
===========================================  =====  ============  ========================
FIR window gate (builder's delay buffer)     384    14 to 15      2.162 / 2.301 / 2.314
no gate                                      2,934  16 to 17      2.208 / 2.381 / 2.709
estimator gate (``clkbuf_sink_1``)           1,344  16            2.373 / 2.394 / 2.416
SRAM clock pins                              5      17            2.332 / 2.448 / 2.541
solver gate (``clkbuf_sink_7``)              3,047  16 to 17      2.367 / 2.527 / 2.560
lane 1 gate (builder's delay buffer)         480    16 to 17      2.418 / 2.550 / 2.561
lane 0 gate (``clkbuf_sink_6``)              480    18            2.586 / 2.614 / 2.747
===========================================  =====  ============  ========================

The group means lie 0.312 ns apart, over half of the 0.585 ns skew. Four
causes explain the spread:

- The flow's own trunk-net step buffered clock gates. It took a gate's clock
  pin for a far register and put a ``sg13g2_buf_8`` before it, after the
  tree builder had balanced the gated branches. Three of the five gates at
  L = 2 (4,871 registers) and five of the seven at L = 4 were hit, each
  0.10 to 0.11 ns later at slow.
- The earliest sinks were registers that the builder left on trunk nets,
  one stage short of their neighbours (``u_fir.window[4][17]`` at 2.162 ns,
  ``u_fir.window[11][17]`` at 2.167 ns, lane partial products at 2.208 and
  2.212 ns). The step buffered only those over 100 um from the driver.
- The builder's own balance of the gated branches disagrees with the timer
  by 0.1 to 0.2 ns. Lane 1 sits 0.17 ns late at L = 2 with only one of the
  builder's delay buffers in front of it. At L = 4 the lanes and the window
  gate are 0.14 to 0.23 ns late and the solver 0.10 ns early.
- The latest sinks hang on leaf buffers 200 to 490 um from their branch
  buffer, with a macro between them (lane 0 ``taps[362]`` at 2.747 ns, its
  leaf 212 um from its branch buffer; the chip buffer's capture registers
  under bank 0 and 1).

The clock gates sit 15 to 110 um from the centre of their registers, the
SRAM pins lie inside the register range, no clk_core net needed a split,
and the trunk buffers every 100 um lie on the three shared top levels, so
none of these sets the skew. The fanout limit of 8 sets the depth (16 to 18
cells of about 0.12 ns each, hence 2.2 to 2.7 ns of insertion) but not the
skew: inside a gated group the arrivals spread by 4 to 19 ps (standard
deviation). The 1,625 buffers of L = 2 are 1,170 leaves, 376 branch buffers
on levels 1 to 6, 38 trunk repeaters, 8 roots, 18 delay buffers of the
builder's balancing, 10 trunk-net buffers and 5 SRAM buffers.

The tree builder's report of release 1.1 (L = 2)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2934 sinks.
    [INFO CTS-0010]  Clock net "u_solver.g_antenna\[0\].u_array.clk" has 3047 sinks.
    [INFO CTS-0102]  Path depth 12 - 13
    [INFO CTS-0102]  Path depth 11 - 12
    [INFO CTS-0036]  inserted 18 delay buffers
    buffered 10 far registers on 10 trunk nets

The five macro sinks are the clock gates, on their own tree of three
levels. Three of the ten trunk-net buffers of the last line stood before a
gate. At L = 4 the lines read 28 delay buffers and 15 registers on 14
trunk nets, five of them gates.

The fix takes the two causes that are the flow's own. Every register left
on a trunk net now gets a buffer beside its group, near or far, and a clock
gate gets none. On the release 1.1 ``6_clone.odb`` the tree stage gave, at
the placement estimate:

==============================  ==================  ==================
figure                          L = 2 before/after  L = 4 before/after
==============================  ==================  ==================
clk_core skew, slow             0.469 / 0.335 ns    0.385 / 0.333 ns
clk_core skew, fast             0.336 / 0.293 ns    0.290 / 0.214 ns
clk_core buffers                1,625 / 1,632       2,113 / 2,134
hold delay cells                392 / 335           525 / 498
hold delay area                 6,401 / 5,470 um2   8,573 / 8,132 um2
setup WNS, slow                 +0.567 / +0.567 ns  +0.564 / +0.523 ns
hold WNS, fast                  +0.073 / +0.073 ns  +0.089 / +0.092 ns
==============================  ==================  ==================

At global route the same trial read setup 0.34 ns worse at L = 2 (on lane 1
select paths, mostly from the global routing of a 0.11 pF select net) and
0.06 ns worse at L = 4 (solver paths, whose registers are now 0.05 ns
earlier than the ungated ones). The builder's imbalance of the gated
branches and the far leaves across macros stay. A balance of the gated
branches by the timer was tried at L = 2: it brought the group means within
0.077 ns but left the skew at 0.335 ns, which the far leaves set, and cost
about 0.1 ns of insertion and 344 more hold delay cells, so it was left out.

On the final layouts of release 1.2 (``make clock-report``, sign-off
parasitics, clk_core in functional mode; hold delay cells counted on
``final.odb``):

===============================  =======================  =======================
figure                           tamarack_eq P18 / P20    tamarack_eq_l4 P18 / P20
===============================  =======================  =======================
insertion, slow                  2.162-2.747 /            2.566-3.092 /
                                 2.268-2.656 ns           2.589-3.012 ns
skew, slow                       0.585 / 0.388 ns         0.526 / 0.423 ns
skew, typical                    0.400 / 0.266 ns         0.328 / 0.265 ns
skew, fast                       0.320 / 0.207 ns         0.228 / 0.190 ns
clk_cfg skew, slow               0.009 / 0.011 ns         unchanged
clock buffers                    1,625 / 1,778            2,113 / 2,181
clk_core network, typical        17.00 / 20.15 mW         24.69 / 26.00 mW
share of the block's power       39.9 / 43.7 %            42.5 / 41.4 %
hold delay cells                 559 / 463                861 / 824
hold delay cell area             9,128 / 7,561 um2        14,060 / 13,456 um2
setup, func, slow                +0.113 / +0.236 ns       +0.316 / +0.147 ns
hold, fast                       +0.101 / +0.106 ns       +0.036 / +0.079 ns
===============================  =======================  =======================

The four-lane power of P18 came from the old workload, so its share is not
comparable. P20's layouts also carry the spare cells and the other changes
of this release, so the table is not the clock fix alone. The earliest sinks
are now estimator ring and solver registers and the latest are lane
registers (lane 0 ``sequence_select[23]`` at L = 2, lane 2 ``taps[261]`` at
L = 4), which fits the two causes left in the tree: the builder's balance of
the gated branches and the far leaves of the lanes.


Spare cells
-----------

The spare cell rule of the specification gave 62 groups (930 cells) at
L = 2 and 66 groups (990 cells) at L = 4 on the release placements, the same
counts as on release 1.1's placements, since the global placement is
unchanged. The floorplan check on the final layout of ``tamarack_eq``::

    NOTE spare cells: 930 in 62 groups, 11924 um2, 1.01 % of the cell area and 0.40 points of utilization
    NOTE spare groups in unit regions: lane 0 20, register port 1, output stage 3, lane 1 13, scheduler 2
    PASS spare groups: 62, every placed cell within 205 um of one (limit 240 um)

and on the final layout of ``tamarack_eq_l4``::

    NOTE spare cells: 990 in 66 groups, 12694 um2, 0.90 % of the cell area and 0.38 points of utilization
    NOTE spare groups in unit regions: lane 0 26, register port 5, output stage 5, lane 1 24, lane 2 16, lane 3 8, scheduler 3
    PASS spare groups: 66, every placed cell within 231 um of one (limit 240 um)

The counts per unit overlap, since the lanes' regions overlap.

The check was seen to fail on a bad input: a first version of the script
set the gates and ties dont_touch before ``global_connect``, which skips
dont_touch cells, and the check on that placement failed with
1,233 lines such as ``spare_26_tiehigh_0 has no supply on VSS``; on
a placement that lost the places inside the macros' keep-outs it failed
with ``_251879__560 is 380 um from the nearest spare group``.

Every sign-off check accepted the spares at both levels, ``structure``,
``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``grid``, ``lvs`` and
``drc`` among them, with no entry in the configuration. Before the builds,
the netlist checks (``size``, ``structure``, ``equiv``, ``gatesim``,
``rtl``) and ``placement``, ``grid``, ``crossings`` and ``macros`` were run
on release 1.1's two-lane layout with the spares added and legalized,
which found one fault: each tie cell and its net had the same name, which
the Verilog reader refused, so the tie nets now end in ``_net``.

The spare flip-flops are clock sinks. The two-lane tree has 1,778 buffers
against 1,625 in release 1.1: 31 of the new ones are the trunk-net buffers
of the clock fix, 19 leaf buffers drive a spare flip-flop alone (43 spare
flip-flops share a leaf with registers), and the rest follow from the tree
builder's new clustering. The clk_core network drew 20.15 mW at typical
against 17.00 mW, and the block 46.12 mW against 42.60 mW. Leaving the
spare clocks tied would save most of the spares' share, at the cost of a
clock connection in every change that uses a spare flip-flop.


Four-lane workload
------------------

The four-lane workload now starts all four users at chip offset 37 and
runs 42,537 chips, a frame, D and 400 chips, so every user crosses its frame
end. The bench counts the FIR frames in which every lane delivered and
fails the workload below 85 % of the run's chip periods::

    all 4 lanes delivering in 38,800 of 42,601 chip periods (91.1 %)
    all 2 lanes delivering in 38,800 of 43,765 chip periods (88.7 %)

The first line is from the four-lane sign-off's bench run, the second from
the two-lane one. Power and IR of ``tamarack_eq_l4`` come from this workload:
62.88 mW (58.04 mW in release 1.1 with the old workload, in which all four
lanes delivered together in 45.5 % of the run) and an IR drop of 0.101 %
(VDD, 1.21 mV) and 0.099 % (VSS). Coverage and mutant scores are those of
release 1.1 at both levels (L = 4: lines 99.3 %, branches 98.5 %, 27 of 30
and 19 of 20; L = 2: 99.3 %, 98.1 %, 27 of 30 and 18 of 20), with the same
survivors. CI with both levels took 993 s (``.ci/run`` on a fresh clone
of f94ee1c with an empty HOME, the machine otherwise idle), against the aim
of 1,200 s, and 1,326 s on a fresh clone of 7464198 beside both release
builds.


Not checked
-----------

- Neither level was built from a clean clone of the commit at which it
  passed. The two-lane files are those of a clean-clone build of 7464198,
  and the ECO at 2075ed5 gave the same database file; the four-lane stages
  up to fill are a clean-clone build of 7464198, and the ECO and later
  stages ran at 2075ed5.
- The own scripts of the first four-lane build were stopped at the views
  after its sign-off failed; the continued build ran them all.
- With ``--release`` the kit's extra DRC rules were not run on either
  layout.
- The clock tree's figures at the tree stage before and after the fix come
  from trial runs on release 1.1's ``6_clone.odb``, without spare cells; the
  release build's tree also carries the spare flip-flops.
- The timer-driven balance of the gated branches was tried only at the tree
  stage of the two-lane level.
- The clock power per spare flip-flop was not separated from the rest of
  the tree's growth.

