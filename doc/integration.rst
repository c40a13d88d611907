Tamarack-EQ integration notes
=============================

These notes are for the team that places `tamarack_eq` on the baseband die and
writes the host software that programs it.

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
   the same index. Until then the FIR is still delivering the old user.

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

The macro is a rectangle of 2,079.84 x 1,485.54 um (1.4:1), fixed at RTL
freeze, with its pins on three sides: ``chip_*`` on
the west, ``eq_*`` on the east, and the register port, clocks, resets and scan
on the north. It uses Metal1 to TopMetal1. TopMetal2 is left free for the
chip's grid. The block's supply pins are its vertical TopMetal1 straps, which
the chip's TopMetal2 straps must cross and connect to by vias.

The block's static IR drop is judged with the chip's straps at this pitch,
which the chip grid must meet or exceed:

- TopMetal2 straps run east-west, one VDD and one VSS every 200 um.
- VDD straps lie at y = 100 + 200k um and VSS straps at y = 200 + 200k um
  (k = 0 to 6) from the macro's south edge.
- Each chip strap joins every block strap of its net that it crosses.

The block's own TopMetal1 straps stand in pairs every 75.6 um, VSS at
x = 30.88 um and VDD at x = 68.68 um for the first pair, both 2.2 um wide.

Views
-----

The block is handed over as GDS, a LEF abstract, the final Verilog netlist,
SPEF, an SDC for each mode and a timing model for the slow and the fast
corner. Each model was written with only its own corner loaded, so the fast
model carries the fast clock-to-output (``eq_valid`` 1.44 ns against 3.16 ns
at slow, run P9). The clock ports carry the SDC's input slew but no driving
cell delay, which the chip's clock tree supplies. The LEF blocks Metal1 to
TopMetal1 over the macro apart from the lowest 18.27 um, where the block has
no metal, so chip signals cross it on TopMetal2.
