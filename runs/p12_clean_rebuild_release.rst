P12: clean rebuild and release 1.0
==================================

P12 is ``make signoff`` from a fresh clone of commit 215675c, with ``build``
linked to an empty folder, at the flow's fixed thread counts. It rebuilt
every result from the RTL: synthesis, floorplan, scan, power grid,
placement, cloning, clock tree, routing, route repair, fill, the final views
and GDS, then ran the full sign-off, wrote the hand-off views from its
parasitics and ran the project's own scripts. No stamp was edited and no
database was copied. The record check compared the run with the
``runs/signoff.csv`` that ``--record`` wrote on run P11, the working build of
the same flow.

Result
------

The command's own run, inside ``make signoff``::

    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled P11's (setup +0.046 ns, hold +0.086 ns, 117,070
synthesized cells, 42.47 mW), so the record check passed with no figure
moved. ``make signoff`` then wrote the hand-off views and ran the own
scripts, and ended without an error.

Every database of the rebuild that we compared with P11's was the same file
byte for byte: ``1_synth.v``, ``2_floorplan.odb`` to ``6_clone.odb``,
``8_global_route.odb`` to ``11_fill.odb``, ``final.odb``, ``final.v`` and
``final.def``. The two GDS files differ only in the dates of their library
and structure records (223 of 8,109,914 records). The rebuild
therefore reproduces the layout of P11, and the figures of the README and
of run record P11 are the rebuild's own.
The cloning stage's report, with the whole table of candidates, equals
P11's (``runs/p11_clone_registers.txt``).

==============================  ============================================
step of make signoff            result
==============================  ============================================
sign-off run                    SIGNOFF PASS, 30 checks
hand-off views                  written (GDS, LEF, netlist, SPEF at max and
                                min RC, SDC of both modes, slow and fast
                                models)
view check                      VIEW CHECK PASS, 0 of 439 arcs beyond 2 %
                                at slow (largest +0.091 ns) and at fast
                                (largest +0.038 ns), LEF against GDS
scan shift                      SCAN CHECK PASS, 8 chains
four-state reset                RESET CHECK PASS, 4 clk_cfg phases
floorplan and scan              PASS, 56.73 % at the start, 8 chains
solver stage slack              SOLVER SLACK PASS, spread 1.266 ns, 15 of
                                15 stages
utilization                     56.73 % at the start, 61.9 % at the end
==============================  ============================================

Solver stage table
------------------

``make solver-slack`` inside ``make signoff``, on the sign-off's maximum-RC
SPEF at the slow corner with 5 % OCV::

    unit                   stage  step                                  registers  timed tied slack (ns)  worst endpoint
    u_solver.u_butterfly0      1  butterfly 0 sum, difference, twiddle         87     87    0      0.927  u_solver.u_butterfly0.stage1_difference_re[11]$_DFF_P_/D
    u_solver.u_butterfly0      2  butterfly 0 twiddle product                 129    121    8      1.575  u_solver.u_butterfly0.stage2_imag_sum[12]$_DFF_P_/D
    u_solver.u_butterfly0      3  butterfly 0 rounding, saturation             48     48    0      1.078  u_solver.butterfly_bank0[22]$_DFF_P_/D
    u_solver.u_butterfly1      1  butterfly 1 sum, difference, twiddle         87     87    0      0.655  u_solver.u_butterfly1.stage1_difference_im[11]$_DFF_P_/D
    u_solver.u_butterfly1      2  butterfly 1 twiddle product                 129    121    8      1.628  u_solver.u_butterfly1.stage2_imag_sum[14]$_DFF_P_/D
    u_solver.u_butterfly1      3  butterfly 1 rounding, saturation             48     48    0      1.247  u_solver.butterfly_bank0[42]$_DFF_P_/D
    u_solver.u_bin_unit        1  squares                                     184    148   36      0.362  u_solver.u_bin_unit.stage1_square_sum[82]$_DFF_P_/D
    u_solver.u_bin_unit        2  noise sum, normalization                     21     21    0      0.470  u_solver.u_bin_unit.seed_index[4]$_DFF_P_/D
    u_solver.u_bin_unit        3  seed table, Newton product                   72     65    7      0.794  u_solver.u_bin_unit.stage3_product_sum[11]$_DFF_P_/D
    u_solver.u_bin_unit        4  Newton correction, reciprocal               118    113    5      0.888  u_solver.u_bin_unit.stage4_reciprocal_sum[16]$_DFF_P_/D
    u_solver.u_bin_unit        5  reciprocal sum, conjugate                    86     86    0      1.063  u_solver.u_bin_unit.g_weight[3].u_booth.a[15]$_DFF_P_/D
    u_solver.u_bin_unit        6  conj(H) times R                             262    238   24      1.125  u_solver.u_bin_unit.stage6_weight_sum[18]$_DFF_P_/D
    u_solver.u_bin_unit        7  weight sums, coarse shift                   152    152    0      0.973  u_solver.u_bin_unit.stage7_weight[123]$_DFF_P_/D
    u_solver.u_bin_unit        8  weight rounding, saturation                  48     48    0      1.392  u_solver.u_bin_unit.stage8_weight[42]$_DFF_P_/D
    u_solver                   1  tap rounding, saturation                     40     40    0      0.663  tap_write_data[15]$_DFF_PN0_/D

    worst stage 0.362 ns, best stage 1.628 ns, spread 1.266 ns against at most 1.5 ns

Release
-------

Release 1.0 is commit 215675c. On the same clone,
``signoff run signoff/tamarack_eq.toml --release --out build/signoff/release``
was started once the rebuild's GDS and views of the layout were written,
while the sign-off run inside ``make signoff`` was in its DRC, so the two
runs overlapped for about seven minutes on the same finished build::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. The hand-off views
of the release are those that ``make signoff`` wrote into
``build/tamarack_eq/handoff/`` (GDS, LEF, netlist, SPEF at maximum and
minimum RC, the SDC of both modes, the slow and fast models), and the view
check above holds them to the sign-off run. Nothing is listed in
``signoff/pending``.

Runs that did not count
-----------------------

- A first clean clone of 0b06545 (started while P11 was routing) reproduced
  P11 up to its sign-off run, which was stopped once P11's own run had shown
  the structure failure; its record check would also have failed against
  the P9 figures that the csv then held.
- A clean clone of 5f160e7 was stopped in its clone stage when the solver
  table was found to miss three stages on P11; 215675c fixes that.
