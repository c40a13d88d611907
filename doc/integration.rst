Tamarack-EQ integration notes
=============================

These notes are for the team that places `tamarack_eq` (two lanes) or
`tamarack_eq_l4` (four lanes) on the baseband die and writes the host
software that programs it. Both macros have the same ports, register map,
clocks and budgets. Figures that differ are given for each level.

Clocks and resets
-----------------

``clk_core`` must be 122.88 MHz, locked to the chip rate, so that one chip
instant arrives every 32 cycles. ``clk_cfg`` may be any clock up to 50 MHz and
has no phase relation to ``clk_core``. Both resets may be asserted at any time
and must be held for at least 4 cycles of ``clk_cfg`` and 10 cycles of
``clk_core``, with both clocks running. They may be released in either order.

In functional mode ``scan_en`` and ``scan_mode`` must be tied or driven to 0.

Programming a user
------------------

1. Write ``CELL_SLOT`` once after reset, before any user is enabled, with the
   slot number of the next ``chip_slot`` strobe, so that the block knows the
   cell frame. Wait for its pending bit to clear before enabling users.
2. For each user u: write ``CODE``, ``OFFSET`` and ``PILOTS``, then set
   ``CONTROL.ENABLE``. The user becomes active at the next chip whose cell
   position equals ``OFFSET``, so up to one frame (10 ms) may pass. Its first equalized chip leaves D = 3,700
   chips (963.5 us) after the first chip of that frame entered.
3. To stop a user, clear ``CONTROL.ENABLE``. The user stops at its next slot
   boundary. Wait for ``CONTROL.BUSY`` to read 0 before writing new settings to
   the same index. ``BUSY`` falls once the FIR has taken the stop. The old
   user's last chip leaves the east pins at most 5 + (L - 1) floor(24 / L)
   cycles later.

``OFFSET`` is the user's frame start in chips from the cell frame start, as
received at delay 0 of the estimator. Set it so that the user's first
significant path arrives near delay 4. The equalizer's 12 taps then cover four
chips ahead of the first path, which the inverse of a minimum-phase channel
needs, and paths up to delay 11. A path at delay 0 still works but leaves
precursor interference. Paths at delays 12 to 15 are estimated but not
equalized. Compare ``LATE_POWER`` with ``WINDOW_POWER`` after each slot and
move ``OFFSET`` (disable, rewrite, enable) when the late part grows.

``FLAGS.MISSED`` should never be set with the specified chip timing. If it is,
the user kept the previous slot's taps for one slot.

Despreader side
---------------

Each user's chips leave at 3.84 Mcps, with the users of one chip instant in
lane order, ``floor(24 / L)`` cycles apart. There is no back-pressure, so the
despreader must take one chip every cycle that ``eq_valid`` is high. The output
scale is fixed: see the specification's FIR section for ``FIR_SHIFT``.

Physical integration
--------------------

Each macro is a rectangle of 1.4:1, fixed at its first synthesis, with its
pins on three sides: ``chip_*`` on the west, ``eq_*`` on the east, and the
register port, clocks, resets and scan on the north. It uses Metal1 to
TopMetal1. TopMetal2 is left free for the chip's grid. The block's supply
pins are its vertical TopMetal1 straps, which the chip's TopMetal2 straps
must cross and connect to by vias.

==========================  =======================  =======================
figure                      tamarack_eq              tamarack_eq_l4
==========================  =======================  =======================
outline                     2,079.84 x 1,485.54 um   2,211.84 x 1,580.04 um
``eq_*`` pins               east edge, above and     east edge, below the
                            below the tap store      tap store
TopMetal1 strap pairs       27                       29
chip VDD straps (k)         0 to 6                   0 to 7
chip VSS straps (k)         0 to 6                   0 to 6
feed points, VDD and VSS    189 and 189              232 and 203
==========================  =======================  =======================

The block's own TopMetal1 straps stand in pairs every 75.6 um, VSS at
x = 30.88 um and VDD at x = 68.68 um for the first pair, each strap 2.2 um
wide and running the height of the core.

Power grid
~~~~~~~~~~

The block's static IR drop was computed with the chip grid below. The chip
grid must meet or exceed it:

- TopMetal2 straps run east-west, one VDD and one VSS every 200 um.
- VDD straps lie at y = 100 + 200k um and VSS straps at y = 200 + 200k um
  from the macro's south edge, for k as in the table above.
- Each chip strap joins every block strap of its net that it crosses, with a
  TopVia2 array over the full crossing (2.2 um by the chip strap's width).

The analysis feeds the block at each crossing as an ideal source on the
TopMetal1 strap, so the resistance of the chip's straps and vias is not in
the figure. In release 1.0 (runs P11 and P12) the drop of ``tamarack_eq`` was
0.16 % of the supply on VDD (1.89 mV) and 0.12 % on VSS, at 42.5 mW. In
run P20 the worst rail dropped 0.134 % (1.60 mV, VSS) at 46.1 mW for
``tamarack_eq`` and 0.101 % (1.21 mV, VDD) at 62.9 mW for
``tamarack_eq_l4``.

Fill
~~~~

The block's rows are filled with the kit's plain filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``). The GDS carries no density fill on
any layer, and the block's densities were not measured against the kit's
density rules, which the sign-off command does not check. The chip's fill
must therefore cover the macro area on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1, drawn on the merged layout so that the fill tool sees the block's
shapes. The LEF's obstructions are not a reason to leave the area unfilled.

Power
~~~~~

The block drew 42.5 mW on the bench workload (two users, both lanes busy) in
release 1.0 (runs P11 and P12), from the sign-off's power analysis at the
typical corner (1.2 V, 25 C) with the workload's own activity. With the
spare cells and the clock tree of run P20, ``tamarack_eq`` draws 46.1 mW,
20.2 mW of it in the clk_core network. The four-lane workload keeps all
four lanes delivering in 91.1 % of its chip periods, and ``tamarack_eq_l4``
draws 62.9 mW on it (run P20). Release 1.1's four-lane figure of 58.0 mW
came from a workload in which all four lanes delivered together in only
45.5 % of the run.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Both layouts carry groups of spare cells (specification, Spare cells), so
that a fix after tape-out changes Metal1 to TopMetal1 and their vias and no
base layer. The groups are named ``spare_G_*`` and every placed cell lies
within 240 um of one. A change is made on the routed database:

- Pick the nearest group with the cells that the fix needs. Disconnect each
  input that the fix uses from its tie net and connect it to the new signal.
  Connect the output to its loads. The spare flip-flop's clock pin is
  already on clk_core, and its ``RESET_B`` can move from its tie-high to the
  core reset net.
- Put the SRAM routing obstructions back with ``add_macro_obstructions`` of
  ``flow/macro_obstructions.tcl``, as global routing and the ECO stage do.
  The final database has none, and without them the router takes Metal2 to
  Metal5 across the SRAMs.
- Destroy the wires of every net whose pins changed, route them again with
  incremental global routing and detailed routing, and leave every other
  wire in place. Then remove the obstructions with
  ``remove_macro_obstructions``.
- Stream the GDS and sign off the result with a ``[frozen]`` table that
  keeps the base layers, so that the sign-off shows that no cell moved.

A spare flip-flop is on no scan chain, so a fix that uses one leaves it out
of scan test unless the change also threads it into a chain.

Views
-----

``make handoff LEVEL=NAME`` gathers the views into ``build/NAME/handoff/``: the
GDS, the LEF abstract, the final Verilog netlist, SPEF at maximum RC (slow
corner) and minimum RC (fast corner), the SDC of each mode and a timing
model for the slow and the fast corner. The SPEFs are the sign-off run's own
extraction, and each model is written from the SPEF of its corner in a
session with only that corner loaded, so the fast model carries the fast
clock-to-output (``eq_valid`` 1.53 ns against 3.45 ns at slow, P9 layout).

Timing models
~~~~~~~~~~~~~

Each model gives the port arcs that the block's sign-off times, counted from
the clock edge at the block's clock pins:

- OCV is included. The model writer in OpenSTA times without any derate, so
  the flow times every port arc again with the sign-off's derates (5 % early
  and late on cells and nets) and without them. Each setup and hold arc is
  moved by the difference, and each clock-to-output table is scaled by the
  ratio (1.05 on every path, since the whole path is late).
- The block's own clock tree is included in every arc. The ``min_clock_tree_path``
  and ``max_clock_tree_path`` arcs of the clock pins are nominal (1.87 and
  2.52 ns on ``clk_core`` at slow).
- The delay of the SDC's driving cell on the clock ports is not included
  (``sg13g2_buf_4``, 0.13 ns on ``clk_core`` and 0.03 ns on ``clk_cfg`` at
  slow, nominal). The clock pins keep its slew (0.212 ns on ``clk_core`` at
  slow), at which every arc is taken.
- The clock-to-output tables are indexed by the load on the port, but the
  writer counts the SDC's 0.020 pF on top of the index, and the index takes
  the place of the port net's own wire. The table at each port's wire
  capacitance (2.4 to 8.6 fF) equals the sign-off's delay with the SDC's
  load, so read at the chip's load a table is pessimistic by 11 to 18 fF of
  load (0.03 to 0.10 ns at slow).

The chip's STA must therefore:

- Supply the clock arrival at ``clk_core`` and ``clk_cfg`` from its own tree,
  which drives the pins' capacitance (0.125 pF on ``clk_core``).
- Not derate the block's arcs again. A derate of 1.0, early and late, on the
  block instance overrides the chip's own.
- Take the hold checks at the block's outputs from an earlier arrival than the
  model's table, which is the late one. The sign-off's earliest arrival lies up
  to 0.41 ns below the table on ``eq_*`` at slow and 0.18 ns at fast, 0.20 and
  0.08 ns on ``cfg_*``, and 0.45 and 0.19 ns on ``scan_out[*]`` (release 1.0).
  The model writer (OpenSTA's ``write_timing_model``, whose only options are
  the scene, the library name and the cell name) writes one table per arc,
  from the latest path, so the models carry no early clock-to-output arc.

``tests/views/check_views.py`` holds both models to the sign-off's own port
timing, arc by arc, within 2 % of the clock period. It times the sign-off's
session with the clock ports' driving cells replaced by their slews, so that
its figures also start at the clock pins. The first three rows below are from the P9
layout with its sign-off parasitics and the functional constraints that the
P9 sign-off read. The first row is the models without OCV against the
check's earlier figures, which still held the clock driving cell's delay.
The next three rows are release 1.0 and both levels of release 1.1, from the
view check inside ``make signoff`` of runs P12, P17 and P16 (the release
run P18 of each level gave the same figures), and the last two are run P20.

.. list-table::
   :header-rows: 1

   * - Models, check
     - Slow, arcs beyond 2 %
     - Slow, largest difference
     - Fast, arcs beyond 2 %
     - Fast, largest difference
   * - without OCV, earlier check
     - 146 of 435
     - -0.293 ns (``scan_in[0]`` hold)
     - 0 of 435
     - -0.105 ns (``scan_in[0]`` hold)
   * - without OCV, present check
     - 2 of 435
     - -0.196 ns (``chip_valid`` setup)
     - 0 of 435
     - -0.078 ns (``chip_valid`` setup)
   * - with OCV, present check
     - 0 of 435
     - +0.098 ns (``scan_out[4]`` clock-to-output)
     - 0 of 435
     - +0.040 ns (``scan_out[4]`` clock-to-output)
   * - release 1.0, run P12
     - 0 of 439
     - +0.091 ns (``scan_out[4]`` clock-to-output)
     - 0 of 439
     - +0.038 ns (``scan_out[4]`` clock-to-output)
   * - ``tamarack_eq``, run P17
     - 0 of 439
     - +0.093 ns (``scan_out[5]`` clock-to-output)
     - 0 of 439
     - +0.039 ns (``scan_out[5]`` clock-to-output)
   * - ``tamarack_eq_l4``, run P16
     - 0 of 439
     - +0.088 ns (``scan_out[6]`` clock-to-output)
     - 0 of 439
     - +0.037 ns (``scan_out[6]`` clock-to-output)
   * - ``tamarack_eq``, run P20
     - 0 of 439
     - +0.093 ns (``scan_out[5]`` clock-to-output)
     - 0 of 439
     - +0.039 ns (``scan_out[5]`` clock-to-output)
   * - ``tamarack_eq_l4``, run P20
     - 0 of 439
     - +0.085 ns (``cfg_rdata[22]`` clock-to-output)
     - 0 of 439
     - +0.036 ns (``cfg_rdata[22]`` clock-to-output)

A negative difference is optimistic. With OCV the setup and hold arcs agree
within 0.001 ns, because the flow corrects them by the same timing that the
check repeats, so that agreement is no independent test of those arcs. The
clock-to-output arcs are 0.027 to 0.098 ns above the sign-off at slow and
0.016 to 0.040 ns at fast, which is the writer's extra load described above.
In the same run the LEF matched the GDS in size, every pin shape and both supply nets.

The LEF blocks Metal1 to TopMetal1 over the macro apart from the lowest
18.27 um, where the block has no metal, so chip signals cross it on
TopMetal2.

Scan
----

Scan is for the tester only. With ``scan_mode`` at 1 the clock gates are
open and both resets come from their pins. With ``scan_en`` at 1 the eight
chains shift from ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 6 are
clocked by clk_core and chain 7 by clk_cfg, both at 25 MHz in shift. In release
1.0 the chains hold 1,239 or 1,240 flip-flops (chains 0 to 6, clones
included) and 75 (chain 7). The shift mode's constraints are the SDC
``tamarack_eq_shift.sdc`` of the views.

Register port
-------------

The register port is a four-phase handshake on clk_cfg (interface
description, Register port). The host drives ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` in the same clk_cfg cycle as ``cfg_req`` or earlier and holds
them until ``cfg_ack`` rises, then drops ``cfg_req`` and waits for
``cfg_ack`` to fall. ``cfg_rdata`` is valid while ``cfg_ack`` is high. The
interface description bounds the time to the acknowledge. The port's inputs
and outputs are timed with 10 ns budgets against clk_cfg.
