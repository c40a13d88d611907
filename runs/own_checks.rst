Own post-layout checks on run P9
================================

Five checks of our own follow the sign-off run: the scan shift simulation,
the four-state reset simulation, the floorplan and scan check, the solver
stage slack table and the utilization figures. We ran each on the routed
layout of run P9 and once on a damaged copy that it must reject. Three of
them passed a damaged copy at first and were made stricter. The utilization
recipe still passes one.

The inputs were copies of P9's ``final.odb``, ``final.v``, ``3_scan.odb``,
``5_global_place.odb``, ``6_clone_scan_chains.txt`` and
``reports/final_report.txt``, and of the maximum-RC SPEF of P9's sign-off
run (``parasitics/slow_1p08V_125C.spef``), in a work folder called ``p9``
below. The scripts were run directly, with the Makefile's environment
(``FLOW_HOME``, ``PDK_ROOT``, ``TOP``, ``SDC_FILE=constraints/func.sdc``)::

  RESULT_DIR=p9 REPORT_DIR=out STAGE=final SPEF_FILE=p9/slow_1p08V_125C.spef \
    openroad -no_init -exit flow/solver_slack.tcl
  RESULT_DIR=p9 REPORT_DIR=out STAGE=final openroad -no_init -exit flow/check_floorplan.tcl
  python3 tests/scan/scan_check.py --netlist p9/final.v --chains p9/6_clone_scan_chains.txt --work out/scan
  python3 tests/reset_x/reset_x_check.py --netlist p9/final.v --work out/reset

Results
-------

===================  ===============================  =====================================  ==================
check                P9 input                         damaged copy                           verdict on the copy
===================  ===============================  =====================================  ==================
solver stage slack   final.odb, sign-off SPEF: PASS   stage 3 of the bin unit untimed        FAIL
                                                      stage 8 given two cycles               FAIL
                                                      9 registers of stage 6 untimed         FAIL
                                                      SPEF of the detailed route stage       FAIL
                                                      SPEF missing                           FAIL
floorplan and scan   5_global_place and final: PASS   tap store 200 um down the east edge,   FAIL
                                                      eq_slot beside it
                                                      bank 1 20 um west, eq_valid on the     FAIL
                                                      west edge, chain 5 cut
scan shift           final.v, chain listing: PASS     two flip-flops of chain 2 swapped      FAIL
                                                      chain report missing or unparsed       FAIL
four-state reset     final.v and RTL: PASS            eq_user[1] register without reset      FAIL
                                                      user 0 enable register without reset   FAIL
                                                      netlist missing                        FAIL
utilization          both report lines: printed       final report without its cell area     not rejected
                                                      line
===================  ===============================  =====================================  ==================

Solver stage slack
~~~~~~~~~~~~~~~~~~

The script now takes the SPEF from ``SPEF_FILE`` and names it in its report.
It holds the netlist to a fixed list of the solver's 15 arithmetic stages,
taken from the RTL, and fails when a listed stage has no register or no
timed endpoint, when a register of a stage has no timed path and is not
driven by a tie cell, when a stage register is not on the list, when a
loaded driver has no parasitics, or when the spread is over 1.5 ns. Before,
it grouped whatever registers matched ``stage<k>_`` and read the flow's own
SPEF.

Each damaged input was ``constraints/func.sdc`` with one of these lines
added, or a different SPEF::

  set_false_path -to [get_pins {u_solver.u_bin_unit.stage3_*/D}]
  set_multicycle_path 2 -setup -to [get_pins {u_solver.u_bin_unit.stage8_*/D}]
  set_false_path -to [get_pins {u_solver.u_bin_unit.stage6_weight_sum??4*/D}]

=========================================  ==================================================================
damage                                     line printed
=========================================  ==================================================================
stage 3 false path                         FAIL stage 3 of u_solver.u_bin_unit (seed table, Newton product)
                                           has no timed endpoint
stage 8 multicycle path                    FAIL spread 9.058 ns is over 1.5 ns
false path to 9 registers of stage 6       FAIL stage 6 of u_solver.u_bin_unit has 9 registers without a
                                           timed path, first u_solver.u_bin_unit.stage6_weight_sum[14]...
flow's 9_detail_route.spef                 FAIL 148 loaded drivers (clkbuf_split_0_clknet_0_clk_cfg/X, ...)
                                           and 50 partly without parasitics
SPEF_FILE naming no file                   FAIL SPEF p9/no_such.spef is missing
=========================================  ==================================================================

Each ended ``SOLVER SLACK FAIL`` with exit status 1. The previous script,
run on the first of these, dropped stage 3 from its table and passed with 14
stages.

Floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~

The damaged copies were written by odb: copy A from ``5_global_place.odb``
with the tap store and its four keep-outs moved 200 um down the east edge and
``eq_slot`` moved beside it, copy B from ``final.odb`` with bank 1 moved
20 um west, ``eq_valid`` moved to the west edge, and the scan input of the
100th flip-flop of chain 5 tied to its own output. The previous script passed
copy A. It accepted the tap store anywhere on the east edge, R0 or MX, and
any east pin position. The check now asks for the tap store R0 and centred in
the band to within a row, and for no east pin beside it (within the 10 um
keep-out), as the specification places them. On copy A it printed::

  FAIL macro orientation and place
       u_tap_store.u_sram.u_sram is R0 at (1466.08, 484.18), -199.20 um off the middle of the band, expected R0 centred on the east edge
  FAIL pin sides and layers
       eq_slot lies beside the tap store at 543.57 um
  FLOORPLAN FAIL

Copy B failed before and after, with the misplaced bank, its four keep-outs,
``eq_valid is on the west side, expected east``, ``chain 5 does not reach
scan_out[5]`` and the flip-flops after the cut on no chain. Two further
changes:

- Cells inside keep-outs are now judged at every stage after global
  placement. Before, only stages named ``6_*`` were judged, so a run on the
  final database printed a note instead.
- The script exits with status 1 when it fails. The Makefile still judges it
  by its ``FLOORPLAN PASS`` line.

With ``3_scan.odb`` missing the script stopped with ``Error:
check_floorplan.tcl, 31 basic_ios::clear: iostream error`` and status 1.

Scan shift
~~~~~~~~~~

The damaged netlist had ``saved_x[6]`` and ``saved_x[36]`` of the code
generator exchanged in chain 2, so the chain keeps its length, members and
ends. The shift simulation passed with 0 mismatches, as it must, and the
trace against the chain listing printed::

  FAIL chain 2: flip-flop 1 is u_estimator.u_code.saved_x[36]$_DFFE_PP_, report u_estimator.u_code.saved_x[6]$_DFFE_PP_
  SCAN CHECK FAIL

The order is compared only against a listing such as
``6_clone_scan_chains.txt``. Against the summary report
(``reports/scan_chains.txt``), which gives only each chain's ends, the same
swap would pass, so the script now prints a note when it is given one.

Four-state reset
~~~~~~~~~~~~~~~~

The first damaged netlist had the reset of ``u_output.eq_user[1]`` tied to a
tie-high net. ``eq_user`` was unknown in every sample of every run (``output
eq_user unknown in 893 samples`` at phase 0), and the check ended ``RESET
CHECK FAIL``.

With the reset of ``u_registers.user_enable[0]`` tied high in the same way,
the previous bench passed in all four clock phases. No user gets chips in
the idle run, so the unknown enable never reached a port. The bench now reads
every global register and the eight registers of each user that ``LANES``
gives (22 reads at L = 2) after the idle window, and an unknown
``cfg_rdata`` while ``cfg_ack`` is high fails. On this netlist every phase
then printed::

  UNKNOWN read of address 13 = 0000000X
  output cfg_rdata  unknown in 1 samples

and the check ended ``RESET CHECK FAIL``. The RTL and P9's ``final.v`` pass
with the new bench.

Utilization
~~~~~~~~~~~

The ``utilization`` recipe printed both lines from the P9 reports. With the
``cell area`` line removed from ``final_report.txt`` it printed only the
start figure and returned status 0, because the exit status of
``grep ... | sed ...`` is that of ``sed``. A missing report file passes the
same way. This is not fixed yet. The recipe must fail when grep finds
nothing, for example::

  @line=$$(grep -h '^cell area' $(REPORTS)/final_report.txt) && echo "final $$line"

Solver stage table of P9
------------------------

Setup slack at slow_1p08V_125C with 5 % OCV, on P9's final database with the
sign-off run's maximum-RC SPEF (``C_UNIT 1.12 PF``). The two butterflies run
both transforms, so their stages stand for the forward and the inverse
transform. The tied column counts registers driven by a tie cell (constant
carry bits of the squares), which have no path.

=====================  =====  ==================================  =========  =====  ====  ==========  ====================================
unit                   stage  step                                registers  timed  tied  slack (ns)  worst endpoint
=====================  =====  ==================================  =========  =====  ====  ==========  ====================================
u_butterfly0           1      sum, difference, twiddle            50         50     0     0.570       stage1_difference_im[12]
u_butterfly0           2      twiddle product                     114        114    0     1.077       stage2_real_sum[16]
u_butterfly0           3      rounding, saturation                48         48     0     1.200       stage3_bank1[5]
u_butterfly1           1      sum, difference, twiddle            85         85     0     0.624       stage1_sum_re[11]
u_butterfly1           2      twiddle product                     115        115    0     1.359       stage2_imag_sum[13]
u_butterfly1           3      rounding, saturation                48         48     0     1.005       stage3_bank1[0]
u_bin_unit             1      squares                             156        148    8     0.474       stage1_square_sum[59]
u_bin_unit             2      noise sum, normalization            21         21     0     0.366       stage2_mantissa[11]
u_bin_unit             3      seed table, Newton product          60         60     0     0.865       stage3_product_sum[14]
u_bin_unit             4      Newton correction, reciprocal       108        108    0     1.175       stage4_reciprocal_sum[19]
u_bin_unit             5      reciprocal sum, conjugate           86         86     0     0.831       stage5_conjugate[47]
u_bin_unit             6      conj(H) times R                     238        238    0     0.921       stage6_weight_sum[48]
u_bin_unit             7      weight sums, coarse shift           152        152    0     0.731       stage7_weight[102]
u_bin_unit             8      weight rounding, saturation         48         48     0     1.286       stage8_weight[9]
u_solver               1      tap rounding, saturation            40         40     0     0.568       stage1_tap[4]
=====================  =====  ==================================  =========  =====  ====  ==========  ====================================

The worst stage is the noise sum and normalization at 0.366 ns and the best
the second butterfly's twiddle product at 1.359 ns, a spread of 0.993 ns
against the 1.5 ns line. The flow's own extraction of the same layout gives
every stage more slack and a slightly larger spread:

========================  ==================  ==================
figure                    flow SPEF           sign-off SPEF
========================  ==================  ==================
worst stage               0.524 ns            0.366 ns
best stage                1.557 ns            1.359 ns
spread                    1.033 ns            0.993 ns
========================  ==================  ==================

Solver stage registers by their RTL names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the register-keeping netlist a stage register that drives a port of its
unit takes the port's name when that name is the smaller one, so on P11 the
table found no register for the butterflies' third stages and the tap
rounding, and only 6 of 86 in the bin unit's fifth (spread 6.769 ns, FAIL).
The script now reads the list of every flip-flop's RTL names, written by
``flow/register_aliases.tcl`` from the front end of synthesis, and groups
the registers by the ``stage<k>_`` name among them. On P11 it then passes
(15 of 15 stages, spread 1.266 ns). With the list's fifth-stage names taken
out it fails (stage 5 of the bin unit has no register), and without the list
it fails.

View check
~~~~~~~~~~

``tests/views/check_views.py`` holds the slow and fast timing models to the
sign-off's port timing within 2 % of the clock period, and the LEF to the
GDS. It was run on the P9 layout with the sign-off SPEFs and the functional
constraints that the P9 sign-off read. On the models written before the
OCV correction in ``flow/views.tcl`` it failed 2 slow setup arcs (worst
``chip_valid`` rise, 0.196 ns), and before its own fix, which takes the clock
driving cell out of the sign-off side as the model does, it failed 146 of
435 slow arcs. On the corrected models it passes at both corners (largest
difference 0.098 ns, ``scan_out[4]`` clock-to-output at slow).

Checks added for release 1.1
----------------------------

Each new check was run once on an input that it must reject. These runs
used hand-made or scratch copies, not a routed layout of release 1.1.

=================================  ====================================  =====================================
check                              damaged input                         result
=================================  ====================================  =====================================
utilization                        final report without its cell area    ``UTILIZATION FAIL: ... holds 0``
(``tests/utilization/``)           line                                  ``cell area lines, expected 1``,
                                                                         status 1
utilization                        final report missing                  ``UTILIZATION FAIL: cell area``
                                                                         ``can't be read``, status 1
floorplan check, lane block        the placer's four-lane layout         ``FAIL lane block of 4 lanes``, every
                                   (``LANE_BLOCK=0``, P13) checked with  tap register of lane 0 outside the
                                   the lane block expected               tap area
tap store ``user_in_range``        its bound lowered to user 0, in a     every one of the 8 bench runs at
assertion (RTL)                    scratch copy, L = 2                   L = 2 failed on the assertion
bench, result spacing              output spacing reduced to 5 at L = 4  ``user 1 output 5 cycles after``
                                                                         ``user 0, the spacing is 6``
bench, stall within a frame        output spacing raised to 7 at L = 4   ``user 2 output 14 cycles after``
                                                                         ``user 0 in one frame, at most 12``
                                                                         ``allowed``
bench, lag band                    tap store reads granted every 16      ``lag ranges from 3737 to 3761``
                                   cycles                                ``chips``
bench, solve cycles of every user  user 3's reads removed from the       ``no SOLVE_CYCLES read of user 3``
                                   frame script
generator, lane count              ``--lanes 4`` against the two-lane    raised
                                   top
generator, tap sets loaded         frame run cut at chip 4,800           ``only users [0] load a tap set``
ECO stage, capacitance report      a violator line without its slack,    ``capacitance report: unparsed``
(``flow/eco.tcl``)                 fed to the stage's parser             ``line 'hold1/X 0.30 0.32 slack``
                                                                         ``missing'``
=================================  ====================================  =====================================

The bench's damaged inputs were RTL or script copies in a scratch folder;
each was run with the sign-off command's bench build.

Checks added with the register port fix
---------------------------------------

Each was run once at L = 2 with the sign-off command's bench build, on an
RTL copy in a scratch folder at 8fb5588.

=================================  ====================================  =====================================
check                              damaged input                         result
=================================  ====================================  =====================================
bench, acknowledge taken under a   register port of 222a12d, whose       ``register 23 reads 00000003,``
core reset                         ``cfg_ack`` fell at once on a core    ``expected 00000000`` in both resets
                                   reset                                 runs
bench, handshake monitor           acknowledge flip-flop not cleared by  ``cfg_ack high after the first``
                                   a core reset                          ``clk_cfg edge of a core reset``
bench, solve cycles                a solve ending at its eleventh tap    ``SOLVER_LATENCY reads 234 but``
                                   write                                 ``SOLVE_CYCLES reads 233`` in every run
=================================  ====================================  =====================================

The utilization recipe that these replace printed the figures with ``grep``,
and an earlier record found that it returned status 0 without the cell area
line. ``make utilization`` now runs the script.

Lane occupancy of the workload
------------------------------

In the workload run the bench counts the FIR frames in which every lane
delivered a result and fails the run when they make up less than 85 % of the
chip periods from the first chip in to the end of the run. Frames are told
apart by the output order: a result of the same or a lower lane than the
last, or one 24 cycles or more after it, opens the next frame.

We ran the sign-off command's bench build of ``tamarack_eq_l4`` once in a
scratch folder that held the four-lane workload vectors of release 1.1, in
which users 1 and 3 start a slot after users 0 and 2 and the run ends two
slots after the lag::

  all 4 lanes delivering in 5,320 of 11,681 chip periods (45.5 %)
  BENCH FAIL at 3044694.1 ns: workload: all lanes deliver in 45.5 % of the chip periods, under 85 %

Both frame counts equal those that follow from the offsets. On the old
vectors all four lanes deliver from the FIR's chip 2,597, reached when chip
6,297 is written, to the end of the stream at chip 11,617 (5,320 frames). On
the present vectors they deliver from the FIR's chip 37, reached when chip
3,737 is written, to the end of the stream at chip 42,537 (38,800 frames),
which the sign-off bench run of ``tamarack_eq_l4`` printed.

Open points
-----------

- No make target was run, since each depends on the layout stages. The
  ``solver-slack`` target passes no SPEF yet, so it reads the flow's own
  extraction, and ``make signoff`` runs the floorplan check on
  ``5_global_place`` rather than on the final database.
- With placement estimates on ``5_global_place`` the table fails: spread
  1.729 ns, with the noise sum at -0.050 ns. The line is judged on the routed
  layout, where P9 meets it.
- On P9, 17 drivers have no parasitics, all without a load and so accepted:
  ``cfg_wdata[31:24]``, the unused tap store outputs ``A_DOUT[47:40]`` and
  the buffer ``fanout7275``, whose output drives nothing.
- The floorplan check does not look at where the capture flip-flops sit in
  front of the SRAM pins, which the specification also fixes.
- The reset check sees the ports and the readable registers for about 900
  clk_core cycles after reset, with no chips. A register without reset that
  reaches neither in that time is not found.
- The scan shift simulation cannot see the order of a chain, only the trace
  against the chain listing can.
